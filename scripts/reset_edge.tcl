# Domain resets asserted on clock edges, on a netlist in func mode
#
# Each reset pin may reach only the D pins of the first stages of its own
# niu_reset_sync instances, two per pin: aresetn's on aclk and the one on fclk
# that the joint reset's fclk side reads, fresetn's on fclk and the one on aclk
# that its aclk side reads, and rresetn's on rclk and the one on fclk that
# niu_config reads. No register may have an asynchronous set or
# reset. A pin that reaches an asynchronous clear, or through one any other
# pin, fails. The paths are those that func.sdc bounds from each pin, so a pin
# without its bound reaches nothing and fails too.
source [file join [file dirname [info script]] checks_common.tcl]

run_check reset_edge {
  set netlist [required_env CHECK_NETLIST]
  if { ![file isfile $netlist] } {
    error "no netlist $netlist"
  }

  # libraries and netlist
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeregfile_128x64.lef
  read_corner_liberty slow
  read_verilog $netlist
  link_design niu
  set ::clock_tree_built 0
  source $::check_root/constraints/func.sdc

  # registers with an asynchronous set or reset
  # DFFASRHQNx1 is the only such register in ASAP7.
  set asynchronous {}
  foreach cell [get_cells -hierarchical *] {
    set master [get_property [get_lib_cells -of_objects $cell] name]
    if { [string match DFFASR* $master] } {
      lappend asynchronous [get_full_name $cell]
    }
  }
  figure asynchronous_registers [llength $asynchronous]
  if { [llength $asynchronous] } {
    miss "[llength $asynchronous] registers with an asynchronous set or reset, first [lindex $asynchronous 0]"
  }

  # what each pin reaches
  set synchronizers {
    aresetn {u_adapter_reset_sync u_cluster_pin_sync}
    fresetn {u_engine_reset_sync u_fabric_pin_sync}
    rresetn {u_ring_reset_sync u_ring_pin_sync}
  }
  foreach {port own} $synchronizers {
    set endpoints {}
    foreach path_end [find_timing_paths -from [get_ports $port] -path_delay max \
                        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
      lappend endpoints [get_full_name [get_property $path_end endpoint]]
    }
    set endpoints [lsort -unique $endpoints]
    figure ${port}_endpoints [llength $endpoints]
    set expected {}
    set blocked {}
    foreach endpoint $endpoints {
      set pin [get_pins $endpoint]
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      set master [get_property [get_lib_cells -of_objects $cell] name]
      set lib_pin [get_property $pin lib_pin_name]
      set first_stage 0
      foreach synchronizer $own {
        if { [regexp "(^|\[./\])${synchronizer}\[./\]stage1_n" $name] } {
          set first_stage 1
        }
      }
      if { $first_stage && $lib_pin eq "D" } {
        lappend expected $endpoint
      } elseif { ![regexp {^(DFF|SDF|DHL|DLL|ICG|fakeregfile)} $master] } {
        # a gate input whose every arc the case analysis blocks (test_mode 0)
        lappend blocked $endpoint
      }
    }
    foreach endpoint $blocked {
      note "$port stops at $endpoint, blocked by case analysis"
    }
    set first_stages $expected
    set expected [concat $expected $blocked]
    if { [llength $expected] - [llength $blocked] != [llength $own] } {
      miss "$port reaches [expr { [llength $expected] - [llength $blocked] }] first-stage D pins of [join $own {, }], not [llength $own]"
    }
    if { [llength $endpoints] != [llength $expected] } {
      set others [lsort [lmap endpoint $endpoints { expr { $endpoint in $expected ? [continue] : $endpoint } }]]
      miss "$port reaches [llength $others] other pins, first [lindex $others 0]"
    } else {
      note "$port reaches only [join $first_stages {, }] among registers"
    }
  }
}
