# Before the tree: the macros' clock pins leave their nets, so that the tree builder balances the
# registers alone and builds no macro tree of its own, which would clock the SRAMs early and cost
# hold buffers. cts_after.tcl hangs them on the register tree.
# Clock wires are estimated on M5, which has well below the platform's clock resistance.
set_wire_rc -clock -layer M5

# A memory clock gate drives one macro clock pin and nothing else. Such a gate leaves the tree
# with its pin, so that the tree builder neither takes it for a group gate nor buffers behind it;
# cts_after.tcl hangs the gate where the macro buffer would stand, and it takes a strong LVT cell
# (about 40 ps at SS), since a gate slower than that buffer would push the macros past the
# insertion and skew targets.
proc memory_clock_gate {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
    return ""
  }
  foreach load [$net getITerms] {
    if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
      return ""
    }
  }
  return [$driver getInst]
}

set ::macro_clock_pins {}
set ::memory_clock_gates {}
set memory_gate_master [[ord::get_db] findMaster ICGx8DC_ASAP7_75t_L]
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set gate [memory_clock_gate [$iterm getNet]]
    if {$gate ne ""} {
      lappend ::memory_clock_gates $gate [[$gate findITerm CLK] getNet]
      [$gate findITerm CLK] disconnect
      $gate swapMaster $memory_gate_master
      continue
    }
    lappend ::macro_clock_pins $iterm [$iterm getNet]
    $iterm disconnect
  }
}
puts "Clock tree: [expr {[llength $::macro_clock_pins] / 2}] macro clock pins and\
  [expr {[llength $::memory_clock_gates] / 2}] memory clock gates held back"

# The keep-outs beside the macro pins are released for hold buffers.
foreach blockage [[ord::get_db_block] getBlockages] {
  odb::dbBlockage_destroy $blockage
}

source [file join [file dirname [info script]] clock_htree.tcl]
set ::clock_structure_cells {}
set ::clock_trunk_nets {}
set ::clock_tap_drivers {}
set ::clock_gate_copies [dict create]
set ::clock_group_copies 0
set trunk_buffer BUFx16f_ASAP7_75t_L
set trunk_step 200

# A group gate gets a copy at each further tap that holds 16 or more of its registers, so that its
# nets stay within a tap's area; the widest gated nets had trees four levels deep.
set ::clock_group_min_loads 16
set ::clock_unit_gate ICGx4_ASAP7_75t_L
set ::clock_group_gate ICGx2_ASAP7_75t_L

# clk: trunk to the core centre, H-tree of two levels to 16 taps
set core [[ord::get_db_block] getCoreArea]
set core_region [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_region left bottom right top
set trunk [build_trunk clk [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $trunk_step $trunk_buffer]
set taps [build_htree clk $trunk $core_region 2 $trunk_buffer]
set tap_nets [drive_taps clk $taps]

# axi_clk: its 2,700 registers fill the southeast quarter, so a trunk to their centre and one
# H-tree level to 4 taps span them as the clk tree spans the core.
set axi_region [register_region axi_clk 0.02]
lassign $axi_region left bottom right top
set trunk [build_trunk axi_clk [expr {($left + $right) / 2}] [expr {($bottom + $top) / 2}] $trunk_step $trunk_buffer]
set taps [build_htree axi_clk $trunk $axi_region 1 $trunk_buffer]
lappend tap_nets {*}[drive_taps axi_clk $taps]
detailed_placement

# Trunks and H-trees stay as placed, at double width and spacing on M6 and M7. Every clock net
# above the leaves routes on M6 and M7, the trunks among them.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
foreach net $::clock_trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
  set driver [[$net getFirstOutput] getInst]
  $driver setPlacementStatus FIRM
  set_dont_touch [get_cells [$driver getName]]
}
set_routing_layers -clock M6-M7

# Trees behind the gates first, then the flow's own step builds those below the taps, which then
# allow for the delay behind each gate. Built the other way round, registers on the tap trees were
# clocked 100 ps before the gated ones.
set gated_nets [gated_nets $tap_nets]
puts "Clock tree: [llength $::clock_structure_cells] trunk and H-tree buffers,\
  [llength $::clock_tap_drivers] tap drivers, $::clock_group_copies group gate copies, [llength $gated_nets] gated nets"
set_dont_use $::env(DONT_USE_CELLS)
clock_tree_synthesis -clk_nets [lmap net $gated_nets { $net getName }] -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -balance_levels -repair_clock_nets
set ::env(CTS_ARGS) [list -clk_nets [lmap net $tap_nets { $net getName }] -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_enable -balance_levels -repair_clock_nets]
