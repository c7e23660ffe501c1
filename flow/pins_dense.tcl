# Pin plan of the compact derivative: every signal port of release 1.0 on its edge, layer and
# shape, in its order along the edge, from the table in TXS_PIN_TABLE (release 1.0's pins and die,
# written by make dense-pin-table from the rebuilt 1.0 layout). West and east pins keep their
# distance from the north edge, so the residual and result pins stay beside the queue SRAMs and the
# node-cost file. South pins in the clock corner keep their place, and the rest are spread over
# the shorter edge in proportion. Every pin ends on a routing track of its layer, placed FIRM.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]

set stream [open $::env(TXS_PIN_TABLE)]
while {[gets $stream line] >= 0} {
  if {[regexp {^die (\d+) (\d+)$} $line - old_width old_height]} break
}
close $stream
if {![info exists old_width]} {
  utl::error FLW 931 "pin plan: no die line in $::env(TXS_PIN_TABLE)"
}
set corner [expr {round(10.0 * $dbu)}]
set shift [expr {$old_height - $die_height}]
set spread [expr {double($die_width - $corner) / ($old_width - $corner)}]

# nearest track of the layer across the pin's run
proc snap_to_track {layer centre vertical} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    utl::error FLW 932 "pin plan: no tracks on [$layer getName]"
  }
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $centre) < abs($best - $centre)} {
      set best $track
    }
  }
  return $best
}

set stream [open $::env(TXS_PIN_TABLE)]
set placed 0
set table_ports {}
set edges {west 0 east 0 south 0}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    dbu {
      if {[lindex $fields 1] != $dbu} {
        utl::error FLW 933 "pin table in [lindex $fields 1] units a micron, the layout in $dbu"
      }
    }
    port {
      set name [lindex $fields 1]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 934 "pin table port $name is not a port of the netlist"
      }
      if {[$bterm getIoType] ne [lindex $fields 2]} {
        utl::error FLW 935 "port $name is [$bterm getIoType] here and [lindex $fields 2] in the pin table"
      }
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
      set bpin [odb::dbBPin_create $bterm]
      $bpin setPlacementStatus FIRM
      lappend table_ports $name
      incr placed
    }
    shape {
      lassign $fields - layer_name x0 y0 x1 y1
      set layer [$tech findLayer $layer_name]
      set length [expr {$x1 - $x0}]
      set width [expr {$y1 - $y0}]
      if {$x0 == 0} {
        set centre [snap_to_track $layer [expr {($y0 + $y1) / 2 - $shift}] 0]
        set box [list 0 [expr {$centre - $width / 2}] $length [expr {$centre + $width - $width / 2}]]
        dict incr edges west
      } elseif {$x1 == $old_width} {
        set centre [snap_to_track $layer [expr {($y0 + $y1) / 2 - $shift}] 0]
        set box [list [expr {$die_width - $length}] [expr {$centre - $width / 2}] $die_width \
          [expr {$centre + $width - $width / 2}]]
        dict incr edges east
      } elseif {$y0 == 0} {
        set old_centre [expr {($x0 + $x1) / 2}]
        if {$old_centre > $corner} {
          set old_centre [expr {$corner + round(($old_centre - $corner) * $spread)}]
        }
        set centre [snap_to_track $layer $old_centre 1]
        set box [list [expr {$centre - $length / 2}] 0 [expr {$centre + $length - $length / 2}] $y1]
        dict incr edges south
      } else {
        utl::error FLW 936 "pin plan: port $name has a shape on no edge of release 1.0's die"
      }
      odb::dbBox_create $bpin $layer {*}$box
    }
  }
}
close $stream

set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [lsearch -exact $table_ports [$bterm getName]] < 0} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing]} {
  utl::error FLW 937 "[llength $missing] ports have no pin in the table: [lrange $missing 0 9]"
}
puts [format "Pins: %d ports placed from %s (west %d, east %d, south %d), west and east %.3f um lower, south beyond %.1f um spread by %.4f" \
  $placed $::env(TXS_PIN_TABLE) [dict get $edges west] [dict get $edges east] [dict get $edges south] \
  [expr {double($shift) / $dbu}] [expr {double($corner) / $dbu}] $spread]
