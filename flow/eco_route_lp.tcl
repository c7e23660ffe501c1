# After detailed routing of the low-power revision: release 1.0's electrical ECO, then LVT cells
# with setup slack to spare go to RVT under that ECO's hold guard. A swap keeps the footprint and
# pins, so the wiring stands and the extracted parasitics stay valid. The stage fails if the
# layout misses setup at SS or hold at FF afterwards.
source $::env(TXS_ROOT)/flow/eco_route.tcl
source $::env(TXS_ROOT)/flow/slvt_swap.tcl
source $::env(TXS_ROOT)/flow/vt_recovery.tcl
annotate_parasitics
set hold_margin $::env(TXS_HOLD_MARGIN)
design_slack "before the threshold-voltage recovery"

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
vt_recovery routed $::env(TXS_VT_RECOVERY_STEPS) $::env(TXS_RECOVERY_MARGIN)

# the guard: hold at FF through every cell that changed
set changed 0
set given_back 0
dict for {name old} $masters {
  set inst [$block findInst $name]
  if {[[$inst getMaster] getName] eq $old} continue
  incr changed
  set hold [worst_slack fast min [pins_around $name]]
  if {$hold < $hold_margin} {
    replace_cell $name $old
    puts "RECOVERY routed: gave back $name to $old (hold FF [picoseconds $hold] through it, margin $hold_margin ps)"
    incr given_back
  }
}
slvt_report "routed after the hold guard ($given_back of $changed cells given back)"
lassign [design_slack "after the threshold-voltage recovery"] setup_after hold_after
if {$hold_after < 0 || $setup_after < 0} {
  error "RECOVERY routed: the layout misses timing (setup SS [picoseconds $setup_after], hold FF [picoseconds $hold_after])"
}
