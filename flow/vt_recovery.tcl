# Threshold-voltage recovery of the speed grade on the routed database: logic cells in LVT whose
# paths keep enough setup slack at SS take their RVT twin (same footprint and pins, so the wiring
# and extracted parasitics stand), since an RVT cell takes about 5% less energy a transition at TT.
# Cells are taken from the most slack down in steps; after each step every changed cell with a pin
# below the margin of setup slack goes back to LVT. Cells that drive the clock network, clock
# gates, cells kept from the repairs and spare_* cells are left alone. The slower cells only
# lengthen hold paths. Prints each step's count, setup and the full-load power.
# Sourced after slvt_swap.tcl, whose slvt_report and slvt_is_logic it uses.

proc recovery_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_L$} $master_name -> base]} {
    return ""
  }
  set twin ${base}_ASAP7_75t_R
  if {[[ord::get_db] findMaster $twin] eq "NULL" || [llength [get_lib_cells -quiet */$twin]] == 0} {
    return ""
  }
  return $twin
}

proc on_clock_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc vt_recovery {label steps margin} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![slvt_is_logic $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [on_clock_net $inst]} continue
    set twin [recovery_twin $master]
    if {$twin ne ""} {
      lappend candidates [list [$inst getName] $master $twin [cell_slack [$inst getName]]]
    }
  }
  puts "RECOVERY $label: [llength $candidates] LVT logic cells off the clock network"
  slvt_report "$label before the recovery"
  set kept 0
  foreach step $steps {
    set changed {}
    foreach candidate $candidates {
      lassign $candidate name master twin slack
      if {$slack >= $step && $slack < inf && [[[ord::get_db_block] findInst $name] getMaster] eq [[ord::get_db] findMaster $master]} {
        replace_cell $name $twin
        lappend changed $name $master
      }
    }
    set back 0
    foreach {name master} $changed {
      if {[cell_slack $name] < $margin} {
        replace_cell $name $master
        incr back
      }
    }
    # A cell given back may leave another below the margin: those go back too, until none does.
    for {set round 0} {$round < 5} {incr round} {
      set more 0
      foreach {name master} $changed {
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] ne $master && [cell_slack $name] < $margin} {
          replace_cell $name $master
          incr more
        }
      }
      incr back $more
      if {$more == 0} break
    }
    set kept [expr {$kept + [llength $changed] / 2 - $back}]
    set candidates [lmap candidate $candidates {
      set inst [[ord::get_db_block] findInst [lindex $candidate 0]]
      if {[[$inst getMaster] getName] ne [lindex $candidate 1]} continue
      list {*}[lrange $candidate 0 2] [cell_slack [lindex $candidate 0]]
    }]
    slvt_report "$label recovery above $step ps: [expr {[llength $changed] / 2}] cells to RVT, $back given back, $kept kept in all"
  }
  return $kept
}

# Size recovery on the placed database: logic cells whose pins keep enough setup slack at SS take
# the next smaller drive of their family and flavour, from the most slack down in steps, with the
# same give-back below the margin. Smaller cells fit where the larger stood; the caller legalizes.
proc smaller_twin {master_name} {
  if {![regexp {^(.+?)x([0-9]+)([a-z]*)_(ASAP7_75t_[A-Z]+)$} $master_name -> family size tail flavour]} {
    return ""
  }
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp "^${family}x(\[0-9\]+)(\[a-z\]*)_${flavour}\$" $name -> other other_tail]
          && $other < $size && $other_tail eq $tail && ![string match *p* $other_tail]
          && [llength [get_lib_cells -quiet */$name]] && ![dont_use_cell $name]} {
        if {$best eq "" || $other > [lindex $best 0]} {
          set best [list $other $name]
        }
      }
    }
  }
  return [lindex $best 1]
}

proc dont_use_cell {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# worst setup slack at SS over all of a cell's signal pins, in ps
proc cell_slack {name} {
  set worst inf
  foreach pin [get_pins -of_objects [get_cells $name]] {
    if {[get_property $pin direction] ni {input output}} continue
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack ne "INF"} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  return $worst
}

proc size_recovery {label steps margin estimate} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![slvt_is_logic $inst] || [$inst isDoNotTouch] || [string match spare_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match SDF* $master] || [on_clock_net $inst]} continue
    set twin [smaller_twin $master]
    if {$twin ne ""} {
      lappend candidates [list [$inst getName] $master $twin [cell_slack [$inst getName]]]
    }
  }
  puts "RECOVERY $label: [llength $candidates] logic cells with a smaller drive"
  set kept 0
  foreach step $steps {
    set changed {}
    foreach candidate $candidates {
      lassign $candidate name master twin slack
      if {$slack >= $step && $slack < inf} {
        replace_cell $name $twin
        lappend changed $name $master
      }
    }
    eval $estimate
    set back 0
    for {set round 0} {$round < 5} {incr round} {
      set more 0
      foreach {name master} $changed {
        set inst [[ord::get_db_block] findInst $name]
        if {[[$inst getMaster] getName] ne $master && [cell_slack $name] < $margin} {
          replace_cell $name $master
          incr more
        }
      }
      incr back $more
      if {$more == 0} break
      eval $estimate
    }
    set kept [expr {$kept + [llength $changed] / 2 - $back}]
    set candidates [lmap candidate $candidates {
      set inst [[ord::get_db_block] findInst [lindex $candidate 0]]
      if {[[$inst getMaster] getName] ne [lindex $candidate 1]} continue
      list {*}[lrange $candidate 0 2] [cell_slack [lindex $candidate 0]]
    }]
    slvt_report "$label size recovery above $step ps: [expr {[llength $changed] / 2}] cells one drive smaller, $back given back, $kept kept in all"
  }
  return $kept
}
