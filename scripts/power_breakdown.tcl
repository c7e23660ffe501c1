# Power by unit and class, and each memory clock port's share; sourced by scripts/power.tcl
set scene [sta::cmd_scene]
set classes {clock_network register_clock_pins registers combinational macros}

# class of each cell
set register_names [dict create]
foreach cell [all_registers -edge_triggered] {
  dict set register_names [plain [get_full_name $cell]] 1
}
array set class_of {}
array set unit_of {}
set cells {}
foreach cell [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $cell] eq ""} {
    continue
  }
  set name [plain [get_full_name $cell]]
  set reference [get_property $cell ref_name]
  set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
  if {$reference in $macro_masters} {
    set class macros
  } elseif {[string match ICG* $reference]} {
    set class clock_network
  } elseif {[dict exists $register_names $name]} {
    set class registers
  } else {
    set class [expr {[llength $outputs] ? "clock_network" : "combinational"}]
    foreach pin $outputs {
      if {![sta::is_clock $pin]} {
        set class combinational
        break
      }
    }
  }
  set class_of($name) $class
  lappend cells $cell $name

  # Units by RTL name. Clock cells of no unit form the clock tree's row, and spare cells, whose
  # inputs are tied, stand apart.
  set dot [string first . $name]
  if {[string match spare_* $name]} {
    set unit_of($name) other
  } elseif {$dot > 0} {
    set unit_of($name) [string range $name 0 [expr {$dot - 1}]]
  } elseif {$class eq "clock_network"} {
    set unit_of($name) clock_tree
  }
}

# Nets of the layout as driver and load cells, power nets aside
set block [ord::get_db_block]
array set drivers_of {}
array set loads_of {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set drivers {}
  set loads {}
  foreach iterm [$net getITerms] {
    set name [plain [[$iterm getInst] getName]]
    if {[$iterm isOutputSignal]} {
      lappend drivers $name
    } elseif {[$iterm isInputSignal]} {
      lappend loads $name
    }
  }
  if {![llength $drivers] || ![llength $loads]} {
    continue
  }
  foreach load $loads {
    lappend drivers_of($load) {*}$drivers
  }
  foreach driver $drivers {
    lappend loads_of($driver) {*}$loads
  }
}

# Logic cells of the flat netlist carry no RTL name. Each takes the unit of the nearest named
# cell that its output reaches, through logic only; cells that reach none (output buffers) take
# the unit of the nearest named cell that drives them.
proc spread_units {sources edges} {
  global class_of unit_of
  upvar #0 $edges next_of
  set frontier $sources
  while {[llength $frontier]} {
    set next {}
    foreach name $frontier {
      if {![info exists next_of($name)]} {
        continue
      }
      foreach neighbour $next_of($name) {
        if {[info exists unit_of($neighbour)] || ![info exists class_of($neighbour)]
            || $class_of($neighbour) ne "combinational"} {
          continue
        }
        set unit_of($neighbour) $unit_of($name)
        lappend next $neighbour
      }
    }
    set frontier $next
  }
}
set named {}
foreach name [lsort [array names unit_of]] {
  if {$unit_of($name) ni {clock_tree other}} {
    lappend named $name
  }
}
spread_units $named drivers_of
set reached {}
foreach name [lsort [array names unit_of]] {
  if {$unit_of($name) ni {clock_tree other}} {
    lappend reached $name
  }
}
spread_units $reached loads_of
set unreached {}
foreach {cell name} $cells {
  if {![info exists unit_of($name)]} {
    set unit_of($name) other
    if {[info exists loads_of($name)] || [info exists drivers_of($name)]} {
      lappend unreached $name
    }
  }
}
puts "POWER breakdown connected cells of no unit after the netlist walk: [llength $unreached] [lrange $unreached 0 4]"

