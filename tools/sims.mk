# the project's own simulations on Poppy, outside CI
.PHONY: sim-reset-x sim-scan-tile

SIM_DIR = $(BUILD)/ownsims
SIM_SEED ?= 1
SIM_RTL_DIR ?= rtl
SIM_STDCELL = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_LIBERTY = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# reset from an unknown start, on the RTL with the kit's clock gate
RESET_X_DIR = $(SIM_DIR)/reset_x

sim-reset-x:
	mkdir -p $(RESET_X_DIR)
	$(PYTHON) -c 'import json, sys; print("\n".join(sys.argv[2] + name[3:] if name.startswith("rtl/") else name \
		for name in json.load(open(sys.argv[1]))["files"]))' design.json $(SIM_RTL_DIR) > $(RESET_X_DIR)/files.f
	ls tb/models/*.sv >> $(RESET_X_DIR)/files.f
	echo "-v $(SIM_STDCELL)/asap7sc7p5t_SEQ_RVT_TT_220101.v" >> $(RESET_X_DIR)/files.f
	poppy sim -f $(RESET_X_DIR)/files.f tests/sim/reset_x_tb.sv -nospecify --top reset_x_tb --seed $(SIM_SEED) \
		> $(RESET_X_DIR)/sim.log 2>&1 || { tail -n 30 $(RESET_X_DIR)/sim.log; exit 1; }
	grep -h "^reset_x:" $(RESET_X_DIR)/sim.log
	grep -q "^RESET_X PASS" $(RESET_X_DIR)/sim.log

# Shift through the tile's routed netlist. The kit's Verilog models hold RVT
# cells only and the netlist has LVT cells, so every cell is modelled from
# its TT Liberty function instead.
SCAN_TILE_DIR = $(SIM_DIR)/scan_tile
SCAN_TILE_NETLIST ?= $(TILE_RESULTS)/6_final.v
SCAN_TILE_CHAINS ?= $(TILE_REPORTS)/scan_chains.rpt
SCAN_LIBERTY = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(wildcard $(SIM_LIBERTY)/asap7sc7p5t_$(group)_[RL]VT_TT_nldm_2*.lib*))

sim-scan-tile:
	test -f $(SCAN_TILE_NETLIST) || { echo "no tile netlist $(SCAN_TILE_NETLIST)"; exit 1; }
	test -f $(SCAN_TILE_CHAINS) || { echo "no chain report $(SCAN_TILE_CHAINS)"; exit 1; }
	mkdir -p $(SCAN_TILE_DIR)
	$(PYTHON) tests/sim/liberty_models.py --netlist $(SCAN_TILE_NETLIST) --out $(SCAN_TILE_DIR)/cells.v $(SCAN_LIBERTY)
	awk '/^chain / { printf "+chain%s=%s\n", $$2, $$6 }' $(SCAN_TILE_CHAINS) > $(SCAN_TILE_DIR)/lengths.f
	cat $(SCAN_TILE_DIR)/lengths.f
	poppy sim -f $(SCAN_TILE_DIR)/lengths.f $(SCAN_TILE_DIR)/cells.v $(SCAN_TILE_NETLIST) tests/sim/scan_shift_tb.sv \
		--top scan_shift_tb --seed $(SIM_SEED) > $(SCAN_TILE_DIR)/sim.log 2>&1 || { tail -n 30 $(SCAN_TILE_DIR)/sim.log; exit 1; }
	grep -h "^scan_shift:" $(SCAN_TILE_DIR)/sim.log
	grep -q "^SCAN_SHIFT PASS" $(SCAN_TILE_DIR)/sim.log
