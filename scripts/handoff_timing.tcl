# Port slacks at one corner, of the routed layout (openroad) or of a hand-off Liberty view (sta)
set side $::env(TIMING_SIDE)
set corner $::env(TIMING_CORNER)
set out [open $::env(TIMING_OUT) w]

proc fail {message} {
  global out
  puts $out "FAIL $message"
  close $out
  puts "TIMING FAIL: $message"
  exit 1
}

if {$side eq "routed"} {
  set inputs [list $::env(TIMING_SDC) $::env(TIMING_DEF) $::env(TIMING_SPEF)]
} else {
  set inputs [list $::env(TIMING_SDC) $::env(TIMING_LIBERTY) $::env(TIMING_REFERENCES)]
}
foreach name $inputs {
  if {![file readable $name]} {
    fail "$name can't be read"
  }
}

# routed layout with the kit's views at the corner
if {$side eq "routed"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach lef [glob $platform/lef/asap7sc7p5t_28_{R,L,SL}_1x_*.lef $platform/lef/{fakeram_256x128,fakeregfile_64x64}.lef] {
    read_lef $lef
  }
  foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120} {
    foreach flavour {RVT LVT SLVT} {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  read_liberty $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  read_def $::env(TIMING_DEF)
  read_spef $::env(TIMING_SPEF)
}

# The model stands in a wrapper of the same ports, written from the Liberty cell.
if {$side eq "model"} {
  read_liberty $::env(TIMING_LIBERTY)
  set cells [get_lib_cells -quiet */txs]
  if {[llength $cells] != 1} {
    fail "$::env(TIMING_LIBERTY) holds [llength $cells] cells named txs"
  }
  set declarations {}
  set connections {}
  set ports [[lindex $cells 0] liberty_port_iterator]
  while {[$ports has_next]} {
    set port [$ports next]
    set direction [get_property $port direction]
    if {$direction in {power ground}} {
      continue
    }
    set name [$port name]
    set range ""
    if {[$port is_bus]} {
      regexp {\[[0-9]+:[0-9]+\]$} [$port bus_name] range
    }
    lappend declarations "  $direction $range $name"
    lappend connections "    .$name\($name\)"
  }
  $ports finish
  regsub {(\.txt)?(\.part)?$} $::env(TIMING_OUT) _wrapper.v wrapper
  set file [open $wrapper w]
  puts $file "module txs_wrapper (\n[join [lmap line $declarations {lindex $line end}] ",\n"]\n);"
  puts $file "[join $declarations ";\n"];\n  txs block (\n[join $connections ",\n"]\n  );\nendmodule"
  close $file
  read_verilog $wrapper
  link_design txs_wrapper
}

# Reference registers of the port budgets, at this corner. The model takes the routed layout's
# clock arrivals there, since its clock tree is inside the cell.
set references [dict create]
if {$side eq "model"} {
  set file [open $::env(TIMING_REFERENCES)]
  foreach line [split [read $file] "\n"] {
    if {[lindex $line 0] eq "REFERENCE"} {
      dict set references [lindex $line 1] [lrange $line 2 3]
    }
  }
  close $file
}

# The hand-off constraints, one command at a time, without the port drivers, as the Liberty views
# were written. On the model the derates of the block's own cells are left out, since its arcs
# carry them, and a reference pin becomes its early or late clock arrival.
set file [open $::env(TIMING_SDC)]
set text [read $file]
close $file
set command ""
set skipped [dict create]
set rewritten 0
set reference_pins [dict create]
foreach line [split $text "\n"] {
  append command $line "\n"
  if {![info complete $command]} {
    continue
  }
  set command [string trim $command]
  set word [lindex [split $command] 0]
  if {$command eq "" || [string index $command 0] eq "#"} {
    set command ""
    continue
  }
  if {$word in {current_design set_driving_cell}
      || ($side eq "model" && [string match {set_timing_derate*get_lib_cells*} $command])} {
    dict incr skipped $word
    set command ""
    continue
  }
  if {[regexp {^(set_input_delay|set_output_delay) ([-0-9.]+) (-clock \[get_clocks \{[^\}]+\}\]) (-min|-max) -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
        $command -> verb delay clock side_flag pin ports]} {
    dict set reference_pins $pin 1
    if {$side eq "model"} {
      if {![dict exists $references $pin]} {
        fail "the routed layout gives no clock arrival for the reference $pin"
      }
      lassign [dict get $references $pin] early late
      set arrival [expr {$side_flag eq "-max" ? $late : $early}]
      set delay [expr {$verb eq "set_input_delay" ? $delay + $arrival : $delay - $arrival}]
      set command "$verb $delay $clock $side_flag -add_delay $ports"
      incr rewritten
    }
  } elseif {[regexp {^(set_input_delay|set_output_delay)} $command]} {
    fail "port delay in a form this script does not read: [string range $command 0 120]"
  }
  if {[catch {uplevel #0 $command} message]} {
    fail "constraint failed: [string range $command 0 120]: $message"
  }
  set command ""
}
if {[string trim $command] ne ""} {
  fail "unfinished constraint at the end of $::env(TIMING_SDC)"
}
puts $out "SKIPPED [dict get $skipped]"
puts $out "REWRITTEN $rewritten"

# parasitics of every connected net on the routed side; outputs that drive nothing have none
if {$side eq "routed"} {
  with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
  if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
    fail "parasitic annotation report not understood"
  }
  set bare {}
  foreach line [split $annotation "\n"] {
    if {![string match " *" $line]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins [string trim $line]]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] > 1} {
      lappend bare [string trim $line]
    }
  }
  if {[llength $bare]} {
    fail "[llength $bare] connected drivers have no parasitics in $::env(TIMING_SPEF), such as [lindex $bare 0]"
  }
}

# worst slacks for the log, which also has the arrivals found
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# early and late clock arrival at each reference register
if {$side eq "routed"} {
  foreach pin [dict keys $reference_pins] {
    set vertex [lindex [[get_pins $pin] vertices] 0]
    set arrivals {}
    foreach min_max {min max} {
      set path [sta::vertex_worst_arrival_path_rf $vertex rise $min_max]
      if {$path eq "NULL"} {
        fail "no clock arrives at the reference $pin"
      }
      lappend arrivals [format %.3f [sta::time_sta_ui [$path arrival]]]
    }
    puts $out "REFERENCE $pin [join $arrivals]"
  }
}

# worst setup and hold slack of the paths from or to each port, clock ports aside
set clock_ports [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set slacks {}
  foreach min_max {max min} {
    set ends [find_timing_paths [expr {$direction eq "input" ? "-from" : "-to"}] $port -path_delay $min_max]
    if {[llength $ends]} {
      lappend slacks [format %.3f [sta::time_sta_ui [[lindex $ends 0] slack]]]
    } else {
      lappend slacks INF
    }
  }
  puts $out "PORT $name $direction [join $slacks]"
}
puts $out "END"
close $out
puts "TIMING DONE: $::env(TIMING_OUT)"
