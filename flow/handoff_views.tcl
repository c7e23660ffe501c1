# Hand-off views of the routed layout, one mode and corner a session
# With several corners loaded, the fast view took the slow corner's clock-to-output, which hides
# hold misses at the chip. HANDOFF_VIEW is "timing" (Liberty, and the LEF abstract at SS) or
# "constraints" (the resolved SDC of the mode).
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(HANDOFF_CORNER)
set mode $::env(HANDOFF_MODE)
set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)

# kit views at the corner
foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
  foreach flavour {RVT LVT SLVT} {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib

# routed layout and its parasitics
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# The timing views leave the port drivers out: write_timing_model counts a clock port's driving
# cell into every arc, and the chip brings its own drivers. The constraints keep them.
set ::clock_tree_built 1
if {$view eq "timing"} {
  set handoff_views 1
}
# The mode files are the release's own (HANDOFF_SDC_PREFIX, constraints/txs_ unless a speed grade
# gives its own).
set sdc_prefix constraints/txs_
if {[info exists ::env(HANDOFF_SDC_PREFIX)] && $::env(HANDOFF_SDC_PREFIX) ne ""} {
  set sdc_prefix $::env(HANDOFF_SDC_PREFIX)
}
source ${sdc_prefix}$mode.sdc
set_propagated_clock [all_clocks]

# resolved constraints, with the reference registers that the routed tree gives
if {$view eq "constraints"} {
  write_sdc -no_timestamp $out/txs_$mode.sdc
}

# timing model of the corner, and the abstract once
if {$view eq "timing"} {
  write_timing_model -library_name txs_[string tolower $corner] $out/txs_[string tolower $corner].lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $out/txs.lef
  }
}
