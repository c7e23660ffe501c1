# Functional ECO on the routed 1.0 layout, first session: the changed enable cone and the spare
# groups go into the database, the dead gates are swept, and the new cells are placed in sites
# freed of filler while every start cell stays locked. The nets to be routed are listed for the
# routing session, with their old wires removed.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_LAYOUT)
read_db $::env(ECO_BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
source $::env(ECO_CONE)

proc master {name} {
  set found [$::db findMaster $name]
  if {$found eq "NULL"} {
    error "ECO: no cell $name in the libraries"
  }
  return $found
}

proc signal_iterms {net} {
  set iterms {}
  foreach iterm [$net getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      lappend iterms $iterm
    }
  }
  return $iterms
}

proc driver_iterm {net} {
  foreach iterm [signal_iterms $net] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return ""
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A port's logic sits behind the flow's port buffers, so a new load joins the buffered side. Of
# the names that synthesis gave a kept signal, the first that the layout still has is taken.
proc logic_net {names} {
  set net NULL
  foreach name $names {
    set net [$::block findNet $name]
    if {$net ne "NULL"} break
  }
  if {$net eq "NULL"} {
    error "ECO: the layout has none of the nets $names"
  }
  foreach bterm [$net getBTerms] {
    set iterms [signal_iterms $net]
    if {[$bterm getIoType] eq "INPUT" && [llength $iterms] == 1} {
      set buffer [[lindex $iterms 0] getInst]
      if {[string match BUF* [[$buffer getMaster] getName]]} {
        return [[$buffer findITerm Y] getNet]
      }
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
      set driver [driver_iterm $net]
      if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        return [[[$driver getInst] findITerm A] getNet]
      }
    }
  }
  return $net
}

# A kept net takes its new load behind a buffer placed at the net's driver, so that the net's
# own paths, among them the logic of resid_ready up to its pin, keep their timing. A net that
# comes straight from an input port's buffer is taken as it is.
set isolation_cells {}
proc isolated_net {net} {
  set driver [driver_iterm $net]
  if {$driver eq "" || [string match input* [[$driver getInst] getName]]} {
    return $net
  }
  set name eco_isolate_[string map {/ _ [ _ ] _ . _} [$net getName]]
  set buffer [$::block findInst $name]
  if {$buffer eq "NULL"} {
    set buffer [odb::dbInst_create $::block [master BUFx2_ASAP7_75t_R] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect [odb::dbNet_create $::block ${name}_net]
    $buffer setLocation {*}[pin_center $driver]
    $buffer setPlacementStatus PLACED
    lappend ::isolation_cells $buffer
    dict set ::changed_nets [$net getName] 1
    dict set ::changed_nets ${name}_net 1
    puts "ECO: $name isolates net [$net getName] from the new loads"
  }
  return [[$buffer findITerm Y] getNet]
}

# start cells and their places, for the check that none moved
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
set changed_nets [dict create]

# new cells of the cone
set new_cells {}
set root_net [$block findNet $eco_root_net]
if {$root_net eq "NULL"} {
  error "ECO: the layout has no net $eco_root_net"
}
set old_driver [driver_iterm $root_net]
if {$old_driver eq ""} {
  error "ECO: net $eco_root_net has no driver"
}
set old_driver_cell [$old_driver getInst]
puts "ECO: $eco_pin: net $eco_root_net was driven by [$old_driver_cell getName] ([[$old_driver_cell getMaster] getName])"
$old_driver disconnect

foreach cell $eco_cells {
  lassign $cell name cell_master connections
  set inst [odb::dbInst_create $block [master $cell_master] $name]
  lappend new_cells $inst
  foreach connection $connections {
    lassign $connection pin kind net_name
    switch $kind {
      old { set net [isolated_net [logic_net $net_name]] }
      root { set net $root_net }
      new {
        set net [$block findNet $net_name]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block $net_name]
        }
      }
    }
    [$inst findITerm $pin] connect $net
    dict set changed_nets [$net getName] 1
  }
  puts "ECO: added $name ($cell_master)"
}

