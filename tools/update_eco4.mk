# ECO 4 (release 1.7): a new run of the top from the RTL with ECO 3's and
# ECO 4's patches, with release 1.4's tile, through the release's own flow,
# and the spare stage on its routed top as release 1.4 placed them on
# release 1.3's. The tile is release 1.4's.
.PHONY: synth-cluster-eco4 flow-cluster-eco4base flow-cluster-eco4base-final flow-cluster-eco4-final \
	flow-cluster-eco4-signoff flow-cluster-eco4-views eco4-spare-reach eco4-spare-reach-probe hand-off-eco4 eco4-picture

ECO4_CLUSTER_RTL = $(call design_files,design_eco4.json)
ECO4_SYNTH = $(SYNTH_DIR)/nfa_cluster_eco4
ECO4_SYNTH_INPUTS = tools/synth.tcl constraints/nfa_cluster.func.sdc /opt/signoff/sdc.tcl design_eco4.json

$(ECO4_CLUSTER_RTL): $(BUILD)/eco4/src/.applied ;

$(ECO4_SYNTH)/inputs.sha: FORCE $(ECO4_CLUSTER_RTL)
	$(call content_stamp,$(ECO4_SYNTH_INPUTS) $(ECO4_CLUSTER_RTL),gatesyn --version)

