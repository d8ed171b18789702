# Lashings-NFA build, from a clean checkout with the installed tools
SHELL := /bin/bash
BUILD ?= build
PYTHON ?= python3

.PHONY: all test lock bench model vectors model-test spare-test eco-test analysis-test signoff-function signoff ci clean

all: test

# tool-specific steps (synthesis, layout, equivalence)
-include tools/*.mk
include eco/eco1.mk
include eco/eco2.mk
include eco/eco3.mk
include eco/eco4.mk

lock:
	signoff lock

vectors:
	$(PYTHON) model/gen_cases.py

model-test:
	$(PYTHON) -m unittest discover -s model -p 'test_*.py'

spare-test:
	$(PYTHON) scripts/test_spare_scripts.py

eco-test:
	$(PYTHON) scripts/test_eco_scripts.py

analysis-test:
	$(PYTHON) scripts/test_analysis_scripts.py

model:
	$(MAKE) -C model/murphi BUILD=$(abspath $(BUILD))/murphi

signoff-function:
	signoff run signoff/nfa_tile.toml --only lock,design,bench --out $(BUILD)/signoff/nfa_tile.function
	signoff run signoff/nfa_cluster.toml --only lock,design,bench --out $(BUILD)/signoff/nfa_cluster.function

test:
	bash scripts/ci_test.sh

# both levels to GDS, sign-off at each, the own scripts and the hand-off views
signoff:
	bash scripts/signoff_all.sh

clean:
	rm -rf $(BUILD)/*

# flat timing and clock insertion across the hierarchy, in OpenSTA, outside CI
.PHONY: flat-timing flat-clock flat-clock-fast

FLOW_HOME ?= /opt/orfs/flow
STA ?= sta
FLAT_THREADS ?= 2
FLAT_DIR = $(BUILD)/flat
CLUSTER_SIGNOFF ?= $(BUILD)/signoff/nfa_cluster
TILE_SIGNOFF ?= $(BUILD)/signoff/nfa_tile
FLAT_DESIGN ?= nfa_cluster
FLAT_NAME ?= $(FLAT_DESIGN)
FLAT_OUT = $(FLAT_DIR)/$(FLAT_NAME)
FLAT_MODES ?= func shift
FLAT_CORNERS ?= SS FF
FLAT_SDC_DIR ?= constraints

# A trial before the top is routed may set FLAT_TOP_PARASITICS=none and
# FLAT_TOP_CLOCKS=ideal; its verdict is then PARTIAL at best.
FLAT_TOP_PARASITICS ?= read
FLAT_TOP_SPEF ?= $(FLAT_TOP_SIGNOFF)/parasitics/$$corner.spef
FLAT_TOP_CLOCKS ?= propagated

# the specification's limits across the hierarchy, section Clocking
FLAT_INSERTION_LIMIT_PS = 600
FLAT_SKEW_LIMIT_PS = 100

ifeq ($(FLAT_DESIGN),nfa_tile)
FLAT_TOP_SIGNOFF = $(TILE_SIGNOFF)
FLAT_NETLISTS = $(TILE_SIGNOFF)/layout/final.v
FLAT_BLOCK =
FLAT_BLOCK_INSTANCES =
else
FLAT_TOP_SIGNOFF = $(CLUSTER_SIGNOFF)
FLAT_NETLISTS = $(CLUSTER_SIGNOFF)/layout/final.v $(TILE_SIGNOFF)/layout/final.v
FLAT_BLOCK = nfa_tile
FLAT_BLOCK_INSTANCES = u_tile0 u_tile1 u_tile2 u_tile3 u_tile4 u_tile5 u_tile6 u_tile7
endif

# unconstrained endpoints allowed in each mode
FLAT_UNCONSTRAINED_nfa_tile = func 0 shift 0
FLAT_UNCONSTRAINED_nfa_cluster = func 0 shift 0

# The kit's clock gates qualify their clock arc with the enables, and the
# timer then passes no rising edge through a gate whose ENA or SE is held
# at 1, so every register behind it goes untimed in shift mode. A run-time
# copy of the sequential Liberty drops that condition. Here % is the corner.
ASAP7_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
FLAT_SEQ_LIBERTY = $(foreach vt,R L SL,$(FLAT_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)VT_%_nldm_220123.lib)
FLAT_LIBERTY = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_%_nldm_211120 INVBUF_$(vt)VT_%_nldm_220122 \
	OA_$(vt)VT_%_nldm_211120 SIMPLE_$(vt)VT_%_nldm_211120,$(ASAP7_NLDM)/asap7sc7p5t_$(group).lib.gz)) \
	$(FLAT_SEQ_LIBERTY) $(ASAP7_NLDM)/fakeram7_256x256.lib $(ASAP7_NLDM)/fakeram_256x128.lib

$(FLAT_DIR)/liberty/%.lib: $(ASAP7_NLDM)/%.lib
	mkdir -p $(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $< > $@.new
	! cmp -s $< $@.new
	mv $@.new $@

# the session's inputs; the shell sets corner and mode
FLAT_SESSION = FLAT_DESIGN=$(FLAT_DESIGN) FLAT_NETLISTS="$(FLAT_NETLISTS)" FLAT_LIBERTY="$(subst %,$${corner},$(FLAT_LIBERTY))" \
	FLAT_TOP_PARASITICS=$(if $(filter none,$(FLAT_TOP_PARASITICS)),none,$(FLAT_TOP_SPEF)) \
	FLAT_BLOCK="$(FLAT_BLOCK)" FLAT_BLOCK_INSTANCES="$(FLAT_BLOCK_INSTANCES)" \
	FLAT_BLOCK_SPEF=$(TILE_SIGNOFF)/parasitics/$$corner.spef FLAT_TOP_CLOCKS=$(FLAT_TOP_CLOCKS) \
	FLAT_MODE=$$mode FLAT_CORNER=$$corner FLAT_SDC=$(FLAT_SDC_DIR)/$(FLAT_DESIGN).$$mode.sdc

# The top's port delays count from the register that the top's own sign-off
# takes, found in a session of the top with the tile's view of the corner and
# the top's parasitics of the flat session.
FLAT_VIEWS_DIR ?= $(TILE_VIEWS_DIR)
FLAT_VIEW_SS = nfa_tile.lib
FLAT_VIEW_TT = nfa_tile_typical.lib
FLAT_VIEW_FF = nfa_tile_fast.lib
ifeq ($(FLAT_DESIGN),nfa_tile)
FLAT_REFERENCE_STEP = true
FLAT_REFERENCE_FILE =
else
FLAT_REFERENCE_STEP = REFERENCE_DESIGN=$(FLAT_DESIGN) REFERENCE_NETLIST=$(CLUSTER_SIGNOFF)/layout/final.v \
	REFERENCE_LIBERTY="$(subst %,$${corner},$(FLAT_LIBERTY)) $(abspath $(FLAT_VIEWS_DIR))/$$view" \
	REFERENCE_SPEF=$(FLAT_TOP_SPEF) REFERENCE_SDC=$(FLAT_SDC_DIR)/$(FLAT_DESIGN).$$mode.sdc \
	REFERENCE_REPORTS=$$reports/reference $(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/top_reference.tcl \
	> $$reports/reference.log 2>&1
FLAT_REFERENCE_FILE = $$reports/reference/references.txt
endif

flat-timing: $(foreach corner,$(FLAT_CORNERS),$(subst %,$(corner),$(FLAT_SEQ_LIBERTY)))
	@status=0; \
	for corner in $(FLAT_CORNERS); do \
		for mode in $(FLAT_MODES); do \
			reports=$(FLAT_OUT)/timing/$$mode/$$corner; \
			mkdir -p $$reports; \
			start=$$SECONDS; \
			view=$$(case $$corner in SS) echo $(FLAT_VIEW_SS);; TT) echo $(FLAT_VIEW_TT);; FF) echo $(FLAT_VIEW_FF);; esac); \
			if ! $(FLAT_REFERENCE_STEP); then \
				status=1; tail -n 5 $$reports/reference.log; echo "FLAT TIMING FAIL"; continue; \
			fi; \
			grep -h "^top_reference" $$reports/reference.log 2>/dev/null || true; \
			$(FLAT_SESSION) FLAT_REPORTS=$$reports FLAT_UNCONSTRAINED="$(FLAT_UNCONSTRAINED_$(FLAT_DESIGN))" \
				FLAT_REFERENCES=$(FLAT_REFERENCE_FILE) \
				$(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_timing.tcl > $$reports/sta.log 2>&1 || status=1; \
			grep -h -E "^(flat_timing|note|FLAT TIMING)" $$reports/sta.log || tail -n 20 $$reports/sta.log; \
			grep -q -E "^FLAT TIMING (PASS|PARTIAL)" $$reports/sta.log || status=1; \
			echo "flat_timing: $$mode $$corner took $$((SECONDS - start)) s, reports in $$reports"; \
		done; \
	done; \
	exit $$status

# The limits are the specification's at SS. The report at FF shows how far
# the same tree moves at the fast corner, judged against the same limits.
FLAT_CLOCK_CORNER ?= SS
FLAT_CLOCK_REPORTS = $(FLAT_OUT)/clock$(if $(filter-out SS,$(FLAT_CLOCK_CORNER)),_$(FLAT_CLOCK_CORNER))

flat-clock: $(subst %,$(FLAT_CLOCK_CORNER),$(FLAT_SEQ_LIBERTY))
	@corner=$(FLAT_CLOCK_CORNER); mode=func; reports=$(FLAT_CLOCK_REPORTS); mkdir -p $$reports; start=$$SECONDS; \
	$(FLAT_SESSION) FLAT_TOP_CLOCKS=propagated FLAT_REPORTS=$$reports FLAT_CLOCK=core_clk FLAT_BLOCK_CLOCK_PIN=core_clk \
		FLAT_INSERTION_LIMIT=$(FLAT_INSERTION_LIMIT_PS) FLAT_SKEW_LIMIT=$(FLAT_SKEW_LIMIT_PS) \
		$(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/flat_clock.tcl > $$reports/sta.log 2>&1; \
	status=$$?; \
	grep -h -E "^(flat_clock|note|FLAT CLOCK)" $$reports/sta.log || tail -n 20 $$reports/sta.log; \
	grep -q -E "^FLAT CLOCK (PASS|PARTIAL)" $$reports/sta.log || status=1; \
	echo "flat_clock: took $$((SECONDS - start)) s, reports in $$reports"; \
	exit $$status

flat-clock-fast:
	$(MAKE) --no-print-directory flat-clock FLAT_CLOCK_CORNER=FF

# The sign-off command's extraction takes the 0.16 um wires of the clock
# trunk and H-tree at the default width, with 3.2 to 3.9 times their
# resistance (make extraction-compare). These runs read the top's parasitics
# from the layout flow's own extraction of the same layout, which follows
# the width, and the tiles' from their sign-off run. The flow writes one
# extraction, read at both corners as the sign-off's is. The top's reference
# register for the port budgets is found on the same file.
.PHONY: flat-timing-flow-extraction flat-clock-flow-extraction flat-clock-flow-extraction-fast

FLAT_FLOW_SPEF = $(abspath $(CLUSTER_RESULTS))/6_final.spef

flat-timing-flow-extraction:
	$(MAKE) --no-print-directory flat-timing FLAT_NAME=$(FLAT_DESIGN)_flow_extraction FLAT_TOP_SPEF=$(FLAT_FLOW_SPEF)

flat-clock-flow-extraction:
	$(MAKE) --no-print-directory flat-clock FLAT_NAME=$(FLAT_DESIGN)_flow_extraction FLAT_TOP_SPEF=$(FLAT_FLOW_SPEF)

flat-clock-flow-extraction-fast:
	$(MAKE) --no-print-directory flat-clock-flow-extraction FLAT_CLOCK_CORNER=FF

# Clock arrival at each pin of the trunk and H-tree buffers and at the tile
# clock pins at SS, nominal, on the sign-off command's parasitics and on the
# layout flow's own extraction of the same layout, with the resistance and
# wire delay from each of those nets' drivers to its loads (run record Clock
# of ECO 4's top). An analysis, with no limit.
.PHONY: clock-stages
CLOCK_STAGES_DIR = $(FLAT_DIR)/clock-stages

clock-stages: $(subst %,SS,$(FLAT_SEQ_LIBERTY))
	mkdir -p $(CLOCK_STAGES_DIR)
	for source in signoff:$(CLUSTER_SIGNOFF)/parasitics/SS.spef flow:$(FLAT_FLOW_SPEF); do \
		IFS=: read name spef <<< "$$source"; \
		STAGES_LIBERTY="$(subst %,SS,$(FLAT_LIBERTY)) $(abspath $(FLAT_VIEWS_DIR))/$(FLAT_VIEW_SS)" \
			STAGES_NETLIST=$(CLUSTER_SIGNOFF)/layout/final.v STAGES_DESIGN=nfa_cluster STAGES_SPEF=$$spef \
			STAGES_SDC=$(FLAT_SDC_DIR)/nfa_cluster.func.sdc STAGES_REPORT=$(CLOCK_STAGES_DIR)/$$name.rpt \
			$(STA) -threads $(FLAT_THREADS) -no_splash -exit scripts/clock_stages.tcl > $(CLOCK_STAGES_DIR)/$$name.log 2>&1 \
			|| { tail -n 5 $(CLOCK_STAGES_DIR)/$$name.log; exit 1; }; \
		grep -h "^clock_stages" $(CLOCK_STAGES_DIR)/$$name.log; \
		$(PYTHON) scripts/spef_paths.py $$spef --pattern '^(clock_trunk_|clock_tile_|clock_top_root)' \
			> $(CLOCK_STAGES_DIR)/$$name.paths || exit 1; \
	done
	paste $(CLOCK_STAGES_DIR)/signoff.rpt $(CLOCK_STAGES_DIR)/flow.rpt | awk '/^#/ {next} \
		{ printf "%-36s %-22s %8.1f %8.1f %7.1f\n", $$1, $$2, $$3, $$7, $$3 - $$7 }' > $(CLOCK_STAGES_DIR)/stages.rpt
	cat $(CLOCK_STAGES_DIR)/stages.rpt
