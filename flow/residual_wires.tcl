# Wire from each residual input pin to its input registers, against a reference layout
set platform $::env(FLOW_HOME)/platforms/asap7
set layout_def $::env(RESIDUAL_DEF)
set reference_def [expr {[info exists ::env(RESIDUAL_REFERENCE_DEF)] ? $::env(RESIDUAL_REFERENCE_DEF) : ""}]

# kit views
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef $platform/lef/{fakeram_256x128,fakeregfile_64x64}.lef] {
  read_lef $lef
}

proc fail {message} {
  puts "RESIDUAL WIRES FAIL: $message"
  exit 1
}

proc location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    fail "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no placed geometry"
  }
  return [list $x $y]
}

# Each path follows the nets from the pin through buffers and inverters and adds up the Manhattan
# hops from each driver pin to the next input pin. It ends at a register's D pin, or at the input of
# any other cell (resid_valid meets the handshake's logic first). Returns, for every resid_* input
# port, a list of {end kind length} with lengths in database units.
proc measure {def_file} {
  if {![file readable $def_file]} {
    fail "no DEF $def_file"
  }
  read_def $def_file
  set block [ord::get_db_block]
  set paths [dict create]
  foreach port [$block getBTerms] {
    set name [$port getName]
    if {![string match resid_* $name] || [$port getIoType] ne "INPUT"} {
      continue
    }
    set pins [$port getBPins]
    set net [$port getNet]
    if {![llength $pins] || $net eq "NULL"} {
      fail "$name in $def_file has no pin or no net"
    }
    set box [[lindex $pins 0] getBBox]

    set ends {}
    set seen [dict create]
    set frontier [list [list $net [$box xCenter] [$box yCenter] 0]]
    while {[llength $frontier]} {
      set next {}
      foreach entry $frontier {
        lassign $entry net x y length
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} {
            continue
          }
          lassign [location $iterm] pin_x pin_y
          set reached [expr {$length + abs($pin_x - $x) + abs($pin_y - $y)}]
          set inst [$iterm getInst]
          set master [[$inst getMaster] getName]
          set pin [[$iterm getMTerm] getName]
          if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            foreach output [$inst getITerms] {
              set output_net [$output getNet]
              if {[$output isOutputSignal] && $output_net ne "NULL" && ![dict exists $seen [$output_net getName]]} {
                lassign [location $output] output_x output_y
                lappend next [list $output_net $output_x $output_y $reached]
              }
            }
          } elseif {[regexp {^(DFF|SDF)} $master] && $pin eq "D"} {
            lappend ends [list [$inst getName] register $reached]
          } else {
            lappend ends [list [$inst getName]/$pin logic $reached]
          }
        }
      }
      set frontier $next
    }
    if {![llength $ends]} {
      fail "$name in $def_file reaches no cell"
    }
    dict set paths $name $ends
  }
  if {![dict size $paths]} {
    fail "$def_file has no resid_* input port"
  }
  # lengths of both layouts are compared in database units
  set units [$block getDbUnitsPerMicron]
  if {[info exists ::units] && $units != $::units} {
    fail "$def_file has $units database units a micron, the other layout $::units"
  }
  set ::units $units
  odb::dbChip_destroy [[ord::get_db] getChip]
  return $paths
}

proc um {length} {
  format %.3f [expr {double($length) / $::units}]
}

# A port's length is that of its longest path; the mean is over every path.
proc figures {paths} {
  set longest 0
  set longest_port ""
  set total 0
  set count 0
  dict for {port ends} $paths {
    foreach end $ends {
      set length [lindex $end 2]
      incr total $length
      incr count
      if {$length > $longest} {
        set longest $length
        set longest_port $port
      }
    }
  }
  return [list $longest $longest_port [expr {double($total) / $count}] $count]
}

proc port_length {ends} {
  tcl::mathfunc::max {*}[lmap end $ends {lindex $end 2}]
}

# layout
set paths [measure $layout_def]
dict for {port ends} $paths {
  foreach end $ends {
    lassign $end target kind length
    puts "WIRE $port $kind $target [um $length] um"
  }
}
lassign [figures $paths] longest longest_port mean count
puts "FIGURE residual_wire_longest_um [um $longest] ($longest_port, $layout_def)"
puts "FIGURE residual_wire_mean_um [um $mean] (over $count paths of [dict size $paths] ports, $layout_def)"

if {$reference_def eq ""} {
  puts "RESIDUAL WIRES: measured without a reference layout, nothing judged"
  exit 0
}

# reference layout, port by port
set reference [measure $reference_def]
set missing {}
foreach port [dict keys $paths] {
  if {![dict exists $reference $port]} {
    lappend missing $port
  }
}
foreach port [dict keys $reference] {
  if {![dict exists $paths $port]} {
    lappend missing $port
  }
}
if {[llength $missing]} {
  fail "ports in one layout only: [lrange $missing 0 3]"
}
set longer 0
foreach port [lsort -dictionary [dict keys $paths]] {
  set length [port_length [dict get $paths $port]]
  set reference_length [port_length [dict get $reference $port]]
  set note ""
  if {$length > $reference_length} {
    incr longer
    set note ", longer than its reference"
  }
  puts "PORT $port [um $length] um, reference [um $reference_length] um$note"
}
lassign [figures $reference] reference_longest reference_port reference_mean reference_count
puts "FIGURE reference_residual_wire_longest_um [um $reference_longest] ($reference_port, $reference_def)"
puts "FIGURE reference_residual_wire_mean_um [um $reference_mean] (over $reference_count paths, $reference_def)"

# The longest wire decides; ports that grew within it are counted.
set verdict [expr {$longest <= $reference_longest ? "PASS" : "FAIL"}]
puts "RESIDUAL WIRES $verdict: longest [um $longest] um ($longest_port), reference [um $reference_longest] um\
  ($reference_port); $longer of [dict size $paths] ports longer than their own reference length"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
