# After detailed routing of the speed grade, behind release 1.0's electrical ECO (whose procedures
# it uses): the SLVT swap on the routed database, under that ECO's hold guard. A swap keeps the
# footprint and pins, so the wiring stands and the extracted parasitics stay valid. Before it, LVT
# cells with setup slack to spare go to RVT (flow/vt_recovery.tcl). Each swapped
# cell's paths are timed for hold at FF with the extracted wires; a swapped cell whose paths now
# miss the hold margin is given back. The stage fails if the layout still misses setup at SS or
# hold at FF afterwards. TXS_SLVT_PLANT names cells that the stage's self-test swaps as well, as
# cells that cost hold.
source $::env(TXS_ROOT)/flow/slvt_swap.tcl
annotate_parasitics
set hold_margin $::env(TXS_HOLD_MARGIN)
lassign [design_slack "before the routed SLVT swap"] setup_before hold_before

# Threshold-voltage recovery first, for the energy budget, then the swap of what still misses.
source $::env(TXS_ROOT)/flow/vt_recovery.tcl
vt_recovery routed $::env(TXS_VT_RECOVERY_STEPS) $::env(TXS_RECOVERY_MARGIN)
set swapped [slvt_swap routed {}]
if {[info exists ::env(TXS_SLVT_PLANT)] && $::env(TXS_SLVT_PLANT) ne ""} {
  foreach name $::env(TXS_SLVT_PLANT) {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 941 "SLVT swap: no cell $name to plant"
    }
    set old [[$inst getMaster] getName]
    set twin [slvt_twin $old]
    if {$twin eq ""} {
      utl::error FLW 942 "SLVT swap: $name ($old) has no SLVT twin to plant"
    }
    replace_cell $name $twin
    puts "SLVT routed: planted $name $old -> $twin"
    lappend swapped $name $old
  }
}

# the guard: hold at FF through every swapped cell
set given_back 0
foreach {name old} $swapped {
  set hold [worst_slack fast min [pins_around $name]]
  if {$hold < $hold_margin} {
    replace_cell $name $old
    puts "SLVT routed: gave back $name to $old (hold FF [picoseconds $hold] through it, margin $hold_margin ps)"
    incr given_back
  }
}
lassign [slvt_report "routed after the guard ($given_back of [expr {[llength $swapped] / 2}] swaps given back)"] share power setup
lassign [design_slack "after the routed SLVT swap"] setup_after hold_after
if {$hold_after < 0 || $setup_after < 0} {
  if {[info exists ::env(TXS_SLVT_ALLOW_MISS)] && $::env(TXS_SLVT_ALLOW_MISS)} {
    puts "SLVT routed: the layout misses timing (setup SS [picoseconds $setup_after], hold FF [picoseconds $hold_after]); TXS_SLVT_ALLOW_MISS lets the stage go on"
  } else {
    error "SLVT routed: the layout misses timing after the swap (setup SS [picoseconds $setup_after], hold FF [picoseconds $hold_after])"
  }
}
