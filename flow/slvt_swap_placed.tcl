# After detailed placement, timed with the placement's wire estimates: cells with setup slack to
# spare take the next smaller drive (size recovery, for the energy budget), then the SLVT swap
# takes the paths that RVT and LVT still miss.
source $::env(TXS_ROOT)/flow/slvt_swap.tcl
source $::env(TXS_ROOT)/flow/vt_recovery.tcl
source $::env(TXS_SDC)
estimate_parasitics -placement
if {$::env(TXS_SIZE_RECOVERY)} {
  size_recovery placed $::env(TXS_SIZE_RECOVERY_STEPS) $::env(TXS_RECOVERY_MARGIN) {estimate_parasitics -placement}
  detailed_placement
  estimate_parasitics -placement
}
slvt_swap placed {estimate_parasitics -placement}
