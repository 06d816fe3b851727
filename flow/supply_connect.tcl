# Supply pins of every cell on VDD and VSS (sourced by the ECO scripts)
#
# global_connect skips cells set dont_touch (ODB-0383), so the test clock
# trunk's cells (flow/cts_test_trunk.tcl) and the ECO's delay cells kept
# their supply pins on no net: on r06, signoff's grid check found 90 such
# pins and its ir check could not count their current. The flag is cleared
# around the connection and set again.
proc niu_supply_connect { } {
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst isDoNotTouch] } {
      $inst setDoNotTouch 0
      lappend held $inst
    }
  }
  global_connect
  foreach inst $held {
    $inst setDoNotTouch 1
  }
  return [llength $held]
}
