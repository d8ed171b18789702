# ECO 2 on release 1.4's routed top, in metal alone (release 1.5): the patch
# of eco/eco2/patch.json is bound to the top's spare cells, and the router
# wires it on M2 to M4 while M5 and every layer above stay as they are. The
# tile is release 1.4's.
.PHONY: synth-cluster-eco2 eco2-plan flow-cluster-eco2 flow-cluster-eco2-final flow-cluster-eco2-signoff flow-cluster-eco2-views

ECO2_PATCH = eco/eco2/patch.json
ECO2_BASE = $(FLOW_WORK)/results/asap7/nfa_cluster/spares
ECO2_TILE_VIEW_FILES = $(addprefix $(FLOW_WORK)/results/asap7/nfa_tile/spares/views/,nfa_tile.lef nfa_tile.lib \
	nfa_tile_typical.lib nfa_tile_fast.lib)
ECO2_RESULTS = $(FLOW_WORK)/results/asap7/nfa_cluster/eco2
ECO2_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_cluster/eco2
ECO2_SIGNOFF = $(BUILD)/signoff/nfa_cluster_eco2
ECO2_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(CLUSTER_FLOORPLAN)) FLOW_VARIANT=eco2 \
	TILE_VIEWS=$(abspath $(SPARES_TILE_VIEWS_DIR)) TILE_GDS=$(abspath $(SPARES_TILE_RESULTS))/6_final.gds \
	CLUSTER_SDC_PATH=$(abspath $(CLUSTER_SDC))
ECO2_LIBERTY = '$(ASAP7_NLDM)/asap7sc7p5t_*_SS_nldm_2*.lib*'

# The patched RTL is synthesized by the release's script. Its netlist is
# what the sign-off's equivalence compares the ECO'd layout with; the layout
# itself is built from the spares, not from this netlist.
ECO2_CLUSTER_RTL = $(call design_files,design_eco2.json)
ECO2_SYNTH = $(SYNTH_DIR)/nfa_cluster_eco2
ECO2_SYNTH_INPUTS = tools/synth.tcl constraints/nfa_cluster.func.sdc /opt/signoff/sdc.tcl design_eco2.json

$(ECO2_CLUSTER_RTL): $(BUILD)/eco2/src/.applied ;

$(ECO2_SYNTH)/inputs.sha: FORCE $(ECO2_CLUSTER_RTL)
	$(call content_stamp,$(ECO2_SYNTH_INPUTS) $(ECO2_CLUSTER_RTL),gatesyn --version)

