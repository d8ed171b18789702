include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# timing corners
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export HOLD_SLACK_MARGIN = 10

# clock tree
# The SDC's port budgets count from the tree's mean arrival, so timing repair
# waits until the hook has read the SDC again with the tree built.
export CTS_BUF_LIST = BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# The hook places the gates and the configuration tree itself, and the tree
# builder grows only the trees at the registers (doc/spec.rst, Clocking).
export TILE_TOP_GATE = ICGx5_ASAP7_75t_SL
export TILE_UNIT_GATE = ICGx5_ASAP7_75t_SL
export TILE_WORD_GATE = ICGx4_ASAP7_75t_SL
export TILE_WORD_GROUP_SPAN = 20
export TILE_WORD_GROUP_SIZE = 12
export TILE_CONFIG_LEVELS = BUFx16f_ASAP7_75t_SL:16 BUFx24_ASAP7_75t_SL:8 BUFx24_ASAP7_75t_SL:4
export TILE_NEAR_SPAN = 25
export TILE_FAR_BUFFER = BUFx16f_ASAP7_75t_SL
export TILE_FLOP_BUFFER = BUFx4_ASAP7_75t_SL
export TILE_DELAY_BUFFER = BUFx4_ASAP7_75t_SL
export TILE_MATCH_STEP = 25
export TILE_MATCH_ROUNDS = 8
export TILE_SDC_PATH ?= $(SDC_FILE)

# Shift paths get hold repair in the layout only if scan_en is free in the
# functional SDC; sign-off's shift mode then holds it at 1.
export SCAN_EN_FREE = 1