$(ECO4_SYNTH)/nfa_cluster.v: $(ECO4_SYNTH)/inputs.sha
	printf '%s\n' $(ECO4_CLUSTER_RTL) > $(ECO4_SYNTH)/files.txt
	rm -rf $(ECO4_SYNTH)/stages
	gatesyn tools/synth.tcl nfa_cluster $(ECO4_SYNTH) constraints/nfa_cluster.func.sdc $(SYNTH_THREADS) \
		$(ECO4_SYNTH)/files.txt nfa_tile > $(ECO4_SYNTH)/synth.log 2>&1 || { tail -n 20 $(ECO4_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO4_SYNTH)/synth.log

synth-cluster-eco4: $(ECO4_SYNTH)/nfa_cluster.v

# The new run and its spare stage are the release's own rules, called with
# the run's variant, netlist and tile. The tile's layout and views are made
# by their own targets and taken as they are.
ECO4_BASE = $(FLOW_WORK)/results/asap7/nfa_cluster/eco4base
ECO4_BASE_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/eco4base
ECO4_RESULTS = $(FLOW_WORK)/results/asap7/nfa_cluster/eco4
ECO4_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/eco4
ECO4_SIGNOFF = $(BUILD)/signoff/nfa_cluster_eco4
ECO4_LEF_REFERENCE = $(FLOW_WORK)/results/asap7/nfa_cluster/base/lef/nfa_cluster.lef
ECO4_TILE_MADE = $(SPARES_TILE_RESULTS)/6_final.gds $(SPARES_TILE_VIEW_FILES)
ECO4_VARIABLES = CLUSTER_VARIANT=eco4base CLUSTER_NETLIST=$(ECO4_SYNTH)/nfa_cluster.v \
	CLUSTER_TILE_RESULTS=$(SPARES_TILE_RESULTS) CLUSTER_TILE_VIEWS=$(SPARES_TILE_VIEWS_DIR) \
	SPARES_CLUSTER_BASE=$(ECO4_BASE) SPARES_CLUSTER_VARIANT=eco4 SPARES_CLUSTER_SIGNOFF=$(ECO4_SIGNOFF) \
	SPARES_CLUSTER_LEF_REFERENCE=$(ECO4_LEF_REFERENCE)
ECO4_MAKE = $(MAKE) --no-print-directory $(ECO4_VARIABLES) $(addprefix -o ,$(ECO4_TILE_MADE))

flow-cluster-eco4base: $(ECO4_SYNTH)/nfa_cluster.v
	$(ECO4_MAKE) flow-cluster-check

flow-cluster-eco4base-final: $(ECO4_SYNTH)/nfa_cluster.v
	$(ECO4_MAKE) flow-cluster-check flow-cluster-final flow-cluster-routed-image

flow-cluster-eco4-final: flow-cluster-eco4base-final
	$(ECO4_MAKE) -o $(ECO4_BASE)/6_final.gds flow-cluster-spares-final

flow-cluster-eco4-signoff:
	signoff run signoff/nfa_cluster_eco4.toml -j $(FLOW_THREADS) --out $(ECO4_SIGNOFF)

flow-cluster-eco4-views:
	$(ECO4_MAKE) -o $(ECO4_BASE)/6_final.gds -o $(ECO4_RESULTS)/6_final.gds flow-cluster-spares-views

eco4-spare-reach:
	$(ECO4_MAKE) -o $(ECO4_BASE)/6_final.gds -o $(ECO4_RESULTS)/6_final.gds -o $(SPARES_TILE_RESULTS)/6_final.gds \
		SPARE_REACH_DIR=$(BUILD)/spare-reach-eco4 spare-reach

eco4-spare-reach-probe:
	$(ECO4_MAKE) -o $(ECO4_BASE)/6_final.gds -o $(ECO4_RESULTS)/6_final.gds -o $(SPARES_TILE_RESULTS)/6_final.gds \
		SPARE_REACH_DIR=$(BUILD)/spare-reach-eco4 spare-reach-probe

# hand-off of release 1.7: release 1.4's tile and the new top
ECO4_HAND_OFF = $(BUILD)/hand-off-eco4
ECO4_VIEWS_DIR = $(ECO4_RESULTS)/views
ECO4_VIEW_FILES = $(addprefix $(ECO4_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib nfa_cluster_fast.lib)

$(eval $(call readback_liberty_rule,$(ECO4_HAND_OFF)))

hand-off-eco4: HAND_OFF = $(ECO4_HAND_OFF)
hand-off-eco4: $(subst $(HAND_OFF)/,$(ECO4_HAND_OFF)/,$(READBACK_SEQ_FILES))
	$(call signoff_layout,$(SPARES_TILE_SIGNOFF),$(SPARES_TILE_RESULTS)/6_final.def)
	$(call signoff_layout,$(ECO4_SIGNOFF),$(ECO4_RESULTS)/6_final.def)
	$(call hand_off_level,nfa_tile,$(SPARES_TILE_RESULTS),$(SPARES_TILE_VIEWS_DIR),$(SPARES_TILE_SIGNOFF))
	$(call hand_off_level,nfa_cluster,$(ECO4_RESULTS),$(ECO4_VIEWS_DIR),$(ECO4_SIGNOFF))
	cd $(ECO4_HAND_OFF) && sha256sum nfa_tile/* nfa_cluster/* > SHA256SUMS
	ls -l $(ECO4_HAND_OFF)/nfa_tile $(ECO4_HAND_OFF)/nfa_cluster

# The project's own scripts on release 1.7: release 1.4's tile, the new top
# with its sign-off run, views and chain report, and ECO 4's sources.
ECO4_POWER_CASES_SCRIPT = $(BUILD)/eco4/src/scripts/power_cases.py

$(ECO4_POWER_CASES_SCRIPT): scripts/power_cases.py $(BUILD)/eco4/src/.applied
	mkdir -p $(@D)
	cp $< $@

ECO4_OWN_ARGS = CLUSTER_VARIANT=eco4base TILE_SIGNOFF=$(SPARES_TILE_SIGNOFF) CLUSTER_SIGNOFF=$(ECO4_SIGNOFF) \
	FLAT_VIEWS_DIR=$(SPARES_TILE_VIEWS_DIR) FLAT_DIR=$(BUILD)/flat-eco4 FLAT_FLOW_SPEF=$(abspath $(ECO4_RESULTS))/6_final.spef \
	CHECKS_DIR=$(BUILD)/checks-eco4 CHECK_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef CHECK_TILE_DEF=$(SPARES_TILE_RESULTS)/6_final.def \
	CHECK_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v CHECK_CLUSTER_DEF=$(ECO4_RESULTS)/6_final.def \
	CHECK_CLUSTER_NETLIST=$(ECO4_RESULTS)/6_final.v CHECK_GATED_ARGS="--spare-prefix spare_" \
	POWER_DIR=$(BUILD)/power-eco4 IR_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef POWER_CASES_SCRIPT=$(ECO4_POWER_CASES_SCRIPT) \
	POWER_BENCH="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_eco4.json"))["bench"]["files"]))')" \
	SIM_DIR=$(BUILD)/ownsims-eco4 SIM_RTL_DIR=$(BUILD)/eco4/src/rtl SIM_BENCH=$(BUILD)/eco4/src/tb/nfa_cluster_tb.sv \
	SCAN_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v SCAN_TILE_CHAINS=$(TILE_REPORTS)/scan_chains.rpt \
	SIM_CLUSTER_NETLIST=$(ECO4_RESULTS)/6_final.v SIM_CLUSTER_CHAINS=$(ECO4_BASE_REPORTS)/scan_chains.rpt \
	HAND_OFF=$(ECO4_HAND_OFF) CLOCK_WIRES_DB=$(ECO4_RESULTS)/6_final.odb

ECO4_OWN_TARGETS = $(ECO1_OWN_TARGETS) extraction-compare clock-stages clock-wires

.PHONY: $(addprefix eco4-,$(ECO4_OWN_TARGETS))
$(addprefix eco4-,$(ECO4_OWN_TARGETS)): eco4-%: $(BUILD)/eco4/src/.applied $(ECO4_POWER_CASES_SCRIPT)
	$(MAKE) --no-print-directory $(ECO4_OWN_ARGS) $*

# the top of release 1.7 with its spares, as committed in runs/
eco4-picture:
	$(PYTHON) scripts/spare_picture.py --def $(ECO4_RESULTS)/6_final.def --lef $(CELL_LEFS) \
		$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef $(MEMORY_LEFS) --width 1200 --mark 2 --out runs/nfa_cluster_eco4.png

# early sign-off of the new top's netlist: constraints at every mode and corner
.PHONY: early-cluster-eco4
ECO4_EARLY = $(SYNTH_DIR)/early-cluster-eco4
ECO4_EARLY_INPUTS = $(ECO4_SYNTH)/nfa_cluster.v signoff/nfa_cluster_eco4.toml signoff/nfa_cluster.limits.toml \
	design_eco4.json constraints/nfa_cluster.func.sdc constraints/nfa_cluster.shift.sdc $(ECO4_CLUSTER_RTL)

$(ECO4_EARLY).sha: FORCE $(ECO4_SYNTH)/nfa_cluster.v
	$(call content_stamp,$(ECO4_EARLY_INPUTS),signoff --version)

$(ECO4_EARLY).passed: $(ECO4_EARLY).sha
	rm -f $@
	signoff run signoff/nfa_cluster_eco4.toml --early $(ECO4_SYNTH)/nfa_cluster.v --out $(ECO4_EARLY)
	cp $< $@

early-cluster-eco4: $(ECO4_EARLY).passed
