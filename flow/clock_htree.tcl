# Trunks, H-trees, tap drivers and delay buffers of the clock tree
proc microns {value} {
  expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# A point that falls on a macro or its halo moves to the nearest side of that macro.
proc clear_of_macros {x y} {
  set halo 2.0
  if {![info exists ::clock_macros]} {
    set ::clock_macros {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend ::clock_macros $inst
      }
    }
  }
  foreach inst $::clock_macros {
    set box [$inst getBBox]
    set left [expr {[microns [$box xMin]] - $halo}]
    set right [expr {[microns [$box xMax]] + $halo}]
    set bottom [expr {[microns [$box yMin]] - $halo}]
    set top [expr {[microns [$box yMax]] + $halo}]
    if {$x <= $left || $x >= $right || $y <= $bottom || $y >= $top} continue
    set moves [list [list [expr {$x - $left}] $left $y] [list [expr {$right - $x}] $right $y] \
      [list [expr {$y - $bottom}] $x $bottom] [list [expr {$top - $y}] $x $top]]
    lassign [lindex [lsort -real -index 0 $moves] 0] distance x y
  }
  list $x $y
}

proc place_at {inst x y} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [clear_of_macros $x $y] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
}

# One clock buffer at a point, driven by a net; returns its output net. No net takes the name of
# an instance, because SPEF readers take such a net's nodes for pins of the instance.
proc place_clock_buffer {name master input x y} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  place_at $buffer $x $y
  lappend ::clock_structure_cells $buffer
  return $output
}

# Trunk from a clock pin to a point: buffers at even steps along the way, the last one at the point.
proc build_trunk {clock x y step master} {
  set block [ord::get_db_block]
  set pin [[$block findBTerm $clock] getBBox]
  set pin_x [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]]
  set pin_y [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]
  set floor [expr {[microns [[$block getCoreArea] yMin]] + 1.0}]
  set length [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
  set stages [expr {max(1, int(ceil($length / $step)))}]
  set net [$block findNet $clock]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    set share [expr {double($stage) / $stages}]
    set stage_x [expr {$pin_x + $share * ($x - $pin_x)}]
    set stage_y [expr {max($pin_y + $share * ($y - $pin_y), $floor)}]
    set net [place_clock_buffer "${clock}_trunk_$stage" $master $net $stage_x $stage_y]
    lappend ::clock_trunk_nets $net
  }
  return $net
}

# H-tree over a region {left bottom right top}: each level splits it in four, with a buffer at the
# centre of each quarter, and the last level ends in tap points. Returns {net x y name} of each tap.
proc build_htree {clock net region levels master {label ""}} {
  lassign $region left bottom right top
  set middle_x [expr {($left + $right) / 2}]
  set middle_y [expr {($bottom + $top) / 2}]
  set taps {}
  foreach {column x1 x2} [list 0 $left $middle_x 1 $middle_x $right] {
    foreach {row y1 y2} [list 0 $bottom $middle_y 1 $middle_y $top] {
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      set name "$label$column$row"
      if {$levels == 1} {
        lappend taps [list $net {*}[clear_of_macros $x $y] $name]
      } else {
        set branch [place_clock_buffer "${clock}_htree_$name" $master $net $x $y]
        lappend ::clock_trunk_nets $branch
        lappend taps {*}[build_htree $clock $branch [list $x1 $y1 $x2 $y2] [expr {$levels - 1}] $master "${name}_"]
      }
    }
  }
  return $taps
}

proc nearest_tap {taps x y} {
  set best ""
  set best_distance inf
  foreach tap $taps {
    lassign $tap net tap_x tap_y
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$distance < $best_distance} {
      set best $tap
      set best_distance $distance
    }
  }
  return $best
}

# A copy of a gate, with the same enable and test enable and the same clock, that takes over the
# given loads.
proc copy_gate {gate name loads} {
  set block [ord::get_db_block]
  set copy [odb::dbInst_create $block [$gate getMaster] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  foreach pin {CLK ENA SE} {
    set net [[$gate findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$copy findITerm $pin] connect $net
    }
  }
  [$copy findITerm GCLK] connect $output
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  return $copy
}

proc centre_of {iterms} {
  set points [lmap iterm $iterms { location [$iterm getInst] }]
  list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
}

# A group gate whose registers lie nearest to several taps gets a copy for each tap that has at
# least min_loads of them, placed at their centre, so that no gated net spans more than one tap.
proc split_group_gate {gate taps min_loads} {
  set loads [dict create]
  foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$load isInputSignal]} {
      dict lappend loads [lindex [nearest_tap $taps {*}[location [$load getInst]]] 3] $load
    }
  }
  set ranked [lsort -integer -decreasing -index 1 [lmap {tap members} $loads { list $tap [llength $members] }]]
  set copies 0
  foreach entry [lrange $ranked 1 end] {
    lassign $entry tap count
    if {$count < $min_loads} continue
    set members [dict get $loads $tap]
    place_at [copy_gate $gate "[$gate getName]_tap_$tap" $members] {*}[centre_of $members]
    incr copies
  }
  if {$copies} {
    set members {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend members $load
      }
    }
    place_at $gate {*}[centre_of $members]
  }
  incr ::clock_group_copies $copies
}

