# Macro placement of the compact derivative: release 1.0's data flow on the smaller core. The queue
# SRAMs face each other across a channel in the northwest, the transpose register files stand in
# one column in the centre facing the column transform, and the node-cost register file sits in the
# northeast facing the combiner. Every macro has its pins on its west edge (M4), so the ones that
# face east are mirrored.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

proc find_macros {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "macro placement: $count of $master expected under $pattern, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The lower left corner goes onto the row and site grid, so that rows end cleanly beside the macro.
proc place_on_grid {inst x y orientation} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set origin [$row getOrigin]
  set site_width [expr {double([[$row getSite] getWidth]) / $dbu}]
  set row_height [expr {double([[$row getSite] getHeight]) / $dbu}]
  set left [expr {double([lindex $origin 0]) / $dbu}]
  set bottom [expr {double([lindex $origin 1]) / $dbu}]
  set x [expr {$left + floor(($x - $left) / $site_width + 1e-6) * $site_width}]
  set y [expr {$bottom + floor(($y - $bottom) / $row_height + 1e-6) * $row_height}]
  # The placer moves the macro onto the routing tracks of its pins, which the router needs.
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  lassign [$inst getLocation] placed_x placed_y
  return [list [expr {double($placed_x) / $dbu}] [expr {double($placed_y) / $dbu}]]
}

# Hold buffers go beside the pins. A blockage keeps global placement out of a strip there. It turns
# soft after global placement (soften_keepouts.tcl), and goes before the clock tree step, whose hold
# repair fills it (cts_before.tcl). The strip starts half a micron past the macro's halo, clear of
# the end caps that close the rows there.
set strip_offset [expr {$::env(MACRO_ROWS_HALO_X) + 0.5}]
set strip 3.0
proc keep_room {x1 y1 x2 y2} {
  create_blockage -region [list $x1 $y1 $x2 $y2]
}

# residual queue against the north edge, the channel between the SRAMs for the queue's own logic
set channel 12.0
lassign [find_macros fakeram_256x128 u_queue.* 2] west east
lassign [size_of $west] sram_width sram_height
lassign [place_on_grid $west $core_left [expr {$core_top - $sram_height}] MY] west_x sram_y
place_on_grid $east [expr {$west_x + $sram_width + $channel}] $sram_y R0

# transpose, one abutted column in the centre with its pins to the east. The files stand a little
# apart on the M4 tracks, so the column is stacked once, measured, and stacked again about the
# core's centre on its placed height.
set banks [find_macros fakeregfile_64x64 u_transform_engine.* 4]
lassign [size_of [lindex $banks 0]] file_width file_height
set column_x [expr {($core_left + $core_right - $file_width) / 2}]
set column_height [expr {4 * $file_height}]
for {set pass 0} {$pass < 3} {incr pass} {
  set wanted_y [expr {($core_bottom + $core_top - $column_height) / 2}]
  lassign [place_on_grid [lindex $banks 0] $column_x $wanted_y MY] column_x column_y
  set next_y $column_y
  for {set index 1} {$index < 4} {incr index} {
    set next_y [expr {$next_y + $file_height + 0.1}]
    lassign [place_on_grid [lindex $banks $index] $column_x $next_y MY] placed_x next_y
  }
  set column_height [expr {$next_y + $file_height - $column_y}]
  set offset [expr {$column_y + $column_height / 2 - ($core_bottom + $core_top) / 2}]
  if {abs($offset) <= 0.27} break
}
puts [format "Macros: transpose column %.3f um tall at %.3f to %.3f um, centre %.3f um off the core's" \
  $column_height $column_y [expr {$column_y + $column_height}] $offset]
set strip_left [expr {$column_x + $file_width + $strip_offset}]
keep_room $strip_left $column_y [expr {$strip_left + $strip}] [expr {$column_y + $column_height}]

# node costs in the northeast, leaving room for the result buffer between it and the east edge
set result_strip 20.0
set node_costs [find_macros fakeregfile_64x64 u_cost_engine.* 1]
lassign [place_on_grid $node_costs [expr {$core_right - $result_strip - $file_width}] \
  [expr {$core_top - $file_height}] R0] node_x node_y
set strip_right [expr {$node_x - $strip_offset}]
keep_room [expr {$strip_right - $strip}] $node_y $strip_right [expr {$node_y + $file_height}]
