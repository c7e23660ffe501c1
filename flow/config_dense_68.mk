# Outline trial of the compact derivative at 68% starting utilization
include $(dir $(DESIGN_CONFIG))config_dense.mk

export TXS_UTILIZATION = 68
export TXS_CORE_WIDTH = 204.174
export TXS_CORE_HEIGHT = 126.090
export PLACE_DENSITY = 0.83
