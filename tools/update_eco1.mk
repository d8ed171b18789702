# ECO 1 on release 1.2's layouts: the patched RTL is synthesized by the
# release's script, the routed tile takes on that netlist in laypnr, and the
# top, whose database stays as released, takes the tile's new GDS and views.
.PHONY: synth-tile-eco1 flow-tile-eco1 flow-tile-eco1-final flow-tile-eco1-views flow-tile-eco1-signoff \
	flow-cluster-eco1-final flow-cluster-eco1-signoff

ECO1_TILE_RTL = $(call design_files,designs/nfa_tile_eco1.json)
ECO1_SYNTH = $(SYNTH_DIR)/nfa_tile_eco1
ECO1_SYNTH_INPUTS = tools/synth.tcl constraints/nfa_tile.func.sdc /opt/signoff/sdc.tcl designs/nfa_tile_eco1.json

# the patched sources are made by the ECO's own rules before their hash is taken
$(ECO1_TILE_RTL): $(BUILD)/eco1/src/.applied ;

$(ECO1_SYNTH)/inputs.sha: FORCE $(ECO1_TILE_RTL)
	$(call content_stamp,$(ECO1_SYNTH_INPUTS) $(ECO1_TILE_RTL),gatesyn --version)

$(ECO1_SYNTH)/nfa_tile.v: $(ECO1_SYNTH)/inputs.sha
	printf '%s\n' $(ECO1_TILE_RTL) > $(ECO1_SYNTH)/files.txt
	rm -rf $(ECO1_SYNTH)/stages
	gatesyn tools/synth.tcl nfa_tile $(ECO1_SYNTH) constraints/nfa_tile.func.sdc $(SYNTH_THREADS) \
		$(ECO1_SYNTH)/files.txt > $(ECO1_SYNTH)/synth.log 2>&1 || { tail -n 20 $(ECO1_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040" $(ECO1_SYNTH)/synth.log

synth-tile-eco1: $(ECO1_SYNTH)/nfa_tile.v

# tile
ECO1_TILE_RESULTS = $(FLOW_WORK)/results/asap7/nfa_tile/eco1
ECO1_TILE_REPORTS = $(FLOW_WORK)/reports/asap7/nfa_tile/eco1
ECO1_TILE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(TILE_FLOORPLAN)) FLOW_VARIANT=eco1 \
	TILE_SDC_PATH=$(abspath $(TILE_SDC))
ECO1_TILE_SIGNOFF = $(BUILD)/signoff/nfa_tile_eco1

# The release's netlist lends the new one its scan chains, so that the
# registers keep their scan cells and the chains their order.
$(ECO1_TILE_RESULTS)/eco_netlist.v: $(ECO1_SYNTH)/nfa_tile.v $(TILE_RESULTS)/6_final.gds scripts/eco_netlist.py
	mkdir -p $(@D)
	$(PYTHON) scripts/eco_netlist.py --layout $(TILE_RESULTS)/6_final.v --netlist $< --prefix eco1_ --out $@

# The registers whose next state the change alters: the match ID's group
# member in each group, and bits 23:16 of the FIFO entries and the output.
ECO1_REGISTERS = u_accept_reduce.reduce_lowest[* $(foreach bit,16 17 18 19 20 21 22 23, \
	u_accept_reduce.g_entry[*].stored[$(bit)]* u_accept_reduce.res_data[$(bit)]*)

# Every removed cell must lie in the release's fan-in of those registers, and
# the tile's ECO configuration must list exactly those cells.
$(ECO1_TILE_RESULTS)/5_route.odb: $(ECO1_TILE_RESULTS)/eco_netlist.v tools/eco_layout.tcl scripts/eco_cones.py \
		scripts/eco_except.py signoff/nfa_tile_eco1.toml
	rm -f $(ECO1_TILE_RESULTS)/5_route.* $(ECO1_TILE_RESULTS)/6_*
	set -o pipefail; $(ECO1_TILE_ORFS) run RUN_SCRIPT=$(abspath tools/eco_layout.tcl) RUN_LOG_NAME_STEM=5_eco \
		ECO_BASE_DB=$(abspath $(TILE_RESULTS))/6_final.odb ECO_SDC=$(abspath $(TILE_RESULTS))/6_final.sdc \
		ECO_NETLIST=$(abspath $<) ECO_OUT=$(abspath $(ECO1_TILE_RESULTS)) ECO_REPORTS=$(abspath $(ECO1_TILE_REPORTS)) \
		| grep -E "^eco_layout|ECO-00|RSZ-00(34|38)"
	$(PYTHON) scripts/eco_cones.py --release $(TILE_RESULTS)/6_final.v --patched $(ECO1_SYNTH)/nfa_tile.v \
		--registers $(foreach register,$(ECO1_REGISTERS),'$(register)') --removed $(ECO1_TILE_REPORTS)/cells_removed.txt \
		--out $(ECO1_TILE_REPORTS)/cones.txt || { rm -f $@; exit 1; }
	$(PYTHON) scripts/eco_except.py --removed $(ECO1_TILE_REPORTS)/cells_removed.txt --config signoff/nfa_tile_eco1.toml \
		|| { rm -f $@; exit 1; }

$(ECO1_TILE_RESULTS)/6_final.gds: $(ECO1_TILE_RESULTS)/5_route.odb
	rm -f $(ECO1_TILE_RESULTS)/6_*
	$(ECO1_TILE_ORFS) -o $(abspath $<) -o $(abspath $(ECO1_TILE_RESULTS))/5_route.sdc finish

flow-tile-eco1: $(ECO1_TILE_RESULTS)/5_route.odb

flow-tile-eco1-final: $(ECO1_TILE_RESULTS)/6_final.gds

flow-tile-eco1-signoff: $(ECO1_TILE_RESULTS)/6_final.gds
	signoff run signoff/nfa_tile_eco1.toml -j $(FLOW_THREADS) --out $(ECO1_TILE_SIGNOFF)

# The ECO'd tile against release 1.2's, register by register: only the data
# pins of the listed registers may differ, and each of them must. The final
# stage writes each netlist with its GDS.
.PHONY: eco1-scope
ECO1_SCOPE_LIST ?= eco/eco1_scope.txt
ECO1_SCOPE_RELEASE ?= $(TILE_RESULTS)/6_final.v
ECO1_SCOPE_ECO ?= $(ECO1_TILE_RESULTS)/6_final.v
ECO1_SCOPE_DIR ?= $(BUILD)/eco1-scope
ECO1_SCOPE_WALL ?= 600

eco1-scope: $(ECO1_SCOPE_RELEASE:.v=.gds) $(ECO1_SCOPE_ECO:.v=.gds) tools/eco_scope.sh scripts/eco_scope_list.py $(ECO1_SCOPE_LIST)
	EQ_THREADS=$(EQ_THREADS) EQ_WALL=$(ECO1_SCOPE_WALL) tools/eco_scope.sh $(ECO1_SCOPE_RELEASE) $(ECO1_SCOPE_ECO) \
		$(ECO1_SCOPE_LIST) $(ECO1_SCOPE_DIR)
	$(PYTHON) scripts/eco_scope_list.py --release $(ECO1_SCOPE_RELEASE) --eco $(ECO1_SCOPE_ECO) \
		--registers $(foreach register,$(ECO1_REGISTERS),'$(register)') --check $(ECO1_SCOPE_LIST)

# writes the list from the register names above; eco1-scope checks it
.PHONY: eco1-scope-list
eco1-scope-list: $(ECO1_SCOPE_RELEASE:.v=.gds) $(ECO1_SCOPE_ECO:.v=.gds)
	$(PYTHON) scripts/eco_scope_list.py --release $(ECO1_SCOPE_RELEASE) --eco $(ECO1_SCOPE_ECO) \
		--registers $(foreach register,$(ECO1_REGISTERS),'$(register)') --write $(ECO1_SCOPE_LIST)

# the tile's views from the ECO'd layout and its sign-off parasitics, as the
# release's were written
ECO1_TILE_VIEWS_DIR = $(ECO1_TILE_RESULTS)/views
ECO1_TILE_VIEW_FILES = $(addprefix $(ECO1_TILE_VIEWS_DIR)/,nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib)

$(ECO1_TILE_VIEW_FILES) &: $(ECO1_TILE_RESULTS)/6_final.gds flow/hand_off/write_views.tcl $(wildcard $(ECO1_TILE_SIGNOFF)/report.json)
	$(call signoff_layout,$(ECO1_TILE_SIGNOFF),$(ECO1_TILE_RESULTS)/6_final.def)
	for view in slow:SS typical:TT fast:FF; do \
		IFS=: read corner spef <<< "$$view"; \
		$(ECO1_TILE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO1_TILE_VIEWS_DIR)) VIEW_DB=$(abspath $(ECO1_TILE_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(ECO1_TILE_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(ECO1_TILE_SIGNOFF))/parasitics/$$spef.spef \
			|| exit 1; \
	done
	cmp $(TILE_VIEWS_DIR)/nfa_tile.lef $(ECO1_TILE_VIEWS_DIR)/nfa_tile.lef

flow-tile-eco1-views: $(ECO1_TILE_VIEW_FILES)

# The top's routed database is the release's own. Its final stage runs again
# only to merge the tile's new GDS, and its DEF must come out byte for byte
# as released.
ECO1_CLUSTER_RESULTS = $(FLOW_WORK)/results/asap7/nfa_cluster/eco1
ECO1_CLUSTER_SIGNOFF = $(BUILD)/signoff/nfa_cluster_eco1
ECO1_CLUSTER_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(CLUSTER_FLOORPLAN)) FLOW_VARIANT=eco1 \
	TILE_VIEWS=$(abspath $(ECO1_TILE_VIEWS_DIR)) TILE_GDS=$(abspath $(ECO1_TILE_RESULTS))/6_final.gds \
	CLUSTER_SDC_PATH=$(abspath $(CLUSTER_SDC))

$(ECO1_CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/6_final.gds $(ECO1_TILE_RESULTS)/6_final.gds $(ECO1_TILE_VIEW_FILES)
	rm -rf $(ECO1_CLUSTER_RESULTS)
	mkdir -p $(@D)
	cp $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_RESULTS)/5_route.sdc $(ECO1_CLUSTER_RESULTS)/
	$(ECO1_CLUSTER_ORFS) -o $(abspath $(ECO1_CLUSTER_RESULTS))/5_route.odb -o $(abspath $(ECO1_CLUSTER_RESULTS))/5_route.sdc finish
	cmp $(CLUSTER_RESULTS)/6_final.def $(ECO1_CLUSTER_RESULTS)/6_final.def

flow-cluster-eco1-final: $(ECO1_CLUSTER_RESULTS)/6_final.gds

flow-cluster-eco1-signoff: $(ECO1_CLUSTER_RESULTS)/6_final.gds
	signoff run signoff/nfa_cluster_eco1.toml -j $(FLOW_THREADS) --out $(ECO1_CLUSTER_SIGNOFF)

# the top's views with the ECO'd tile's, from the top's ECO sign-off parasitics
ECO1_CLUSTER_VIEWS_DIR = $(ECO1_CLUSTER_RESULTS)/views
ECO1_CLUSTER_VIEW_FILES = $(addprefix $(ECO1_CLUSTER_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib \
	nfa_cluster_fast.lib)

$(ECO1_CLUSTER_VIEW_FILES) &: $(ECO1_CLUSTER_RESULTS)/6_final.gds flow/hand_off/write_cluster_views.tcl \
		$(wildcard $(ECO1_CLUSTER_SIGNOFF)/report.json)
	$(call signoff_layout,$(ECO1_CLUSTER_SIGNOFF),$(ECO1_CLUSTER_RESULTS)/6_final.def)
	for view in slow:SS:nfa_tile.lib typical:TT:nfa_tile_typical.lib fast:FF:nfa_tile_fast.lib; do \
		IFS=: read corner spef tile <<< "$$view"; \
		$(ECO1_CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_cluster_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(ECO1_CLUSTER_VIEWS_DIR)) VIEW_DB=$(abspath $(ECO1_CLUSTER_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(ECO1_CLUSTER_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(ECO1_CLUSTER_SIGNOFF))/parasitics/$$spef.spef \
			VIEW_MACRO_LIBS="$(abspath $(ECO1_TILE_VIEWS_DIR))/$$tile $(MEMORY_LIBS)" || exit 1; \
	done
	cmp $(CLUSTER_VIEWS_DIR)/nfa_cluster.lef $(ECO1_CLUSTER_VIEWS_DIR)/nfa_cluster.lef

# hand-off of both levels from the ECO'd layouts, beside the release's
.PHONY: hand-off-eco1
ECO1_HAND_OFF = $(BUILD)/hand-off-eco1

$(eval $(call readback_liberty_rule,$(ECO1_HAND_OFF)))

hand-off-eco1: HAND_OFF = $(ECO1_HAND_OFF)
hand-off-eco1: $(ECO1_TILE_VIEW_FILES) $(ECO1_CLUSTER_VIEW_FILES) $(subst $(HAND_OFF)/,$(ECO1_HAND_OFF)/,$(READBACK_SEQ_FILES))
	$(call signoff_layout,$(ECO1_TILE_SIGNOFF),$(ECO1_TILE_RESULTS)/6_final.def)
	$(call signoff_layout,$(ECO1_CLUSTER_SIGNOFF),$(ECO1_CLUSTER_RESULTS)/6_final.def)
	$(call hand_off_level,nfa_tile,$(ECO1_TILE_RESULTS),$(ECO1_TILE_VIEWS_DIR),$(ECO1_TILE_SIGNOFF))
	$(call hand_off_level,nfa_cluster,$(ECO1_CLUSTER_RESULTS),$(ECO1_CLUSTER_VIEWS_DIR),$(ECO1_CLUSTER_SIGNOFF))
	cd $(ECO1_HAND_OFF) && sha256sum nfa_tile/* nfa_cluster/* > SHA256SUMS
	ls -l $(ECO1_HAND_OFF)/nfa_tile $(ECO1_HAND_OFF)/nfa_cluster

# The power cases come from the reference model beside the script, so the
# ECO's copy of the script reads the patched model.
ECO1_POWER_CASES_SCRIPT = $(BUILD)/eco1/src/scripts/power_cases.py

$(ECO1_POWER_CASES_SCRIPT): scripts/power_cases.py $(BUILD)/eco1/src/.applied
	mkdir -p $(@D)
	cp $< $@

# The project's own scripts on the ECO'd design: the same targets, pointed at
# the ECO's layouts, sign-off runs, views, patched sources and folders of
# their own. The chains and the top's layout are the release's.
ECO1_OWN_ARGS = TILE_SIGNOFF=$(ECO1_TILE_SIGNOFF) CLUSTER_SIGNOFF=$(ECO1_CLUSTER_SIGNOFF) \
	FLAT_VIEWS_DIR=$(ECO1_TILE_VIEWS_DIR) FLAT_DIR=$(BUILD)/flat-eco1 FLAT_FLOW_SPEF=$(abspath $(ECO1_CLUSTER_RESULTS))/6_final.spef \
	CHECKS_DIR=$(BUILD)/checks-eco1 CHECK_TILE_LEF=$(ECO1_TILE_VIEWS_DIR)/nfa_tile.lef CHECK_TILE_DEF=$(ECO1_TILE_RESULTS)/6_final.def CHECK_TILE_NETLIST=$(ECO1_TILE_RESULTS)/6_final.v \
	CHECK_CLUSTER_DEF=$(ECO1_CLUSTER_RESULTS)/6_final.def CHECK_CLUSTER_NETLIST=$(ECO1_CLUSTER_RESULTS)/6_final.v \
	POWER_DIR=$(BUILD)/power-eco1 IR_TILE_LEF=$(ECO1_TILE_VIEWS_DIR)/nfa_tile.lef POWER_CASES_SCRIPT=$(ECO1_POWER_CASES_SCRIPT) \
	POWER_BENCH="$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_eco1.json"))["bench"]["files"]))')" \
	SIM_DIR=$(BUILD)/ownsims-eco1 SIM_RTL_DIR=$(BUILD)/eco1/src/rtl SIM_BENCH=$(BUILD)/eco1/src/tb/nfa_cluster_tb.sv \
	SCAN_TILE_NETLIST=$(ECO1_TILE_RESULTS)/6_final.v SCAN_TILE_CHAINS=$(TILE_REPORTS)/scan_chains.rpt \
	SIM_CLUSTER_NETLIST=$(ECO1_CLUSTER_RESULTS)/6_final.v SIM_CLUSTER_CHAINS=$(CLUSTER_REPORTS)/scan_chains.rpt \
	HAND_OFF=$(ECO1_HAND_OFF)

ECO1_OWN_TARGETS = flat-timing flat-timing-flow-extraction flat-clock flat-clock-fast flat-clock-flow-extraction \
	flat-clock-flow-extraction-fast layout-checks power-report ir-report sim-reset-x sim-scan-tile sim-scan-cluster \
	sim-bist-cluster hand-off-readback

.PHONY: $(addprefix eco1-,$(ECO1_OWN_TARGETS))
$(addprefix eco1-,$(ECO1_OWN_TARGETS)): eco1-%: $(BUILD)/eco1/src/.applied $(ECO1_POWER_CASES_SCRIPT)
	$(MAKE) --no-print-directory $(ECO1_OWN_ARGS) $*