# Tap drivers. Each gate on the clock's own net (the unit gates) gets a copy at every tap that lies
# nearest to some of its loads, after the group gates below it have been split by tap. The copies
# share the gate's enable and test enable, and each takes the loads of its tap. Registers on the
# clock's own net get a buffer at their tap. Returns the nets that the tap drivers drive.
proc drive_taps {clock taps} {
  set block [ord::get_db_block]
  set root [$block findNet $clock]
  set unit_gates {}
  set free_loads {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] in $::clock_structure_cells} continue
    if {[is_gate [$iterm getInst]]} {
      lappend unit_gates [$iterm getInst]
    } else {
      lappend free_loads $iterm
    }
  }

  foreach gate $unit_gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [is_gate [$load getInst]]} {
        split_group_gate [$load getInst] $taps $::clock_group_min_loads
      }
    }
  }

  # The gates of the tree are LVT and the tap drivers stronger, which took about 40 ps off the
  # insertion against the RTL's smallest RVT gate.
  set group_master [[ord::get_db] findMaster $::clock_group_gate]
  foreach gate $unit_gates {
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isInputSignal] && [is_gate [$load getInst]]} {
        [$load getInst] swapMaster $group_master
      }
    }
    $gate swapMaster [[ord::get_db] findMaster $::clock_unit_gate]
  }

  set tap_nets {}
  foreach gate $unit_gates {
    set gated [[$gate findITerm GCLK] getNet]
    set loads [dict create]
    foreach load [$gated getITerms] {
      if {[$load isInputSignal]} {
        dict lappend loads [lindex [nearest_tap $taps {*}[location [$load getInst]]] 3] $load
      }
    }

    # The gate itself stays at the tap with the most loads and keeps its net.
    set ranked [lsort -integer -decreasing -index 1 [lmap {tap members} $loads { list $tap [llength $members] }]]

    # With TXS_UNIT_GATE_AT_MEMORIES, a gate whose tree must also clock memory gates stays at the
    # tap nearest them instead. The memory gates hang on the gate's own tree, not on a copy's, and
    # in a small core the tap with the most loads can lie across the die from the macros. Each
    # memory gate will stand beside its macro's clock pin, and the tap is the one whose farthest
    # such pin is nearest: the transpose's eight gates span the 112 um column, and the tap
    # nearest most of them left the top bank's gates 70 um away, 70 ps late at SS.
    if {[info exists ::env(TXS_UNIT_GATE_AT_MEMORIES)] && $::env(TXS_UNIT_GATE_AT_MEMORIES)} {
      set memory_pins {}
      foreach {memory_gate memory_net} $::memory_clock_gates {
        if {$memory_net eq $gated} {
          foreach load [[[$memory_gate findITerm GCLK] getNet] getITerms] {
            if {[$load isInputSignal]} {
              set box [$load getBBox]
              lappend memory_pins [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
            }
          }
        }
      }
      if {[llength $memory_pins]} {
        set memory_tap ""
        set memory_reach inf
        foreach tap $taps {
          lassign $tap tap_net tap_x tap_y tap_name
          set farthest 0
          foreach pin $memory_pins {
            lassign $pin pin_x pin_y
            set farthest [expr {max($farthest, abs($tap_x - $pin_x) + abs($tap_y - $pin_y))}]
          }
          if {$farthest < $memory_reach} {
            set memory_tap $tap_name
            set memory_reach $farthest
          }
        }
        set ranked [concat [list [list $memory_tap 0]] [lsearch -all -inline -not -index 0 $ranked $memory_tap]]
        if {![dict exists $loads $memory_tap]} {
          dict set loads $memory_tap {}
        }
        puts [format "Clock tree: %s stays at tap %s beside its %d memory clock gates, the farthest pin %.1f um away" \
          [$gate getName] $memory_tap [llength $memory_pins] $memory_reach]
      }
    }
    [$gate findITerm CLK] disconnect
    set copies [dict create]
    foreach entry $ranked {
      set tap [lindex $entry 0]
      if {![dict size $copies]} {
        dict set copies $tap $gate
        continue
      }
      dict set copies $tap [copy_gate $gate "[$gate getName]_tap_$tap" [dict get $loads $tap]]
    }

    dict for {tap copy} $copies {
      lassign [lsearch -inline -index 3 $taps $tap] tap_net tap_x tap_y
      [$copy findITerm CLK] connect $tap_net
      place_at $copy $tap_x $tap_y
      lappend tap_nets [[$copy findITerm GCLK] getNet]
      lappend ::clock_tap_drivers $copy
      dict lappend ::clock_gate_copies $gated [[$copy findITerm GCLK] getNet]
    }
    puts "Clock tree: [$gate getName] drives [dict size $copies] taps"
  }

  set free_taps [dict create]
  foreach load $free_loads {
    dict lappend free_taps [lindex [nearest_tap $taps {*}[location [$load getInst]]] 3] $load
  }
  dict for {tap loads} $free_taps {
    lassign [lsearch -inline -index 3 $taps $tap] tap_net tap_x tap_y
    set output [place_clock_buffer "${clock}_free_$tap" BUFx4_ASAP7_75t_L $tap_net $tap_x $tap_y]
    foreach load $loads {
      $load disconnect
      $load connect $output
    }
    lappend tap_nets $output
    lappend ::clock_tap_drivers [[$output getFirstOutput] getInst]
  }
  return $tap_nets
}

