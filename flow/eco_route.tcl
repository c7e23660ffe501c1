# ECO on the routed layout, after detailed routing. With extracted parasitics, each driver that
# misses a slew or capacitance limit is sized up to the smallest cell of its family that meets
# it, the placement is legalized, and the nets of every changed cell are routed again. The
# routed layout before the ECO is kept beside the stage's result.
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_before_eco.odb

# pins over a limit, read from the report
proc electrical_violators {report} {
  report_check_types -max_slew -max_capacitance -violators > $report
  set pins {}
  set stream [open $report]
  foreach line [split [read $stream] "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.e]+\s+[-0-9.e]+\s+[-0-9.e]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  close $stream
  return [lsort -unique $pins]
}

# the instance that drives the net of a pin
proc driver_of {pin_name} {
  set pin [get_pins $pin_name]
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -of_objects $net -filter "direction == output"] {
    return [get_property [get_cells -of_objects $driver] full_name]
  }
  return ""
}

# larger cells of one family, e.g. BUFx2_ASAP7_75t_R to BUFx3, BUFx4, ... of the same flavour
proc larger_cells {master_name} {
  if {![regexp {^(.+?)x([0-9]+)([a-z]*)_(ASAP7_75t_[A-Z]+)$} $master_name -> family size tail flavour]} {
    return {}
  }
  set candidates {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${family}x(\[0-9\]+)(\[a-z\]*)_${flavour}\$" $name -> other other_tail]
          && $other > $size && ![string match *p* $other_tail]} {
        lappend candidates [list [expr {[$master getWidth] * [$master getHeight]}] $name]
      }
    }
  }
  return [lmap candidate [lsort -integer -index 0 $candidates] { lindex $candidate 1 }]
}

extract_parasitics -ext_model_file $::env(RCX_RULES)
set report $::env(REPORTS_DIR)/eco_violators.rpt
set violators [electrical_violators $report]
puts "ECO: [llength $violators] pins over a slew or capacitance limit"

set resized {}
foreach round {1 2 3 4} {
  if {[llength $violators] == 0} break
  set drivers [lsort -unique [lmap pin $violators { driver_of $pin }]]
  foreach name $drivers {
    if {$name eq ""} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger [larger_cells $master]
    if {[llength $larger] == 0} {
      puts "ECO: $name ($master) has no larger cell of its family"
      continue
    }
    replace_cell $name [lindex $larger 0]
    puts "ECO: $name $master -> [lindex $larger 0]"
    lappend resized $name
  }
  set violators [electrical_violators $report]
}
if {[llength $violators] > 0} {
  puts "ECO: [llength $violators] pins still over a limit: [lrange $violators 0 9]"
}

if {[llength $resized] > 0} {
  # cells that legalization moves lose their wires too
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  set changed [lsort -unique $resized]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
      lappend changed $name
    }
  }

  set nets {}
  foreach name [lsort -unique $changed] {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [llength $resized] cells resized, [llength $changed] cells changed, [llength $nets] nets routed again"
  detailed_route {*}$::all_args

  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set violators [electrical_violators $report]
  puts "ECO: [llength $violators] pins over a slew or capacitance limit after the ECO"
}
report_worst_slack -max
report_worst_slack -min
