include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10

# clock tree
# The SDC's port budgets count from the tree's mean arrival, so timing repair
# waits until the hook has read the SDC again with the tree built.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export TILE_SDC_PATH ?= $(SDC_FILE)

# Shift paths get hold repair in the layout only if scan_en is free in the
# functional SDC; sign-off's shift mode then holds it at 1.
export SCAN_EN_FREE = 1
