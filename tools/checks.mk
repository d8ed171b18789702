# the project's own layout checks, outside CI
.PHONY: layout-checks check-tile-outline check-channels check-vt-share check-gated-flops check-cluster-placed-netlist

CHECKS_DIR = $(BUILD)/checks

# The inputs default to the final layouts of both levels. flow.mk is read
# after this file, so they are set here as deferred variables and tested in
# the recipes rather than named as prerequisites.
CHECK_TILE_RESULTS ?= $(TILE_RESULTS)
CHECK_TILE_DEF ?= $(CHECK_TILE_RESULTS)/6_final.def
CHECK_TILE_PLACED_DEF ?= $(CHECK_TILE_RESULTS)/3_place.def
CHECK_TILE_FLOORPLAN_NETLIST ?= $(CHECK_TILE_RESULTS)/1_2_yosys.v
CHECK_TILE_NETLIST ?= $(CHECK_TILE_RESULTS)/6_final.v
CHECK_TILE_LEF ?= $(TILE_VIEWS_DIR)/nfa_tile.lef
CHECK_CLUSTER_DEF ?= $(CLUSTER_RESULTS)/6_final.def
CHECK_CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
CHECK_LEFS = $(CELL_LEFS) $(MEMORY_LEFS) $(CHECK_TILE_LEF)
# names the spare flops of a layout that has them
CHECK_GATED_ARGS ?=

check_inputs = for file in $(1); do test -f $$file || { echo "missing input $$file"; exit 1; }; done

check-tile-outline:
	@$(call check_inputs,$(CHECK_TILE_DEF) $(CHECK_TILE_PLACED_DEF) $(CHECK_TILE_FLOORPLAN_NETLIST))
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/tile_outline.py --def $(CHECK_TILE_DEF) --placed $(CHECK_TILE_PLACED_DEF) \
		--netlist $(CHECK_TILE_FLOORPLAN_NETLIST) $(addprefix --lef ,$(CELL_LEFS)) | tee $(CHECKS_DIR)/tile_outline.rpt

check-channels:
	@$(call check_inputs,$(CHECK_CLUSTER_DEF) $(CHECK_TILE_LEF))
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/channel_widths.py --def $(CHECK_CLUSTER_DEF) $(addprefix --lef ,$(CHECK_LEFS)) \
		| tee $(CHECKS_DIR)/channel_widths.rpt

check-vt-share:
	@$(call check_inputs,$(CHECK_CLUSTER_DEF) $(CHECK_TILE_DEF) $(CHECK_TILE_LEF))
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/vt_share.py --top $(CHECK_CLUSTER_DEF) --tile-def $(CHECK_TILE_DEF) \
		$(addprefix --lef ,$(CHECK_LEFS)) | tee $(CHECKS_DIR)/vt_share.rpt

check-gated-flops:
	@$(call check_inputs,$(CHECK_CLUSTER_NETLIST) $(CHECK_TILE_NETLIST) $(CHECK_TILE_LEF))
	mkdir -p $(CHECKS_DIR)
	set -o pipefail; $(PYTHON) scripts/gated_flops.py --top $(CHECK_CLUSTER_NETLIST) --tile-netlist $(CHECK_TILE_NETLIST) \
		$(addprefix --lef ,$(CHECK_LEFS)) $(CHECK_GATED_ARGS) | tee $(CHECKS_DIR)/gated_flops.rpt

# make -k runs every check past a failing one
layout-checks: check-tile-outline check-channels check-vt-share check-gated-flops

# the placed top's netlist, while the routed one does not exist
check-cluster-placed-netlist:
	@$(call check_inputs,$(CLUSTER_RESULTS)/3_place.odb)
	mkdir -p $(CHECKS_DIR)
	LAYOUT_ODB=$(CLUSTER_RESULTS)/3_place.odb LAYOUT_NETLIST=$(CHECKS_DIR)/nfa_cluster_placed.v \
		$(LAYPNR) -threads 1 -exit -no_init tools/write_netlist.tcl > $(CHECKS_DIR)/nfa_cluster_placed.log 2>&1 \
		|| { tail -n 20 $(CHECKS_DIR)/nfa_cluster_placed.log; exit 1; }