$(ECO2_SYNTH)/nfa_cluster.v: $(ECO2_SYNTH)/inputs.sha
	printf '%s\n' $(ECO2_CLUSTER_RTL) > $(ECO2_SYNTH)/files.txt
	rm -rf $(ECO2_SYNTH)/stages
	gatesyn tools/synth.tcl nfa_cluster $(ECO2_SYNTH) constraints/nfa_cluster.func.sdc $(SYNTH_THREADS) \
		$(ECO2_SYNTH)/files.txt nfa_tile > $(ECO2_SYNTH)/synth.log 2>&1 || { tail -n 20 $(ECO2_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO2_SYNTH)/synth.log

synth-cluster-eco2: $(ECO2_SYNTH)/nfa_cluster.v

# the change keeps M5 and up, with V4, which lands on M5
ECO2_HELD_LAYER = M5
ECO2_ROUTE_LAYERS = M2-M4

# the kit's max_transition at SS, for the new wires
ECO2_SLEW_LIMIT_PS = 320
ECO2_HELD_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

$(ECO2_REPORTS)/points.json: $(ECO2_BASE)/6_final.gds $(ECO2_PATCH) scripts/eco_points.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_points.py --netlist $(ECO2_BASE)/6_final.v --liberty $(ECO2_LIBERTY) \
		--points $(ECO2_PATCH) --out $@

$(ECO2_REPORTS)/plan.tcl $(ECO2_REPORTS)/plan.txt $(ECO2_REPORTS)/spares_in_use.txt &: $(ECO2_REPORTS)/points.json \
		scripts/eco_plan.py
	$(PYTHON) scripts/eco_plan.py --def $(ECO2_BASE)/6_final.def --netlist $(ECO2_BASE)/6_final.v \
		--patch $(ECO2_PATCH) --points $< --reach $(SPARE_REACH_UM) --held-level 5 \
		--out $(ECO2_REPORTS)/plan.tcl --report $(ECO2_REPORTS)/plan.txt --in-use $(ECO2_REPORTS)/spares_in_use.txt

eco2-plan: $(ECO2_REPORTS)/plan.tcl

$(ECO2_RESULTS)/5_route.odb: $(ECO2_REPORTS)/plan.tcl flow/eco2/eco2_layout.tcl
	rm -rf $(ECO2_RESULTS)
	mkdir -p $(ECO2_RESULTS)
	set -o pipefail; $(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2/eco2_layout.tcl) RUN_LOG_NAME_STEM=5_eco2 \
		ECO_BASE_DB=$(abspath $(ECO2_BASE))/6_final.odb ECO_SDC=$(abspath $(ECO2_BASE))/6_final.sdc \
		ECO_PLAN=$(abspath $<) ECO_HELD_LAYER=$(ECO2_HELD_LAYER) ECO_ROUTE_LAYERS=$(ECO2_ROUTE_LAYERS) \
		ECO_OUT=$(abspath $(ECO2_RESULTS)) ECO_REPORTS=$(abspath $(ECO2_REPORTS)) | grep -E "DRT-0199|DRT-9905|FLW-"

$(ECO2_RESULTS)/6_final.gds: $(ECO2_RESULTS)/5_route.odb
	rm -f $(ECO2_RESULTS)/6_*
	$(ECO2_ORFS) -o $(abspath $<) -o $(abspath $(ECO2_RESULTS))/5_route.sdc finish

# the mask list, and the held layers checked
$(ECO2_REPORTS)/layers.txt: $(ECO2_RESULTS)/6_final.gds scripts/eco_layers.py
	$(PYTHON) scripts/eco_layers.py --start $(ECO2_BASE)/6_final.def --final $(ECO2_RESULTS)/6_final.def \
		--held $(ECO2_HELD_LAYERS) --out $@

# both modes timed on the flow's extraction
$(ECO2_REPORTS)/timing_%.txt: $(ECO2_RESULTS)/6_final.gds flow/eco2/eco2_report.tcl
	$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/eco2/eco2_report.tcl) RUN_LOG_NAME_STEM=6_eco2_timing_$* \
		ECO_DB=$(abspath $(ECO2_RESULTS))/6_final.odb ECO_MODE=$* ECO_MODE_SDC=$(abspath constraints/nfa_cluster.$*.sdc) \
		ECO_PLAN=$(abspath $(ECO2_REPORTS))/plan.tcl ECO_WIRES=$(abspath $(ECO2_REPORTS))/wires.txt \
		ECO_REACH=$(SPARE_REACH_UM) ECO_SLEW_LIMIT=$(ECO2_SLEW_LIMIT_PS) ECO_REPORT=$(abspath $@)
	cat $@

flow-cluster-eco2: $(ECO2_RESULTS)/5_route.odb

flow-cluster-eco2-final: $(ECO2_RESULTS)/6_final.gds $(ECO2_REPORTS)/layers.txt $(ECO2_REPORTS)/timing_func.txt \
	$(ECO2_REPORTS)/timing_shift.txt

flow-cluster-eco2-signoff: $(ECO2_RESULTS)/6_final.gds
	signoff run signoff/nfa_cluster_eco2.toml -j $(FLOW_THREADS) --out $(ECO2_SIGNOFF)

# Scope proof: the ECO'd top against release 1.4's, register by register,
# differs only at the flag's spare flop and the response bit that reads it.
.PHONY: eco2-scope eco2-scope-list eco2-scope-probe
ECO2_SCOPE_LIST = eco/eco2_scope.txt
ECO2_SCOPE_DIR = $(BUILD)/eco2-scope
ECO2_SCOPE_WALL = 1200
ECO2_SCOPE_ARGS = EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(ECO2_SCOPE_WALL) EQ_TOP=nfa_cluster EQ_CLOCKS="core_clk ring_clk" \
	EQ_MACRO_LIBS="$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lib $(ASAP7_NLDM)/fakeram7_256x256.lib $(ASAP7_NLDM)/fakeram_256x128.lib"
ECO2_SCOPE_REGISTERS = 'u_cfg_ctrl.rsp_rdata[16]$$*' "$$(sed -n 's/^set eco_flop //p' $(ECO2_REPORTS)/plan.tcl)"
ECO2_SCOPE_CLOCKS = "$$(sed -n 's/^set eco_flop //p' $(ECO2_REPORTS)/plan.tcl)=core_clk"

