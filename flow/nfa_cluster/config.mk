FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = nfa_cluster
export DESIGN_NICKNAME = nfa_cluster
export PLATFORM = asap7

export VERILOG_FILES = $(PROJECT_DIR)/rtl/nfa_cluster.sv
export SDC_FILE = $(PROJECT_DIR)/constraints/nfa_cluster.func.sdc

# libraries
# The tile enters as the abstract and timing model of its placed layout.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# The scan flops replace every flop, so repair must be free to size them;
# the platform's list bars every SDF cell and is replaced by this one.
export FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*
export TILE_VIEWS ?= $(PROJECT_DIR)/build/flow/results/asap7/nfa_tile/base
export ADDITIONAL_LEFS = $(TILE_VIEWS)/nfa_tile.lef \
	$(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export ADDITIONAL_LIBS = $(TILE_VIEWS)/nfa_tile.lib \
	$(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib

# floorplan
# scripts/cluster_floorplan.py derives the outline, the macro positions, the
# keep-outs and the pins from the tile's abstract and these targets.
export FLOORPLAN_MARGIN = 1.08
export FLOORPLAN_CHANNEL = 12
export FLOORPLAN_CHANNEL_MAX = 12
export FLOORPLAN_TILE = nfa_tile
export FLOORPLAN_WEST_STRIP = 32
# The spine carries every wire between the columns, since the tiles close
# M1 to M6 and M7 runs north and south. With the routed tile's abstract and
# the SRAM pins reachable, the 56 um of cells beside the 84 um macros left
# 181,863 tracks of global-route overflow; moving the column logic out of
# the pair gaps into the bands above and below the pairs left 4,280, a 32 um
# west strip and 86 um of cells 1,366 (runs/cluster-congestion.rst).
export FLOORPLAN_SPINE_CELLS = 86
export FLOORPLAN_PIN_GAP = 22
export FLOORPLAN_MOUTH_DEPTH = 5.4
export FLOORPLAN_PIN_CORNER = 2.0
export FLOORPLAN_TAP_DISTANCE = 25
export FLOORPLAN_PIN_SIDES = s_axis_*:W m_res_*:W *:S
export FLOORPLAN_CLOCK_AT = core_clk 0 0 5
export FLOORPLAN_MACRO_ORIENT = u_tile[0-3]:MX u_tile[4-7]:R0 u_cls_mem[0-3]*:R0 u_cls_mem[4-7]*:MY \
	u_ctx_store.u_ctx_mem[02]*:MY u_ctx_store.u_ctx_mem[13]*:R0
export FLOORPLAN_MACRO_HALO = 1 1
export FLOORPLAN_COLUMN_UNITS = u_byte_issue% u_dispatch.g_fifo[%] g_column[%]
# the pair gaps keep their tracks for the SRAM pins and the wrappers' logic
export FLOORPLAN_COLUMN_BOXES = bands
export FLOORPLAN_CENTRE_UNITS = u_swap_ctrl u_ctx_store u_mbist
# The dispatcher looks up the context store's flow valid bits in the cycle
# of each first beat, so those bits stand beside it in the west strip.
export FLOORPLAN_WEST_UNITS = u_result_arb u_dispatch u_cfg_ctrl u_ctx_store.g_valid[%]
export FLOORPLAN_REGION_DENSITY = 0.6
export REGIONS_TCL = $(FLOW_DIR)/regions.tcl
export FLOORPLAN_BUMP_PITCH = 50
export FLOORPLAN_BUMP_STRAP_OFFSET = 2
export FLOORPLAN_CHANNEL_BLOCKAGES = 12
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export FLOORPLAN_OUT ?= $(PROJECT_DIR)/build/flow/nfa_cluster
include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOORPLAN_OUT)/macros.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# placement
# Chains 0 to 7 run through the top's flops near tile k and then through the
# tile; chain 8 takes the rest of the core domain and chain 9 the ring domain.
export PLACE_DENSITY_LB_ADDON = 0.10
# Placement is by wire length, and setup repair follows the buffering of long
# wires. Timing-driven placement of the pipelined spine reached no better
# slack and left some 9,000 more instances.
export GPL_TIMING_DRIVEN = 0
export PRE_RESIZE_TCL = $(FLOW_DIR)/release_regions.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/repair_timing.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk ring_clk
export SCAN_SYNC_FIRST = *stage1*
export FLOORPLAN_WEST_CHAIN = 8
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
# Every scan port stands at the south-west corner, some 400 um from the far
# tiles, so each tile's chain ends on a top flop beside its port.
export SCAN_CHAIN_TERMINAL = 1
# repair sizes the scan_en tree by slew and load, which at the top left up
# to 94 pins on one net
export SCAN_ENABLE_MAX_FANOUT = 128
