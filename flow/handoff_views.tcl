# Timing view at one corner, the LEF abstract and the resolved constraints of one mode of the routed
# layout, for chip integration.
# One corner a session, since a session with several corners wrote the slow delays into the fast view.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(HANDOFF_CORNER)
foreach vt {RVT LVT} {
  foreach library [glob $lib_dir/asap7sc7p5t_*_${vt}_${corner}_nldm_*.lib*] {
    if {[string match *250407* $library]} continue
    read_liberty $library
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)

# Constraints of the mode without the driving cells, which would count a port buffer into every
# arc. They are written out resolved, so that the port budgets name the reference register that
# the routed tree gives and the copy needs none of the project's scripts.
set mode $::env(HANDOFF_MODE)
if {$mode eq "func"} {
  set core_period 943
  set axi_period 1886
  set scan_enable 0
} else {
  set core_period 10000
  set axi_period 10000
  set scan_enable 1
}
set ::clock_tree_built 1
set handoff_views 1
source constraints/txs_timing.sdc
set_propagated_clock [all_clocks]
if {$corner eq "SS"} {
  write_sdc -no_timestamp $::env(HANDOFF_DIR)/txs_$mode.sdc
}

# timing view and abstract of the functional mode
if {$mode eq "func"} {
  write_timing_model -library_name txs_[string tolower $corner] $::env(HANDOFF_DIR)/txs_[string tolower $corner].lib
  if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/txs.lef
  }
}
