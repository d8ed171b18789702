# Spare cells on release 1.3's routed layouts (release 1.4): the ECO'd tile
# takes its groups first, and the top, with the tile's new views, takes its
# own. The RTL and the netlists' logic are release 1.3's.
.PHONY: flow-tile-spares flow-tile-spares-final flow-tile-spares-views flow-tile-spares-signoff \
	flow-cluster-spares flow-cluster-spares-final flow-cluster-spares-views flow-cluster-spares-signoff \
	spare-reach spare-reach-probe hand-off-spares

SPARES_GROUP = flow/spares/group.json
SPARES_PLAN_INPUTS = scripts/spare_plan.py scripts/spare_cells.py $(SPARES_GROUP)
SPARES_STAGE = flow/spares/spare_layout.tcl
SPARE_REACH_UM = 20
SPARE_APART_UM = 50

# tile: every cell is covered
SPARES_TILE_COVER = '.*'
SPARES_TILE_RESULTS = $(FLOW_WORK)/results/asap7/nfa_tile/spares
SPARES_TILE_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_tile/spares
SPARES_TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(TILE_FLOORPLAN)) FLOW_VARIANT=spares \
	TILE_SDC_PATH=$(abspath $(TILE_SDC))
SPARES_TILE_SIGNOFF = $(BUILD)/signoff/nfa_tile_spares

$(SPARES_TILE_REPORTS)/plan.tcl: $(ECO1_TILE_RESULTS)/6_final.gds $(SPARES_PLAN_INPUTS)
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --def $(ECO1_TILE_RESULTS)/6_final.def --lef $(CELL_LEFS) --group $(SPARES_GROUP) \
		--cover $(SPARES_TILE_COVER) --pitch 16 --reach $(SPARE_REACH_UM) --strap-layer M5 --out $@

$(SPARES_TILE_RESULTS)/5_route.odb: $(SPARES_TILE_REPORTS)/plan.tcl $(SPARES_STAGE) scripts/eco_except.py
	rm -rf $(SPARES_TILE_RESULTS)
	mkdir -p $(SPARES_TILE_RESULTS)
	set -o pipefail; $(SPARES_TILE_ORFS) run RUN_SCRIPT=$(abspath $(SPARES_STAGE)) RUN_LOG_NAME_STEM=5_spares \
		SPARE_BASE_DB=$(abspath $(ECO1_TILE_RESULTS))/6_final.odb SPARE_SDC=$(abspath $(ECO1_TILE_RESULTS))/6_final.sdc \
		SPARE_PLAN=$(abspath $<) SPARE_OUT=$(abspath $(SPARES_TILE_RESULTS)) SPARE_REPORTS=$(abspath $(SPARES_TILE_REPORTS)) \
		| grep -E "DRT-0199|DPL-0001|FLW-"

$(SPARES_TILE_RESULTS)/6_final.gds: $(SPARES_TILE_RESULTS)/5_route.odb
	rm -f $(SPARES_TILE_RESULTS)/6_*
	$(SPARES_TILE_ORFS) -o $(abspath $<) -o $(abspath $(SPARES_TILE_RESULTS))/5_route.sdc finish

flow-tile-spares: $(SPARES_TILE_RESULTS)/5_route.odb

flow-tile-spares-final: $(SPARES_TILE_RESULTS)/6_final.gds

flow-tile-spares-signoff: $(SPARES_TILE_RESULTS)/6_final.gds
	signoff run signoff/nfa_tile_spares.toml -j $(FLOW_THREADS) --out $(SPARES_TILE_SIGNOFF)

# the tile's views as release 1.3's were written; pins and obstructions stay
SPARES_TILE_VIEWS_DIR = $(SPARES_TILE_RESULTS)/views
SPARES_TILE_VIEW_FILES = $(addprefix $(SPARES_TILE_VIEWS_DIR)/,nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib)

