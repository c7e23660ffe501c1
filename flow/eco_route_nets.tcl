# Functional ECO, routing session: a scratch copy of the placed ECO layout in which only the
# changed nets are routed. The router may move any wire that it may route, so every other net
# near a changed one becomes a special net whose wires are fixed shapes, and nets far from them
# are dropped from the copy. The result goes back into the layout by its DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(ECO_LAYOUT)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_R_1x_*.lef $platform/lef/asap7sc7p5t_28_L_1x_*.lef \
  $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_64x64.lef] {
  read_lef $lef
}
read_def $out/eco_placed.def
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

set stream [open $out/changed_nets.txt]
set changed [split [string trim [read $stream]] "\n"]
close $stream

# reach of a changed net: its pins, widened by a margin
set margin [expr {$::env(ECO_HOLD_REACH_UM) * $dbu}]
set reaches {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO: the placed layout has no net $name"
  }
  set boxes {}
  foreach iterm [$net getITerms] {
    lappend boxes [$iterm getBBox]
  }
  foreach bterm [$net getBTerms] {
    lappend boxes [$bterm getBBox]
  }
  set x0 [::tcl::mathfunc::min {*}[lmap box $boxes { $box xMin }]]
  set y0 [::tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]]
  set x1 [::tcl::mathfunc::max {*}[lmap box $boxes { $box xMax }]]
  set y1 [::tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
  lappend reaches [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

proc near_change {box} {
  foreach reach $::reaches {
    lassign $reach x0 y0 x1 y1
    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
      return 1
    }
  }
  return 0
}

# held nets become special, with each wire shape and via as a fixed shape
set held 0
set dropped 0
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $changed [$net getName]] >= 0} continue
  set wire [$net getWire]
  if {$wire eq "NULL" || ![near_change [$wire getBBox]]} {
    odb::dbNet_destroy $net
    incr dropped
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $iterator begin $wire
  while {[$iterator next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $special $via {*}[$shape getViaXY] NONE
    } else {
      odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "ECO: routing [llength $changed] changed nets; $held nets near them held as fixed shapes, $dropped others left out"

global_route
detailed_route -output_drc $out/eco_route_drc.rpt -verbose 1
write_def $out/eco_routed_nets.def
