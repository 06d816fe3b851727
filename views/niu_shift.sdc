# NIU scan shift mode (times in ps, loads in fF)

# Clocks
create_clock -name tclk -period 10000 [get_ports tclk]

set_clock_uncertainty -setup 300 [get_clocks tclk]
set_clock_uncertainty -hold 10 [get_clocks tclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test controls
# test_mode turns every tree root to tclk and drives the domain resets straight
# from their pins, so fclk, aclk and rclk reach nothing in this mode.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high for the whole shift: scan flops take SI and clock gates stay open.
set_case_analysis 1 [get_ports scan_en]

# Resets
# The tester holds every reset released while it shifts. With test_mode high the
# pins drive the domain resets directly, so this keeps them out of the shift paths.
set_case_analysis 1 [get_ports {aresetn fresetn rresetn}]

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

# A BUFx2 stands for the tester's or neighbour's output stage at the edge, clocks
# included. The 10 fF load is a few microns of edge wiring plus the receiving
# register, with margin.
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
set outside [at_mean_arrival tclk]

# Scan ports
# scan_in and scan_out come from the tester through the chip's pads and top-level
# scan routing. 2 ns on each side, a fifth of the shift period, covers pads and
# that routing and still leaves the block 6 ns for its first and last flops.
set_input_delay {*}$outside -max 2000 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 2000 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]

# Functional ports
# In shift the neighbours on every edge shift on tclk as well, so their ports get
# the scan budget against tclk.
set data_inputs [get_ports {s_axi_* m_axi_* noc_* ring_*} -filter "direction == input"]
set data_outputs [get_ports {s_axi_* m_axi_* noc_* ring_*} -filter "direction == output"]
set_input_delay {*}$outside -max 2000 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2000 $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# No clock crossing carries an exception here: every path between the three trees
# is a tclk path and is timed for setup and hold.
