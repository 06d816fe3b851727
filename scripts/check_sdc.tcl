# One mode's SDC on a netlist, run by check_sdc.sh

set problems {}

# Libraries and netlist
# The slow corner only: names, clocks and exceptions do not change with the corner.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_128x64.lef
foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*.lib*]] {
    read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_verilog $::env(CHECK_NETLIST)
link_design niu

# Constraints
# "twice" reads the file before the tree and again with clock_tree_built set, as
# the flow does after clock tree synthesis.
set sdc $::env(CHECK_SDC)
set tree $::env(CHECK_TREE)
switch $tree {
    before { set passes {0} }
    after  { set passes {1} }
    twice  { set passes {0 1} }
    default { error "CHECK_TREE is before, after or twice, not $tree" }
}
foreach built $passes {
    set ::clock_tree_built $built
    sta::redirect_string_begin
    set failed [catch {source $sdc} message]
    set text [sta::redirect_string_end]
    if {$failed} {
        lappend problems "reading $sdc stopped: $message"
    }
    foreach line [split $text \n] {
        if {[regexp {^(\[(WARNING|ERROR)|Warning|Error)} $line]} {
            lappend problems "reading $sdc: $line"
        }
    }
}

# Clock gates held open
# OpenSTA drops the rising arc of an ICG whose SE is held at 1, so the registers
# behind it go unclocked, although sign-off times them. Where scan_en does that,
# the hold moves from the port to the scan flops' SE pins, the gates stay open as
# on silicon, and their own SE pins, fed only by the port, are not counted.
set gate_enables {}
foreach pin [get_pins -quiet -of_objects [get_cells -quiet -hierarchical -filter "ref_name =~ ICG*" *] \
                 -filter "lib_pin_name == SE"] {
    if {[sta::pin_sim_logic_value $pin] eq "1"} {
        lappend gate_enables [get_full_name $pin]
    }
}
if {[llength $gate_enables]} {
    unset_case_analysis [get_ports scan_en]
    set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*" *] \
                             -filter "lib_pin_name == SE"]
    foreach pin $gate_enables {
        if {[sta::pin_sim_logic_value [get_pins $pin]] eq "1"} {
            lappend problems "clock gate enable $pin is held at 1 by something other than scan_en"
        }
    }
    puts "clock gates held open by moving scan_en to the flops: [llength $gate_enables]"
}

# Open endpoints, unclocked registers, loops
sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set text [string trim [sta::redirect_string_end]]
set flagged [dict create]
foreach line [split $text \n] {
    if {[regexp {^  (\S+)$} $line -> pin]} {
        if {$pin ni $gate_enables} {
            dict lappend flagged $heading $pin
        }
    } elseif {[regexp {^(Warning|Error)} $line]} {
        set heading $line
        dict set flagged $heading {}
    }
}
# check_setup counts an endpoint that only a set_max_delay bounds, such as a
# reset synchronizer's first stage, as unconstrained; such a pin has slack.
proc bounded_pin {pin} {
    set paths [find_timing_paths -to [get_pins $pin] -path_delay max]
    return [expr {[llength $paths] && [get_property [lindex $paths 0] slack] ne "INF"}]
}
dict for {heading pins} $flagged {
    if {[regexp {unconstrained endpoint} $heading]} {
        set pins [lmap pin $pins { expr {[bounded_pin $pin] ? [continue] : $pin} }]
    }
    if {[llength $pins] || ![regexp {unconstrained endpoint} $heading]} {
        set more [expr {[llength $pins] > 5 ? " ..." : ""}]
        lappend problems "check_setup: $heading [join [lrange $pins 0 4] {, }]$more"
    }
}

# Inputs without a delay
# They must be bounded by a set_max_delay or reach nothing that is timed. An
# unbounded path has infinite slack and ends at a pin with a setup or recovery
# check; a path blocked by case analysis ends at a plain gate input.
proc checked_pin {pin} {
    foreach vertex [$pin vertices] {
        set edges [$vertex in_edge_iterator]
        while {[$edges has_next]} {
            if {[[$edges next] role] in {setup recovery}} {
                $edges finish
                return 1
            }
        }
        $edges finish
    }
    return 0
}

sta::redirect_string_begin
check_setup -verbose -no_input_delay
set text [sta::redirect_string_end]
set undelayed {}
foreach line [split $text \n] {
    if {[regexp {^  (\S+)$} $line -> port]} {
        lappend undelayed $port
    }
}
set bounded 0
set blocked 0
foreach port $undelayed {
    set paths [find_timing_paths -from [get_ports $port] -unconstrained -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1]
    set open {}
    set timed 0
    foreach path $paths {
        set end [get_property $path endpoint]
        if {[get_property $path slack] ne "INF"} {
            incr timed
        } elseif {[checked_pin $end] && [get_full_name $end] ni $gate_enables} {
            lappend open [get_full_name $end]
        }
    }
    if {[llength $open]} {
        lappend problems "input $port has no delay and no bound, and reaches [llength $open] checked pins such as [lindex $open 0]"
    } elseif {$timed} {
        incr bounded
    } else {
        incr blocked
    }
}

# Verdict
set label "$::env(CHECK_MODE) ([file tail $sdc], tree $tree)"
puts "inputs without a delay: $bounded bounded, $blocked reaching nothing timed"
if {[llength $problems]} {
    foreach problem $problems {
        puts "  $problem"
    }
    puts "SDC CHECK FAIL: $label, [llength $problems] problems"
    exit 1
}
puts "SDC CHECK PASS: $label"
exit 0