# Sweep: gates whose outputs no longer reach a load go, and then their drivers, back to the
# registers and ports.
proc sweepable {inst} {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]
      || [regexp {^(DFF|SDF|ICG|DHL|DLL|TIE|TAP|FILL|DECAP)} $name]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [signal_iterms $net]] > 1 || [llength [$net getBTerms]] > 0)} {
      return 0
    }
  }
  return 1
}

set swept {}
set queue [list [$old_driver_cell getName]]
while {[llength $queue]} {
  set inst [$block findInst [lindex $queue 0]]
  set queue [lrange $queue 1 end]
  if {$inst eq "NULL" || ![sweepable $inst]} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "INPUT"} {
      lappend inputs $net
    } else {
      $iterm disconnect
      if {[llength [signal_iterms $net]] == 0 && [llength [$net getBTerms]] == 0} {
        dict unset changed_nets [$net getName]
        odb::dbNet_destroy $net
      }
    }
  }
  lappend swept [$inst getName]
  puts "ECO: swept [$inst getName] ([[$inst getMaster] getName])"
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [signal_iterms $net]] == 0 && [llength [$net getBTerms]] == 0} {
      dict unset changed_nets [$net getName]
      odb::dbNet_destroy $net
      continue
    }
    dict set changed_nets [$net getName] 1
    set driver [driver_iterm $net]
    if {$driver ne ""} {
      lappend queue [[$driver getInst] getName]
    }
  }
}
puts "ECO: swept [llength $swept] cells of the old cone of $eco_old_cone_cells"

