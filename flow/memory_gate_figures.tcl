# Memory clock gates of a layout for its run record: each gate's enable slack at SS against its own
# clock pin, beside the queue's unit gate, and each macro clock pin's insertion at SS. FLOW_DB is the
# database, FLOW_SDC the mode file, FLOW_VT the flavours to read; with FLOW_SPEF the wires are the
# extracted ones and the clocks propagated, else the placement's estimates, with ideal clocks unless
# FLOW_PROPAGATED is 1 (a layout with its tree). Insertion is printed with propagated clocks only.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(FLOW_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
set propagated [expr {[info exists ::env(FLOW_PROPAGATED)] && $::env(FLOW_PROPAGATED)}]
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  set propagated 1
}
set ::clock_tree_built $propagated
read_sdc $::env(FLOW_SDC)
if {[info exists ::env(FLOW_SPEF)] && $::env(FLOW_SPEF) ne ""} {
  read_spef $::env(FLOW_SPEF)
  set wires "extracted wires"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set wires "placement estimates"
}
set clocks [expr {$propagated ? "propagated clocks" : "ideal clocks"}]
puts "MEMORY GATES timed with $wires and $clocks"

proc enable_slack {cell} {
  set slack [get_property [get_pins -of_objects $cell -filter "lib_pin_name == ENA"] slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    return "untimed"
  }
  format "%+.1f ps" $slack
}

# gates whose output net drives macro clock pins alone
set found 0
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*"] {
  set output [get_pins -of_objects $cell -filter "direction == output"]
  set loads [get_pins -quiet -of_objects [get_nets -of_objects $output] -filter "direction == input"]
  if {![llength $loads]} continue
  set macro_loads 0
  foreach load $loads {
    if {[string match fake* [get_property [get_cells -of_objects $load] ref_name]]} {
      incr macro_loads
    }
  }
  if {$macro_loads != [llength $loads]} continue
  incr found
  set name [get_full_name $cell]
  foreach load $loads {
    puts [format "MEMORY GATE %s (%s) enable slack SS %s, drives %s" $name \
      [get_property $cell ref_name] [enable_slack $cell] [get_full_name $load]]
  }
}
puts "MEMORY GATES found: $found"
set queue_gate [get_cells u_queue.u_unit_gate.u_cell]
puts "QUEUE GATE u_queue.u_unit_gate.u_cell ([get_property $queue_gate ref_name]) enable slack SS [enable_slack $queue_gate]"

# every macro clock pin
# Insertion from the clock port, read without the derates, which are margins of the timing checks
# and not delays of the tree (as the project's clock-tree check reads it).
if {$propagated} {
  unset_timing_derate
  set start [get_property [get_property [get_clocks clk] sources] arrival_max_rise]
  foreach cell [get_cells -filter "ref_name =~ fake*"] {
    foreach pin [get_pins -of_objects $cell -filter "is_clock == 1"] {
      puts [format "MACRO CLOCK PIN %s insertion SS %.1f ps" [get_full_name $pin] \
        [expr {[get_property $pin arrival_max_rise] - $start}]]
    }
  }
}