eco2-scope: $(ECO2_RESULTS)/6_final.gds tools/eco_scope.sh scripts/eco_scope_list.py $(ECO2_SCOPE_LIST)
	$(ECO2_SCOPE_ARGS) tools/eco_scope.sh $(ECO2_BASE)/6_final.v $(ECO2_RESULTS)/6_final.v $(ECO2_SCOPE_LIST) $(ECO2_SCOPE_DIR)
	$(PYTHON) scripts/eco_scope_list.py --release $(ECO2_BASE)/6_final.v --eco $(ECO2_RESULTS)/6_final.v \
		--registers $(ECO2_SCOPE_REGISTERS) --clocks $(ECO2_SCOPE_CLOCKS) --check $(ECO2_SCOPE_LIST)

eco2-scope-list: $(ECO2_RESULTS)/6_final.gds
	$(PYTHON) scripts/eco_scope_list.py --release $(ECO2_BASE)/6_final.v --eco $(ECO2_RESULTS)/6_final.v \
		--registers $(ECO2_SCOPE_REGISTERS) --clocks $(ECO2_SCOPE_CLOCKS) --write $(ECO2_SCOPE_LIST)

# the proof must fail with the response bit left off the list
eco2-scope-probe: $(ECO2_RESULTS)/6_final.gds tools/eco_scope.sh $(ECO2_SCOPE_LIST)
	mkdir -p $(ECO2_SCOPE_DIR)-probe
	grep -v 'rsp_rdata\[16\]' $(ECO2_SCOPE_LIST) > $(ECO2_SCOPE_DIR)-probe.txt
	if $(ECO2_SCOPE_ARGS) tools/eco_scope.sh $(ECO2_BASE)/6_final.v $(ECO2_RESULTS)/6_final.v $(ECO2_SCOPE_DIR)-probe.txt \
		$(ECO2_SCOPE_DIR)-probe; then echo "eco2-scope-probe: the proof passed without the response bit listed"; exit 1; fi
	echo "eco2-scope-probe: the proof fails without the response bit listed, as it must"

# the start's chain report with the spare flop stitched in
$(ECO2_REPORTS)/scan_chains.rpt: $(ECO2_REPORTS)/plan.tcl scripts/eco_chains.py
	set -- $$(sed -n 's/^set eco_chain {\(.*\)}$$/\1/p' $<); \
	$(PYTHON) scripts/eco_chains.py --report $(CLUSTER_REPORTS)/scan_chains.rpt --after "$$1" --spare "$$2" --before "$$3" --out $@

