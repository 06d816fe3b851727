# NIU functional mode (times in ps, loads in fF)

# Clocks
create_clock -name fclk -period 937 [get_ports fclk]
create_clock -name aclk -period 1000 [get_ports aclk]
create_clock -name rclk -period 10000 [get_ports rclk]

set_clock_uncertainty -setup 28.1 [get_clocks fclk]
set_clock_uncertainty -setup 30 [get_clocks aclk]
set_clock_uncertainty -setup 300 [get_clocks rclk]
set_clock_uncertainty -hold 10 [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# test_mode is tied low in the system: each tree root passes its own clock and
# every domain reset comes from its synchronizer.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift: scan flops take D and clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]
# With scan_en low no SI pin is selected, so scan_in is held at 0 as well to take
# the first flop of each chain out of the timing.
set_case_analysis 0 [get_ports scan_in*]

# Port environment
# The driver is named in the first Vt flavour the session has loaded, RVT first,
# so that a run with another flavour set still finds it.
set port_vt R
foreach flavour {R L SL} {
    if {[llength [get_lib_cells -quiet */BUFx2_ASAP7_75t_$flavour]]} {
        set port_vt $flavour
        break
    }
}

# A BUFx2 stands for the neighbour's output stage (cluster, router or ring) at the
# abutted edge, clocks included. The 10 fF load is a few microns of edge wiring
# plus the neighbour's input register, with margin.
set_driving_cell -lib_cell BUFx2_ASAP7_75t_$port_vt -pin Y [all_inputs]
set_load 10 [all_outputs]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The register-file macro has only a typical view, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

source /opt/signoff/sdc.tcl

# AXI ports on aclk
set axi_inputs [get_ports {s_axi_* m_axi_*} -filter "direction == input"]
set axi_outputs [get_ports {s_axi_* m_axi_*} -filter "direction == output"]
set outside [at_mean_arrival aclk]
set_input_delay {*}$outside -max 400 $axi_inputs
set_input_delay {*}$outside -min 0 $axi_inputs
set_output_delay {*}$outside -max 400 $axi_outputs
set_output_delay {*}$outside -min 0 $axi_outputs

# Router link on fclk
set link_inputs [get_ports noc_* -filter "direction == input"]
set link_outputs [get_ports noc_* -filter "direction == output"]
set outside [at_mean_arrival fclk]
set_input_delay {*}$outside -max 470 $link_inputs
set_input_delay {*}$outside -min 0 $link_inputs
set_output_delay {*}$outside -max 470 $link_outputs
set_output_delay {*}$outside -min 0 $link_outputs

# Register ring on rclk
set ring_inputs [get_ports ring_* -filter "direction == input"]
set ring_outputs [get_ports ring_* -filter "direction == output"]
set outside [at_mean_arrival rclk]
set_input_delay {*}$outside -max 4500 $ring_inputs
set_input_delay {*}$outside -min 0 $ring_inputs
set_output_delay {*}$outside -max 4500 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# Resets
# Each reset pin changes at any time and reaches only the first stages of its
# niu_reset_sync instances, so it is bounded by a period rather than clocked.
# The domain reset leaves the second stage on a clock edge and is timed like any
# other register path. aresetn and fresetn also reach a synchronizer on the
# other one's clock, through which each side of the joint reset waits for the
# other side's reset at power-on; the bound of the pin's own period holds there
# too, since that wait needs no particular number of cycles.
set_max_delay -ignore_clock_latency 1000 -from [get_ports aresetn]
set_false_path -hold -from [get_ports aresetn] ;# assertion and release are retimed by the aclk and fclk synchronizers
# fresetn, bounded like aresetn by its own period
set_max_delay -ignore_clock_latency 937 -from [get_ports fresetn]
set_false_path -hold -from [get_ports fresetn] ;# assertion and release are retimed by the fclk and aclk synchronizers
# rresetn, bounded like aresetn by its own period, and by the fclk period to the
# fclk synchronizer that niu_config reads, which must see rresetn fall within as
# few fclk cycles as the engine sees fresetn.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rresetn]
set_max_delay -ignore_clock_latency 937 -from [get_ports rresetn] -to [get_clocks fclk]
set_false_path -hold -from [get_ports rresetn] ;# assertion and release are retimed by the rclk and fclk synchronizers

# Scan out
# The last flop of each chain still drives scan_out, which the tester reads only in
# shift. It keeps the 2 ns shift budget as a bound so that no functional clock
# claims it.
set_max_delay -ignore_clock_latency 2000 -to [get_ports scan_out*]
set_false_path -hold -to [get_ports scan_out*] ;# scan_out is sampled only in shift

# aclk and fclk
# aclk to fclk: Gray write pointers of the injection queues and descriptor FIFOs,
# descriptor words read only behind a synchronized pointer, the joint reset
# handshake, and the lockup latch where a chain passes from aclk to fclk. One fclk
# period keeps the bits of a pointer within one sample of each other.
set_max_delay -ignore_clock_latency 937 -from [get_clocks aclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks aclk] -to [get_clocks fclk] ;# every receiver is a synchronizer or waits for one
# fclk to aclk: Gray read pointers, the commit pointer that qualifies tag status and
# response slots, inbound descriptor words behind their pointer, and the joint
# reset handshake. Bounded by the fclk period too, since Gray bits launched on fclk
# must stay closer together than one of its cycles.
set_max_delay -ignore_clock_latency 937 -from [get_clocks fclk] -to [get_clocks aclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks aclk] ;# every receiver is a synchronizer or waits for one

# rclk and fclk
# rclk to fclk: the ring node's request toggle with the address and write data
# that it holds steady until fclk has seen the toggle.
set_max_delay -ignore_clock_latency 937 -from [get_clocks rclk] -to [get_clocks fclk]
set_false_path -hold -from [get_clocks rclk] -to [get_clocks fclk] ;# data is held until the toggle is synchronized
# fclk to rclk: the configuration's acknowledge toggle with the read data held
# behind it, and the lockup latch where a chain passes from fclk to rclk. The fclk
# period is well under the receiving period and costs nothing on these few wires.
set_max_delay -ignore_clock_latency 937 -from [get_clocks fclk] -to [get_clocks rclk]
set_false_path -hold -from [get_clocks fclk] -to [get_clocks rclk] ;# data is held until the toggle is synchronized

# aclk and rclk share no path: the ring node talks only to fclk, and the scan
# chains change domain only between fclk and one of the other two.
