# Spare cells of the ECO layout alone, for the README's picture: every other instance is taken
# out of the loaded design, which is not written, and a second picture has none.
set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach lef {asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeregfile_64x64} {
  read_lef $lef_dir/$lef.lef
}
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set spares 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    incr spares
  } else {
    odb::dbInst_destroy $inst
  }
}
puts "spare cells drawn: $spares"
if {$spares == 0} {
  error "no spare_* cells in $::env(FLOW_DEF)"
}

set options {}
foreach control {
  "Instances/StdCells/Buffers/Inverters/Timing opt." "Instances/StdCells/Buffers/Inverters/Netlist"
  "Instances/StdCells/Combinational" "Instances/StdCells/Sequential"
  "Instances/StdCells/Clock tree/Buffer/Inverter" "Instances/StdCells/Clock tree/Clock gate"
  "Instances/Physical/Tie high/low" "Instances/Physical/Other"
} {
  lappend options -display_option [list $control true]
}
foreach control {"Nets/Signal" "Nets/Clock" "Nets/Power" "Nets/Ground" "Misc/Instances/Names"} {
  lappend options -display_option [list $control false]
}
save_image -resolution 0.25 {*}$options $::env(FLOW_IMAGE_PREFIX)_spares.png

# the same view without the spares, which the make target takes away from the first
foreach inst [$block getInsts] {
  odb::dbInst_destroy $inst
}
save_image -resolution 0.25 {*}$options $::env(FLOW_IMAGE_PREFIX)_spares_empty.png
