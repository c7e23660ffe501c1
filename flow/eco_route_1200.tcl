# After detailed routing of the speed grade: release 1.0's electrical ECO, then the SLVT swap on
# the routed database under its hold guard.
source $::env(TXS_ROOT)/flow/eco_route.tcl
source $::env(TXS_ROOT)/flow/slvt_swap_routed.tcl
