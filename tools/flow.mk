# layout steps on OpenROAD-flow-scripts, run on laypnr
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
FLOW_WORK ?= $(BUILD)/flow
FLOW_THREADS ?= 8
LAYPNR ?= /usr/local/bin/laypnr
# Flat timing across the hierarchy runs on laypnr, which read both levels'
# parasitics 15 times faster than sta on the tile.
STA ?= $(LAYPNR)
ASAP7_LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(foreach vt,R L SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The platform sets DONT_USE_CELLS outright, so only the command line can
# replace it; the value names the design's own list, kept in its config.mk.
ORFS = env -u MAKEFLAGS -u MFLAGS $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(abspath $(FLOW_WORK)) OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(FLOW_THREADS) \
	DONT_USE_CELLS='$$(FLOW_DONT_USE_CELLS)'

.PHONY: flow-tile-place flow-tile-report flow-tile-check flow-tile-image flow-tile-early flow-tile-abstract flow-tile-clean flow-tile \
	flow-check-test

# engine tile
TILE_CONFIG = $(abspath flow/nfa_tile/config.mk)
TILE_RESULTS = $(FLOW_WORK)/results/asap7/nfa_tile/base
TILE_LOGS = $(FLOW_WORK)/logs/asap7/nfa_tile/base
TILE_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_tile/base
TILE_NETLIST ?= $(BUILD)/synth/nfa_tile/nfa_tile.v
TILE_SDC ?= constraints/nfa_tile.func.sdc
TILE_FLOORPLAN = $(FLOW_WORK)/nfa_tile
TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_CONFIG) FLOORPLAN_OUT=$(abspath $(TILE_FLOORPLAN))
TILE_SYNTH_OUT = -o $(abspath $(TILE_RESULTS))/1_2_yosys.v -o $(abspath $(TILE_RESULTS))/1_2_yosys.sdc

# A new netlist or SDC restarts the flow from the floorplan. The flow is told
# (-o) that the netlist and SDC are made, so it never synthesizes itself.
$(TILE_RESULTS)/1_2_yosys.v: $(TILE_NETLIST)
	mkdir -p $(TILE_RESULTS)
	rm -f $(TILE_RESULTS)/[1-6]_*
	cp $< $@

$(TILE_RESULTS)/1_2_yosys.sdc: $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.v
	rm -f $(TILE_RESULTS)/[2-6]_* $(TILE_RESULTS)/1_synth.*
	cp $< $@

$(TILE_FLOORPLAN)/floorplan.mk: $(TILE_NETLIST) scripts/tile_floorplan.py flow/nfa_tile/config.mk
	$(PYTHON) scripts/tile_floorplan.py --netlist $< --config flow/nfa_tile/config.mk $(addprefix --lef ,$(CELL_LEFS)) \
		--make $@ --pins $(TILE_FLOORPLAN)/pins.tcl
	rm -f $(TILE_RESULTS)/[2-6]_*

