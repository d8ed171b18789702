# power and static IR drop from the testbench's own runs, on Poppy and laypnr,
# outside CI
.PHONY: power-sim power-analysis power-report power-placed-top ir-analysis ir-report

POWER_DIR = $(BUILD)/power
POWER_THREADS ?= 2
POWER_JOBS ?= 1
POWER_SEED ?= 1
POWER_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM

# The inputs default to the sign-off views of both levels' final layouts and
# are tested in the recipes, never named as prerequisites. With
# POWER_TOP_NETLIST empty the top runs as RTL, only the tile copies are
# analysed, and both reports end INCOMPLETE. CORNER stands for SS, TT or FF.
POWER_TILE_NETLIST ?= $(TILE_SIGNOFF)/layout/final.v
POWER_TILE_SPEF ?= $(TILE_SIGNOFF)/parasitics/CORNER.spef
POWER_TOP_NETLIST ?= $(CLUSTER_SIGNOFF)/layout/final.v
POWER_TOP_SPEF ?= $(CLUSTER_SIGNOFF)/parasitics/CORNER.spef
POWER_CLOCKS ?= propagated
POWER_TILE_COPIES = u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7

# the bench's runs, each judged at SS and reported at TT; full load also at
# FF, for the IR drop at the corner of highest power, and each run's first
# half at SS, to show that its window is steady
POWER_RUNS = idle two_tiles workload
POWER_CASES = $(foreach corner,SS TT,$(foreach run,$(POWER_RUNS),$(run).$(corner))) workload.FF \
	$(foreach run,$(POWER_RUNS),$(run).half.SS)
POWER_MIN_ANNOTATED ?= 0.99
POWER_MAX_HALF_CHANGE ?= 0.01

power_inputs = for file in $(1); do test -s $$file || { echo "missing input $$file"; exit 1; }; done
power_libs = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_$(1)_nldm_211120 INVBUF_$(vt)VT_$(1)_nldm_220122 \
	OA_$(vt)VT_$(1)_nldm_211120 SIMPLE_$(vt)VT_$(1)_nldm_211120,$(POWER_NLDM)/asap7sc7p5t_$(group).lib.gz) \
	$(POWER_NLDM)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib) \
	$(POWER_NLDM)/fakeram7_256x256.lib $(POWER_NLDM)/fakeram_256x128.lib

# long cases of 64-byte packets from the reference model: full load on 64
# flows, so that every packet swaps, and two resident flows for two tiles
POWER_SIM = $(POWER_DIR)/sim
POWER_CASES_DIR = $(POWER_SIM)/cases
POWER_CASES_SCRIPT ?= scripts/power_cases.py
POWER_PACKET_BYTES ?= 64
POWER_FULL_LOAD_PACKETS ?= 12
POWER_TWO_TILE_PACKETS ?= 80

# Each window with traffic opens once the given beats have been taken (every
# flow's first packet and the next 64 at full load) and lasts
# POWER_WINDOW_CYCLES. The idle window is the bench's own.
POWER_WINDOW_CYCLES ?= 4000
POWER_SKIP_BEATS_workload = 1024
POWER_SKIP_BEATS_two_tiles = 32
POWER_TEST_idle = +test=idle
POWER_TEST_two_tiles = +test=power +power_case=two_tiles +power_skip_beats=$(POWER_SKIP_BEATS_two_tiles) \
	+power_cycles=$(POWER_WINDOW_CYCLES)
POWER_TEST_workload = +test=power +power_case=workload +power_skip_beats=$(POWER_SKIP_BEATS_workload) \
	+power_cycles=$(POWER_WINDOW_CYCLES)

POWER_MODEL_LIBS = $(foreach group,INVBUF SIMPLE AO OA SEQ,$(foreach vt,R L SL, \
	$(wildcard $(POWER_NLDM)/asap7sc7p5t_$(group)_$(vt)VT_TT_nldm_2*.lib*)))
