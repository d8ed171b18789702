# synthesis, equivalence and early sign-off on the team's tools
BUILD ?= build
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SYNTH_THREADS ?= 8
EQ_THREADS ?= 4
export ASAP7_LIB_DIR ?= $(FLOW_HOME)/platforms/asap7/lib/NLDM

SYNTH_DIR = $(BUILD)/synth
EQ_DIR = $(BUILD)/eq
design_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# A stamp holds the hash of a stage's inputs and is rewritten only when that
# hash changes, so a stage is redone on new content and never on a new date.
define content_stamp
	@mkdir -p $(@D)
	@{ $(2); sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: synth-tile synth-cluster eq-tile early-tile early-cluster FORCE
FORCE:

# engine tile
TILE_RTL := $(call design_files,designs/nfa_tile.json)
TILE_SYNTH = $(SYNTH_DIR)/nfa_tile
TILE_SYNTH_INPUTS = tools/synth.tcl constraints/nfa_tile.func.sdc /opt/signoff/sdc.tcl $(TILE_RTL)

$(TILE_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(TILE_SYNTH_INPUTS),gatesyn --version)

$(TILE_SYNTH)/nfa_tile.v: $(TILE_SYNTH)/inputs.sha
	printf '%s\n' $(TILE_RTL) > $(TILE_SYNTH)/files.txt
	rm -rf $(TILE_SYNTH)/stages
	gatesyn tools/synth.tcl nfa_tile $(TILE_SYNTH) constraints/nfa_tile.func.sdc $(SYNTH_THREADS) \
		$(TILE_SYNTH)/files.txt > $(TILE_SYNTH)/synth.log 2>&1 || { tail -n 20 $(TILE_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040" $(TILE_SYNTH)/synth.log

synth-tile: $(TILE_SYNTH)/nfa_tile.v

# top level, with the tile as a black box
CLUSTER_RTL := $(call design_files,design.json)
CLUSTER_SYNTH = $(SYNTH_DIR)/nfa_cluster
CLUSTER_SYNTH_INPUTS = tools/synth.tcl constraints/nfa_cluster.func.sdc /opt/signoff/sdc.tcl $(CLUSTER_RTL)

$(CLUSTER_SYNTH)/inputs.sha: FORCE
	$(call content_stamp,$(CLUSTER_SYNTH_INPUTS),gatesyn --version)

$(CLUSTER_SYNTH)/nfa_cluster.v: $(CLUSTER_SYNTH)/inputs.sha
	printf '%s\n' $(CLUSTER_RTL) > $(CLUSTER_SYNTH)/files.txt
	rm -rf $(CLUSTER_SYNTH)/stages
	gatesyn tools/synth.tcl nfa_cluster $(CLUSTER_SYNTH) constraints/nfa_cluster.func.sdc $(SYNTH_THREADS) \
		$(CLUSTER_SYNTH)/files.txt nfa_tile > $(CLUSTER_SYNTH)/synth.log 2>&1 || { tail -n 20 $(CLUSTER_SYNTH)/synth.log; exit 1; }
	grep -h "FLOW-040" $(CLUSTER_SYNTH)/synth.log

synth-cluster: $(CLUSTER_SYNTH)/nfa_cluster.v

# Equivalence of the tile's last netlist: the placed one with its scan chains
# once the flow has placed the current synthesized netlist, else that netlist.
TILE_FLOW_RESULTS = $(BUILD)/flow/results/asap7/nfa_tile/base
TILE_PLACED_ODB = $(TILE_FLOW_RESULTS)/3_place.odb
TILE_EQ = $(EQ_DIR)/nfa_tile
TILE_PLACED_CURRENT = $(and $(wildcard $(TILE_PLACED_ODB)),$(shell cmp -s $(TILE_FLOW_RESULTS)/1_2_yosys.v $(TILE_SYNTH)/nfa_tile.v && echo yes))
TILE_EQ_NETLIST = $(if $(TILE_PLACED_CURRENT),$(TILE_EQ)/placed.v,$(TILE_SYNTH)/nfa_tile.v)

$(TILE_EQ)/placed.sha: FORCE
	$(call content_stamp,$(TILE_PLACED_ODB) tools/write_netlist.tcl,laypnr -version)

$(TILE_EQ)/placed.v: $(TILE_EQ)/placed.sha
	LAYOUT_ODB=$(TILE_PLACED_ODB) LAYOUT_NETLIST=$@ laypnr -exit -no_init tools/write_netlist.tcl \
		> $(TILE_EQ)/placed.log 2>&1 || { tail -n 20 $(TILE_EQ)/placed.log; exit 1; }

$(TILE_EQ)/inputs.sha: FORCE $(TILE_EQ_NETLIST)
	$(call content_stamp,tools/eq.sh $(TILE_EQ_NETLIST) $(TILE_RTL),eqcheck --version)

$(TILE_EQ)/proved: $(TILE_EQ)/inputs.sha $(TILE_SYNTH)/nfa_tile.v
	rm -f $@
	EQ_THREADS=$(EQ_THREADS) tools/eq.sh nfa_tile $(TILE_EQ_NETLIST) $(TILE_SYNTH)/stages core_clk 'core_rst_n: 0' \
		$(TILE_EQ)/work $(TILE_RTL)
	cp $< $@

# the netlist is chosen after synthesis, by a second make
eq-tile: $(TILE_SYNTH)/nfa_tile.v
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(TILE_EQ)/proved

# early sign-off: constraints at every mode and corner, on the netlist
TILE_EARLY = $(SYNTH_DIR)/early-tile
TILE_EARLY_INPUTS = $(TILE_SYNTH)/nfa_tile.v signoff/nfa_tile.toml signoff/nfa_tile.limits.toml \
	designs/nfa_tile.json constraints/nfa_tile.func.sdc constraints/nfa_tile.shift.sdc $(TILE_RTL)

$(TILE_EARLY).sha: FORCE $(TILE_SYNTH)/nfa_tile.v
	$(call content_stamp,$(TILE_EARLY_INPUTS),signoff --version)

$(TILE_EARLY).passed: $(TILE_EARLY).sha
	rm -f $@
	signoff run signoff/nfa_tile.toml --early $(TILE_SYNTH)/nfa_tile.v --out $(TILE_EARLY)
	cp $< $@

early-tile: $(TILE_EARLY).passed

CLUSTER_EARLY = $(SYNTH_DIR)/early-cluster
CLUSTER_EARLY_INPUTS = $(CLUSTER_SYNTH)/nfa_cluster.v signoff/nfa_cluster.toml signoff/nfa_cluster.limits.toml \
	design.json constraints/nfa_cluster.func.sdc constraints/nfa_cluster.shift.sdc $(CLUSTER_RTL) \
	$(wildcard $(TILE_FLOW_RESULTS)/nfa_tile.lef $(TILE_FLOW_RESULTS)/nfa_tile*.lib)

$(CLUSTER_EARLY).sha: FORCE $(CLUSTER_SYNTH)/nfa_cluster.v
	$(call content_stamp,$(CLUSTER_EARLY_INPUTS),signoff --version)

$(CLUSTER_EARLY).passed: $(CLUSTER_EARLY).sha
	rm -f $@
	signoff run signoff/nfa_cluster.toml --early $(CLUSTER_SYNTH)/nfa_cluster.v --out $(CLUSTER_EARLY)
	cp $< $@

early-cluster: $(CLUSTER_EARLY).passed
