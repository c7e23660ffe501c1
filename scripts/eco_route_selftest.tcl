# Self-test of the ECO stage's timing guard on the routed layout. The buffers of a short path at FF
# are planted as a faster cell, and the stage has to find each of them missing hold and undo it.
# Nothing is written outside ECO_SELFTEST_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set folder $::env(ECO_SELFTEST_DIR)
foreach stage_folder {RESULTS_DIR REPORTS_DIR OBJECTS_DIR} {
  set ::env($stage_folder) $folder
}
set all_args [list -output_drc $folder/5_route_drc.rpt -verbose 1]
set fast_buffer BUFx6f_ASAP7_75t_L

# parasitics as the stage reads them
set spef $folder/routed.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}

proc path_slack {path_pins} {
  set worst inf
  foreach path [find_timing_paths -path_delay min -corner fast -through $path_pins -group_path_count 1] {
    set worst [expr {min($worst, [get_property $path slack])}]
  }
  return $worst
}

# The plant has to miss hold on the routed wires, or the test proves nothing. Among the worst hold
# paths at FF, the first whose buffers or delay cells, made faster, miss hold is taken (at most a
# hundred are tried); each try is taken back, and the stage makes the plant again.
proc try_plant {buffers fast_buffer} {
  set masters {}
  foreach name $buffers {
    lappend masters $name [get_property [get_cells $name] ref_name]
    replace_cell $name $fast_buffer
  }
  set planted_slack [path_slack [get_pins -of_objects [get_cells $buffers]]]
  foreach {name master} $masters {
    replace_cell $name $master
  }
  return [list $planted_slack $masters]
}

set plant {}
set masters {}
set tried 0
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  if {$tried >= 100} break
  set buffers {}
  foreach pin [get_property $path points] {
    if {[catch {get_cells -quiet -of_objects [get_property $pin pin]} cell]} continue
    if {[llength $cell] && [regexp {^(BUF|HB)} [get_property $cell ref_name]]
        && [get_property $cell ref_name] ne $fast_buffer} {
      lappend buffers [get_property $cell full_name]
    }
  }
  set buffers [lsort -unique $buffers]
  if {![llength $buffers]} continue
  incr tried
  lassign [try_plant $buffers $fast_buffer] planted_slack masters
  if {$planted_slack < 0} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    foreach name $buffers {
      lappend plant $name $fast_buffer
    }
    break
  }
}
if {![llength $plant]} {
  puts "ECO SELFTEST FAIL: no hold path at FF of the first $tried with buffers misses hold with its buffers made faster"
  exit 1
}
puts "ECO SELFTEST: plant $plant on the path to $endpoint, hold FF [format %+.1f $slack] ps, planted [format %+.1f $planted_slack] ps"

set ::env(TXS_ECO_PLANT) $plant
source flow/eco_route.tcl

# each planted cell undone, and the layout's slack back above the bar
set failures {}
foreach {name master} $masters {
  if {$name ni $undo} {
    lappend failures "$name was not undone"
  }
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    lappend failures "$name is $now, not $master"
  }
}
if {$hold_after < 0 || $setup_after < 0} {
  lappend failures "the layout ends at setup SS $setup_after ps and hold FF $hold_after ps"
}
if {[llength $failures]} {
  puts "ECO SELFTEST FAIL: [join $failures {; }]"
  exit 1
}
puts "ECO SELFTEST PASS: [expr {[llength $masters] / 2}] planted cells undone, ending at setup SS\
  [format %+.1f $setup_after] ps and hold FF [format %+.1f $hold_after] ps"
