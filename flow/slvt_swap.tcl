# SLVT swap of the speed grade: cells on the setup paths that RVT and LVT still miss at SS take
# their SLVT twin (same footprint and pins), round by round from the worst endpoints. Each round
# prints the cells it changed, the SLVT share of the logic cells and the standard-cell power at
# full load (TT views, the workload run's activity), and the swap stops before either budget is
# spent: a round that would pass the share bar is cut short, and a round after which the power
# passes its bar is given back. Sourced by the grade's placed and routed hooks, which call
# slvt_swap with their parasitics in place. The SLVT cells stay barred from the flow's repairs
# (DONT_USE_CELLS), which replace_cell does not consult.
#   TXS_SLVT_ACTIVITY     activity table of the workload run (scripts/vcd_activity.py)
#   TXS_SLVT_SHARE_MAX    share of logic cells in SLVT the swap stays below, in percent
#   TXS_SLVT_POWER_MAX    standard-cell power at full load the swap stays below, in mW
#   TXS_SLVT_TARGET       setup slack at SS, in ps, that a path must reach to leave the swap
#   TXS_SLVT_ROUNDS       most rounds

proc slvt_is_logic {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

# share of logic cells in SLVT, in percent, and the counts
proc slvt_share {} {
  set logic 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![slvt_is_logic $inst]} continue
    incr logic
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
      incr slvt
    }
  }
  return [list [expr {100.0 * $slvt / max(1, $logic)}] $slvt $logic]
}

# the SLVT twin of an RVT or LVT cell, or "" where the kit has none
proc slvt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master_name -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_SL
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

# Standard-cell power at full load at TT from the workload run's activity, in mW. The activity is
# annotated once a session, at global level (scripts/power_annotate.tcl), and the propagation is
# redone after each round since the cells changed.
proc slvt_power_mw {} {
  if {![info exists ::slvt_activity_read]} {
    set ::env(POWER_ACTIVITY) $::env(TXS_SLVT_ACTIVITY)
    uplevel #0 [list source $::env(TXS_ROOT)/scripts/power_annotate.tcl]
    if {[llength $::register_misses] > 0.01 * $::registers || [llength $::cell_misses] || [llength $::clock_faults]} {
      utl::error FLW 931 "SLVT swap: the workload activity does not fit the layout: [llength $::register_misses]\
        registers and [llength $::cell_misses] clock gates unmatched, clocks: $::clock_faults"
    }
    set ::slvt_activity_read 1
  }
  set file [file join $::env(OBJECTS_DIR) slvt_power.json]
  report_power -corner typ -format json -digits 6 > $file
  set stream [open $file]
  set text [read $stream]
  close $stream
  foreach group {Total Macro Pad} {
    set pattern "\"$group\":\\s*\\x7b\[^\\x7d\]*\"total\":\\s*(\[-0-9.e+\]+)"
    if {![regexp $pattern $text -> value($group)]} {
      utl::error FLW 932 "SLVT swap: no total of the group $group in $file"
    }
  }
  return [expr {1e3 * ($value(Total) - $value(Macro) - $value(Pad))}]
}

# cells of the worst path to each of the worst failing endpoints at SS
proc slvt_failing_cells {target endpoints} {
  set cells [dict create]
  set paths [find_timing_paths -path_delay max -corner slow -slack_max $target \
    -group_path_count $endpoints -endpoint_path_count 1 -sort_by_slack]
  set worst inf
  foreach path $paths {
    set worst [expr {min($worst, [get_property $path slack])}]
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set name [get_full_name $cell]
      if {[dict exists $cells $name]} continue
      set inst [[ord::get_db_block] findInst $name]
      if {$inst eq "NULL" || [$inst isDoNotTouch] || [string match spare_* $name]} continue
      set twin [slvt_twin [[$inst getMaster] getName]]
      if {$twin ne ""} {
        dict set cells $name $twin
      }
    }
  }
  return [list [llength $paths] $worst $cells]
}

proc slvt_report {label} {
  lassign [slvt_share] share slvt logic
  set power [slvt_power_mw]
  set setup inf
  foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 1] {
    set setup [expr {min($setup, [get_property $path slack])}]
  }
  set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "SLVT %s: setup SS %+.1f ps, total %.1f ps; SLVT %d of %d logic cells (%.2f%%); full-load standard cells %.2f mW" \
    $label $setup $tns $slvt $logic $share $power]
  return [list $share $power $setup]
}

# The swap itself; returns the cells it changed as pairs of name and old master. A caller that
# gives back cells later does so with replace_cell and these pairs.
proc slvt_swap {label estimate} {
  set share_max $::env(TXS_SLVT_SHARE_MAX)
  set power_max $::env(TXS_SLVT_POWER_MAX)
  set target $::env(TXS_SLVT_TARGET)
  set changed {}
  lassign [slvt_report "$label before the swap"] share power setup
  if {$power >= $power_max} {
    puts "SLVT $label: no swap, the power is already at its bar"
    return $changed
  }
  for {set round 1} {$round <= $::env(TXS_SLVT_ROUNDS)} {incr round} {
    lassign [slvt_failing_cells $target 2000] paths worst cells
    if {[dict size $cells] == 0} {
      puts "SLVT $label round $round: $paths paths below $target ps, no cell left to swap"
      break
    }
    lassign [slvt_share] share slvt logic
    set room [expr {int(floor($share_max * $logic / 100.0)) - $slvt - 1}]
    if {$room <= 0} {
      puts "SLVT $label round $round: stopped, the share is at its bar ($slvt of $logic)"
      break
    }
    set round_cells {}
    dict for {name twin} $cells {
      if {[llength $round_cells] / 2 >= $room} break
      set inst [[ord::get_db_block] findInst $name]
      set old [[$inst getMaster] getName]
      replace_cell $name $twin
      puts "SLVT $label round $round: $name $old -> $twin"
      lappend round_cells $name $old
    }
    eval $estimate
    lassign [slvt_report "$label round $round ([expr {[llength $round_cells] / 2}] cells, $paths paths below $target ps, worst [format %+.1f $worst] ps before)"] share power setup
    if {$power >= $power_max} {
      foreach {name old} $round_cells {
        replace_cell $name $old
      }
      eval $estimate
      puts "SLVT $label round $round: given back, the power passed its bar of $power_max mW"
      slvt_report "$label after giving back round $round"
      break
    }
    lappend changed {*}$round_cells
    if {[llength $round_cells] / 2 < [dict size $cells]} {
      puts "SLVT $label: stopped, the share is at its bar"
      break
    }
  }
  puts "SLVT $label: [expr {[llength $changed] / 2}] cells changed to SLVT"
  return $changed
}