# views of the ECO'd top from its layout and sign-off parasitics, as release
# 1.4's were written; the tile is release 1.4's
ECO2_VIEWS_DIR = $(ECO2_RESULTS)/views
ECO2_VIEW_FILES = $(addprefix $(ECO2_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib nfa_cluster_fast.lib)

$(ECO2_VIEW_FILES) &: $(ECO2_RESULTS)/6_final.gds flow/hand_off/write_cluster_views.tcl $(wildcard $(ECO2_SIGNOFF)/report.json)
	$(call signoff_layout,$(ECO2_SIGNOFF),$(ECO2_RESULTS)/6_final.def)
	for view in slow:SS:nfa_tile.lib typical:TT:nfa_tile_typical.lib fast:FF:nfa_tile_fast.lib; do \
		IFS=: read corner spef tile <<< "$$view"; \
		$(ECO2_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_cluster_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO2_VIEWS_DIR)) VIEW_DB=$(abspath $(ECO2_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(ECO2_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(ECO2_SIGNOFF))/parasitics/$$spef.spef \
			VIEW_MACRO_LIBS="$(abspath $(SPARES_TILE_VIEWS_DIR))/$$tile $(MEMORY_LIBS)" || exit 1; \
	done
	cmp $(CLUSTER_VIEWS_DIR)/nfa_cluster.lef $(ECO2_VIEWS_DIR)/nfa_cluster.lef

flow-cluster-eco2-views: $(ECO2_VIEW_FILES)

# hand-off of release 1.5: release 1.4's tile and the ECO'd top
.PHONY: hand-off-eco2
ECO2_HAND_OFF = $(BUILD)/hand-off-eco2

$(eval $(call readback_liberty_rule,$(ECO2_HAND_OFF)))

hand-off-eco2: HAND_OFF = $(ECO2_HAND_OFF)
hand-off-eco2: $(ECO2_TILE_VIEW_FILES) $(ECO2_VIEW_FILES) $(subst $(HAND_OFF)/,$(ECO2_HAND_OFF)/,$(READBACK_SEQ_FILES))
	$(call signoff_layout,$(SPARES_TILE_SIGNOFF),$(SPARES_TILE_RESULTS)/6_final.def)
	$(call signoff_layout,$(ECO2_SIGNOFF),$(ECO2_RESULTS)/6_final.def)
	$(call hand_off_level,nfa_tile,$(SPARES_TILE_RESULTS),$(SPARES_TILE_VIEWS_DIR),$(SPARES_TILE_SIGNOFF))
	$(call hand_off_level,nfa_cluster,$(ECO2_RESULTS),$(ECO2_VIEWS_DIR),$(ECO2_SIGNOFF))
	cd $(ECO2_HAND_OFF) && sha256sum nfa_tile/* nfa_cluster/* > SHA256SUMS
	ls -l $(ECO2_HAND_OFF)/nfa_tile $(ECO2_HAND_OFF)/nfa_cluster

# The project's own scripts on the ECO 2 design: release 1.4's tile, the
# ECO'd top with its sign-off run, views and chain report, and the patched
# sources of ECO 2.
ECO2_POWER_CASES_SCRIPT = $(BUILD)/eco2/src/scripts/power_cases.py

$(ECO2_POWER_CASES_SCRIPT): scripts/power_cases.py $(BUILD)/eco2/src/.applied
	mkdir -p $(@D)
	cp $< $@

ECO2_OWN_ARGS = TILE_SIGNOFF=$(SPARES_TILE_SIGNOFF) CLUSTER_SIGNOFF=$(ECO2_SIGNOFF) \
	FLAT_VIEWS_DIR=$(SPARES_TILE_VIEWS_DIR) FLAT_DIR=$(BUILD)/flat-eco2 FLAT_FLOW_SPEF=$(abspath $(ECO2_RESULTS))/6_final.spef \
	CHECKS_DIR=$(BUILD)/checks-eco2 CHECK_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef CHECK_TILE_DEF=$(SPARES_TILE_RESULTS)/6_final.def \
	CHECK_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v CHECK_CLUSTER_DEF=$(ECO2_RESULTS)/6_final.def \
	CHECK_CLUSTER_NETLIST=$(ECO2_RESULTS)/6_final.v CHECK_GATED_ARGS="--spare-prefix spare_ --in-use $(ECO2_REPORTS)/spares_in_use.txt" \
	POWER_DIR=$(BUILD)/power-eco2 IR_TILE_LEF=$(SPARES_TILE_VIEWS_DIR)/nfa_tile.lef POWER_CASES_SCRIPT=$(ECO2_POWER_CASES_SCRIPT) \
	POWER_BENCH="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_eco2.json"))["bench"]["files"]))')" \
	SIM_DIR=$(BUILD)/ownsims-eco2 SIM_RTL_DIR=$(BUILD)/eco2/src/rtl SIM_BENCH=$(BUILD)/eco2/src/tb/nfa_cluster_tb.sv \
	SCAN_TILE_NETLIST=$(SPARES_TILE_RESULTS)/6_final.v SCAN_TILE_CHAINS=$(TILE_REPORTS)/scan_chains.rpt \
	SIM_CLUSTER_NETLIST=$(ECO2_RESULTS)/6_final.v SIM_CLUSTER_CHAINS=$(ECO2_REPORTS)/scan_chains.rpt \
	HAND_OFF=$(ECO2_HAND_OFF)

ECO2_OWN_TARGETS = $(ECO1_OWN_TARGETS)

.PHONY: $(addprefix eco2-,$(ECO2_OWN_TARGETS))
$(addprefix eco2-,$(ECO2_OWN_TARGETS)): eco2-%: $(BUILD)/eco2/src/.applied $(ECO2_POWER_CASES_SCRIPT) \
		$(ECO2_REPORTS)/scan_chains.rpt $(ECO2_REPORTS)/spares_in_use.txt
	$(MAKE) --no-print-directory $(ECO2_OWN_ARGS) $*

# the top of release 1.5 with its spares, those in service apart, as committed in runs/
.PHONY: eco2-picture
eco2-picture: $(ECO2_RESULTS)/6_final.gds $(ECO2_REPORTS)/spares_in_use.txt scripts/spare_picture.py
	$(PYTHON) scripts/spare_picture.py --def $(ECO2_RESULTS)/6_final.def --lef $(CELL_LEFS) \
		$(dir $(word 1,$(ECO2_TILE_VIEW_FILES)))nfa_tile.lef $(MEMORY_LEFS) --width 1200 --mark 2 \
		--in-use $(ECO2_REPORTS)/spares_in_use.txt --out runs/nfa_cluster_eco2.png
