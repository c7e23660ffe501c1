# Outline trial of the compact derivative at 65% starting utilization
include $(dir $(DESIGN_CONFIG))config_dense.mk

export TXS_UTILIZATION = 65
export TXS_CORE_WIDTH = 208.818
export TXS_CORE_HEIGHT = 129.060
export PLACE_DENSITY = 0.79
