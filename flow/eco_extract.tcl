# Parasitics of a routed layout for the ECO stage's timing, read from its DEF: the platform's via resistances,
# which its RC file gives in kilohms, go into the technology, and the rules' first model is
# extracted.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_L_1x_*.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $::env(ECO_DEF)
set stream [open $platform/setRC.tcl]
foreach {- via kilohms} [regexp -all -inline -line {set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} [read $stream]] {
  [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
}
close $stream
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_SPEF)

