name,figure,value
niu,bench_axi_in_beats_per_kcycle,1000
niu,bench_axi_out_beats_per_kcycle,1000
niu,bench_eject_flits_per_kcycle,1000
niu,bench_inject_flits_per_kcycle,1000
niu,bench_request_latency_ps,8586
niu,bench_response_latency_ps,6850
niu,cell_area_um2,12464.2
niu,core_area_um2,25716.8
niu,die_area_um2,27205.9
niu,excepted_endpoints,3887
niu,exceptions,23
niu,hold_slack_ns,0.002364
niu,max_delays_ns,13.937
niu,period_ns,0.937
niu,power_mw,93.2437
niu,setup_slack_ns,0.01366
niu,synth_cells,64469
niu,timed_endpoints,83056
niu,wire_length_um,645279
