# After global placement of the compact derivative: the keep-outs turn soft as in release 1.0, and
# the first cell behind a residual input (its register, or the gate that resid_valid drives) that
# landed farther than TXS_RESIDUAL_REACH microns from its pin moves, with the buffers on its way,
# beside the queue's input registers at its pin's height. The bench drives the residual inputs
# with random data while resid_valid is low, so a long input wire costs idle power, and a control
# register such as the one behind resid_last is pulled far off by its fanout.
source [file join [file dirname [info script]] soften_keepouts.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($::env(TXS_RESIDUAL_REACH) * $dbu)}]

proc pin_centre {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# First cells behind each residual input, through buffers and inverters: a register, or the gate
# that resid_valid drives, each with the buffers on its way
proc first_cells {net buffers} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|HB)} [$master getName]] && ![$master isSequential]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[first_cells [$output getNet] [concat $buffers [list $inst]]]
        }
      }
    } else {
      lappend found [list $inst $buffers]
    }
  }
  return $found
}

set registers {}
foreach bterm [$block getBTerms] {
  if {![string match resid_* [$bterm getName]] || [$bterm getIoType] ne "INPUT"} continue
  foreach found [first_cells [$bterm getNet] {}] {
    lappend registers [list {*}$found $bterm]
  }
}
set xs [lsort -integer [lmap entry $registers { lindex [[lindex $entry 0] getLocation] 0 }]]
set column [lindex $xs [expr {[llength $xs] / 2}]]

set moved 0
foreach entry $registers {
  lassign $entry inst buffers bterm
  lassign [pin_centre $bterm] pin_x pin_y
  lassign [$inst getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) <= $reach} continue
  foreach cell [concat $buffers [list $inst]] {
    $cell setLocation $column $pin_y
  }
  puts [format "Residual inputs: %s of %s moved from (%.1f, %.1f) to (%.1f, %.1f) um with %d buffers" \
    [$inst getName] [$bterm getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] \
    [expr {double($column) / $dbu}] [expr {double($pin_y) / $dbu}] [llength $buffers]]
  incr moved
}
puts "Residual inputs: [llength $registers] first cells, $moved moved within [expr {$reach / $dbu}] um of their pins"
