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
export TXS_RESIDUAL_REACH = 40

# the memory clock gates' unit gates stay at the taps nearest their gates
export TXS_UNIT_GATE_AT_MEMORIES = 1

# The hold buffers before the residual input registers toggle with the bench's random data while
# resid_valid is low: with BUFx4 cells they drew 0.28 mW at idle in the first layout of this
# outline, against 0.09 mW with the kit's delay cells (HB*), which give the same hold delay with
# fewer and smaller cells. The list is release 1.0's with *xp* spelled out by first letter and
# HB alone left out.
override export DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* FILLERxp*_ASAP7* HA*xp*_ASAP7* I*xp*_ASAP7* \
  M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*