POWER_TOP_RTL = $(filter-out rtl/nfa_tile.sv,$(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
POWER_BENCH = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
POWER_SIM_FILES = $(if $(POWER_TOP_NETLIST),rtl/nfa_pkg.sv $(POWER_TOP_NETLIST),$(POWER_TOP_RTL)) $(POWER_TILE_NETLIST) \
	$(POWER_SIM)/cells.v $(POWER_BENCH) scripts/power_window.sv
POPPY_POWER = poppy sim --seed $(POWER_SEED) --threads $(POWER_THREADS) --build-threads $(POWER_THREADS) \
	--timescale 1ns/1ps --top nfa_cluster_tb --top power_window $(if $(POWER_TOP_NETLIST),,-DPOWER_TOP_RTL) \
	+cases=$(POWER_CASES_DIR)
POWER_INPUTS = $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
	$(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(POWER_TILE_SPEF) $(if $(POWER_TOP_NETLIST),$(POWER_TOP_SPEF))))

# Each run is simulated three times: once whole, which must pass and gives
# the window, then up to the window's end and up to its middle, recording
# from its start. Poppy escapes '$' and '.' in the instance names of its
# SAIF, which the timer's reader takes literally, so those escapes are
# removed.
power_record = $(POPPY_POWER) $(POWER_SIM_FILES) $(POWER_TEST_$(1)) +power_from_ps=$$from +power_to_ps=$(3) \
	--activity $(POWER_SIM)/$(2).raw.saif --activity-scope nfa_cluster_tb.dut --activity-from $$from \
	> $(POWER_SIM)/$(2).log 2>&1 || { tail -n 20 $(POWER_SIM)/$(2).log; exit 1; }; \
	tail -n 1 $(POWER_SIM)/$(2).log | grep -qx "POWER WINDOW END" && ! grep -q "^ERROR" $(POWER_SIM)/$(2).log \
		|| { tail -n 20 $(POWER_SIM)/$(2).log; exit 1; }; \
	sed -e '/^(INSTANCE/ s/\\\([$$.]\)/\1/g' $(POWER_SIM)/$(2).raw.saif > $(POWER_SIM)/$(2).saif; \
	rm $(POWER_SIM)/$(2).raw.saif

power-sim:
	@$(call power_inputs,$(POWER_INPUTS))
	rm -rf $(POWER_SIM)
	mkdir -p $(POWER_SIM)
	sha256sum $(POWER_INPUTS) > $(POWER_SIM)/inputs.sha256
	$(PYTHON) $(POWER_CASES_SCRIPT) --out $(POWER_CASES_DIR) --packet-bytes $(POWER_PACKET_BYTES) \
		--packets $(POWER_FULL_LOAD_PACKETS) --two-tile-packets $(POWER_TWO_TILE_PACKETS)
	$(PYTHON) tests/sim/liberty_models.py $(addprefix --netlist ,$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)) \
		--out $(POWER_SIM)/cells.v $(POWER_MODEL_LIBS)
	@$(foreach run,$(POWER_RUNS), \
		log=$(POWER_SIM)/$(run); start=$$SECONDS; \
		$(POPPY_POWER) $(POWER_SIM_FILES) $(POWER_TEST_$(run)) > $$log.check.log 2>&1 || { tail -n 20 $$log.check.log; exit 1; }; \
		tail -n 1 $$log.check.log | grep -qx "BENCH PASS" || { tail -n 20 $$log.check.log; exit 1; }; \
		from=$$(awk '/^FIGURE power_window_start_ps / {start = $$3} /^FIGURE power_window_end_ps / {end = $$3} \
			/^FIGURE window_start_ns / {bench_start = $$3 * 1000} /^FIGURE window_end_ns / {bench_end = $$3 * 1000} \
			END {if (start == "") {start = bench_start; end = bench_end}; if (start == "" || end == "") exit 1; \
			print start}' $$log.check.log) || { echo "power_sim: $(run) printed no window"; exit 1; }; \
		to=$$(awk '/^FIGURE power_window_end_ps / {end = $$3} /^FIGURE window_end_ns / {bench_end = $$3 * 1000} \
			END {print (end != "" ? end : bench_end)}' $$log.check.log); \
		$(call power_record,$(run),$(run),$$to); \
		$(call power_record,$(run),$(run).half,$$((from + (to - from) / 2))); \
		echo "power_sim: $(run) from $$from ps to $$to ps, $$((SECONDS - start)) s"; \
	)

