# Share of flops whose clock comes from a clock gate's output through buffers and inverters only
set platform $::env(FLOW_HOME)/platforms/asap7
set design $::env(DESIGN_FILE)
set target 92.0

# kit views at the slow corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef $platform/lef/{fakeram_256x128,fakeregfile_64x64}.lef] {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT,SLVT}_SS_*.lib* \
  $platform/lib/NLDM/{fakeram_256x128,fakeregfile_64x64}.lib] {
  read_liberty $lib
}

if {[string match *.def $design]} {
  read_def $design
} else {
  read_verilog $design
  link_design txs
}

# A gate whose enable is tied high never closes.
proc tied_open {cell} {
  set enable [get_nets -quiet -of_objects [get_pins -of_objects $cell -filter "lib_pin_name == ENA"]]
  if {$enable eq ""} {
    return 1
  }
  foreach driver [get_pins -quiet -of_objects $enable -filter "direction == output"] {
    if {[string match TIEHI* [get_name [get_lib_cells -of_objects [get_cells -of_objects $driver]]]]} {
      return 1
    }
  }
  return 0
}

# A clock net is gated when its driver is a gate's GCLK, or a buffer or inverter whose input net is gated.
proc gated {net} {
  global verdict
  if {[info exists verdict($net)]} {
    return $verdict($net)
  }
  set verdict($net) 0
  set driver [get_pins -quiet -of_objects [get_nets $net] -filter "direction == output"]
  if {[llength $driver] == 1} {
    set cell [get_cells -of_objects $driver]
    set master [get_lib_cells -of_objects $cell]
    if {[string match ICG* [get_name $master]] && [get_property $driver lib_pin_name] eq "GCLK"} {
      set verdict($net) [expr {![tied_open $cell]}]
    } elseif {[get_property $master is_buffer] || [get_property $master is_inverter]} {
      set input [get_pins -of_objects $cell -filter "direction == input"]
      set verdict($net) [gated [get_name [get_nets -of_objects $input]]]
    }
  }
  return $verdict($net)
}

# Count, memories aside. Spare flops wait for a metal-only change with their clock tied, so
# they are left out by name and counted apart.
set flops 0
set behind_gates 0
set spares 0
foreach pin [all_registers -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property [get_lib_cells -of_objects $cell] is_memory]} {
    continue
  }
  if {[string match spare_* [get_name $cell]]} {
    incr spares
    continue
  }
  incr flops
  incr behind_gates [gated [get_name [get_nets -of_objects $pin]]]
}

set share [expr {$flops ? 100.0 * $behind_gates / $flops : 0.0}]
puts [format "FIGURE gated_flops_pct %.1f (%d of %d flops behind clock gates)" $share $behind_gates $flops]
puts "exempt: $spares spare_* flops"
if {$flops == 0 || $share < $target} {
  puts [format "GATED FLOPS FAIL: %.1f%% is below the specification's %.0f%%" $share $target]
  exit 1
}
puts [format "GATED FLOPS PASS: %.1f%% against the specification's %.0f%%" $share $target]
