# TXS low-power revision of the 1.06 GHz part (txs_lp) on the ASAP7 platform of
# OpenROAD-flow-scripts: release 1.0's flow configuration with release 1.0's pins, release 1.1's
# spare groups, the memory clock gates and the recovery steps.
include $(dir $(DESIGN_CONFIG))config.mk
export TXS_ROOT

# A typical corner beside the slow and fast ones, for the standard-cell power at full load that
# each recovery prints (the specification's power corner); no timing repair binds there.
export CORNERS = slow fast typ
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# No pin placer: every signal pin takes its release 1.0 layer, shape and location from the table
# queried from the rebuilt 1.0 layout (TXS_PIN_TABLE), and the scan stitch places the cells for
# itself and stitches each chain to its fixed ports.
export FOOTPRINT_TCL = $(TXS_ROOT)/flow/pins_fixed.tcl
export IO_CONSTRAINTS =
export PRE_IO_PLACEMENT_TCL =
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TXS_ROOT)/flow/scan_stitch_fixed_pins.tcl

# spare groups as in release 1.1, one a 25 x 25 um tile, fixed before placement
export POST_TAPCELL_TCL = $(TXS_ROOT)/flow/spare_groups.tcl
export TXS_SPARE_PITCH = 25

# size recovery after detailed placement, threshold-voltage recovery after detailed routing
export POST_DETAIL_PLACE_TCL = $(TXS_ROOT)/flow/recovery_placed.tcl
export POST_DETAIL_ROUTE_TCL = $(TXS_ROOT)/flow/eco_route_lp.tcl
