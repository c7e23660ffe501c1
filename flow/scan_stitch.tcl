# Scan chains by location, after the placement without pins
set block [ord::get_db_block]
set chain_clocks {clk clk clk clk clk clk clk axi_clk}
set window_height [expr {8 * [$block getDbUnitsPerMicron]}]

# clock port of a net, through buffers, inverters and clock gates
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[[$driver getInst] findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[[$driver getInst] findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# flops by clock domain; spare flops (spare_*), whose clocks are tied, join no chain
set domains [dict create clk {} axi_clk {}]
set spare_flops 0
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  if {[string match spare_* [$inst getName]]} {
    incr spare_flops
    continue
  }
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $clock]} {
    utl::error FLW 901 "Scan flop [$inst getName] has its clock from '$clock', not from clk or axi_clk"
  }
  set box [$inst getBBox]
  dict lappend domains $clock [list $inst [$box xCenter] [$box yCenter] [[$inst findITerm CLK] getNet]]
}

# distance from a placed port to a cell
proc pin_distance {port inst} {
  set box [[lindex [[[ord::get_db_block] findBTerm $port] getBPins] 0] getBBox]
  set cell [$inst getBBox]
  expr {abs([$box xCenter] - [$cell xCenter]) + abs([$box yCenter] - [$cell yCenter])}
}

# Each domain's flops are cut into strips of equal counts from west to east, one strip a chain.
# A chain runs up and down an even number of bands, so that both its ends lie near the south edge,
# where pin placement then puts its ports.
set chains [dict create]
foreach clock {clk axi_clk} {
  set indices [lsearch -all $chain_clocks $clock]
  set count [llength $indices]
  set flops [lsort -integer -index 1 [dict get $domains $clock]]
  set total [llength $flops]
  set start 0
  set strip 0
  foreach index $indices {
    set size [expr {$total / $count + ($strip < $total % $count ? 1 : 0)}]
    incr strip
    set members [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    set west [lindex $members 0 1]
    set east [lindex $members end 1]
    set ys [lsort -integer [lmap flop $members {lindex $flop 2}]]
    set width [expr {max($east - $west, 1)}]
    set height [expr {max([lindex $ys end] - [lindex $ys 0], 1)}]
    # A band of about sqrt(3 A / n) keeps the sum of band lengths and steps inside bands least.
    set band_width [expr {sqrt(3.0 * $width * $height / $size)}]
    set bands [expr {2 * max(1, round($width / $band_width / 2))}]

    # Neighbours under one clock gate see little skew, so they need fewer hold buffers on the
    # shift path. Inside each window of a band the chain takes one gate's flops after another,
    # gates in the order of their mean height there.
    set windows [dict create]
    foreach flop $members {
      lassign $flop inst x y gate
      set band [expr {min($bands - 1, int(($bands * ($x - $west)) / $width))}]
      set direction [expr {$band % 2 ? -1 : 1}]
      set window [list $band [expr {$direction * int(floor(double($y) / $window_height))}]]
      dict lappend windows $window [list $inst $gate [expr {$direction * $y}]]
    }
    set order {}
    foreach window [lsort -integer -index 0 [lsort -integer -index 1 [dict keys $windows]]] {
      set window_flops [dict get $windows $window]
      set heights [dict create]
      foreach flop $window_flops {
        dict lappend heights [lindex $flop 1] [lindex $flop 2]
      }
      set ranked [lmap flop $window_flops {
        set ys [dict get $heights [lindex $flop 1]]
        list [lindex $flop 0] [expr {[tcl::mathop::+ {*}$ys] / double([llength $ys])}] [lindex $flop 2]
      }]
      lappend order {*}[lmap flop [lsort -real -index 1 [lsort -integer -index 2 $ranked]] {lindex $flop 0}]
    }
    # With the ports already placed (::scan_fixed_pins), a chain starts at the end nearer its
    # scan_in pin, if that shortens the two ends' wires.
    if {[info exists ::scan_fixed_pins] && $::scan_fixed_pins} {
      set forward [expr {[pin_distance "scan_in\[$index\]" [lindex $order 0]]
                         + [pin_distance "scan_out\[$index\]" [lindex $order end]]}]
      set backward [expr {[pin_distance "scan_in\[$index\]" [lindex $order end]]
                          + [pin_distance "scan_out\[$index\]" [lindex $order 0]]}]
      if {$backward < $forward} {
        set order [lreverse $order]
      }
    }
    dict set chains $index [list $clock $order]
  }
}

# stitching: scan_in to the first SI, each QN to the next SI, the last QN to scan_out
set chain_file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $chain_file "# Scan chains written by flow/scan_stitch.tcl: index, ports, clock, flops and inversions,"
puts $chain_file "# then the flops from scan_in to scan_out. Every SDFH inverts, since it has only QN."
set wire 0
set gate_changes 0
set lengths {}
foreach index [lsort -integer [dict keys $chains]] {
  lassign [dict get $chains $index] clock members
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $bterm connect $net
  }
  set previous ""
  set position 0
  foreach inst $members {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $net
    if {$previous ne ""} {
      set wire [expr {$wire + abs([[$inst getBBox] xCenter] - [[$previous getBBox] xCenter])
                            + abs([[$inst getBBox] yCenter] - [[$previous getBBox] yCenter])}]
      if {[[$inst findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
        incr gate_changes
      }
    }
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $net
    }
    set previous $inst
    incr position
  }

  # The RTL's constant reaches scan_out through a buffer, which now takes the last QN instead. It
  # moves beside that flop, so that pin placement puts the port there and not by the tie cell.
  set driver [[[$block findBTerm "scan_out\[$index\]"] getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::error FLW 902 "scan_out\[$index\] is not driven by a buffer"
  }
  set buffer [$driver getInst]
  [$buffer findITerm A] disconnect
  [$buffer findITerm A] connect $net
  $buffer setLocation {*}[$previous getLocation]

  puts $chain_file "chain $index scan_in\[$index\] scan_out\[$index\] $clock [llength $members] [llength $members]"
  foreach inst $members {
    puts $chain_file "  [$inst getName]"
  }
  lappend lengths $index [llength $members]
}
close $chain_file

puts "Scan chains: [join [lmap {index length} $lengths {string cat $index ": " $length}] {, }] flops;\
  [expr {round($wire / [$block getDbUnitsPerMicron])}] um between neighbours, $gate_changes of them on\
  different clock gates; $spare_flops spare flops passed over"
