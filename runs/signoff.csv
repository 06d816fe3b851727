name,figure,value
niu,bench_axi_in_beats_per_kcycle,1000
niu,bench_axi_out_beats_per_kcycle,1000
niu,bench_eject_flits_per_kcycle,1000
niu,bench_inject_flits_per_kcycle,1000
niu,bench_request_latency_ps,8586
niu,bench_response_latency_ps,6850
niu,cell_area_um2,12424.5
niu,core_area_um2,25716.8
niu,die_area_um2,27205.9
niu,excepted_endpoints,3898
niu,exceptions,22
niu,hold_slack_ns,0.002003
niu,max_delays_ns,13.937
niu,period_ns,0.937
niu,power_mw,92.9341
niu,setup_slack_ns,0.00715
niu,synth_cells,64318
niu,timed_endpoints,82927
niu,wire_length_um,635818
niu-eco,bench_axi_in_beats_per_kcycle,1000
niu-eco,bench_axi_out_beats_per_kcycle,1000
niu-eco,bench_eject_flits_per_kcycle,1000
niu-eco,bench_inject_flits_per_kcycle,1000
niu-eco,bench_request_latency_ps,8586
niu-eco,bench_response_latency_ps,6850
niu-eco,cell_area_um2,12424.5
niu-eco,core_area_um2,25716.8
niu-eco,die_area_um2,27205.9
niu-eco,excepted_endpoints,3898
niu-eco,exceptions,22
niu-eco,hold_slack_ns,0.002003
niu-eco,max_delays_ns,13.937
niu-eco,period_ns,0.937
niu-eco,power_mw,92.9343
niu-eco,setup_slack_ns,0.00715
niu-eco,synth_cells,64704
niu-eco,timed_endpoints,82927
niu-eco,wire_length_um,635817