# The stage's self-test plants an edit that costs hold: a hold buffer is taken out of its path.
if {[info exists ::env(ECO_PLANT_BYPASS)] && $::env(ECO_PLANT_BYPASS) ne ""} {
  set buffer [$block findInst $::env(ECO_PLANT_BYPASS)]
  if {$buffer eq "NULL"} {
    error "ECO: no cell $::env(ECO_PLANT_BYPASS) to take out"
  }
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  odb::dbInst_destroy $buffer
  foreach iterm [signal_iterms $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbNet_destroy $output
  dict set changed_nets [$input getName] 1
  puts "ECO: planted: hold buffer $::env(ECO_PLANT_BYPASS) taken out of its path"
}

# Each new cell starts at the middle of the pins that its nets already have, and then moves a
# few times to the middle of its neighbours: the other pins of a new net, and the nearest pin of
# an old one, where the new branch will join its wire.
proc placed_pins {net skip} {
  set points {}
  foreach iterm [signal_iterms $net] {
    if {[$iterm getInst] ne $skip && [[$iterm getInst] getPlacementStatus] ni {NONE UNPLACED}} {
      lappend points [pin_center $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $points
}

proc middle {points} {
  set x [expr {([::tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points]}]
  set y [expr {([::tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points]}]
  return [list $x $y]
}

foreach inst $new_cells {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach point [placed_pins $net $inst] {
      lappend points $point
    }
  }
  if {[llength $points] == 0} {
    error "ECO: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}[middle $points]
  $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_cells {
    lassign [$inst getLocation] x y
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
      set pins [placed_pins $net $inst]
      if {[string match eco_* [$net getName]] || $net eq $root_net} {
        lappend points [middle $pins]
      } else {
        set nearest [lindex [lsort -real -index 0 [lmap point $pins {
          list [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}] $point
        }]] 0 1]
        lappend points $nearest
      }
    }
    $inst setLocation {*}[middle $points]
  }
}

# Spare groups, one in each tile of about ECO_SPARE_PITCH microns. A group sits at its tile's
# middle, or at the nearest point of the tile that is clear of the macros.
set spare_kinds {
  inv1 INVx1_ASAP7_75t_R
  inv2 INVx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  xor2 XOR2x1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  flop SDFHx1_ASAP7_75t_R
  gate ICGx1_ASAP7_75t_R
}
# Inputs tied high: the NAND and AND-OR inputs, so that both tie cells serve; the rest low.
set tied_high {nand2 aoi22}
set core [$block getCoreArea]
set pitch [expr {$::env(ECO_SPARE_PITCH) * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_w [expr {[$core dx] / $columns}]
set tile_h [expr {[$core dy] / $rows}]
set clearance [expr {4 * $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  }
}
proc in_macro {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      return 1
    }
  }
  return 0
}

set spare_cells {}
set spare_groups 0
set step [expr {$dbu}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x0 [expr {[$core xMin] + $column * $tile_w}]
    set y0 [expr {[$core yMin] + $row * $tile_h}]
    set center_x [expr {$x0 + $tile_w / 2}]
    set center_y [expr {$y0 + $tile_h / 2}]
    set best ""
    for {set x [expr {$x0 + 3 * $dbu}]} {$x <= $x0 + $tile_w - 3 * $dbu} {incr x $step} {
      for {set y [expr {$y0 + 3 * $dbu}]} {$y <= $y0 + $tile_h - 3 * $dbu} {incr y $step} {
        if {[in_macro $x $y]} continue
        set distance [expr {abs($x - $center_x) + abs($y - $center_y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
          set best [list $distance $x $y]
        }
      }
    }
    if {$best eq ""} {
      puts "ECO: tile $column $row lies under macros and gets no spare group"
      continue
    }
    lassign $best - x y
    incr spare_groups
    set group [format "spare_%02d_%02d" $column $row]
    set low [odb::dbNet_create $block ${group}_tie_low]
    set high [odb::dbNet_create $block ${group}_tie_high]
    dict set changed_nets [$low getName] 1
    dict set changed_nets [$high getName] 1
    set cells {}
    set tie [odb::dbInst_create $block [master TIELOx1_ASAP7_75t_R] ${group}_tielo]
    [$tie findITerm L] connect $low
    lappend cells $tie
    set tie [odb::dbInst_create $block [master TIEHIx1_ASAP7_75t_R] ${group}_tiehi]
    [$tie findITerm H] connect $high
    lappend cells $tie
    foreach {kind cell_master} $spare_kinds {
      set inst [odb::dbInst_create $block [master $cell_master] ${group}_$kind]
      set net [expr {$kind in $tied_high ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      lappend spare_cells $inst
    }
  }
}
puts "ECO: [llength $spare_cells] spare cells in $spare_groups groups, tiles of [expr {$tile_w / double($dbu)}] x [expr {$tile_h / double($dbu)}] um"

# The isolation buffers start at their drivers and are legalized with the cone's cells.
set new_cells [concat $new_cells $isolation_cells]

# Fillers make room, every start cell is locked, and only the new cells are legalized.
set fillers 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr fillers
  }
}
puts "ECO: removed $fillers filler and decap cells"
set statuses [dict create]
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells $inst] < 0 && [lsearch -exact $spare_cells $inst] < 0} {
    dict set statuses [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}
# Sites where a cell of an earlier try found no way into a pin past the held wires are closed
# for this legalization.
set closed {}
if {[info exists ::env(ECO_CLOSED_SITES)] && [file exists $::env(ECO_CLOSED_SITES)]} {
  set stream [open $::env(ECO_CLOSED_SITES)]
  foreach line [split [string trim [read $stream]] "\n"] {
    if {[llength $line] == 5} {
      lappend closed [odb::dbBlockage_create $block {*}[lrange $line 1 4]]
    }
  }
  close $stream
  puts "ECO: [llength $closed] sites closed after earlier tries"
}
detailed_placement

# Cells with shapes of their own on M2 (the scan flop and the clock gate) must not sit under a
# held M2 wire: each such place is closed over a few microns of its row, and legalization runs
# again.
set bin [expr {2 * $dbu}]
set m2_shapes [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set boxes {}
      foreach box [[$shape getTechVia] getBoxes] {
        if {[[$box getTechLayer] getName] eq "M2"} {
          lassign [$shape getViaXY] x y
          lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
        }
      }
    } elseif {[[$shape getTechLayer] getName] eq "M2"} {
      set boxes [list [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    } else {
      continue
    }
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set bx [expr {$x0 / $bin}]} {$bx <= $x1 / $bin} {incr bx} {
        for {set by [expr {$y0 / $bin}]} {$by <= $y1 / $bin} {incr by} {
          dict lappend m2_shapes $bx,$by $box
        }
      }
    }
  }
}

# M2 shapes of a master, obstructions and pins, in its own coordinates
proc master_m2_boxes {master} {
  set boxes {}
  foreach obstruction [$master getObstructions] {
    if {[[$obstruction getTechLayer] getName] eq "M2"} {
      lappend boxes $obstruction
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        if {[$geometry getTechLayer] ne "NULL" && [[$geometry getTechLayer] getName] eq "M2"} {
          lappend boxes $geometry
        }
      }
    }
  }
  return $boxes
}

proc under_m2_wire {inst} {
  set transform [$inst getTransform]
  set spacing 20
  foreach master_box [master_m2_boxes [$inst getMaster]] {
    set rect [$master_box getBox]
    $transform apply $rect
    set x0 [expr {[$rect xMin] - $spacing}]
    set y0 [expr {[$rect yMin] - $spacing}]
    set x1 [expr {[$rect xMax] + $spacing}]
    set y1 [expr {[$rect yMax] + $spacing}]
    for {set bx [expr {$x0 / $::bin}]} {$bx <= $x1 / $::bin} {incr bx} {
      for {set by [expr {$y0 / $::bin}]} {$by <= $y1 / $::bin} {incr by} {
        if {![dict exists $::m2_shapes $bx,$by]} continue
        foreach wire_box [dict get $::m2_shapes $bx,$by] {
          lassign $wire_box wx0 wy0 wx1 wy1
          if {$wx1 > $x0 && $wx0 < $x1 && $wy1 > $y0 && $wy0 < $y1} {
            return 1
          }
        }
      }
    }
  }
  return 0
}

set m2_cells {}
foreach inst [concat $new_cells $spare_cells] {
  if {[llength [master_m2_boxes [$inst getMaster]]]} {
    lappend m2_cells $inst
  }
}
for {set round 1} {$round <= 40} {incr round} {
  set conflicts 0
  foreach inst $m2_cells {
    if {[under_m2_wire $inst]} {
      set box [$inst getBBox]
      lappend closed [odb::dbBlockage_create $block [expr {[$box xMin] - 3 * $dbu}] [$box yMin] \
        [expr {[$box xMax] + 3 * $dbu}] [$box yMax]]
      incr conflicts
    }
  }
  if {$conflicts == 0} break
  puts "ECO: legalization round $round: $conflicts cells with M2 shapes under held M2 wires"
  detailed_placement
}
if {$conflicts > 0} {
  error "ECO: $conflicts cells with M2 shapes still sit under held M2 wires"
}
foreach blockage $closed {
  odb::dbBlockage_destroy $blockage
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $spare_cells {
  $inst setPlacementStatus FIRM
}
foreach inst $new_cells {
  puts "ECO: placed [$inst getName] at [expr {[lindex [$inst getLocation] 0] / double($dbu)}] [expr {[lindex [$inst getLocation] 1] / double($dbu)}]"
}

# No start cell may have moved, changed orientation or changed its cell.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]
      && [dict get $start_places $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    puts "ECO: start cell $name moved"
    incr moved
  }
}
if {$moved > 0} {
  error "ECO: $moved start cells moved in legalization"
}

# fill and supply connections back
filler_placement $::env(ECO_FILL_CELLS)
global_connect
check_placement

# The changed nets lose their wires; the routing session routes them alone.
set names [lsort [dict keys $changed_nets]]
foreach name $names {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
set stream [open $out/changed_nets.txt w]
puts $stream [join $names "\n"]
close $stream
set stream [open $out/new_cell_boxes.txt w]
foreach inst [concat $new_cells $spare_cells] {
  set box [$inst getBBox]
  puts $stream "[$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $stream
set stream [open $out/swept_cells.txt w]
puts $stream [join $swept "\n"]
close $stream
set stream [open $out/spare_cells.txt w]
puts $stream "# spare cells of the ECO layout: name, cell, x and y of the lower left corner in microns"
foreach inst $spare_cells {
  lassign [$inst getLocation] x y
  puts $stream [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $stream
puts "ECO: [llength $new_cells] new cells, [llength $swept] swept, [llength $spare_cells] spare cells, [llength $names] nets to route"
write_db $out/eco_placed.odb
write_def $out/eco_placed.def
