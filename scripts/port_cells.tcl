# Cells at the ports of a final database (PORT_DB), for the integration notes
read_db $::env(PORT_DB)
set block [ord::get_db_block]

array set input_cells {}
array set output_cells {}
set inputs 0
set shared 0
set far 0

foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    continue
  }
  set iterms [$net getITerms]

  # outputs: the cell that drives the port
  if { [$bterm getIoType] ne "INPUT" } {
    foreach iterm $iterms {
      if { [$iterm isOutputSignal] } {
        incr output_cells([[[$iterm getInst] getMaster] getName])
      }
    }
    continue
  }

  # inputs: the one cell that the port meets, and how far a delay cell sits from the pin
  if { [llength $iterms] == 0 } {
    continue
  }
  incr inputs
  if { [llength $iterms] > 1 } {
    incr shared
    continue
  }
  set inst [[lindex $iterms 0] getInst]
  set master [[$inst getMaster] getName]
  incr input_cells($master)
  if { [string match HB* $master] } {
    set cell [$inst getBBox]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set dx [expr { (([$cell xMin] + [$cell xMax]) - ([$pin xMin] + [$pin xMax])) / 2000.0 }]
    set dy [expr { (([$cell yMin] + [$cell yMax]) - ([$pin yMin] + [$pin yMax])) / 2000.0 }]
    if { hypot($dx, $dy) > 20.0 } {
      incr far
    }
  }
}

puts "inputs that reach a cell: $inputs, meeting more than one cell: $shared"
puts "delay cells more than 20 um from their pin: $far"
foreach master [lsort [array names input_cells]] {
  puts "input  $master $input_cells($master)"
}
foreach master [lsort [array names output_cells]] {
  puts "output $master $output_cells($master)"
}
