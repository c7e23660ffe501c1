# After the tree: each macro clock pin joins its own gate's tree (or that of a copy of the gate),
# then delay buffers bring every branch to one insertion target for both clocks. Then the
# constraints are read again, so that port budgets count from the built tree, and timing is repaired.

# nets of a tree below a net, through buffers
proc tree_nets {root} {
  set found [list $root]
  foreach iterm [$root getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[tree_nets [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# With TXS_MACRO_REACH_FROM_DRIVER, the reach is measured from the net's driver, so that the wire
# from the driver to the macro's buffer stays within it. Measured to the nearest sink, a net that
# already fed the buffer of the macro below counted as within reach of the next one: in release
# 1.2.1's first layout the four transpose banks' buffers hung in a chain on one net driven from the
# column's foot, and the top bank was clocked at 377.9 ps at SS.
proc distance_to_net {x y net} {
  if {[info exists ::env(TXS_MACRO_REACH_FROM_DRIVER)] && $::env(TXS_MACRO_REACH_FROM_DRIVER)} {
    lassign [location [[$net getFirstOutput] getInst]] driver_x driver_y
    return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
  }
  set nearest inf
  foreach iterm [$net getITerms] {
    lassign [location [$iterm getInst]] sink_x sink_y
    set nearest [expr {min($nearest, abs($sink_x - $x) + abs($sink_y - $y))}]
  }
  return $nearest
}

# Each macro gets a clock buffer of its own beside its pins, because a leaf buffer that also drove
# the macros' clock pins broke the slew and capacitance limits. The buffer takes the earliest net of
# the gate's tree within reach of the pins, below the gate's own net, so that delay buffers can
# bring the macro to the registers' arrival; a buffer on a leaf net was 100 ps late. A memory clock
# gate takes the buffer's place, one gate a pin, and nothing is hung behind it. It stays on its own
# unit gate's tree and not on a copy's, since the sign-off command's RTL check pairs every gate of
# the RTL with the gate that clocks it there: memory gates hung on tap copies of a unit gate failed
# that check.
estimate_parasitics -placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_reach 40.0

# location beside a macro clock pin, on the pin edge, which faces east when the macro is mirrored
proc beside_pin {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$iterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set inst [$iterm getInst]
  set macro_box [$inst getBBox]
  if {[$inst getOrient] in {MY R180}} {
    return [list [expr {[$macro_box xMax] + 2 * $dbu}] $pin_y]
  }
  return [list [expr {[$macro_box xMin] - 3 * $dbu}] $pin_y]
}

# the earliest net of a gate's tree (or of its copies' trees) within reach of a point
proc tree_net_near {net x y reach {use_copies 1}} {
  set copies [list $net]
  if {$use_copies && [dict exists $::clock_gate_copies $net]} {
    set copies [dict get $::clock_gate_copies $net]
  }
  set candidates {}
  foreach copy $copies {
    lappend candidates {*}[lrange [tree_nets $copy] 1 end]
  }
  if {![llength $candidates]} {
    set candidates $copies
  }
  set nearest {}
  set reachable {}
  foreach candidate $candidates {
    set distance [distance_to_net [microns $x] [microns $y] $candidate]
    set arrival [get_property [sta::db_to_sta_pin [$candidate getFirstOutput]] arrival_max_rise]
    lappend nearest [list $candidate $distance]
    if {$distance <= $reach} {
      lappend reachable [list $candidate $arrival]
    }
  }
  if {[llength $reachable]} {
    return [lindex [lsort -real -index 1 $reachable] 0 0]
  }
  return [lindex [lsort -real -index 1 $nearest] 0 0]
}

set macro_index 0
set macro_nets [dict create]
# With TXS_MACROS_AFTER_GATES, the macros' buffers are hung only after the taps and gates have
# been brought to the target, so that the earliest net is chosen from the balanced arrivals. Chosen
# before, it tends to lie behind the earliest tap, which the balancing then delays the most: in
# release 1.2.1's first layouts the transpose banks hung behind a tap that took four delay buffers
# and were clocked 20 to 28 ps past the 350 ps limit at SS.
set macros_after_gates [expr {[info exists ::env(TXS_MACROS_AFTER_GATES)] && $::env(TXS_MACROS_AFTER_GATES)}]
set hang_macros {
foreach {iterm net} $::macro_clock_pins {
  set inst [$iterm getInst]
  if {![dict exists $macro_nets [$inst getName]]} {
    lassign [beside_pin $iterm] buffer_x pin_y
    set best [tree_net_near $net $buffer_x $pin_y $macro_reach]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$macro_index"]
    set macro_net [odb::dbNet_create $block "macro_clock_$macro_index"]
    $macro_net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $macro_net
    $buffer setLocation $buffer_x $pin_y
    $buffer setPlacementStatus PLACED
    incr macro_index
    dict set macro_nets [$inst getName] $macro_net
    puts "Clock tree: [$inst getName] on [$best getName] through [$buffer getName]"
  }
  $iterm connect [dict get $macro_nets [$inst getName]]
}
}
if {!$macros_after_gates} {
  eval $hang_macros
}

foreach {gate net} $::memory_clock_gates {
  set output [[$gate findITerm GCLK] getNet]
  $output setSigType CLOCK
  foreach load [$output getITerms] {
    if {[$load isInputSignal]} {
      set pin $load
    }
  }
  lassign [beside_pin $pin] gate_x pin_y
  set best [tree_net_near $net $gate_x $pin_y $macro_reach 0]
  [$gate findITerm CLK] connect $best
  $gate setLocation $gate_x $pin_y
  $gate setPlacementStatus PLACED
  dict set macro_nets [$gate getName] $output
  puts "Clock tree: [[$pin getInst] getName]/[[$pin getMTerm] getName] on [$best getName] through [$gate getName]"
}

# Both clocks to one insertion target, the median of the clk taps. Delay buffers go ahead of each
# early tap, ahead of the axi_clk trunk, then ahead of each early gate and macro buffer. A buffer
# adds about 25 ps, so a branch counts as early 12 ps before the target.
set ::clock_delay_buffers 0
set delay_buffer BUFx4_ASAP7_75t_L
set branches {}
foreach driver $::clock_tap_drivers {
  set input [expr {[is_gate $driver] ? "CLK" : "A"}]
  lappend branches [sta::db_to_sta_pin [$driver findITerm $input]] [registers_below [[$driver getFirstOutput] getNet]]
}
set clk_branches {}
set axi_branches {}
foreach {pin registers} $branches {
  if {[get_name [get_property $pin clocks]] eq "clk"} {
    lappend clk_branches $pin $registers
  } else {
    lappend axi_branches $pin $registers
  }
}
set target [balance_branches "clk taps" $clk_branches $delay_buffer 12 8]

set axi_registers [concat {*}[lmap {pin registers} $axi_branches { set registers }]]
unset_dont_touch [get_cells axi_clk_trunk_0]
balance_branches "axi_clk trunk" [list [get_pins axi_clk_trunk_0/A] $axi_registers] $delay_buffer 12 12 $target
set_dont_touch [get_cells axi_clk_trunk_0]
balance_branches "axi_clk taps" $axi_branches $delay_buffer 12 8 $target

set gates {}
foreach driver $::clock_tap_drivers {
  foreach gate [gates_below [[$driver getFirstOutput] getNet]] {
    lappend gates [sta::db_to_sta_pin [$gate findITerm CLK]] [registers_below [[$gate findITerm GCLK] getNet]]
  }
}
balance_branches "gates" $gates $delay_buffer 12 6 $target
if {$macros_after_gates} {
  estimate_parasitics -placement
  eval $hang_macros
}

set macros {}
dict for {name macro_net} $macro_nets {
  set pins {}
  foreach iterm [$macro_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [sta::db_to_sta_pin $iterm]
    }
  }
  set driver [[$macro_net getFirstOutput] getInst]
  set input [expr {[is_gate $driver] ? "CLK" : "A"}]
  lappend macros [sta::db_to_sta_pin [$driver findITerm $input]] $pins
}
balance_branches "macros" $macros $delay_buffer 12 8 $target
puts "Clock tree: $::clock_delay_buffers delay buffers"
# Timing repair keeps them, as it keeps the trunks.
set_dont_touch [get_cells clock_delay_*]
detailed_placement

set ::clock_tree_built 1
source $::env(TXS_SDC)
estimate_parasitics -placement
# The copies of the unit gates share their enables, whose nets now reach across the core.
repair_design
repair_timing -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
