# Power of the routed layout at the typical corner, standard cells and macros apart, from the register activity of one bench run
set platform $::env(FLOW_HOME)/platforms/asap7
set run $::env(POWER_RUN)
set test $::env(POWER_TEST)
set corner TT
set macro_masters {fakeram_256x128 fakeregfile_64x64}

# kit views at the typical corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef $platform/lef/{fakeram_256x128,fakeregfile_64x64}.lef] {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_${corner}_*.lib*] {
  read_liberty $lib
}

# Macros, with a typical view only. A view without power data would give them a zero that is no
# figure, so what each view holds is listed.
#
# Memory outputs from the bench (POWER_MEMORY_OUTPUTS=1) need the views' read arcs changed. The
# propagation never passes a clock-to-output arc, and a memory view has no sequential model that
# would seed its outputs as a flop's are seeded, so an annotated read data pin is never reached.
# In that case each view is read with its read arc made combinational from the read enable of
# the same port. Its power groups, leakage and tables stay as they are, and nothing is timed here.
set memory_outputs [expr {[info exists ::env(POWER_MEMORY_OUTPUTS)] && $::env(POWER_MEMORY_OUTPUTS) eq "1"}]
set memory_enables {clk ce_in rclk ren_in wclk wen_in}
set read_arc {related_pin\s*:\s*"?(\w+)"?\s*;(\s*)timing_type\s*:\s*rising_edge\s*;}
set macro_power_data 1
foreach master $macro_masters {
  if {!$memory_outputs} {
    read_liberty $platform/lib/NLDM/$master.lib
  }
  set file [open $platform/lib/NLDM/$master.lib]
  set text [read $file]
  close $file
  if {$memory_outputs} {
    if {[regexp -all $read_arc $text] != 1 || ![regexp $read_arc $text -> clock]
        || ![dict exists $memory_enables $clock]} {
      puts "POWER FAIL: $master.lib has no single read arc from a known clock pin"
      exit 1
    }
    set enable [dict get $memory_enables $clock]
    regsub $read_arc $text "related_pin : \"$enable\" ;\\2timing_type : combinational ;" view
    set file [file tempfile path /tmp/${master}_power.lib]
    puts -nonewline $file $view
    close $file
    read_liberty $path
    file delete $path
    puts "POWER macro view $master: read arc from $clock taken from $enable for the memory outputs"
  }
  set leakage 0.0
  regexp {\scell_leakage_power\s*:\s*([0-9.eE+-]+)} $text -> leakage
  set groups [regexp -all {internal_power\s*\(} $text]
  puts "POWER macro view $master: $groups internal power groups, cell_leakage_power $leakage"
  if {!$groups || $leakage <= 0.0} {
    set macro_power_data 0
  }
}

# routed layout, its parasitics and the functional mode
read_def $::env(POWER_DEF)
read_spef $::env(POWER_SPEF)
read_sdc $::env(POWER_SDC)

source [file join [file dirname [info script]] power_annotate.tcl]

# power at the typical corner
report_power -digits 4
set powers [sta::design_power [sta::cmd_scene]]
set total_mw [expr {1e3 * [lindex $powers 3]}]
set macro_mw [expr {1e3 * [lindex $powers 19]}]
set pad_mw [expr {1e3 * [lindex $powers 23]}]
set cell_mw [expr {$total_mw - $macro_mw - $pad_mw}]
foreach {group offset} {sequential 7 combinational 11 clock 15} {
  puts [format "POWER %s_mw %.4f" $group [expr {1e3 * [lindex $powers $offset]}]]
}
set cell_parts {}
foreach {part offset} {internal 0 switching 1 leakage 2} {
  set value [expr {1e3 * ([lindex $powers $offset] - [lindex $powers [expr {$offset + 16}]] - [lindex $powers [expr {$offset + 20}]])}]
  puts [format "POWER %s_mw %.4f" $part $value]
  lappend cell_parts $part [format %.4f $value]
}

# Macros from their own Liberty: clock and pin energy, leakage, and the switching of the nets they drive.
report_power -instances [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"] -digits 4
set macro_lines {}
set macro_sum 0.0
foreach master $macro_masters {
  set instances [get_cells -quiet -filter "ref_name == $master"]
  set sums {0.0 0.0 0.0 0.0}
  foreach instance $instances {
    set sums [lmap sum $sums value [sta::instance_power $instance [sta::cmd_scene]] {expr {$sum + 1e3 * $value}}]
  }
  lassign $sums internal switching leakage total
  set macro_sum [expr {$macro_sum + $total}]
  lappend macro_lines [format "POWER run %s macro %s instances %d internal_mw %.4f switching_mw %.4f leakage_mw %.4f total_mw %.4f" \
    $run $master [llength $instances] $internal $switching $leakage $total]
}

# The memories' Liberty has no sequential model, so the propagation never reaches their outputs
# and the pins between them and the next registers keep no activity. These pins are listed.
set memories [get_cells -filter "ref_name =~ fakeram* || ref_name =~ fakeregfile*"]
set register_names [dict create]
foreach cell [all_registers -edge_triggered] {
  dict set register_names [get_full_name $cell] 1
}
set memory_cone [dict create]
set frontier [get_pins -of_objects $memories -filter "direction == output"]
while {[llength $frontier]} {
  set next {}
  foreach pin $frontier {
    dict set memory_cone [get_full_name $pin] 1
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[dict exists $memory_cone [get_full_name $load]]} {
        continue
      }
      dict set memory_cone [get_full_name $load] 1
      set cell [get_cells -of_objects $load]
      if {![dict exists $register_names [get_full_name $cell]]} {
        lappend next {*}[get_pins -of_objects $cell -filter "direction == output"]
      }
    }
  }
  set frontier $next
}