# power of each run and corner in laypnr, one session each; with the top as
# RTL each tile copy's activity is read in turn over the tile's netlist
POWER_DESIGN = $(if $(POWER_TOP_NETLIST),nfa_cluster,nfa_tile)
POWER_PARTS = $(if $(POWER_TOP_NETLIST),nfa_cluster=nfa_cluster_tb/dut,$(foreach copy,$(POWER_TILE_COPIES),$(copy)=nfa_cluster_tb/dut/$(copy)))
power_session = POWER_OUT=$(POWER_DIR)/$(1).$(2) POWER_LIBS="$(call power_libs,$(2))" POWER_DESIGN=$(POWER_DESIGN) \
	POWER_NETLISTS="$(POWER_TOP_NETLIST) $(POWER_TILE_NETLIST)" POWER_SDC=constraints/$(POWER_DESIGN).func.sdc \
	POWER_CLOCKS=$(POWER_CLOCKS) POWER_SAIF=$(POWER_SIM)/$(1).saif POWER_PARTS="$(POWER_PARTS)" \
	POWER_SPEF=$(subst CORNER,$(2),$(if $(POWER_TOP_NETLIST),$(POWER_TOP_SPEF),$(POWER_TILE_SPEF))) \
	POWER_BLOCKS="$(if $(POWER_TOP_NETLIST),$(POWER_TILE_COPIES))" POWER_BLOCK_SPEF=$(subst CORNER,$(2),$(POWER_TILE_SPEF))

$(addprefix $(POWER_DIR)/,$(addsuffix .instances.tsv,$(POWER_CASES))): $(POWER_DIR)/%.instances.tsv:
	@$(call power_inputs,$(POWER_SIM)/$(basename $*).saif $(POWER_TILE_NETLIST) $(POWER_TOP_NETLIST) \
		$(subst CORNER,$(subst .,,$(suffix $*)),$(POWER_TILE_SPEF) $(if $(POWER_TOP_NETLIST),$(POWER_TOP_SPEF))))
	@rm -f $(POWER_DIR)/$*.*
	@start=$$SECONDS; \
	$(call power_session,$(basename $*),$(subst .,,$(suffix $*))) \
		$(LAYPNR) -no_init -threads $(POWER_THREADS) -exit scripts/power_report.tcl \
		> $(POWER_DIR)/$*.log 2>&1 || { rm -f $@; tail -n 20 $(POWER_DIR)/$*.log; exit 1; }; \
	echo "power_analysis: $* took $$((SECONDS - start)) s"

