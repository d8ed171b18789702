include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# timing corners, with the tile's and the SRAMs' views in each
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TILE_VIEWS)/nfa_tile.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TILE_VIEWS)/nfa_tile_fast.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export HOLD_SLACK_MARGIN = 10

# clock tree
# The trunk and the H-tree to the tile pins run on M6 and M7 at the 0.16 um
# width of the layers' width table, where a BUFx24 stage is best at about
# 250 um. The tree builder grows only the top's own tree, from its buffer at
# the root, held to 40 ps of skew. The balance after routing matches its
# leaves to the tile flops both ways, and a tighter bound only pads the whole
# tree later: at 25 ps the release placement's top registers came some 40 ps
# after the tile flops, where the balance could not bring them back.
export CLOCK_TRUNK_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TILE_CELL = BUFx24_ASAP7_75t_L
export CLOCK_TRUNK_SPAN = 250
export CLOCK_TRUNK_LAYERS = M6-M7
export CLOCK_TRUNK_WIDTH = M6:M7 0.16
# At the width table's 0.072 um the band nets carried up to 11 fF of
# coupling to signal wires beside them, the south band twice the north's;
# at 0.2 um they keep about 1 fF, and the tile pins come 8 ps earlier.
export CLOCK_TRUNK_SPACING = M6:M7 0.2
export CTS_ARGS = -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L} \
	-root_buf BUFx16f_ASAP7_75t_L -max_skew 40
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/clock_trunk.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CLUSTER_SDC_PATH ?= $(SDC_FILE)
export SCAN_EN_FREE = 1

# final report and GDS merge, with the routed tile
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/pre_final_report.tcl
export ADDITIONAL_GDS = $(TILE_GDS)

# global route
# clock nets above the leaves on the upper layers, the trunk on its own
export MIN_CLK_ROUTING_LAYER = M5
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/pre_global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/post_global_route.tcl

# clock entry of the tiles, on routed wires
# A buffer at a tile's clock pin adds about 20 ps at SS, so only a tile more
# than half of that ahead of the latest one gets one.
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl
export CLOCK_BALANCE_MIN_PS = 10
# The router's session times the slow corner, where 60 ps of clock slew
# came to about 52 ps at the typical corner that the limit of 60 ps names.
export CLOCK_LEAF_SLEW_PS = 60
# Leaves of the top's tree that come more than 7 ps before the middle of
# the tile flops' band get delay buffers, and hold and setup are repaired on
# the new wires. The view's clock paths are nominal and take the SDC's late
# derate.
export CLOCK_TILE_DERATE = 1.05
export CLOCK_LEAF_BALANCE_PS = 7
# Nets that the balance routes again and whose pins span at most 60 um stay
# on M2 to M6, off the M7 tracks that the trunk and H-tree climb on. Left
# free, they took the root net's way and put 23 um on it; held to M5, one of
# them near the SRAMs gave its registers 152 ps of clock slew.
export CLOCK_BALANCE_LAYERS = M2-M6
export CLOCK_BALANCE_LOW_SPAN = 60
# Leaves more than the same bound after it are taken up in size within
# these buffers, weakest first, as far as the registers' clock slew allows.
export CLOCK_LEAF_FAST_CELLS = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L \
	BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L
# When the H-tree's two bands reach their tile pins more than 3 ps apart,
# both band buffers are sized together among these, for the least spread.
export CLOCK_BAND_MATCH_PS = 3
# The tile pins' clock slew is held to 75 ps at SS, about 60 ps at TT.
export CLOCK_TILE_SLEW_PS = 75
export CLOCK_BAND_CELLS = BUFx24_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx12_ASAP7_75t_L \
	BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
export CLOCK_BALANCE_HOLD_PS = $(HOLD_SLACK_MARGIN)
export CLOCK_BALANCE_CELLS = BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L
