# Self-test of the speed grade's routed SLVT swap and its hold guard. The cells of a short path at
# FF are planted as their SLVT twins, which costs hold, and the routed stage has to give each of
# them back or fail. Nothing is written outside SLVT_SELFTEST_DIR.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

set folder $::env(SLVT_SELFTEST_DIR)
foreach stage_folder {RESULTS_DIR REPORTS_DIR OBJECTS_DIR} {
  set ::env($stage_folder) $folder
}
set all_args [list -output_drc $folder/5_route_drc.rpt -verbose 1]
source $::env(TXS_ROOT)/flow/slvt_swap.tcl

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

# the worst hold paths at FF, the first with cells that have an SLVT twin
set cells {}
foreach path [find_timing_paths -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
  set cells {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port]} continue
    set name [get_full_name [get_cells -of_objects $pin]]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
    if {[slvt_twin [[$inst getMaster] getName]] ne ""} {
      lappend cells $name
    }
  }
  set cells [lsort -unique $cells]
  if {[llength $cells]} {
    set endpoint [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    break
  }
}
if {![llength $cells]} {
  puts "SLVT SELFTEST FAIL: none of the 20 worst hold paths at FF has a cell with an SLVT twin"
  exit 1
}

# The plant has to cost hold below the margin, or the test proves nothing: tried and taken back here.
set masters {}
foreach name $cells {
  set master [[[$block findInst $name] getMaster] getName]
  lappend masters $name $master
  replace_cell $name [slvt_twin $master]
}
set planted_slack [path_slack [get_pins -of_objects [get_cells $cells]]]
foreach {name master} $masters {
  replace_cell $name $master
}
puts "SLVT SELFTEST: plant [join $cells { }] as SLVT on the path to $endpoint, hold FF [format %+.1f $slack] ps,\
  planted [format %+.1f $planted_slack] ps, margin $::env(TXS_HOLD_MARGIN) ps"
if {$planted_slack >= $::env(TXS_HOLD_MARGIN)} {
  puts "SLVT SELFTEST FAIL: the plant leaves hold above the margin"
  exit 1
}

# The routed stage with the plant, behind the electrical ECO whose procedures it uses: each planted
# cell must be given back, or the stage must fail.
set ::env(TXS_SLVT_PLANT) $cells
set ::env(TXS_SLVT_ALLOW_MISS) 0
if {[catch {source $::env(TXS_ROOT)/flow/eco_route_1200.tcl} message]} {
  if {[string match "SLVT routed: the layout misses timing*" $message]} {
    puts "SLVT SELFTEST PASS: the routed stage failed with the plant: $message"
    exit 0
  }
  puts "SLVT SELFTEST FAIL: the routed stage stopped: $message"
  exit 1
}
# Given back means no longer SLVT: the recovery before the swap may have taken an LVT cell of the
# path to RVT, and the guard gives a cell back to what it was when it was planted.
set failures {}
foreach {name master} $masters {
  set now [[[$block findInst $name] getMaster] getName]
  if {[string match *_ASAP7_75t_SL $now]} {
    lappend failures "$name is still $now (planted from $master)"
  }
}
if {[llength $failures]} {
  puts "SLVT SELFTEST FAIL: [join $failures {; }]"
  exit 1
}
puts "SLVT SELFTEST PASS: [expr {[llength $masters] / 2}] planted cells given back, ending at setup SS\
  [format %+.1f $setup_after] ps and hold FF [format %+.1f $hold_after] ps"
