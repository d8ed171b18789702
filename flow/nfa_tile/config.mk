FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/../..)

export DESIGN_NAME = nfa_tile
export DESIGN_NICKNAME = nfa_tile
export PLATFORM = asap7

export VERILOG_FILES = $(addprefix $(PROJECT_DIR)/rtl/,nfa_pkg.sv nfa_clock_gate.sv nfa_state_array.sv \
	nfa_counter_bank.sv nfa_accept_reduce.sv nfa_tile_ctx.sv nfa_tile_cfg.sv nfa_tile.sv)
export SDC_FILE = $(PROJECT_DIR)/constraints/nfa_tile.func.sdc

# libraries
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
# The scan flops replace every flop, so repair must be free to size them;
# the platform's list bars every SDF cell and is replaced by this one.
export FLOW_DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG*

# floorplan
# scripts/tile_floorplan.py derives DIE_AREA and CORE_AREA from the netlist and
# these targets, and writes the pin placement, which also keeps the flow's own
# pin placer out. scripts/check_floorplan.py holds the placed tile to them.
export FLOORPLAN_UTILIZATION = 0.58
export FLOORPLAN_ASPECT = 2.0
export FLOORPLAN_MARGIN = 1.08
export FLOORPLAN_PIN_EDGE = S
export FLOORPLAN_PIN_CORNER = 2.0
export FLOORPLAN_TAP_DISTANCE = 25
export FLOORPLAN_PIN_SIDES = *:S
export FLOORPLAN_CLOCK_AT = core_clk 0.5 0 0.5
export FLOORPLAN_SUPPLY_PIN_LAYER = M6
export FLOORPLAN_OUT ?= $(PROJECT_DIR)/build/flow/nfa_tile
include $(FLOORPLAN_OUT)/floorplan.mk
export FOOTPRINT_TCL = $(FLOORPLAN_OUT)/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export TAPCELL_TCL = $(PROJECT_DIR)/flow/common/tapcell.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# placement
export PLACE_DENSITY_LB_ADDON = 0.10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl
export SCAN_CHAIN_CLOCKS = core_clk core_clk
export SCAN_OUT_BUFFER = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_MAX_FANOUT = 64
