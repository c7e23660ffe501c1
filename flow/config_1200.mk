# TXS 1.2 GHz speed grade (txs_1200) on the ASAP7 platform of OpenROAD-flow-scripts: release 1.0's
# flow configuration with the grade's own mode file, pins, spare groups and threshold-voltage steps.
include $(dir $(DESIGN_CONFIG))config.mk
export TXS_ROOT

# A typical corner beside the slow and fast ones, for the SLVT swap's power at full load (the
# specification's power corner); no timing repair binds there.
export CORNERS = slow fast typ
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# constraints at 833 and 1666 ps with the grade's port budgets and reset bound
export SDC_FILE = $(TXS_ROOT)/constraints/txs_1200_layout.sdc
export TXS_SDC = $(SDC_FILE)

# No pin placer: every signal pin takes its release 1.0 layer, shape and location from the table
# that the grade's make target queries from the rebuilt 1.0 layout (TXS_PIN_TABLE). With the pins
# placed, the flow skips its placement without pins, so the scan stitch places the cells for itself
# and stitches each chain to its fixed ports.
export FOOTPRINT_TCL = $(TXS_ROOT)/flow/floorplan_1200.tcl
export IO_CONSTRAINTS =
export PRE_IO_PLACEMENT_TCL =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TXS_ROOT)/flow/scan_stitch_fixed_pins.tcl

# Spare groups as in release 1.1, one a 25 x 25 um tile, fixed before placement.
export POST_TAPCELL_TCL = $(TXS_ROOT)/flow/spare_groups.tcl
export TXS_SPARE_PITCH = 25

# Threshold voltages: placement and sizing with RVT and LVT, as release 1.0. The SLVT views are
# loaded but barred from the flow's own repairs; only the grade's swap, after detailed placement
# and again after detailed routing, takes SLVT cells, on the paths that LVT misses, within the
# share and energy budgets.
export ASAP7_USE_VT = RVT LVT SLVT
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL
export POST_DETAIL_PLACE_TCL = $(TXS_ROOT)/flow/slvt_swap_placed.tcl
export POST_DETAIL_ROUTE_TCL = $(TXS_ROOT)/flow/eco_route_1200.tcl
