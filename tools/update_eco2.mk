# ECO 2 on release 1.4's routed top, in metal alone (release 1.5): the patch
# of eco/eco2/patch.json is bound to the top's spare cells, and the router
# wires it on M2 to M4 while M5 and every layer above stay as they are. The
# tile is release 1.4's.
.PHONY: synth-cluster-eco2 eco2-plan flow-cluster-eco2 flow-cluster-eco2-final flow-cluster-eco2-signoff flow-cluster-eco2-views

ECO2_PATCH = eco/eco2/patch.json
ECO2_BASE = $(FLOW_WORK)/results/asap7/nfa_cluster/spares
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

# the kit's max_transition at SS, for the new wires beyond the reach
ECO2_SLEW_LIMIT_PS = 320
ECO2_HELD_LAYERS = V4 M5 V5 M6 V6 M7 V7 M8 V8 M9 V9 Pad

$(ECO2_REPORTS)/points.json: $(ECO2_BASE)/6_final.gds $(ECO2_PATCH) scripts/eco_points.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_points.py --netlist $(ECO2_BASE)/6_final.v --liberty $(ECO2_LIBERTY) \
		--points $(ECO2_PATCH) --out $@

$(ECO2_REPORTS)/plan.tcl $(ECO2_REPORTS)/plan.txt &: $(ECO2_REPORTS)/points.json scripts/eco_plan.py
	$(PYTHON) scripts/eco_plan.py --def $(ECO2_BASE)/6_final.def --netlist $(ECO2_BASE)/6_final.v \
		--patch $(ECO2_PATCH) --points $< --reach $(SPARE_REACH_UM) --held-level 5 \
		--out $(ECO2_REPORTS)/plan.tcl --report $(ECO2_REPORTS)/plan.txt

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
		ECO_PLAN=$(abspath $(ECO2_REPORTS))/plan.tcl ECO_SLEW_LIMIT=$(ECO2_SLEW_LIMIT_PS) ECO_REPORT=$(abspath $@)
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
