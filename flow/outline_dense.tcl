# Outlines of the compact derivative from release 1.3's synthesized netlist, derived as release
# 1.0's was (flow/floorplan_size.tcl), one for each starting utilization in TXS_OUTLINE_UTILIZATIONS
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_64x64.lef
read_verilog $::env(OUTLINE_NETLIST)
link_design txs

set ::env(PLACE_SITE) asap7sc7p5t
set ::env(TXS_ASPECT) 1.6
set ::env(TXS_CORE_MARGIN) 2.16
set halo 2.0
set growth $::env(TXS_PLACED_GROWTH)
set headroom $::env(TXS_DENSITY_HEADROOM)

foreach utilization $::env(TXS_OUTLINE_UTILIZATIONS) {
  set ::env(TXS_UTILIZATION) $utilization
  unset -nocomplain ::env(TXS_CORE_WIDTH) ::env(TXS_CORE_HEIGHT)
  source [file join [file dirname [info script]] floorplan_size.tcl]

  # Rows: the core less every macro with its halo. The four transpose files abut in one column, so
  # their halos overlap and the estimate is a little low there.
  lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
  set core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
  set macro_keepout 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set width [expr {double([$master getWidth]) / $dbu + 2 * $halo}]
    set height [expr {double([$master getHeight]) / $dbu + 2 * $halo}]
    set macro_keepout [expr {$macro_keepout + $width * $height}]
  }
  set rows [expr {$core - $macro_keepout}]
  set fill [expr {$cell_area / $rows}]
  set routed_fill [expr {$fill * (1 + $growth)}]
  set density [expr {ceil(100 * ($routed_fill + $headroom)) / 100.0}]
  lassign $::env(DIE_AREA) - - die_width die_height
  puts [format "OUTLINE %s%%: die %.3f x %.3f um (%.0f um2), core %.3f x %.3f um, rows about %.0f um2, synthesized fill %.1f%%, after growth %.1f%%, PLACE_DENSITY %.2f" \
    $utilization $die_width $die_height [expr {$die_width * $die_height}] [expr {$core_x1 - $core_x0}] \
    [expr {$core_y1 - $core_y0}] $rows [expr {100 * $fill}] [expr {100 * $routed_fill}] $density]
}
