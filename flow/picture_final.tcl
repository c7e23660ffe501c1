# Routed layout in three pictures for the README: cells and macros, the clock trunks and H-trees,
# and the power mesh on M8 and M9. The make target lays them over each other, because one picture
# with every layer shows only wires at a small size.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeregfile_64x64} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(FLOW_DEF)

set instance_controls {
  "Instances/StdCells/Buffers/Inverters/Timing opt." "Instances/StdCells/Buffers/Inverters/Netlist"
  "Instances/StdCells/Combinational" "Instances/StdCells/Sequential"
  "Instances/StdCells/Clock tree/Buffer/Inverter" "Instances/StdCells/Clock tree/Clock gate"
  "Instances/StdCells/Level shifter" "Instances/Macro" "Instances/Physical/Fill cell"
  "Instances/Physical/Endcap" "Instances/Physical/Welltap" "Instances/Physical/Tie high/low"
  "Instances/Physical/Antenna" "Instances/Physical/Cover" "Instances/Physical/Bump"
  "Instances/Physical/Other"
}
set layers {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8}

proc hidden {controls} {
  return [shown $controls false]
}

# save_image keeps the display options of earlier calls, so each picture sets what it shows too
proc shown {controls {visible true}} {
  set options {}
  foreach control $controls {
    lappend options -display_option [list $control $visible]
  }
  return $options
}

proc layers_except {keep} {
  return [hidden [lmap layer $::layers { expr {$layer in $keep ? [continue] : "Layers/$layer"} }]]
}

set resolution 0.25
set prefix $::env(FLOW_IMAGE_PREFIX)

# cells, macros and pins
save_image -resolution $resolution {*}[shown $instance_controls] {*}[shown [lmap layer $layers { string cat Layers/$layer }]] \
  {*}[hidden {Instances/Physical/Fill\ cell Nets/Signal Nets/Clock Nets/Power Nets/Ground Misc/Instances/Names}] \
  ${prefix}_cells.png

# Only the trunks and H-trees stay clock nets for the picture; the database is not written.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {$name in {clk axi_clk} || [string match *_trunk_* $name] || [string match *_htree_* $name]} continue
  $net setSigType SIGNAL
}

# clock trunks and H-trees
save_image -resolution $resolution {*}[hidden $instance_controls] {*}[shown [lmap layer $layers { string cat Layers/$layer }]] \
  {*}[shown {Nets/Clock}] {*}[hidden {Nets/Signal Nets/Power Nets/Ground Misc/Instances/Names}] \
  ${prefix}_clock.png

# upper power mesh
save_image -resolution $resolution {*}[hidden $instance_controls] {*}[layers_except {M8 M9}] \
  {*}[shown {Layers/M8 Layers/M9 Nets/Power Nets/Ground}] {*}[hidden {Nets/Signal Nets/Clock Misc/Instances/Names}] \
  ${prefix}_power.png
