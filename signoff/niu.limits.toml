# NIU sign-off limits, from the specification (one flat level, ASAP7)
kind = "block"
kit = "asap7"

# planned size 48,000 cells; ceiling at twice that
cells = 96000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"

# every SRAM macro counts 3 mW in the drop analysis
[power]
macro_mw.fakeregfile_128x64 = 3.0

# functional mode
[[timing.clock]]
name = "fclk"
modes = ["func"]
period_ns = 0.937
uncertainty_ns = [0.010, 0.0281]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "rclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

# scan shift: tclk drives all three trees
[[timing.clock]]
name = "tclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "m_axi_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "noc_*"
modes = ["func"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# throughput, from the workload run's FIGURE lines: link flits per 1000 fclk
# cycles, AXI data beats on both ports together per 1000 aclk cycles, each over
# the steady-state window that the specification defines
[[goal]]
figure = "bench_inject_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_eject_flits_per_kcycle"
min = 1000

[[goal]]
figure = "bench_axi_in_beats_per_kcycle"
min = 1000

[[goal]]
figure = "bench_axi_out_beats_per_kcycle"
min = 1000

# fixed latency at aclk 1.000 ns and fclk 0.937 ns, uncontended
[[goal]]
figure = "bench_request_latency_ps"
max = 9622

[[goal]]
figure = "bench_response_latency_ps"
max = 10685

# outline at RTL freeze: 11,208.3 um2 of scan-netlist standard cells and
# 2,247.2 um2 of macros at 53% starting utilization, 2:1, rounded to the row and
# macro grid (core 224.64 x 114.48 um) with 2.16 um margins: die 228.96 x 118.824 um
[[goal]]
figure = "die_area_um2"
max = 27206
