# Clock insertion delay and skew of the routed layout at one corner, over every register and macro clock pin
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit 80.0

# kit views at the corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef $platform/lef/{fakeram_256x128,fakeregfile_64x64}.lef] {
  read_lef $lef
}
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}

# The macros have a typical view only, so their clock pins' loads are estimates at SS and FF.
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# routed layout, its parasitics and the functional mode
read_def $::env(CLOCK_DEF)
read_spef $::env(CLOCK_SPEF)
foreach sdc $::env(CLOCK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The derates are margins of the timing checks, not delays of the tree, so insertion is read without them.
unset_timing_derate

# drivers without parasitics
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation "\n"] {
  if {[string match " *" $line]} {
    dict set unannotated [string trim $line] 1
  }
}

# Liberty's clock attribute, by cell and pin
proc clock_pin {cell pin} {
  global clock_ports
  set key [get_property $cell ref_name]/[get_property $pin lib_pin_name]
  if {![info exists clock_ports($key)]} {
    set clock_ports($key) [get_property [lindex [get_lib_pins $key] 0] is_clock]
  }
  return $clock_ports($key)
}

# Walk each clock's network from its port: a cell with the clock on an output is part of the tree,
# any other load is a sink. Inverters flip the edge that reaches the sinks.
proc trace {clock} {
  global unannotated
  set port [get_full_name [get_property $clock sources]]
  set sinks {}
  set other_loads {}
  set bare_nets {}

  # DEF names a port's net after the port
  set net [get_nets -quiet $port]
  if {$net eq "" || $port ni [get_full_name [get_ports -quiet -of_objects $net]]} {
    return [list {} {} {}]
  }
  set frontier [list [list $net 0 $port]]
  while {[llength $frontier]} {
    set next {}
    foreach entry $frontier {
      lassign $entry net inverted driver
      if {[dict exists $unannotated $driver]} {
        lappend bare_nets [get_full_name $net]
      }
      foreach load [get_pins -of_objects $net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        set outputs {}
        foreach output [get_pins -of_objects $cell -filter "direction == output"] {
          if {[get_name $clock] in [lmap carried [get_property $output clocks] {get_name $carried}]} {
            lappend outputs $output
          }
        }
        if {[llength $outputs]} {
          set flip [get_property [get_lib_cells -of_objects $cell] is_inverter]
          foreach output $outputs {
            lappend next [list [get_nets -of_objects $output] [expr {$inverted ^ $flip}] [get_full_name $output]]
          }
        } elseif {[clock_pin $cell $load]} {
          lappend sinks [list $load $inverted]
        } else {
          lappend other_loads [get_full_name $load]
        }
      }
    }
    set frontier $next
  }
  return [list $sinks $other_loads $bare_nets]
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# Insertion is the late arrival of the clock's rising edge, from the port to each sink.
set faults {}
set misses {}
set means [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [trace $clock] sinks other_loads bare_nets
  if {![llength $sinks]} {
    lappend faults "$name reaches no clock pin"
    continue
  }
  if {[llength $other_loads]} {
    lappend faults "$name reaches [llength $other_loads] pins that are no clock pins, such as [lindex $other_loads 0]"
  }
  if {[llength $bare_nets]} {
    lappend faults "[llength $bare_nets] nets of the $name tree have no parasitics, such as [lindex $bare_nets 0]"
  }

  # every register of the clock has to be among the sinks found
  set found [dict create]
  foreach sink $sinks {
    dict set found [get_full_name [lindex $sink 0]] 1
  }
  set unreached 0
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    if {![dict exists $found [get_full_name $pin]]} {
      incr unreached
    }
  }
  if {$unreached} {
    lappend faults "$unreached register clock pins of $name lie outside its traced tree"
  }

  set start [get_property [get_property $clock sources] arrival_max_rise]
  set all {}
  set registers {}
  set macros {}
  set latest ""
  set latest_time -1e30
  foreach sink $sinks {
    lassign $sink pin inverted
    set arrival [get_property $pin [expr {$inverted ? "arrival_max_fall" : "arrival_max_rise"}]]
    if {![string is double -strict $arrival] || ![string is double -strict $start]} {
      lappend faults "[get_full_name $pin] has no arrival of $name"
      continue
    }
    set insertion [expr {$arrival - $start}]
    lappend all $insertion
    if {[get_property [get_lib_cells -of_objects [get_cells -of_objects $pin]] is_memory]} {
      lappend macros $insertion
    } else {
      lappend registers $insertion
    }
    if {$insertion > $latest_time} {
      set latest [get_full_name $pin]
      set latest_time $insertion
    }
  }
  if {![llength $all]} {
    continue
  }

  lassign [statistics $all] minimum mean maximum
  set skew [expr {$maximum - $minimum}]
  dict set means $name $mean
  set estimate [expr {[llength $macros] ? " (estimate: macro clock pins with a typical view)" : ""}]
  puts [format "FIGURE clock_%s_%s_insertion_min_ps %.1f" $name $corner $minimum]
  puts [format "FIGURE clock_%s_%s_insertion_mean_ps %.1f" $name $corner $mean]
  puts [format "FIGURE clock_%s_%s_insertion_max_ps %.1f%s" $name $corner $maximum $estimate]
  puts [format "FIGURE clock_%s_%s_skew_ps %.1f%s" $name $corner $skew $estimate]
  if {[llength $registers]} {
    lassign [statistics $registers] low middle high
    puts [format "CLOCK %s %s: %d register pins %.1f to %.1f ps, mean %.1f" $name $corner [llength $registers] $low $high $middle]
  }
  if {[llength $macros]} {
    lassign [statistics $macros] low middle high
    puts [format "CLOCK %s %s: %d macro pins %.1f to %.1f ps" $name $corner [llength $macros] $low $high]
  }
  puts [format "CLOCK %s %s: latest sink %s at %.1f ps" $name $corner $latest $latest_time]

  if {$maximum > $insertion_limit} {
    lappend misses [format "%s insertion reaches %.1f ps at %s, over the specification's %.0f ps" \
      $name $maximum $latest $insertion_limit]
  }
  if {$skew > $skew_limit} {
    lappend misses [format "%s skew is %.1f ps, over the specification's %.0f ps" $name $skew $skew_limit]
  }
}

# The plan balances the two trees to within 20 ps of each other; reported, not judged.
if {[dict exists $means clk] && [dict exists $means axi_clk]} {
  puts [format "FIGURE clock_%s_mean_difference_ps %.1f" $corner [expr {[dict get $means clk] - [dict get $means axi_clk]}]]
}

foreach fault $faults {
  puts "CLOCK TREE FAIL: $fault"
}
foreach miss $misses {
  puts "CLOCK TREE FAIL: $miss"
}
if {[llength $faults] || [llength $misses]} {
  exit 1
}
puts "CLOCK TREE PASS: $corner insertion within $insertion_limit ps and skew within $skew_limit ps"
