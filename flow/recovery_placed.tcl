# After detailed placement of the low-power revision, timed with the placement's wire estimates:
# logic cells with setup slack to spare take the next smaller drive, then the placement is
# legalized again.
source $::env(TXS_ROOT)/flow/slvt_swap.tcl
source $::env(TXS_ROOT)/flow/vt_recovery.tcl
source $::env(TXS_SDC)
estimate_parasitics -placement
size_recovery placed $::env(TXS_SIZE_RECOVERY_STEPS) $::env(TXS_RECOVERY_MARGIN) {estimate_parasitics -placement}
detailed_placement
estimate_parasitics -placement
slvt_report "placed after the size recovery and legalization"
