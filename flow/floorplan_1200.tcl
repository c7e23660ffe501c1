# Floorplan of the speed grade, sourced where the flow takes a footprint. The flow's floorplan
# step then runs a timing repair with threshold-voltage swaps before it has read the list of
# barred cells, which would take SLVT cells; the list is set here first. Then the pins are placed
# as in release 1.0.
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] pins_fixed.tcl]
