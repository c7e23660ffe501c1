# Activity of one bench run on the loaded layout: the run's table (POWER_ACTIVITY) read, the clocks
# compared with the bench's, and the input ports, register outputs, clock gate outputs and tie cells
# annotated, and the memory outputs with POWER_MEMORY_OUTPUTS=1. Sourced at global level by
# scripts/power.tcl and by the speed grade's threshold-voltage swap; the caller judges the misses it
# leaves in port_misses, register_misses, cell_misses and memory_misses.

# activity table of the run: bit, toggles, time at one
set table [open $::env(POWER_ACTIVITY)]
set window_ps 0
while {[gets $table line] >= 0} {
  set fields [split $line " "]
  if {[lindex $fields 0] eq "#"} {
    if {[lindex $fields 1] eq "window_ps"} {
      set window_ps [lindex $fields 2]
    }
    continue
  }
  set toggles([lindex $fields 0]) [lindex $fields 1]
  set at_one([lindex $fields 0]) [lindex $fields 2]
}
close $table
if {$window_ps <= 0} {
  puts "POWER FAIL: $::env(POWER_ACTIVITY) gives no window"
  exit 1
}

# Activity is given per period of the fastest clock, the unit of set_power_activity -activity.
set min_period 1e30
set clock_sources {}
foreach clock [all_clocks] {
  set min_period [expr {min($min_period, [get_property $clock period])}]
  lappend clock_sources {*}[get_full_name [get_property $clock sources]]
}

# The bench has to run the SDC's clocks. The simulator's trace records clk without most of its
# edges, so a clock counts as recorded from a tenth of its edges on, and one recorded clock has
# to be within 1% of the SDC: the bench makes both clocks from one period.
set clock_faults {}
set compared 0
foreach clock [all_clocks] {
  set period [get_property $clock period]
  set source [get_full_name [get_property $clock sources]]
  set edges [expr {[info exists toggles($source)] ? $toggles($source) : 0}]
  if {$edges < 0.1 * 2.0 * $window_ps / $period} {
    puts "POWER clock $source: not recorded ($edges edges)"
    continue
  }
  set simulated_period [expr {2.0 * $window_ps / $edges}]
  puts [format "POWER clock %s: %.1f ps in the bench, %.1f ps in the SDC" $source $simulated_period $period]
  if {abs($simulated_period - $period) > 0.01 * $period} {
    lappend clock_faults [format "the bench runs %s at %.1f ps" $source $simulated_period]
  }
  incr compared
}
if {!$compared} {
  lappend clock_faults "no clock of the SDC is recorded in the activity"
}

proc annotate {pin bit invert} {
  global toggles at_one window_ps min_period
  set duty [expr {double($at_one($bit)) / $window_ps}]
  if {$invert} {
    set duty [expr {1.0 - $duty}]
  }
  set duty [expr {min(1.0, max(0.0, $duty))}]
  set_power_activity -pins $pin -activity [expr {double($toggles($bit)) * $min_period / $window_ps}] -duty $duty
}

# Names in the netlist may carry escapes, and registers end in the synthesis suffix after $.
proc plain {name} {
  return [string map {\\ {}} $name]
}

# input ports, clocks aside
set port_misses {}
foreach port [all_inputs] {
  set name [plain [get_full_name $port]]
  if {[lsearch -exact $clock_sources $name] >= 0} {
    continue
  }
  if {![info exists toggles($name)]} {
    lappend port_misses $name
    continue
  }
  set_power_activity -input_ports $port -activity \
    [expr {double($toggles($name)) * $min_period / $window_ps}] -duty [expr {double($at_one($name)) / $window_ps}]
}

# register outputs by the register's RTL name; QN is the inverted bit
set registers 0
set register_misses {}
set spare_cells 0
foreach cell [all_registers -edge_triggered] {
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  # Spare flops of an ECO have their clock and inputs tied and never switch.
  if {[string match spare_* [get_full_name $cell]]} {
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 0 -duty 0
    incr spare_cells
    continue
  }
  incr registers
  set bit [lindex [split [plain [get_full_name $cell]] "\$"] 0]
  if {![info exists toggles($bit)]} {
    lappend register_misses [get_full_name $cell]
    continue
  }
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    annotate $pin $bit [string match *N [get_property $pin lib_pin_name]]
  }
}

# clock gate outputs by the model's port name
set gates {}
foreach cell [get_cells -filter "ref_name =~ ICG*"] {
  if {[string match spare_* [get_full_name $cell]]} {
    set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 0 -duty 0
    incr spare_cells
  } else {
    lappend gates $cell
  }
}
set cell_misses {}
foreach cell $gates {
  # A copy of a gate at a clock tap is named after the original with _tap_ and the tap, and
  # shares its clock, enable and test enable, so it takes the original's activity.
  set instance [regsub {_tap_[0-9_]+$} [plain [get_full_name $cell]] {}]
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set bit "$instance.[plain [get_property $pin lib_pin_name]]"
    if {![info exists toggles($bit)]} {
      lappend cell_misses [get_full_name $pin]
      continue
    }
    annotate $pin $bit 0
  }
}

# Tie cells are roots that would take the default input activity.
foreach cell [get_cells -filter "ref_name =~ TIEHI* || ref_name =~ TIELO*"] {
  set duty [expr {[string match TIEHI* [get_property $cell ref_name]] ? 1.0 : 0.0}]
  set_power_activity -pins [get_pins -of_objects $cell -filter "direction == output"] -activity 0 -duty $duty
}

# Memory outputs by the macro's RTL name and pin, when POWER_MEMORY_OUTPUTS is 1. The propagation
# reaches them only where the memory views are read with combinational read arcs, as
# scripts/power.tcl reads them; in a session with the kit's views this annotation has no effect.
set memory_outputs 0
if {[info exists ::env(POWER_MEMORY_OUTPUTS)]} {
  if {$::env(POWER_MEMORY_OUTPUTS) ni {0 1}} {
    puts "POWER FAIL: POWER_MEMORY_OUTPUTS is $::env(POWER_MEMORY_OUTPUTS), not 0 or 1"
    exit 1
  }
  set memory_outputs $::env(POWER_MEMORY_OUTPUTS)
}
set memory_pins {}
set memory_misses {}
if {$memory_outputs} {
  set memory_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"] \
    -filter "direction == output"]
  foreach pin $memory_pins {
    set bit "[plain [get_full_name [get_cells -of_objects $pin]]].[plain [get_property $pin lib_pin_name]]"
    if {![info exists toggles($bit)]} {
      lappend memory_misses [get_full_name $pin]
      continue
    }
    annotate $pin $bit 0
  }
}

set matched [expr {$registers - [llength $register_misses]}]
puts [format "POWER registers matched to RTL names: %d of %d" $matched $registers]
puts [format "POWER clock gates annotated: %d of %d" [expr {[llength $gates] - [llength $cell_misses]}] [llength $gates]]
puts "POWER spare flops and clock gates held still, their clocks and inputs tied: $spare_cells"
if {$memory_outputs} {
  puts [format "POWER memory outputs annotated: %d of %d" [expr {[llength $memory_pins] - [llength $memory_misses]}] \
    [llength $memory_pins]]
}