# every net behind a clock gate below the given nets
proc gated_nets {nets} {
  set found {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_gate [$iterm getInst]]} continue
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated eq "NULL"} continue
      lappend found $gated {*}[gated_nets [list $gated]]
    }
  }
  return $found
}

# {left bottom right top} of the registers of a clock, leaving out the outer share at each side
proc register_region {clock share} {
  set xs {}
  set ys {}
  set nets [list [[ord::get_db_block] findNet $clock]]
  lappend nets {*}[gated_nets $nets]
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || [is_gate $inst]} continue
      lassign [location $inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  set xs [lsort -real $xs]
  set ys [lsort -real $ys]
  set low [expr {int($share * [llength $xs])}]
  set high [expr {[llength $xs] - 1 - $low}]
  list [lindex $xs $low] [lindex $ys $low] [lindex $xs $high] [lindex $ys $high]
}

# gates below a net, through buffers
proc gates_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend found $inst
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[gates_below [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

# register clock pins below a net, through buffers and gates
proc registers_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
    } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      lappend found {*}[registers_below [[$inst findITerm Y] getNet]]
    } elseif {![[$inst getMaster] isBlock]} {
      lappend found [sta::db_to_sta_pin $iterm]
    }
  }
  return $found
}

# late arrival, which is the slow corner's where the flow times several
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# flop-weighted median of {mean count} pairs
proc weighted_median {entries} {
  set entries [lsort -real -index 0 $entries]
  set half [expr {[tcl::mathop::+ {*}[lmap entry $entries { lindex $entry 1 }]] / 2.0}]
  set count 0
  foreach entry $entries {
    incr count [lindex $entry 1]
    if {$count >= $half} {
      return [lindex $entry 0]
    }
  }
}

# One delay buffer in front of a clock pin, beside its cell.
proc pad_pin {pin master} {
  set inst [[sta::sta_to_db_pin $pin] getInst]
  set index [incr ::clock_delay_buffers]
  insert_buffer -buffer_cell $master -load_pins $pin -location [location $inst] -buffer_name clock_delay_$index \
    -net_name clock_delay_net_$index
}

# Delay buffers in front of the clock pins of early branches, one a round, until every branch's
# mean register arrival lies within tolerance (ps) of the target. Branches are {pin registers}
# pairs, and the target is their flop-weighted median before the first round unless given.
proc balance_branches {label branches master tolerance rounds {target ""}} {
  for {set round 0} {$round < $rounds} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach {pin registers} $branches {
      if {[llength $registers]} {
        lappend means [list [mean_arrival $registers] [llength $registers] $pin]
      }
    }
    if {$target eq ""} {
      set target [weighted_median $means]
    }
    set early {}
    foreach entry $means {
      lassign $entry mean count pin
      if {$target - $mean > $tolerance} {
        lappend early $pin
      }
    }
    set sorted [lsort -real -index 0 $means]
    puts [format "Clock tree: %s round %d, target %.1f ps, branches %.1f to %.1f ps, %d delay buffers" \
      $label $round $target [lindex $sorted 0 0] [lindex $sorted end 0] [llength $early]]
    if {![llength $early]} break
    foreach pin $early {
      pad_pin $pin $master
    }
  }
  return $target
}