power-analysis:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/*.instances.tsv $(POWER_DIR)/summary.json $(POWER_DIR)/power_report.txt
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(addprefix $(POWER_DIR)/,$(addsuffix .instances.tsv,$(POWER_CASES)))

# Ratios of standard-cell power, with the SRAMs' estimates beside them; exits
# 1 on a ratio over its limit, a missing or unparsed file, or too little
# activity or parasitics.
power-report: power-sim
	$(MAKE) --no-print-directory power-analysis
	@sha256sum --quiet -c $(POWER_SIM)/inputs.sha256 || { echo "power: an input changed during the run"; exit 1; }
	$(PYTHON) scripts/power_ratios.py --dir $(POWER_DIR) --sim $(POWER_SIM) --judge SS --report TT \
		--min-annotated $(POWER_MIN_ANNOTATED) --max-half-change $(POWER_MAX_HALF_CHANGE) \
		--liberty $(POWER_NLDM) --tiles $(POWER_TILE_COPIES) $(if $(POWER_TOP_NETLIST),,--top-as-rtl)

# netlist and placement parasitics of the placed top, while it has no route
POWER_PLACED_DEF ?= $(CLUSTER_RESULTS)/3_place.def
POWER_PLACED_TILE_VIEWS ?= $(TILE_VIEWS_DIR)
POWER_PLACED = $(POWER_DIR)/placed

power-placed-top:
	@$(call power_inputs,$(POWER_PLACED_DEF) $(POWER_PLACED_TILE_VIEWS)/nfa_tile.lef $(POWER_PLACED_TILE_VIEWS)/nfa_tile.lib)
	mkdir -p $(POWER_PLACED)
	FLOW_HOME=$(FLOW_HOME) LAYOUT_LEFS="$(CELL_LEFS) $(MEMORY_LEFS) $(POWER_PLACED_TILE_VIEWS)/nfa_tile.lef" \
		LAYOUT_LIBS="$(call power_libs,SS) $(POWER_PLACED_TILE_VIEWS)/nfa_tile.lib" LAYOUT_SDC=constraints/nfa_cluster.func.sdc \
		PLACED_DEF=$(POWER_PLACED_DEF) PLACED_SPEF=$(POWER_PLACED)/nfa_cluster.spef PLACED_NETLIST=$(POWER_PLACED)/nfa_cluster.v \
		$(LAYPNR) -no_init -threads $(POWER_THREADS) -exit scripts/placed_parasitics.tcl \
		> $(POWER_PLACED)/placed.log 2>&1 || { tail -n 20 $(POWER_PLACED)/placed.log; exit 1; }

# static IR drop of each level and rail at 1.25 times full load, fed from the
# bumps at the top and from the M6 pins in the tile
IR_DIR = $(POWER_DIR)/ir
IR_TOP_DEF ?= $(CLUSTER_SIGNOFF)/layout/final.def
IR_TILE_DEF ?= $(TILE_SIGNOFF)/layout/final.def
IR_TILE_LEF ?= $(TILE_VIEWS_DIR)/nfa_tile.lef
IR_SCALE ?= 1.25
IR_BUMPS ?= signoff/nfa_cluster.toml
IR_LIMIT_PCT ?= 3.0
IR_UNITS_LIBERTY = $(POWER_NLDM)/asap7sc7p5t_DFFHQNV2X_RVT_SS_nldm_FAKE.lib
IR_LEVELS = $(if $(POWER_TOP_NETLIST),top tile,tile)
IR_CASES = $(foreach level,$(IR_LEVELS),$(level).VDD $(level).VSS)
ir_def = $(if $(filter top,$(1)),$(IR_TOP_DEF),$(IR_TILE_DEF))
ir_lefs = $(CELL_LEFS) $(if $(filter top,$(1)),$(MEMORY_LEFS) $(IR_TILE_LEF))

$(addprefix $(IR_DIR)/,$(addsuffix .voltage.csv,$(IR_CASES))): $(IR_DIR)/%.voltage.csv:
	@$(call power_inputs,$(call ir_def,$(basename $*)) $(IR_DIR)/$(basename $*).loads.tsv \
		$(if $(filter top,$(basename $*)),$(IR_TILE_LEF) $(IR_DIR)/$*.vsrc))
	@rm -f $(IR_DIR)/$*.log $(IR_DIR)/$*.voltage.csv
	@start=$$SECONDS; \
	FLOW_HOME=$(FLOW_HOME) IR_LEFS="$(call ir_lefs,$(basename $*))" IR_DEF=$(call ir_def,$(basename $*)) IR_NET=$(subst .,,$(suffix $*)) \
		IR_LOADS=$(IR_DIR)/$(basename $*).loads.tsv IR_VOLTAGE=$$(cat $(IR_DIR)/volts.txt) IR_UNITS_LIBERTY=$(IR_UNITS_LIBERTY) \
		IR_SOURCES=$(if $(filter top,$(basename $*)),$(IR_DIR)/$*.vsrc) IR_OUT=$(IR_DIR)/$* \
		$(LAYPNR) -no_init -threads $(POWER_THREADS) -exit scripts/ir_report.tcl \
		> $(IR_DIR)/$*.log 2>&1 || { rm -f $@; tail -n 20 $(IR_DIR)/$*.log; exit 1; }; \
	echo "ir_analysis: $* took $$((SECONDS - start)) s"

ir-analysis:
	@$(call power_inputs,$(POWER_DIR)/summary.json $(POWER_SIM)/inputs.sha256 $(IR_BUMPS))
	@sha256sum --quiet -c $(POWER_SIM)/inputs.sha256 || { echo "ir: the power run's inputs have changed since it ran"; exit 1; }
	rm -rf $(IR_DIR)
	mkdir -p $(IR_DIR)
	sha256sum $(foreach level,$(IR_LEVELS),$(call ir_def,$(level))) $(IR_TILE_LEF) > $(IR_DIR)/inputs.sha256
	$(PYTHON) scripts/ir_budget.py loads --summary $(POWER_DIR)/summary.json --sources $(IR_BUMPS) \
		--scale $(IR_SCALE) --out $(IR_DIR)
	$(MAKE) --no-print-directory -j $(POWER_JOBS) $(addprefix $(IR_DIR)/,$(addsuffix .voltage.csv,$(IR_CASES)))
	@sha256sum --quiet -c $(IR_DIR)/inputs.sha256 || { echo "ir: an input changed during the run"; exit 1; }

# Each level's drop against its share and their sum against the limit;
# exits 1 on a drop over either, or on an analysis that did not finish.
ir-report: ir-analysis
	$(PYTHON) scripts/ir_budget.py check --dir $(IR_DIR) --limit $(IR_LIMIT_PCT)
