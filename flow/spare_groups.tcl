# Spare groups of the speed grade, as in release 1.1: one group in each tile of about
# TXS_SPARE_PITCH microns, at the tile's middle or the nearest point clear of the macros, placed on
# the row grid after the taps and FIXED before placement. Each group holds two inverters, NAND2,
# NOR2, AOI22, OAI22, XOR2, a buffer, a scan flop and a clock gate in RVT, with its own tie cells:
# inputs tied (NAND2 and AOI22 high, the rest low, the flop's clock and the gate's clock low),
# outputs open. The cells and their tie nets are kept from the flow's repairs, and the scan stitch
# and the own checks pass over spare_* by name.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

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
set tied_high {nand2 aoi22}

proc spare_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    utl::error FLW 921 "spare groups: no cell $name"
  }
  return $master
}

# Keep-outs: macros with 4 um of clearance, and every placed cell (taps). The keep-outs beside the
# macro pins are not among them: they turn soft after the first placement, as in release 1.0.
set clearance [expr {4 * $dbu}]
set macros {}
set taken {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
                         [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
  } elseif {[$inst getPlacementStatus] ni {NONE UNPLACED}} {
    lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
proc overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box a0 b0 a1 b1
    if {$x0 < $a1 && $x1 > $a0 && $y0 < $b1 && $y1 > $b0} {
      return 1
    }
  }
  return 0
}

# A group is a run of cells along one row; it goes to the free run nearest the tile's middle
# that starts in the tile, as release 1.1 anchored each group in its tile clear of the macros.
set group_width 0
foreach {kind name} $spare_kinds {
  incr group_width [[spare_master $name] getWidth]
}
incr group_width [[spare_master TIELOx1_ASAP7_75t_R] getWidth]
incr group_width [[spare_master TIEHIx1_ASAP7_75t_R] getWidth]

set core [$block getCoreArea]
set pitch [expr {$::env(TXS_SPARE_PITCH) * $dbu}]
set columns [expr {max(1, round(double([$core dx]) / $pitch))}]
set tile_rows [expr {max(1, round(double([$core dy]) / $pitch))}]
set tile_w [expr {[$core dx] / $columns}]
set tile_h [expr {[$core dy] / $tile_rows}]

set spare_cells {}
set spare_groups 0
set no_room {}
for {set column 0} {$column < $columns} {incr column} {
  for {set tile_row 0} {$tile_row < $tile_rows} {incr tile_row} {
    set x0 [expr {[$core xMin] + $column * $tile_w}]
    set y0 [expr {[$core yMin] + $tile_row * $tile_h}]
    set center_x [expr {$x0 + $tile_w / 2}]
    set center_y [expr {$y0 + $tile_h / 2}]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      if {[$row_box yMin] < $y0 || [$row_box yMax] > $y0 + $tile_h} continue
      set site_w [$row getSpacing]
      lassign [$row getOrigin] origin_x origin_y
      set first [expr {max([$row_box xMin], $x0)}]
      set last [expr {min([$row_box xMax] - $group_width, $x0 + $tile_w - 1)}]
      set start [expr {$origin_x + (($first - $origin_x + $site_w - 1) / $site_w) * $site_w}]
      for {set x $start} {$x <= $last} {incr x $site_w} {
        set distance [expr {abs($x + $group_width / 2 - $center_x) + abs(($origin_y + [$row_box dy] / 2) - $center_y)}]
        if {$best ne "" && $distance >= [lindex $best 0]} continue
        set x1 [expr {$x + $group_width}]
        set y1 [expr {$origin_y + [$row_box dy]}]
        if {[overlaps $macros $x $origin_y $x1 $y1] || [overlaps $taken $x $origin_y $x1 $y1]} continue
        set best [list $distance $x $origin_y [$row getOrient]]
      }
    }
    if {$best eq ""} {
      lappend no_room "$column,$tile_row"
      continue
    }
    lassign $best - x y orient
    incr spare_groups
    set group [format "spare_%02d_%02d" $column $tile_row]
    set low [odb::dbNet_create $block ${group}_tie_low]
    set high [odb::dbNet_create $block ${group}_tie_high]
    set cells {}
    set tie [odb::dbInst_create $block [spare_master TIELOx1_ASAP7_75t_R] ${group}_tielo]
    [$tie findITerm L] connect $low
    lappend cells $tie
    set tie [odb::dbInst_create $block [spare_master TIEHIx1_ASAP7_75t_R] ${group}_tiehi]
    [$tie findITerm H] connect $high
    lappend cells $tie
    foreach {kind name} $spare_kinds {
      set inst [odb::dbInst_create $block [spare_master $name] ${group}_$kind]
      set net [expr {$kind in $tied_high ? $high : $low}]
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getIoType] eq "INPUT"} {
          $iterm connect $net
        }
      }
      lappend cells $inst
    }
    foreach inst $cells {
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      $inst setDoNotTouch 1
      set box [$inst getBBox]
      lappend taken [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      incr x [[$inst getMaster] getWidth]
      lappend spare_cells $inst
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
  }
}
if {[llength $no_room]} {
  puts "Spare groups: no room clear of the macros in tiles [join $no_room { }]"
}
puts "Spare groups: [llength $spare_cells] spare cells in $spare_groups groups, tiles of\
  [format %.2f [expr {$tile_w / double($dbu)}]] x [format %.2f [expr {$tile_h / double($dbu)}]] um"
