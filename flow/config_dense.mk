# TXS compact derivative of the low-power part (txs_dense) on the ASAP7 platform of
# OpenROAD-flow-scripts: release 1.3's flow, recovery steps and memory clock gates in a smaller
# outline, with a pin plan and macro placement of its own.
include $(dir $(DESIGN_CONFIG))config_lp.mk

# Outline from release 1.3's synthesized netlist at the chosen starting utilization (the plan's
# section on the derivative's outline gives the derivation and the trials)
export TXS_UTILIZATION = 65
export TXS_CORE_WIDTH = 208.818
export TXS_CORE_HEIGHT = 129.060
export TXS_MIN_UTILIZATION = 62

# Placement density from the row area: the synthesized cells' row fill, the 7.8% growth through
# tree, hold and repair measured in release 1.3, and 10 points of headroom
export PLACE_DENSITY = 0.79

# the transpose column with its halos, centred on its placed height
export TXS_COLUMN_MAX_HEIGHT = 119
export MACRO_PLACEMENT_TCL = $(TXS_ROOT)/flow/macro_place_dense.tcl

# pins of release 1.0 in its order along each edge, placed by the derivative's own plan
export FOOTPRINT_TCL = $(TXS_ROOT)/flow/pins_dense.tcl

# residual input registers kept near their pins after global placement
export POST_GLOBAL_PLACE_TCL = $(TXS_ROOT)/flow/global_place_dense.tcl
export TXS_RESIDUAL_REACH = 60
