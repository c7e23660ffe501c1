# Outline trial of the compact derivative at 62% starting utilization
include $(dir $(DESIGN_CONFIG))config_dense.mk

export TXS_UTILIZATION = 62
export TXS_CORE_WIDTH = 213.786
export TXS_CORE_HEIGHT = 132.030
export PLACE_DENSITY = 0.75