# Memory clock ports. The kit's memory views charge a fixed energy on each edge of a clock pin;
# it is read from the Liberty with the library's units and multiplied by the pin's edge rate.
set port_count 0
set port_sum 0.0
foreach master $macro_masters {
  set file [open $platform/lib/NLDM/$master.lib]
  set text [read $file]
  close $file
  if {![regexp {capacitive_load_unit\s*\(\s*([0-9.eE+-]+)\s*,\s*(ff|pf|nf)\s*\)} $text -> capacitance scale]
      || ![regexp {voltage_unit\s*:\s*"([0-9.eE+-]+)\s*(mV|V)"} $text -> voltage volts]} {
    lappend breakdown_faults "$master.lib gives no capacitance or voltage unit"
    continue
  }
  set joules [expr {$capacitance * [dict get {ff 1e-15 pf 1e-12 nf 1e-9} $scale] \
    * pow($voltage * [dict get {mV 1e-3 V 1.0} $volts], 2)}]
  set energy [dict create]
  foreach {whole word} [regexp -all -inline -indices {\mpin\s*\(\s*(\w+)\s*\)} $text] {
    set name [string range $text {*}$word]
    set start [lindex $whole 0]
    set end [lindex [regexp -inline -indices -start [expr {$start + 1}] {\m(pin|bus)\s*\(} $text] 0 0]
    set body [string range $text $start [expr {$end eq "" ? "end" : $end - 1}]]
    if {![regexp {\mclock\s*:\s*true} $body]} {
      continue
    }
    set edges {}
    foreach edge {rise_power fall_power} {
      if {![regexp [string map [list EDGE $edge] {EDGE\s*\([^)]*\)\s*\{[^\}]*values\s*\(\s*"([^"]*)"}] $body -> values]} {
        lappend breakdown_faults "$master.lib gives no $edge for the clock pin $name"
        continue
      }
      set values [lmap value [split $values ,] {string trim $value}]
      if {[llength [lsort -unique -real $values]] != 1} {
        lappend breakdown_faults "$master.lib: the $edge of $name varies with the slew ($values)"
      }
      lappend edges [expr {[lindex $values 0] * $joules}]
    }
    if {[llength $edges] == 2} {
      puts [format "POWER memory clock energy %s/%s rise_pj %.4f fall_pj %.4f" $master $name \
        [expr {1e12 * [lindex $edges 0]}] [expr {1e12 * [lindex $edges 1]}]]
      dict set energy $name $edges
    }
  }
  if {![dict size $energy]} {
    lappend breakdown_faults "$master.lib has no clock pin with internal power"
  }

  # each instance's clock pins at their edge rate, against the macro's internal power
  foreach instance [get_cells -filter "ref_name == $master"] {
    set instance_name [plain [get_full_name $instance]]
    set ports_mw 0.0
    dict for {name edges} $energy {
      set pin [get_pins -of_objects $instance -filter "lib_pin_name == $name"]
      set rate [lindex [get_property $pin activity] 0]
      set mw [expr {1e3 * $rate * ([lindex $edges 0] + [lindex $edges 1]) / 2.0}]
      set enable "$instance_name.[dict get $memory_enables $name]"
      if {![info exists at_one($enable)]} {
        lappend breakdown_faults "no activity of $enable for the enable share"
        set share -1
      } else {
        set share [expr {double($at_one($enable)) / $window_ps}]
      }
      puts [format "POWER memory port %s/%s edges_per_cycle %.4f mw %.4f enable_share %.4f" $instance_name $name \
        [expr {$rate * $min_period * 1e-12}] $mw $share]
      set ports_mw [expr {$ports_mw + $mw}]
      incr port_count
    }
    set internal_mw [expr {1e3 * [lindex [sta::instance_power $instance $scene] 0]}]
    puts [format "POWER memory macro %s internal_mw %.4f clock_ports_mw %.4f" $instance_name $internal_mw $ports_mw]
    if {$ports_mw > 1.001 * $internal_mw + 1e-6} {
      lappend breakdown_faults [format "the clock ports of %s give %.4f mW, over the macro's internal %.4f mW" \
        $instance_name $ports_mw $internal_mw]
    }
    set port_sum [expr {$port_sum + $ports_mw}]
  }
}
puts [format "POWER memory ports: %d, %.4f mW" $port_count $port_sum]

# power of each cell at the run's activity
array set register_power {}
array set power {}
set cell_sum 0.0
foreach {cell name} $cells {
  lassign [sta::instance_power $cell $scene] internal switching leakage total
  set cell_sum [expr {$cell_sum + $total}]
  if {$class_of($name) eq "registers"} {
    set register_power($name) $total
    continue
  }
  set key "$unit_of($name) $class_of($name)"
  set power($key) [expr {[info exists power($key)] ? $power($key) + $total : $total}]
}

# Register clock pins. The flops are analysed a second time with every register output, memory
# output and data input port held still at its own duty, while the clock gate outputs keep their
# activity. What a flop then draws beyond leakage is the energy that its Liberty charges to
# clock-pin edges, at the same state probabilities; the rest of its first figure is the registers'
# class. The clock nets' switching stays with the clock network.
# Every duty is read before the first change, since each change makes the next query propagate
# the whole design again.
set held_pins {}
foreach pin [concat [get_pins -of_objects [all_registers -edge_triggered] -filter "direction == output"] $memory_pins] {
  lappend held_pins $pin [lindex [get_property $pin activity] 1]
}
set held_ports {}
foreach port [all_inputs] {
  if {[lsearch -exact $clock_sources [plain [get_full_name $port]]] < 0} {
    lappend held_ports $port [lindex [get_property $port activity] 1]
  }
}
foreach {pin duty} $held_pins {
  set_power_activity -pins $pin -activity 0 -duty $duty
}
foreach {port duty} $held_ports {
  set_power_activity -input_ports $port -activity 0 -duty $duty
}
set still_switching 0.0
foreach {cell name} $cells {
  if {$class_of($name) ne "registers"} {
    continue
  }
  lassign [sta::instance_power $cell $scene] internal switching
  set still_switching [expr {$still_switching + $switching}]
  foreach {class value} [list register_clock_pins $internal registers [expr {$register_power($name) - $internal}]] {
    set key "$unit_of($name) $class"
    set power($key) [expr {[info exists power($key)] ? $power($key) + $value : $value}]
  }
}

# table by unit and class, in mW
set units {}
foreach key [array names power] {
  lappend units [lindex $key 0]
}
set units [lsort -unique $units]
set units [concat [lsearch -all -inline -not -regexp $units {^(clock_tree|other)$}] \
  [lsearch -all -inline -regexp $units {^clock_tree$}] [lsearch -all -inline -regexp $units {^other$}]]
array set cell_count {}
foreach {cell name} $cells {
  incr cell_count($unit_of($name))
}
set table [format "%-20s %7s" unit cells]
foreach class $classes {
  append table [format " %20s" $class]
}
append table [format " %10s\n" total]
array set class_sum {}
set breakdown_sum 0.0
foreach unit $units {
  append table [format "%-20s %7d" $unit $cell_count($unit)]
  set unit_sum 0.0
  foreach class $classes {
    set key "$unit $class"
    set mw [expr {[info exists power($key)] ? 1e3 * $power($key) : 0.0}]
    puts [format "POWER breakdown unit %s class %s mw %.4f" $unit $class $mw]
    append table [format " %20.4f" $mw]
    set unit_sum [expr {$unit_sum + $mw}]
    set class_sum($class) [expr {[info exists class_sum($class)] ? $class_sum($class) + $mw : $mw}]
  }
  puts [format "POWER breakdown unit %s cells %d mw %.4f" $unit $cell_count($unit) $unit_sum]
  append table [format " %10.4f\n" $unit_sum]
  set breakdown_sum [expr {$breakdown_sum + $unit_sum}]
}
append table [format "%-20s %7d" total [expr {[llength $cells] / 2}]]
foreach class $classes {
  puts [format "POWER breakdown class %s mw %.4f" $class $class_sum($class)]
  append table [format " %20.4f" $class_sum($class)]
}
append table [format " %10.4f\n" $breakdown_sum]
puts -nonewline $table
if {[info exists ::env(POWER_BREAKDOWN_TABLE)]} {
  set file [open $::env(POWER_BREAKDOWN_TABLE) w]
  puts -nonewline $file "# run $run, mW at TT\n$table"
  close $file
}

# The rows must add up to the design's power, and the classes to the analysis's own groups:
# clock cells, flops, other logic and macros.
set design_mw [expr {1e3 * [lindex $powers 3]}]
puts [format "POWER breakdown total %.4f mW, cells %.4f mW, design %.4f mW" $breakdown_sum [expr {1e3 * $cell_sum}] $design_mw]
if {abs($breakdown_sum - $design_mw) > 1e-4 * $design_mw} {
  lappend breakdown_faults [format "the breakdown adds up to %.4f mW, the design to %.4f mW" $breakdown_sum $design_mw]
}
foreach {label mine offset} [list clock_network $class_sum(clock_network) 15 \
    sequential [expr {$class_sum(register_clock_pins) + $class_sum(registers)}] 7 \
    combinational $class_sum(combinational) 11 macros $class_sum(macros) 19] {
  set group [expr {1e3 * [lindex $powers $offset]}]
  puts [format "POWER breakdown %s %.4f mW, the analysis's group %.4f mW" $label $mine $group]
  if {abs($mine - $group) > max(0.01, 0.01 * $group)} {
    lappend breakdown_faults [format "the breakdown's %s is %.4f mW, the analysis's group %.4f mW" $label $mine $group]
  }
}
puts [format "POWER breakdown register outputs still switching in the second analysis: %.4f mW" [expr {1e3 * $still_switching}]]
if {$still_switching > 0.001 * $class_sum(register_clock_pins) * 1e-3} {
  lappend breakdown_faults "register outputs still switch with their activity set to zero"
}