$(SPARES_TILE_VIEW_FILES) &: $(SPARES_TILE_RESULTS)/6_final.gds flow/hand_off/write_views.tcl $(wildcard $(SPARES_TILE_SIGNOFF)/report.json)
	$(call signoff_layout,$(SPARES_TILE_SIGNOFF),$(SPARES_TILE_RESULTS)/6_final.def)
	for view in slow:SS typical:TT fast:FF; do \
		IFS=: read corner spef <<< "$$view"; \
		$(SPARES_TILE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(SPARES_TILE_VIEWS_DIR)) VIEW_DB=$(abspath $(SPARES_TILE_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(SPARES_TILE_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(SPARES_TILE_SIGNOFF))/parasitics/$$spef.spef \
			|| exit 1; \
	done
	cmp $(ECO1_TILE_VIEWS_DIR)/nfa_tile.lef $(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef

flow-tile-spares-views: $(SPARES_TILE_VIEW_FILES)

# top: the logic regions are covered, each module's registers and clock
# gates by name and its gates by what they feed (scripts/spare_cover.py); the
# layout flow's repeaters are not, and the cells in the 5 um gaps between
# memories side by side, where no group fits, are given apart
# Release 1.3's top by default; a later run of the top sets its own start,
# variant, sign-off folder and the LEF that its views must repeat.
SPARES_CLUSTER_MODULES = 'u_(dispatch|swap_ctrl|ctx_store|result_arb|ring_node|cfg_ctrl)'
SPARES_CLUSTER_BASE ?= $(ECO1_CLUSTER_RESULTS)
SPARES_CLUSTER_VARIANT ?= spares
SPARES_CLUSTER_RESULTS = $(FLOW_WORK)/results/asap7/nfa_cluster/$(SPARES_CLUSTER_VARIANT)
SPARES_CLUSTER_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/$(SPARES_CLUSTER_VARIANT)
SPARES_CLUSTER_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(CLUSTER_FLOORPLAN)) \
	FLOW_VARIANT=$(SPARES_CLUSTER_VARIANT) \
	TILE_VIEWS=$(abspath $(SPARES_TILE_VIEWS_DIR)) TILE_GDS=$(abspath $(SPARES_TILE_RESULTS))/6_final.gds \
	CLUSTER_SDC_PATH=$(abspath $(CLUSTER_SDC))
SPARES_CLUSTER_SIGNOFF ?= $(BUILD)/signoff/nfa_cluster_spares
SPARES_CLUSTER_LEF_REFERENCE ?= $(CLUSTER_VIEWS_DIR)/nfa_cluster.lef

# The memories take 5 um in front of their pin edge for the buffers that
# their hold times need; elsewhere the floorplan's 1 um halo holds.
SPARES_CLUSTER_COVER = $(SPARES_CLUSTER_REPORTS)/cover.txt
SPARES_CLUSTER_APART = $(SPARES_CLUSTER_REPORTS)/cover_apart.txt

# The later runs name their base as made (-o), so the stage follows the
# base's content through a stamp of its final layout.
SPARES_CLUSTER_BASE_STAMP = $(SPARES_CLUSTER_REPORTS)/base.sha

$(SPARES_CLUSTER_BASE_STAMP): FORCE | $(SPARES_CLUSTER_BASE)/6_final.gds
	$(call content_stamp,$(SPARES_CLUSTER_BASE)/6_final.def $(SPARES_CLUSTER_BASE)/6_final.odb,true)

$(SPARES_CLUSTER_COVER) $(SPARES_CLUSTER_APART) &: $(SPARES_CLUSTER_BASE)/6_final.gds $(SPARES_CLUSTER_BASE_STAMP) \
		$(SPARES_TILE_VIEW_FILES) \
		scripts/spare_cover.py scripts/spare_cells.py
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_cover.py --def $(SPARES_CLUSTER_BASE)/6_final.def \
		--lef $(CELL_LEFS) $(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef $(MEMORY_LEFS) --modules $(SPARES_CLUSTER_MODULES) \
		--narrow-gap 6 --left-out $(SPARES_CLUSTER_APART) --out $(SPARES_CLUSTER_COVER)

$(SPARES_CLUSTER_REPORTS)/plan.tcl: $(SPARES_CLUSTER_BASE)/6_final.gds $(SPARES_CLUSTER_BASE_STAMP) $(SPARES_TILE_VIEW_FILES) \
		$(SPARES_PLAN_INPUTS) \
		$(SPARES_CLUSTER_COVER)
	mkdir -p $(@D)
	$(PYTHON) scripts/spare_plan.py --def $(SPARES_CLUSTER_BASE)/6_final.def \
		--lef $(CELL_LEFS) $(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef $(MEMORY_LEFS) --group $(SPARES_GROUP) \
		--cover-file $(SPARES_CLUSTER_COVER) --pitch 16 --reach $(SPARE_REACH_UM) --strap-layer M5 --halo 1 \
		--pin-halo 'fakeram.*:5' --out $@

$(SPARES_CLUSTER_RESULTS)/5_route.odb: $(SPARES_CLUSTER_REPORTS)/plan.tcl $(SPARES_STAGE)
	rm -rf $(SPARES_CLUSTER_RESULTS)
	mkdir -p $(SPARES_CLUSTER_RESULTS)
	set -o pipefail; $(SPARES_CLUSTER_ORFS) run RUN_SCRIPT=$(abspath $(SPARES_STAGE)) RUN_LOG_NAME_STEM=5_spares \
		SPARE_BASE_DB=$(abspath $(SPARES_CLUSTER_BASE))/6_final.odb SPARE_SDC=$(abspath $(SPARES_CLUSTER_BASE))/6_final.sdc \
		SPARE_PLAN=$(abspath $<) SPARE_OUT=$(abspath $(SPARES_CLUSTER_RESULTS)) \
		SPARE_REPORTS=$(abspath $(SPARES_CLUSTER_REPORTS)) | grep -E "DRT-0199|DPL-0001|FLW-"

$(SPARES_CLUSTER_RESULTS)/6_final.gds: $(SPARES_CLUSTER_RESULTS)/5_route.odb
	rm -f $(SPARES_CLUSTER_RESULTS)/6_*
	$(SPARES_CLUSTER_ORFS) -o $(abspath $<) -o $(abspath $(SPARES_CLUSTER_RESULTS))/5_route.sdc finish

flow-cluster-spares: $(SPARES_CLUSTER_RESULTS)/5_route.odb

flow-cluster-spares-final: $(SPARES_CLUSTER_RESULTS)/6_final.gds

flow-cluster-spares-signoff: $(SPARES_CLUSTER_RESULTS)/6_final.gds
	signoff run signoff/nfa_cluster_spares.toml -j $(FLOW_THREADS) --out $(SPARES_CLUSTER_SIGNOFF)

SPARES_CLUSTER_VIEWS_DIR = $(SPARES_CLUSTER_RESULTS)/views
SPARES_CLUSTER_VIEW_FILES = $(addprefix $(SPARES_CLUSTER_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib \
	nfa_cluster_fast.lib)

$(SPARES_CLUSTER_VIEW_FILES) &: $(SPARES_CLUSTER_RESULTS)/6_final.gds flow/hand_off/write_cluster_views.tcl \
		$(wildcard $(SPARES_CLUSTER_SIGNOFF)/report.json)
	$(call signoff_layout,$(SPARES_CLUSTER_SIGNOFF),$(SPARES_CLUSTER_RESULTS)/6_final.def)
	for view in slow:SS:nfa_tile.lib typical:TT:nfa_tile_typical.lib fast:FF:nfa_tile_fast.lib; do \
		IFS=: read corner spef tile <<< "$$view"; \
		$(SPARES_CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_cluster_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(SPARES_CLUSTER_VIEWS_DIR)) VIEW_DB=$(abspath $(SPARES_CLUSTER_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(SPARES_CLUSTER_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(SPARES_CLUSTER_SIGNOFF))/parasitics/$$spef.spef \
			VIEW_MACRO_LIBS="$(abspath $(SPARES_TILE_VIEWS_DIR))/$$tile $(MEMORY_LIBS)" || exit 1; \
	done
	cmp $(SPARES_CLUSTER_LEF_REFERENCE) $(SPARES_CLUSTER_VIEWS_DIR)/nfa_cluster.lef

flow-cluster-spares-views: $(SPARES_CLUSTER_VIEW_FILES)

# reach of every kind at both levels
SPARE_REACH_DIR = $(BUILD)/spare-reach
SPARE_REACH = $(PYTHON) scripts/spare_reach.py --group $(SPARES_GROUP) --reach $(SPARE_REACH_UM)

spare-reach: $(SPARES_TILE_RESULTS)/6_final.gds $(SPARES_CLUSTER_RESULTS)/6_final.gds scripts/spare_reach.py \
		$(SPARES_CLUSTER_COVER) $(SPARES_CLUSTER_APART)
	mkdir -p $(SPARE_REACH_DIR)
	$(SPARE_REACH) --def $(SPARES_TILE_RESULTS)/6_final.def --lef $(CELL_LEFS) --cover $(SPARES_TILE_COVER) \
		--out $(SPARE_REACH_DIR)/nfa_tile.txt
	$(SPARE_REACH) --def $(SPARES_CLUSTER_RESULTS)/6_final.def --lef $(CELL_LEFS) $(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef \
		$(MEMORY_LEFS) --cover-file $(SPARES_CLUSTER_COVER) --apart $(SPARES_CLUSTER_APART) --apart-reach $(SPARE_APART_UM) \
		--out $(SPARE_REACH_DIR)/nfa_cluster.txt

# the report must fail on each level's layout with one group taken out
SPARE_PROBE_GROUP = spare_g005_
SPARE_PROBE_TOP_GROUP = spare_g010_

spare-reach-probe: $(SPARES_TILE_RESULTS)/6_final.gds $(SPARES_CLUSTER_RESULTS)/6_final.gds scripts/spare_reach.py \
		$(SPARES_CLUSTER_COVER) $(SPARES_CLUSTER_APART)
	mkdir -p $(SPARE_REACH_DIR)
	grep -v -- '- $(SPARE_PROBE_GROUP)' $(SPARES_TILE_RESULTS)/6_final.def > $(SPARE_REACH_DIR)/probe.def
	if $(SPARE_REACH) --def $(SPARE_REACH_DIR)/probe.def --lef $(CELL_LEFS) --cover $(SPARES_TILE_COVER) \
		--out $(SPARE_REACH_DIR)/probe.txt; then echo "spare-reach-probe: the report passed a layout without $(SPARE_PROBE_GROUP)*"; exit 1; fi
	echo "spare-reach-probe: the report fails without $(SPARE_PROBE_GROUP)*, as it must"
	grep -v -- '- $(SPARE_PROBE_TOP_GROUP)' $(SPARES_CLUSTER_RESULTS)/6_final.def > $(SPARE_REACH_DIR)/probe_top.def
	if $(SPARE_REACH) --def $(SPARE_REACH_DIR)/probe_top.def --lef $(CELL_LEFS) $(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef \
		$(MEMORY_LEFS) --cover-file $(SPARES_CLUSTER_COVER) --apart $(SPARES_CLUSTER_APART) --apart-reach $(SPARE_APART_UM) \
		--out $(SPARE_REACH_DIR)/probe_top.txt; then \
		echo "spare-reach-probe: the report passed the top without $(SPARE_PROBE_TOP_GROUP)*"; exit 1; fi
	echo "spare-reach-probe: the report fails on the top without $(SPARE_PROBE_TOP_GROUP)*, as it must"
	rm -f $(SPARE_REACH_DIR)/probe.def $(SPARE_REACH_DIR)/probe_top.def

# hand-off of both levels with spares
SPARES_HAND_OFF = $(BUILD)/hand-off-spares

$(eval $(call readback_liberty_rule,$(SPARES_HAND_OFF)))

hand-off-spares: HAND_OFF = $(SPARES_HAND_OFF)
hand-off-spares: $(SPARES_TILE_VIEW_FILES) $(SPARES_CLUSTER_VIEW_FILES) $(subst $(HAND_OFF)/,$(SPARES_HAND_OFF)/,$(READBACK_SEQ_FILES))
	$(call signoff_layout,$(SPARES_TILE_SIGNOFF),$(SPARES_TILE_RESULTS)/6_final.def)
	$(call signoff_layout,$(SPARES_CLUSTER_SIGNOFF),$(SPARES_CLUSTER_RESULTS)/6_final.def)
	$(call hand_off_level,nfa_tile,$(SPARES_TILE_RESULTS),$(SPARES_TILE_VIEWS_DIR),$(SPARES_TILE_SIGNOFF))
	$(call hand_off_level,nfa_cluster,$(SPARES_CLUSTER_RESULTS),$(SPARES_CLUSTER_VIEWS_DIR),$(SPARES_CLUSTER_SIGNOFF))
	cd $(SPARES_HAND_OFF) && sha256sum nfa_tile/* nfa_cluster/* > SHA256SUMS
	ls -l $(SPARES_HAND_OFF)/nfa_tile $(SPARES_HAND_OFF)/nfa_cluster

# The project's own scripts on the design with spares: the ECO's patched
# sources and chains, with the layouts, sign-off runs and views of the spare
# stage.
SPARES_OWN_ARGS = TILE_SIGNOFF=$(SPARES_TILE_SIGNOFF) CLUSTER_SIGNOFF=$(SPARES_CLUSTER_SIGNOFF) \
	FLAT_VIEWS_DIR=$(SPARES_TILE_VIEWS_DIR) FLAT_DIR=$(BUILD)/flat-spares FLAT_FLOW_SPEF=$(abspath $(SPARES_CLUSTER_RESULTS))/6_final.spef \
	CHECKS_DIR=$(BUILD)/checks-spares CHECK_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef CHECK_TILE_DEF=$(SPARES_TILE_RESULTS)/6_final.def \
	CHECK_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v CHECK_CLUSTER_DEF=$(SPARES_CLUSTER_RESULTS)/6_final.def \
	CHECK_CLUSTER_NETLIST=$(SPARES_CLUSTER_RESULTS)/6_final.v CHECK_GATED_ARGS="--spare-prefix spare_" \
	POWER_DIR=$(BUILD)/power-spares IR_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef POWER_CASES_SCRIPT=$(ECO1_POWER_CASES_SCRIPT) \
	POWER_BENCH="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_eco1.json"))["bench"]["files"]))')" \
	SIM_DIR=$(BUILD)/ownsims-spares SIM_RTL_DIR=$(BUILD)/eco1/src/rtl SIM_BENCH=$(BUILD)/eco1/src/tb/nfa_cluster_tb.sv \
	SCAN_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v SCAN_TILE_CHAINS=$(TILE_REPORTS)/scan_chains.rpt \
	SIM_CLUSTER_NETLIST=$(SPARES_CLUSTER_RESULTS)/6_final.v SIM_CLUSTER_CHAINS=$(CLUSTER_REPORTS)/scan_chains.rpt \
	HAND_OFF=$(SPARES_HAND_OFF)

SPARES_OWN_TARGETS = $(ECO1_OWN_TARGETS)

.PHONY: $(addprefix spares-,$(SPARES_OWN_TARGETS))
$(addprefix spares-,$(SPARES_OWN_TARGETS)): spares-%: $(BUILD)/eco1/src/.applied $(ECO1_POWER_CASES_SCRIPT)
	$(MAKE) --no-print-directory $(SPARES_OWN_ARGS) $*

# pictures of both levels with the spares marked, as committed in runs/
.PHONY: spare-pictures
spare-pictures: $(SPARES_TILE_RESULTS)/6_final.gds $(SPARES_CLUSTER_RESULTS)/6_final.gds scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def $(SPARES_TILE_RESULTS)/6_final.def --lef $(CELL_LEFS) --width 1000 --mark 2 \
		--out runs/nfa_tile_spares.png
	$(PYTHON) scripts/spare_picture.py --def $(SPARES_CLUSTER_RESULTS)/6_final.def --lef $(CELL_LEFS) \
		$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef $(MEMORY_LEFS) --width 1200 --mark 2 --out runs/nfa_cluster_spares.png