# The flow's own stages do not see the hooks and settings, so any change to
# them restarts it from the floorplan.
TILE_FLOW_FILES = $(wildcard flow/nfa_tile/* flow/common/*)

$(TILE_RESULTS)/3_place.odb: $(TILE_RESULTS)/1_2_yosys.v $(TILE_RESULTS)/1_2_yosys.sdc $(TILE_FLOORPLAN)/floorplan.mk \
		$(TILE_FLOW_FILES)
	rm -f $(TILE_RESULTS)/[2-6]_*
	$(TILE_ORFS) $(TILE_SYNTH_OUT) place

$(TILE_RESULTS)/3_place.def: $(TILE_RESULTS)/3_place.odb flow/common/placed_report.tcl
	$(TILE_ORFS) $(TILE_SYNTH_OUT) run RUN_SCRIPT=$(abspath flow/common/placed_report.tcl) \
		RUN_LOG_NAME_STEM=3_9_placed_report

# one session for each corner's timing model
$(TILE_RESULTS)/nfa_tile.lef $(TILE_RESULTS)/nfa_tile.lib $(TILE_RESULTS)/nfa_tile_typical.lib \
		$(TILE_RESULTS)/nfa_tile_fast.lib &: $(TILE_RESULTS)/3_place.odb flow/common/write_abstract.tcl
	for corner in slow typical fast; do \
		$(TILE_ORFS) $(TILE_SYNTH_OUT) run RUN_SCRIPT=$(abspath flow/common/write_abstract.tcl) \
			RUN_LOG_NAME_STEM=3_11_abstract_$$corner VIEW_CORNER=$$corner || exit 1; \
	done

flow-tile-place: $(TILE_RESULTS)/3_place.odb

flow-tile-abstract: $(TILE_RESULTS)/nfa_tile.lef $(TILE_RESULTS)/nfa_tile.lib $(TILE_RESULTS)/nfa_tile_typical.lib \
	$(TILE_RESULTS)/nfa_tile_fast.lib

flow-tile-report: $(TILE_RESULTS)/3_place.def

# constraints that match nothing are only warned about when the SDC is read
flow-tile-check: $(TILE_RESULTS)/3_place.def
	! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(TILE_LOGS)/1_synth.log
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/nfa_tile/config.mk \
		--signoff signoff/nfa_tile.toml $(addprefix --lef ,$(CELL_LEFS))

flow-check-test:
	$(PYTHON) -m unittest discover -s scripts -p 'test_check_floorplan.py'

flow-tile-image: $(TILE_RESULTS)/3_place.def
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(TILE_REPORTS))/nfa_tile_placed.png QT_QPA_PLATFORM=offscreen \
		$(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) RUN_LOG_NAME_STEM=3_10_image \
		OPENROAD_EXE=$(shell command -v openroad)

flow-tile: flow-tile-check

flow-tile-clean:
	rm -rf $(TILE_RESULTS) $(TILE_LOGS) $(TILE_REPORTS) $(FLOW_WORK)/objects/asap7/nfa_tile $(TILE_FLOORPLAN)

flow-tile-early: $(TILE_RESULTS)/3_place.def
	signoff run signoff/nfa_tile.toml --early $< --out $(BUILD)/signoff/nfa_tile.early

# cluster, with the routed tile as a macro
TILE_VIEWS_DIR = $(TILE_RESULTS)/views

.PHONY: flow-cluster-place flow-cluster-report flow-cluster-check flow-cluster-image flow-cluster-early flow-cluster-clean

# Release 1.2's run by default. A later run of the top from its own netlist
# sets the variant, the netlist and the tile that it takes.
CLUSTER_VARIANT ?= base
CLUSTER_TILE_RESULTS ?= $(TILE_RESULTS)
CLUSTER_TILE_VIEWS ?= $(TILE_VIEWS_DIR)
CLUSTER_CONFIG = $(abspath flow/nfa_cluster/config.mk)
CLUSTER_RESULTS = $(FLOW_WORK)/results/asap7/nfa_cluster/$(CLUSTER_VARIANT)
CLUSTER_LOGS = $(FLOW_WORK)/logs/asap7/nfa_cluster/$(CLUSTER_VARIANT)
CLUSTER_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/$(CLUSTER_VARIANT)
CLUSTER_NETLIST ?= $(BUILD)/synth/nfa_cluster/nfa_cluster.v
CLUSTER_SDC ?= constraints/nfa_cluster.func.sdc
CLUSTER_FLOORPLAN = $(FLOW_WORK)/nfa_cluster$(subst _base,,_$(CLUSTER_VARIANT))
CLUSTER_LAYOUT_TCL = tools/cluster_layout.tcl
CLUSTER_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_CONFIG) FLOORPLAN_OUT=$(abspath $(CLUSTER_FLOORPLAN)) \
	FLOW_VARIANT=$(CLUSTER_VARIANT) TILE_VIEWS=$(abspath $(CLUSTER_TILE_VIEWS)) LAYOUT_TOOL_TCL=$(abspath $(CLUSTER_LAYOUT_TCL))
CLUSTER_SYNTH_OUT = -o $(abspath $(CLUSTER_RESULTS))/1_2_yosys.v -o $(abspath $(CLUSTER_RESULTS))/1_2_yosys.sdc
MEMORY_LEFS = $(ASAP7_LEF)/fakeram7_256x256.lef $(ASAP7_LEF)/fakeram_256x128.lef

$(CLUSTER_RESULTS)/1_2_yosys.v: $(CLUSTER_NETLIST)
	mkdir -p $(CLUSTER_RESULTS)
	rm -f $(CLUSTER_RESULTS)/[1-6]_*
	cp $< $@

$(CLUSTER_RESULTS)/1_2_yosys.sdc: $(CLUSTER_SDC) $(CLUSTER_RESULTS)/1_2_yosys.v
	rm -f $(CLUSTER_RESULTS)/[2-6]_* $(CLUSTER_RESULTS)/1_synth.*
	cp $< $@

$(CLUSTER_FLOORPLAN)/floorplan.mk: $(CLUSTER_NETLIST) $(CLUSTER_TILE_VIEWS)/nfa_tile.lef scripts/cluster_floorplan.py \
		flow/nfa_cluster/config.mk
	$(PYTHON) scripts/cluster_floorplan.py --netlist $< --config flow/nfa_cluster/config.mk \
		--lef $(CLUSTER_TILE_VIEWS)/nfa_tile.lef $(addprefix --lef ,$(MEMORY_LEFS)) --make $@ \
		--macros $(CLUSTER_FLOORPLAN)/macros.tcl --pins $(CLUSTER_FLOORPLAN)/pins.tcl \
		--bumps $(CLUSTER_FLOORPLAN)/bumps.toml
	rm -f $(CLUSTER_RESULTS)/[2-6]_*

CLUSTER_FLOW_FILES = $(wildcard flow/nfa_cluster/* flow/common/*)

$(CLUSTER_RESULTS)/3_place.odb: $(CLUSTER_RESULTS)/1_2_yosys.v $(CLUSTER_RESULTS)/1_2_yosys.sdc \
		$(CLUSTER_FLOORPLAN)/floorplan.mk $(CLUSTER_TILE_VIEWS)/nfa_tile.lib $(CLUSTER_FLOW_FILES) $(CLUSTER_LAYOUT_TCL)
	rm -f $(CLUSTER_RESULTS)/[2-6]_*
	$(CLUSTER_ORFS) $(CLUSTER_SYNTH_OUT) place

$(CLUSTER_RESULTS)/3_place.def: $(CLUSTER_RESULTS)/3_place.odb flow/common/placed_report.tcl
	$(CLUSTER_ORFS) $(CLUSTER_SYNTH_OUT) run RUN_SCRIPT=$(abspath flow/common/placed_report.tcl) \
		RUN_LOG_NAME_STEM=3_9_placed_report

flow-cluster-place: $(CLUSTER_RESULTS)/3_place.odb

flow-cluster-report: $(CLUSTER_RESULTS)/3_place.def

flow-cluster-check: $(CLUSTER_RESULTS)/3_place.def
	! grep -E "\[WARNING STA-[0-9]+\] .* not found" $(CLUSTER_LOGS)/1_synth.log
	$(PYTHON) scripts/check_floorplan.py --def $< --config flow/nfa_cluster/config.mk \
		--signoff signoff/nfa_cluster.toml $(addprefix --lef ,$(CELL_LEFS) $(MEMORY_LEFS) $(CLUSTER_TILE_VIEWS)/nfa_tile.lef) \
		--bumps $(CLUSTER_FLOORPLAN)/bumps.toml

flow-cluster-image: $(CLUSTER_RESULTS)/3_place.def
	DEF_FILE=$(abspath $<) IMAGE_FILE=$(abspath $(CLUSTER_REPORTS))/nfa_cluster_placed.png QT_QPA_PLATFORM=offscreen \
		$(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/common/layout_image.tcl) RUN_LOG_NAME_STEM=3_10_image \
		OPENROAD_EXE=$(shell command -v openroad)

flow-cluster-early: $(CLUSTER_RESULTS)/3_place.def
	signoff run signoff/nfa_cluster.toml --early $< --out $(BUILD)/signoff/nfa_cluster.early

flow-cluster-clean:
	rm -rf $(CLUSTER_RESULTS) $(CLUSTER_LOGS) $(CLUSTER_REPORTS) $(FLOW_WORK)/objects/asap7/nfa_cluster $(CLUSTER_FLOORPLAN)
