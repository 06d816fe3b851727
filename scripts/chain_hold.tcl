# Hold of the scan chain links within one tree, in one mode and corner, before any repair
source [file join [file dirname [info script]] checks_common.tcl]

run_check chain_hold {
  set mode [required_env CHECK_MODE]
  set corner [required_env CHECK_CORNER]
  set database [required_env CHECK_DB]
  set margin [required_env CHECK_MARGIN]

  read_corner_liberty $corner
  set block [read_database $database]

  # wires as the flow estimates them after the tree
  source [file join [flow_setting PLATFORM_DIR] setRC.tcl]
  set_wire_rc -clock -layer [flow_setting NIU_CLOCK_WIRE_LAYER]
  switch $mode {
    func { set sdc $::check_root/constraints/func.sdc }
    shift {
      set held [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"]
      set_case_analysis 0 $held
      set sdc $::check_root/constraints/shift.sdc
    }
    default { error "CHECK_MODE is func or shift, not $mode" }
  }
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $sdc
  estimate_parasitics -placement

  # links
  # An SI pin behind a lockup latch or a port starts no link within a tree,
  # and a lockup latch's D pin ends one.
  set links 0
  set misses 0
  set total 0.0
  set short 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] } {
      set iterm [$inst findITerm SI]
    } elseif { [string match scan_lockup_* [$inst getName]] } {
      set iterm [$inst findITerm D]
    } else {
      continue
    }
    set source [net_source [$iterm getNet]]
    if { $source == "NULL" } {
      error "[object_name $iterm] has no driver"
    }
    if { [string match *dbBTerm* $source] || [string match scan_lockup_* [[$source getInst] getName]] } {
      continue
    }
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
      error "[object_name $iterm] is not timed for hold"
    }
    incr links
    if { $slack < 0 } {
      incr misses
      set total [expr { $total + $slack }]
    }
    if { $slack < $margin } {
      incr short
    }
  }
  if { $links == 0 } {
    error "no chain links in $database"
  }
  figure chain_links $links
  figure chain_hold_misses $misses
  figure chain_hold_total_ps [format %.1f $total]
  figure chain_links_below_margin $short
  note "$mode at $corner on [file tail $database]: $misses of $links links miss hold by [format %.1f $total] ps in total, $short keep less than $margin ps"
}
