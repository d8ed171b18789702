# ECO 3 (release 1.6): a new run of the top from the patched RTL with
# release 1.4's tile, through the release's own flow, and the spare stage on
# its routed top as release 1.4 placed them on release 1.3's. The tile is
# release 1.4's.
.PHONY: synth-cluster-eco3 flow-cluster-eco3base flow-cluster-eco3base-final flow-cluster-eco3-final \
	flow-cluster-eco3-signoff flow-cluster-eco3-views eco3-spare-reach eco3-spare-reach-probe hand-off-eco3 eco3-picture

ECO3_CLUSTER_RTL = $(call design_files,design_eco3.json)
ECO3_SYNTH = $(SYNTH_DIR)/nfa_cluster_eco3
ECO3_SYNTH_INPUTS = tools/synth.tcl constraints/nfa_cluster.func.sdc /opt/signoff/sdc.tcl design_eco3.json

$(ECO3_CLUSTER_RTL): $(BUILD)/eco3/src/.applied ;

$(ECO3_SYNTH)/inputs.sha: FORCE $(ECO3_CLUSTER_RTL)
	$(call content_stamp,$(ECO3_SYNTH_INPUTS) $(ECO3_CLUSTER_RTL),gatesyn --version)

$(ECO3_SYNTH)/nfa_cluster.v: $(ECO3_SYNTH)/inputs.sha
	printf '%s\n' $(ECO3_CLUSTER_RTL) > $(ECO3_SYNTH)/files.txt
	rm -rf $(ECO3_SYNTH)/stages
	gatesyn tools/synth.tcl nfa_cluster $(ECO3_SYNTH) constraints/nfa_cluster.func.sdc $(SYNTH_THREADS) \
		$(ECO3_SYNTH)/files.txt nfa_tile > $(ECO3_SYNTH)/synth.log 2>&1 || { tail -n 20 $(ECO3_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO3_SYNTH)/synth.log

synth-cluster-eco3: $(ECO3_SYNTH)/nfa_cluster.v

# The new run and its spare stage are the release's own rules, called with
# the run's variant, netlist and tile. The tile's layout and views are made
# by their own targets and taken as they are.
ECO3_BASE = $(FLOW_WORK)/results/asap7/nfa_cluster/eco3base
ECO3_BASE_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/eco3base
ECO3_RESULTS = $(FLOW_WORK)/results/asap7/nfa_cluster/eco3
ECO3_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/eco3
ECO3_SIGNOFF = $(BUILD)/signoff/nfa_cluster_eco3
ECO3_LEF_REFERENCE = $(FLOW_WORK)/results/asap7/nfa_cluster/base/lef/nfa_cluster.lef
ECO3_TILE_MADE = $(SPARES_TILE_RESULTS)/6_final.gds $(SPARES_TILE_VIEW_FILES)
ECO3_VARIABLES = CLUSTER_VARIANT=eco3base CLUSTER_NETLIST=$(ECO3_SYNTH)/nfa_cluster.v \
	CLUSTER_TILE_RESULTS=$(SPARES_TILE_RESULTS) CLUSTER_TILE_VIEWS=$(SPARES_TILE_VIEWS_DIR) \
	SPARES_CLUSTER_BASE=$(ECO3_BASE) SPARES_CLUSTER_VARIANT=eco3 SPARES_CLUSTER_SIGNOFF=$(ECO3_SIGNOFF) \
	SPARES_CLUSTER_LEF_REFERENCE=$(ECO3_LEF_REFERENCE)
ECO3_MAKE = $(MAKE) --no-print-directory $(ECO3_VARIABLES) $(addprefix -o ,$(ECO3_TILE_MADE))

flow-cluster-eco3base: $(ECO3_SYNTH)/nfa_cluster.v
	$(ECO3_MAKE) flow-cluster-check

flow-cluster-eco3base-final: $(ECO3_SYNTH)/nfa_cluster.v
	$(ECO3_MAKE) flow-cluster-check flow-cluster-final flow-cluster-routed-image

flow-cluster-eco3-final: flow-cluster-eco3base-final
	$(ECO3_MAKE) -o $(ECO3_BASE)/6_final.gds flow-cluster-spares-final

flow-cluster-eco3-signoff:
	signoff run signoff/nfa_cluster_eco3.toml -j $(FLOW_THREADS) --out $(ECO3_SIGNOFF)

flow-cluster-eco3-views:
	$(ECO3_MAKE) -o $(ECO3_BASE)/6_final.gds -o $(ECO3_RESULTS)/6_final.gds flow-cluster-spares-views

eco3-spare-reach:
	$(ECO3_MAKE) -o $(ECO3_BASE)/6_final.gds -o $(ECO3_RESULTS)/6_final.gds -o $(SPARES_TILE_RESULTS)/6_final.gds \
		SPARE_REACH_DIR=$(BUILD)/spare-reach-eco3 spare-reach

eco3-spare-reach-probe:
	$(ECO3_MAKE) -o $(ECO3_BASE)/6_final.gds -o $(ECO3_RESULTS)/6_final.gds -o $(SPARES_TILE_RESULTS)/6_final.gds \
		SPARE_REACH_DIR=$(BUILD)/spare-reach-eco3 spare-reach-probe

# hand-off of release 1.6: release 1.4's tile and the new top
ECO3_HAND_OFF = $(BUILD)/hand-off-eco3
ECO3_VIEWS_DIR = $(ECO3_RESULTS)/views
ECO3_VIEW_FILES = $(addprefix $(ECO3_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib nfa_cluster_fast.lib)

$(eval $(call readback_liberty_rule,$(ECO3_HAND_OFF)))

hand-off-eco3: HAND_OFF = $(ECO3_HAND_OFF)
hand-off-eco3: $(subst $(HAND_OFF)/,$(ECO3_HAND_OFF)/,$(READBACK_SEQ_FILES))
	$(call signoff_layout,$(SPARES_TILE_SIGNOFF),$(SPARES_TILE_RESULTS)/6_final.def)
	$(call signoff_layout,$(ECO3_SIGNOFF),$(ECO3_RESULTS)/6_final.def)
	$(call hand_off_level,nfa_tile,$(SPARES_TILE_RESULTS),$(SPARES_TILE_VIEWS_DIR),$(SPARES_TILE_SIGNOFF))
	$(call hand_off_level,nfa_cluster,$(ECO3_RESULTS),$(ECO3_VIEWS_DIR),$(ECO3_SIGNOFF))
	cd $(ECO3_HAND_OFF) && sha256sum nfa_tile/* nfa_cluster/* > SHA256SUMS
	ls -l $(ECO3_HAND_OFF)/nfa_tile $(ECO3_HAND_OFF)/nfa_cluster

# The project's own scripts on release 1.6: release 1.4's tile, the new top
# with its sign-off run, views and chain report, and ECO 3's sources.
ECO3_POWER_CASES_SCRIPT = $(BUILD)/eco3/src/scripts/power_cases.py

$(ECO3_POWER_CASES_SCRIPT): scripts/power_cases.py $(BUILD)/eco3/src/.applied
	mkdir -p $(@D)
	cp $< $@

ECO3_OWN_ARGS = CLUSTER_VARIANT=eco3base TILE_SIGNOFF=$(SPARES_TILE_SIGNOFF) CLUSTER_SIGNOFF=$(ECO3_SIGNOFF) \
	FLAT_VIEWS_DIR=$(SPARES_TILE_VIEWS_DIR) FLAT_DIR=$(BUILD)/flat-eco3 FLAT_FLOW_SPEF=$(abspath $(ECO3_RESULTS))/6_final.spef \
	CHECKS_DIR=$(BUILD)/checks-eco3 CHECK_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef CHECK_TILE_DEF=$(SPARES_TILE_RESULTS)/6_final.def \
	CHECK_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v CHECK_CLUSTER_DEF=$(ECO3_RESULTS)/6_final.def \
	CHECK_CLUSTER_NETLIST=$(ECO3_RESULTS)/6_final.v CHECK_GATED_ARGS="--spare-prefix spare_" \
	POWER_DIR=$(BUILD)/power-eco3 IR_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef POWER_CASES_SCRIPT=$(ECO3_POWER_CASES_SCRIPT) \
	POWER_BENCH="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_eco3.json"))["bench"]["files"]))')" \
	SIM_DIR=$(BUILD)/ownsims-eco3 SIM_RTL_DIR=$(BUILD)/eco3/src/rtl SIM_BENCH=$(BUILD)/eco3/src/tb/nfa_cluster_tb.sv \
	SCAN_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v SCAN_TILE_CHAINS=$(TILE_REPORTS)/scan_chains.rpt \
	SIM_CLUSTER_NETLIST=$(ECO3_RESULTS)/6_final.v SIM_CLUSTER_CHAINS=$(ECO3_BASE_REPORTS)/scan_chains.rpt \
	HAND_OFF=$(ECO3_HAND_OFF)

ECO3_OWN_TARGETS = $(ECO1_OWN_TARGETS) extraction-compare

.PHONY: $(addprefix eco3-,$(ECO3_OWN_TARGETS))
$(addprefix eco3-,$(ECO3_OWN_TARGETS)): eco3-%: $(BUILD)/eco3/src/.applied $(ECO3_POWER_CASES_SCRIPT)
	$(MAKE) --no-print-directory $(ECO3_OWN_ARGS) $*

# the top of release 1.6 with its spares, as committed in runs/
eco3-picture:
	$(PYTHON) scripts/spare_picture.py --def $(ECO3_RESULTS)/6_final.def --lef $(CELL_LEFS) \
		$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef $(MEMORY_LEFS) --width 1200 --mark 2 --out runs/nfa_cluster_eco3.png

# early sign-off of the new top's netlist: constraints at every mode and corner
.PHONY: early-cluster-eco3
ECO3_EARLY = $(SYNTH_DIR)/early-cluster-eco3
ECO3_EARLY_INPUTS = $(ECO3_SYNTH)/nfa_cluster.v signoff/nfa_cluster_eco3.toml signoff/nfa_cluster.limits.toml \
	design_eco3.json constraints/nfa_cluster.func.sdc constraints/nfa_cluster.shift.sdc $(ECO3_CLUSTER_RTL)

$(ECO3_EARLY).sha: FORCE $(ECO3_SYNTH)/nfa_cluster.v
	$(call content_stamp,$(ECO3_EARLY_INPUTS),signoff --version)

$(ECO3_EARLY).passed: $(ECO3_EARLY).sha
	rm -f $@
	signoff run signoff/nfa_cluster_eco3.toml --early $(ECO3_SYNTH)/nfa_cluster.v --out $(ECO3_EARLY)
	cp $< $@

early-cluster-eco3: $(ECO3_EARLY).passed
