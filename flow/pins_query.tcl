# The signal pins of a layout as a table: port, direction, then one line a shape with its layer
# and box in database units. Read from FLOW_DB, written to FLOW_PIN_TABLE.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set stream [open $::env(FLOW_PIN_TABLE) w]
puts $stream "# pins of $::env(FLOW_DB): port direction, then layer and box (dbu) of each shape; written by flow/pins_query.tcl"
puts $stream "dbu [$block getDbUnitsPerMicron]"
set ports 0
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  puts $stream "port [$bterm getName] [$bterm getIoType]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $stream "  shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$bpin getPlacementStatus]"
    }
  }
  incr ports
}
close $stream
puts "Pins: $ports signal ports written to $::env(FLOW_PIN_TABLE)"
