# the project's own simulations on Poppy, outside CI
.PHONY: sim-reset-x sim-scan-tile sim-cluster-netlist sim-cluster-cells sim-scan-cluster sim-bist-cluster \
	sim-reset-x-netlist throughput-interleave

SIM_DIR = $(BUILD)/ownsims
SIM_SEED ?= 1
SIM_THREADS ?= 4
SIM_RTL_DIR ?= rtl
SIM_MODEL_DIR ?= tb/models
SIM_BENCH ?= tb/nfa_cluster_tb.sv
SIM_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM
POPPY_SIM = poppy sim --seed $(SIM_SEED) --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# reset from an unknown start, on the RTL with the kit's clock gate
RESET_X_DIR = $(SIM_DIR)/reset_x

sim-reset-x:
	mkdir -p $(RESET_X_DIR)
	$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + name[3:] if name.startswith("rtl/") else name \
		for name in json.load(open(sys.argv[1]))["files"]))' design.json $(SIM_RTL_DIR) > $(RESET_X_DIR)/files.f
	ls $(SIM_MODEL_DIR)/*.sv >> $(RESET_X_DIR)/files.f
	echo "-v $(SIM_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(RESET_X_DIR)/files.f
	$(POPPY_SIM) -f $(RESET_X_DIR)/files.f tests/sim/reset_x_tb.sv -nospecify --top reset_x_tb \
		> $(RESET_X_DIR)/sim.log 2>&1 || { tail -n 30 $(RESET_X_DIR)/sim.log; exit 1; }
	grep -h "^reset_x:" $(RESET_X_DIR)/sim.log
	grep -q "^RESET_X PASS" $(RESET_X_DIR)/sim.log

# Netlists are read where the layout flow leaves them, and are never make
# prerequisites, so that no simulation can start the flow again.
SIM_TILE_WORK ?= $(FLOW_WORK)
SCAN_TILE_NETLIST ?= $(SIM_TILE_WORK)/results/asap7/nfa_tile/base/6_final.v
SCAN_TILE_CHAINS ?= $(SIM_TILE_WORK)/reports/asap7/nfa_tile/base/scan_chains.rpt
SIM_CLUSTER_NETLIST ?= $(CLUSTER_RESULTS)/6_final.v
SIM_CLUSTER_CHAINS ?= $(CLUSTER_REPORTS)/scan_chains.rpt

# The kit's Verilog models hold RVT cells only and the netlists have LVT
# cells, so every cell is modelled from its TT Liberty function instead.
SCAN_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,R L SL, \
	$(wildcard $(SIM_LIBERTY)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))

# shift through the tile's routed netlist
SCAN_TILE_DIR = $(SIM_DIR)/scan_tile

sim-scan-tile:
	test -f $(SCAN_TILE_NETLIST) || { echo "no tile netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	test -f $(SCAN_TILE_CHAINS) || { echo "no chain report $(SCAN_TILE_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_TILE_DIR)
	$(PYTHON) tests/sim/liberty_models.py --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_TILE_DIR)/cells.v $(SCAN_LIBERTY)
	$(PYTHON) tests/sim/scan_lengths.py --report $(SCAN_TILE_CHAINS) --out $(SCAN_TILE_DIR)/lengths.f
	$(POPPY_SIM) -f $(SCAN_TILE_DIR)/lengths.f $(SCAN_TILE_DIR)/cells.v $(SCAN_TILE_NETLIST) tests/sim/scan_check.sv \
		tests/sim/scan_shift_tb.sv --top scan_shift_tb > $(SCAN_TILE_DIR)/sim.log 2>&1 \
		|| { tail -n 30 $(SCAN_TILE_DIR)/sim.log; exit 1; }
	grep -h "^scan_shift:" $(SCAN_TILE_DIR)/sim.log
	grep -q "^SCAN_SHIFT PASS" $(SCAN_TILE_DIR)/sim.log

# netlist of a placed top, which the flow writes only at its end
SIM_CLUSTER_ODB ?= $(CLUSTER_RESULTS)/3_place.odb
SIM_LAYOUT_DIR = $(SIM_DIR)/cluster_layout

sim-cluster-netlist:
	test -f $(SIM_CLUSTER_ODB) || { echo "no layout $(SIM_CLUSTER_ODB)"; exit 1; }
	mkdir -p $(SIM_LAYOUT_DIR)
	LAYOUT_ODB=$(SIM_CLUSTER_ODB) LAYOUT_NETLIST=$(SIM_LAYOUT_DIR)/nfa_cluster.v \
		laypnr -exit -no_init -threads $(SIM_THREADS) tools/write_netlist.tcl > $(SIM_LAYOUT_DIR)/write.log 2>&1 \
		|| { tail -n 20 $(SIM_LAYOUT_DIR)/write.log; exit 1; }
	grep -h "^wrote" $(SIM_LAYOUT_DIR)/write.log

# the top's netlist with every tile as its own netlist
CLUSTER_CELLS = $(SIM_DIR)/cluster_cells.v
SIM_CLUSTER_FILES = $(CLUSTER_CELLS) $(wildcard $(SIM_MODEL_DIR)/*.sv) $(SIM_CLUSTER_NETLIST) $(SCAN_TILE_NETLIST)

sim-cluster-cells:
	test -f $(SIM_CLUSTER_NETLIST) || { echo "no cluster netlist $(SIM_CLUSTER_NETLIST)"; exit 1; }
	test -f $(SCAN_TILE_NETLIST) || { echo "no tile netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	mkdir -p $(SIM_DIR)
	$(PYTHON) tests/sim/liberty_models.py --netlist $(SIM_CLUSTER_NETLIST) --netlist $(SCAN_TILE_NETLIST) \
		--out $(CLUSTER_CELLS) $(SCAN_LIBERTY)

# shift through the cluster's ten chains, each on into its tile
SCAN_CLUSTER_DIR = $(SIM_DIR)/scan_cluster

sim-scan-cluster: sim-cluster-cells
	test -f $(SIM_CLUSTER_CHAINS) || { echo "no chain report $(SIM_CLUSTER_CHAINS)"; exit 1; }
	test -f $(SCAN_TILE_CHAINS) || { echo "no chain report $(SCAN_TILE_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_CLUSTER_DIR)
	$(PYTHON) tests/sim/scan_lengths.py --report $(SIM_CLUSTER_CHAINS) --block nfa_tile=$(SCAN_TILE_CHAINS) \
		--instance 'u_tile[0-7]=nfa_tile' --out $(SCAN_CLUSTER_DIR)/lengths.f
	$(POPPY_SIM) -f $(SCAN_CLUSTER_DIR)/lengths.f $(SIM_CLUSTER_FILES) tests/sim/scan_check.sv \
		tests/sim/scan_cluster_tb.sv --top scan_cluster_tb > $(SCAN_CLUSTER_DIR)/sim.log 2>&1 \
		|| { tail -n 30 $(SCAN_CLUSTER_DIR)/sim.log; exit 1; }
	grep -h "^scan_shift:" $(SCAN_CLUSTER_DIR)/sim.log
	grep -q "^SCAN_SHIFT PASS" $(SCAN_CLUSTER_DIR)/sim.log

# The bench's BIST run, through the ports only. The bench reads WINDOW from
# the RTL package, which the netlists no longer hold. A failing run still
# exits 0, so only a last line of BENCH PASS passes.
BIST_CLUSTER_DIR = $(SIM_DIR)/bist_cluster

sim-bist-cluster: sim-cluster-cells
	mkdir -p $(BIST_CLUSTER_DIR)
	$(POPPY_SIM) $(SIM_CLUSTER_FILES) $(SIM_RTL_DIR)/nfa_pkg.sv $(SIM_BENCH) --top nfa_cluster_tb +test=bist \
		> $(BIST_CLUSTER_DIR)/sim.log 2>&1 || { tail -n 30 $(BIST_CLUSTER_DIR)/sim.log; exit 1; }
	grep -h "^BIST read\|^sweep pass\|^ERROR\|^BENCH" $(BIST_CLUSTER_DIR)/sim.log
	! grep -q "^ERROR\|^BENCH FAIL" $(BIST_CLUSTER_DIR)/sim.log
	tail -n 1 $(BIST_CLUSTER_DIR)/sim.log | grep -qx "BENCH PASS"

# reset from an unknown start on the netlists
RESET_X_NETLIST_DIR = $(SIM_DIR)/reset_x_netlist

sim-reset-x-netlist: sim-cluster-cells
	mkdir -p $(RESET_X_NETLIST_DIR)
	$(POPPY_SIM) $(SIM_CLUSTER_FILES) tests/sim/reset_x_tb.sv --top reset_x_tb \
		> $(RESET_X_NETLIST_DIR)/sim.log 2>&1 || { tail -n 30 $(RESET_X_NETLIST_DIR)/sim.log; exit 1; }
	grep -h "^reset_x:" $(RESET_X_NETLIST_DIR)/sim.log
	grep -q "^RESET_X PASS" $(RESET_X_NETLIST_DIR)/sim.log

# The bench's throughput run on ECO 3's RTL with each beat from a random open
# packet, one run a seed. The bench fails such a run for its rate below the
# rated bound, so a run passes here when it prints its rate and its only
# error is that bound.
INTERLEAVE_DIR = $(BUILD)/throughput-interleave
INTERLEAVE_SEEDS ?= 1 2 3 7
INTERLEAVE_THREADS ?= 2
INTERLEAVE_CASES ?= $(PYTHON) scripts/throughput_interleave.py --model $(ECO3_SRC)/model
INTERLEAVE_FILES = $(patsubst build/eco3/src/%,$(ECO3_SRC)/%,$(shell $(PYTHON) -c 'import json; \
	design = json.load(open("design_eco3.json")); print(" ".join(design["files"] + design["bench"]["files"]))'))

throughput-interleave: eco3
	set -e; for seed in $(INTERLEAVE_SEEDS); do \
		run=$(INTERLEAVE_DIR)/s$$seed; \
		rm -rf $$run; \
		mkdir -p $$run/cases; \
		$(INTERLEAVE_CASES) --seed $$seed --out $$run/cases; \
		poppy sim --seed $(SIM_SEED) --threads $(INTERLEAVE_THREADS) --build-threads $(INTERLEAVE_THREADS) \
			$(INTERLEAVE_FILES) -v $(SIM_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v --top nfa_cluster_tb \
			+test=throughput +cases=$$run/cases > $$run/sim.log 2>&1 || { tail -n 20 $$run/sim.log; exit 1; }; \
	done
	@failed=0; for seed in $(INTERLEAVE_SEEDS); do \
		log=$(INTERLEAVE_DIR)/s$$seed/sim.log; \
		rate=$$(sed -n 's/^FIGURE stream_bytes_per_cycle //p' $$log); \
		others=$$(grep "^ERROR" $$log | grep -vc "bytes per cycle is below"); \
		if [ -z "$$rate" ]; then echo "seed $$seed: no rate in $$log"; failed=1; \
		elif [ "$$others" != 0 ]; then echo "seed $$seed: $$rate bytes per cycle, $$others other errors in $$log"; failed=1; \
		else echo "seed $$seed: $$rate bytes per cycle"; fi; \
	done; exit $$failed
