# Functional ECO, last session: the spliced DEF becomes the ECO layout's database, which is
# checked for placement and wiring and written with its netlist, parasitics and GDS.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_LAYOUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_L_1x_*.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_{RVT,LVT}_SS_*.lib* \
  $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_64x64.lib] {
  read_liberty $lib
}
read_def $out/eco_spliced.def
set block [ord::get_db_block]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# placement, supply pins and wiring
check_placement
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected > 0} {
  error "ECO: $unconnected supply pins are on no net"
}
set opens [check_wiring]
detailed_route -check_only -output_drc $out/eco_final_drc.rpt
set stream [open $out/eco_final_drc.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
puts "ECO: wiring faults $opens, router violations $violations"
if {$opens > 0 || $violations > 0} {
  error "ECO: the ECO layout has $opens wiring faults and $violations router violations"
}

# the database, and the views without the routing obstructions, as the flow writes them
write_db $out/txs_eco.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $out/txs_eco.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || (!$signal && [get_lib_cells -quiet */[$master getName]] eq "")} {
      lappend physical [$master getName]
    }
  }
}
write_verilog $out/txs_eco.v -remove_cells $physical

# parasitics for the hand-off and the power analysis, extracted as the flow's final report does
source $platform/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/txs_eco.spef

write_gds -tech $platform/KLayout/asap7.lyt -cells [list $platform/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform/gds/asap7sc7p5t_28_L_220121a.gds] -allow_empty {fake.*} $out/txs_eco.gds
