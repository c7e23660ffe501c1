# The spare cells of a layout as a list: name, cell, x and y of the lower left corner in microns,
# read from FLOW_DB and written to FLOW_SPARE_LIST in the form of release 1.1's list.
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stream [open $::env(FLOW_SPARE_LIST) w]
puts $stream "# spare cells of the layout: name, cell, x and y of the lower left corner in microns"
set count 0
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getInsts]] {
  if {![string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  incr count
}
close $stream
puts "Spare cells: $count listed in $::env(FLOW_SPARE_LIST)"