# pins by the source of their activity
report_activity_annotation
array set origins {}
set pin_count 0
set cone_unknown 0
foreach pin [get_pins */*] {
  if {[get_property $pin direction] in {power ground}} {
    continue
  }
  set origin [lindex [get_property $pin activity] 2]
  incr origins($origin)
  incr pin_count
  if {$origin eq "unknown" && [dict exists $memory_cone [get_full_name $pin]]} {
    incr cone_unknown
  }
}
foreach origin [lsort [array names origins]] {
  puts [format "POWER pins %-10s %7d %5.1f%%" $origin $origins($origin) [expr {100.0 * $origins($origin) / $pin_count}]]
}
set simulated [expr {[info exists origins(user)] ? $origins(user) : 0}]
puts [format "POWER pins with simulated activity: %d of %d (%.1f%%)" $simulated $pin_count [expr {100.0 * $simulated / $pin_count}]]
set unknown [expr {[info exists origins(unknown)] ? $origins(unknown) : 0}]
puts [format "POWER pins without activity: %d, of which %d between memory outputs and registers" $unknown $cone_unknown]

# Output ports are not annotated: their propagated duty against the simulated one checks the
# polarity taken for the QN pins and the propagation.
set port_bits 0
set duty_error 0.0
set far_ports {}
foreach port [all_outputs] {
  set name [plain [get_full_name $port]]
  if {![info exists toggles($name)] || [get_property $port activity] eq ""} {
    continue
  }
  set propagated [lindex [get_property $port activity] 1]
  set simulated_duty [expr {double($at_one($name)) / $window_ps}]
  set error [expr {abs($propagated - $simulated_duty)}]
  set duty_error [expr {$duty_error + $error}]
  incr port_bits
  if {$error > 0.25} {
    lappend far_ports $name
  }
}
set mean_duty_error [expr {$port_bits ? $duty_error / $port_bits : 1.0}]
puts [format "POWER output ports: mean duty error %.3f over %d bits, %d bits off by more than 0.25" \
  $mean_duty_error $port_bits [llength $far_ports]]

# Gated clocks: each gate's simulated output against two rates made from its enable, whose
# activity comes from the registers. A gate passes both edges of its domain's clock in each cycle
# that its enable holds. The CLK pin's rate times the enable's share would take the two as
# independent, which nested gates are not: a group gate's clock runs only while its unit gate is
# open, and its enable is high in the same cycles.
set full_rate [expr {2.0 / ($min_period * 1e-12)}]
set simulated_rate 0.0
set enable_rate 0.0
set independent_rate 0.0
set far_gates {}
foreach cell $gates {
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set gated [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"] activity] 0]
  set clock [lindex [get_property $clock_pin activity] 0]
  set enable [lindex [get_property [get_pins -of_objects $cell -filter "lib_pin_name == ENA"] activity] 1]
  set domain_rate [expr {2.0 / ([get_property [lindex [get_property $clock_pin clocks] 0] period] * 1e-12)}]
  set derived [expr {$domain_rate * $enable}]
  set simulated_rate [expr {$simulated_rate + $gated}]
  set enable_rate [expr {$enable_rate + $derived}]
  set independent_rate [expr {$independent_rate + $clock * $enable}]
  if {abs($gated - $derived) > 0.05 * $domain_rate} {
    lappend far_gates [format "%s: simulated %.1f%%, from the enable %.1f%%" [get_full_name $cell] \
      [expr {100.0 * $gated / $domain_rate}] [expr {100.0 * $derived / $domain_rate}]]
  }
}
set gate_count [llength $gates]
set all_gates_rate [expr {$gate_count * $full_rate}]
puts [format "POWER gated clocks: simulated %.2f%%, from the enables %.2f%%, with CLK and enable independent %.2f%% of the full rate" \
  [expr {100.0 * $simulated_rate / $all_gates_rate}] [expr {100.0 * $enable_rate / $all_gates_rate}] \
  [expr {100.0 * $independent_rate / $all_gates_rate}]]
puts [format "POWER gates whose simulated rate and enable differ by over 5%% of their clock: %d of %d" \
  [llength $far_gates] $gate_count]
foreach line [lrange $far_gates 0 4] {
  puts "POWER   gate $line"
}

# Register clock pins with the clock's own activity are not behind a gate.
set clock_pins [all_registers -edge_triggered -clock_pins]
set ungated 0
set rate_sum 0.0
foreach pin $clock_pins {
  set activity [get_property $pin activity]
  set rate_sum [expr {$rate_sum + [lindex $activity 0]}]
  if {[lindex $activity 2] eq "clock"} {
    incr ungated
  }
}
puts [format "POWER register clock pins: %d, %d with the ungated clock, mean rate %.2f%% of the fastest clock" \
  [llength $clock_pins] $ungated [expr {100.0 * $rate_sum / ([llength $clock_pins] * $full_rate)}]]

# Breakdown by unit and class with POWER_BREAKDOWN=1. It changes the activity, so it comes after
# every other figure.
set breakdown_faults {}
if {[info exists ::env(POWER_BREAKDOWN)] && $::env(POWER_BREAKDOWN) ni {0 1}} {
  lappend breakdown_faults "POWER_BREAKDOWN is $::env(POWER_BREAKDOWN), not 0 or 1"
} elseif {[info exists ::env(POWER_BREAKDOWN)] && $::env(POWER_BREAKDOWN)} {
  source [file join [file dirname [info script]] power_breakdown.tcl]
}

# verdict of this run
set faults [concat $clock_faults $breakdown_faults]
if {$matched < 0.99 * $registers} {
  lappend faults [format "only %d of %d registers match an RTL name, such as %s; simulate the RTL of the layout" \
    $matched $registers [lindex $register_misses 0]]
}
if {[llength $cell_misses]} {
  lappend faults "[llength $cell_misses] clock gate outputs have no activity, such as [lindex $cell_misses 0]"
}
if {[llength $port_misses]} {
  lappend faults "[llength $port_misses] input ports have no activity, such as [lindex $port_misses 0]"
}
if {$unknown > $cone_unknown} {
  lappend faults "[expr {$unknown - $cone_unknown}] pins outside the memories' output cones have no activity"
}
if {[llength $memory_misses]} {
  lappend faults "[llength $memory_misses] memory outputs have no activity, such as [lindex $memory_misses 0]"
}
if {$memory_outputs && $cone_unknown} {
  lappend faults "$cone_unknown pins between memory outputs and registers have no activity"
}
if {$mean_duty_error > 0.1} {
  lappend faults [format "output ports differ from simulation by %.3f in duty" $mean_duty_error]
}

# The macro group of the design's power and the sum over the macros must agree.
if {abs($macro_sum - $macro_mw) > 0.001 * max(1.0, $macro_mw)} {
  lappend faults [format "the macros sum to %.4f mW, the design's macro group to %.4f mW" $macro_sum $macro_mw]
}

foreach fault $faults {
  puts "POWER FAIL: $fault"
}
if {[llength $faults]} {
  exit 1
}
puts "POWER run $run test $test corner $corner (typical views of the cells and macros, 0.7 V, 25 C)"
puts [format "POWER run %s standard_cell_mw %.4f" $run $cell_mw]
puts "POWER run $run standard_cell_parts_mw $cell_parts"
foreach line $macro_lines {
  puts $line
}

if {$macro_power_data} {
  puts [format "POWER run %s macro_mw %.4f" $run $macro_mw]
  puts [format "POWER run %s total_mw %.4f" $run [expr {$cell_mw + $macro_mw}]]
} else {
  puts "POWER run $run macro_mw not available: the macros' Liberty gives no leakage or no internal power"
  puts "POWER run $run total_mw not available"
}
