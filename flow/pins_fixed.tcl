# Pins of the speed grade: each signal port gets the layer, shape and location of its release 1.0
# pin from the table in TXS_PIN_TABLE (flow/pins_query.tcl on the rebuilt 1.0 layout), placed FIRM.
# A port that the table lacks, or a table port that the netlist lacks, stops the floorplan.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set stream [open $::env(TXS_PIN_TABLE)]
set bterm NULL
set placed 0
set shapes 0
set table_ports {}
while {[gets $stream line] >= 0} {
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    dbu {
      if {[lindex $fields 1] != [$block getDbUnitsPerMicron]} {
        utl::error FLW 911 "pin table in [lindex $fields 1] units a micron, the layout in [$block getDbUnitsPerMicron]"
      }
    }
    port {
      set name [lindex $fields 1]
      set bterm [$block findBTerm $name]
      if {$bterm eq "NULL"} {
        utl::error FLW 912 "pin table port $name is not a port of the netlist"
      }
      if {[$bterm getIoType] ne [lindex $fields 2]} {
        utl::error FLW 913 "port $name is [$bterm getIoType] here and [lindex $fields 2] in the pin table"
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
      lassign $fields - layer x0 y0 x1 y1
      odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
      incr shapes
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
  utl::error FLW 914 "[llength $missing] ports have no pin in the table: [lrange $missing 0 9]"
}
puts "Pins: $placed ports placed from $::env(TXS_PIN_TABLE) with $shapes shapes, as in release 1.0"
