# Figures of a placed layout for its run record: worst and total setup slack at SS with the
# placement's wire estimates and ideal clocks, and the failing endpoints by unit and path class.
# FLOW_DB is the placed database, FLOW_SDC the layout mode file, FLOW_VT the flavours to read.
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt $::env(FLOW_VT) {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${vt}_SS_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(FLOW_DB)
read_sdc $::env(FLOW_SDC)
# wire resistance and capacitance as the flow estimates them
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
estimate_parasitics -placement

set worst inf
foreach path [find_timing_paths -path_delay max -group_path_count 1] {
  set worst [expr {min($worst, [get_property $path slack])}]
}
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
puts [format "PLACED setup SS worst %+.1f ps total %.1f ps" $worst $tns]

# path class from the start and end points: port, register, memory or clock gate
proc point_kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set cell [get_cells -of_objects $pin]
  set ref [get_property $cell ref_name]
  if {[string match fake* $ref]} {
    return memory
  }
  if {[string match ICG* $ref]} {
    return gate
  }
  return register
}
set units [dict create]
set classes [dict create]
set failing 0
foreach path [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
  incr failing
  set end [get_property $path endpoint]
  set start [get_property $path startpoint]
  set name [get_full_name $end]
  set unit [expr {[get_property $end is_port] ? "ports" : [lindex [split $name .] 0]}]
  dict incr units $unit
  dict incr classes "[point_kind $start] to [point_kind $end]"
}
puts "PLACED failing endpoints $failing"
dict for {unit count} $units {
  puts "PLACED failing unit $unit $count"
}
dict for {class count} $classes {
  puts "PLACED failing class $class $count"
}
