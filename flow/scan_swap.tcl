# Scan flop swap, sourced by ORFS as POST_FLOORPLAN_TCL

set db [ord::get_db]
set block [ord::get_db_block]

# scan_en net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
    error "scan swap: the block has no scan_en port"
}
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    $enable_port connect $scan_enable
}

# Sort the registers
# No ASAP7 scan flop has an asynchronous reset, and the RTL has none, so any
# register cell without a scan twin stops the flow.
set plain {}
set gates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell [$master getName]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^DFFHQNx[123]_ASAP7_75t_(R|L|SL)$} $cell]} {
        lappend plain $inst
    } elseif {[string match ICG* $cell]} {
        lappend gates $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} $cell]} {
        error "scan swap: [$inst getName] is a $cell, which has no scan twin here"
    }
}

# Swap
# The flow's scan_replace does not work on ASAP7 and swapMaster refuses masters
# with other pins, so each flop is rebuilt as the SDFH of the same drive and Vt
# under its own name, with its nets, place, group and dont_touch. SI stays open
# until scan_stitch.tcl orders the chains.
foreach inst $plain {
    set name [$inst getName]
    regsub {^DFFHQN} [[$inst getMaster] getName] SDFH scan_cell
    set scan_master [$db findMaster $scan_cell]
    if {$scan_master eq "NULL"} {
        error "scan swap: no $scan_cell in the loaded libraries"
    }
    set status [$inst getPlacementStatus]
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set group [$inst getGroup]
    set module [$inst getModule]
    set untouchable [$inst isDoNotTouch]
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend pins [[$iterm getMTerm] getName] $net
        }
    }

    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $scan_master $name]
    if {$module ne "NULL" && ![$module isTop]} {
        $module addInst $scan_flop
    }
    if {$group ne "NULL"} {
        $group addInst $scan_flop
    }
    $scan_flop setOrient $orient
    $scan_flop setOrigin {*}$origin
    $scan_flop setPlacementStatus $status
    $scan_flop setDoNotTouch $untouchable
    foreach {pin net} $pins {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
}

# Clock gate test enables
# Synthesis ties SE low; each gate takes scan_en instead so that shift clocks every
# register. A tie cell left with no load goes too.
set freed_ties 0
foreach gate $gates {
    set test_enable [$gate findITerm SE]
    set old [$test_enable getNet]
    if {$old eq $scan_enable} {
        continue
    }
    if {$old ne "NULL"} {
        $test_enable disconnect
        set driver [$old getFirstOutput]
        if {[$old getBTermCount] == 0 && [llength [$old getITerms]] == 1 && $driver ne "NULL"
            && [regexp {^TIE(LO|HI)} [[[$driver getInst] getMaster] getName]]} {
            odb::dbInst_destroy [$driver getInst]
            odb::dbNet_destroy $old
            incr freed_ties
        }
    }
    $test_enable connect $scan_enable
}

puts "scan swap: [llength $plain] flops to SDFH, [llength $gates] clock gates on scan_en,\
      $freed_ties tie cells removed"
