# Timing of a routed layout in one mode at one corner, with its extracted parasitics: the worst
# setup or hold slack, and the setup slack of the paths into the queue's unit clock gates.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(ECO_CORNER)
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_L_1x_*.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
source constraints/txs_$::env(ECO_MODE).sdc
set_propagated_clock [all_clocks]

proc worst {delay args} {
  set worst inf
  foreach path [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

set label "$::env(ECO_LABEL) $::env(ECO_MODE) $corner"
if {$corner eq "SS"} {
  puts [format "ECO TIMING %s setup %.1f" $label [worst max]]
  set gates [get_pins -quiet u_queue.u_unit_gate.u_cell*/ENA]
  puts [format "ECO TIMING %s enable_setup %.1f" $label [worst max -to $gates]]
  report_checks -path_delay max -to $gates -format full_clock_expanded -digits 1
} else {
  puts [format "ECO TIMING %s hold %.1f" $label [worst min]]
}
report_checks -path_delay [expr {$corner eq "SS" ? "max" : "min"}] -digits 1
