# tile stages after placement, run on laypnr; the GDS merge runs in KLayout
.PHONY: flow-tile-cts flow-tile-grt flow-tile-route flow-tile-final flow-tile-routed-image flow-tile-signoff flow-tile-views \
	flow-tile-clock-paths

# The flow is told (-o) that placement is made, so that flow.mk alone decides
# when the tile is placed again.
TILE_ROUTE_CONFIG = $(abspath flow/nfa_tile/route.mk)
TILE_ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(TILE_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(TILE_FLOORPLAN)) \
	TILE_SDC_PATH=$(abspath $(TILE_SDC)) $(TILE_SYNTH_OUT) \
	-o $(abspath $(TILE_RESULTS))/3_place.odb -o $(abspath $(TILE_RESULTS))/3_place.sdc
TILE_ROUTE_FILES = flow/nfa_tile/route.mk flow/nfa_tile/pre_cts.tcl flow/nfa_tile/post_cts.tcl

$(TILE_RESULTS)/4_cts.odb: $(TILE_RESULTS)/3_place.def $(TILE_ROUTE_FILES)
	rm -f $(TILE_RESULTS)/[4-6]_*
	$(TILE_ROUTE_ORFS) cts

$(TILE_RESULTS)/5_1_grt.odb: $(TILE_RESULTS)/4_cts.odb
	rm -f $(TILE_RESULTS)/5_* $(TILE_RESULTS)/6_*
	$(TILE_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(TILE_RESULTS))/4_cts.sdc grt

$(TILE_RESULTS)/5_route.odb: $(TILE_RESULTS)/5_1_grt.odb
	rm -f $(TILE_RESULTS)/5_[2-9]_* $(TILE_RESULTS)/5_route.* $(TILE_RESULTS)/6_*
	$(TILE_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(TILE_RESULTS))/4_cts.odb route

$(TILE_RESULTS)/6_final.gds: $(TILE_RESULTS)/5_route.odb
	rm -f $(TILE_RESULTS)/6_*
	$(TILE_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(TILE_RESULTS))/5_1_grt.odb -o $(abspath $(TILE_RESULTS))/4_cts.odb \
		finish

flow-tile-cts: $(TILE_RESULTS)/4_cts.odb

flow-tile-grt: $(TILE_RESULTS)/5_1_grt.odb

flow-tile-route: $(TILE_RESULTS)/5_route.odb

flow-tile-final: $(TILE_RESULTS)/6_final.gds

flow-tile-routed-image: $(TILE_RESULTS)/6_final.gds
	DEF_FILE=$(abspath $(TILE_RESULTS))/6_final.def IMAGE_FILE=$(abspath $(TILE_REPORTS))/nfa_tile_routed.png \
		QT_QPA_PLATFORM=offscreen $(TILE_ORFS) run RUN_SCRIPT=$(abspath flow/common/routed_image.tcl) \
		RUN_LOG_NAME_STEM=6_image OPENROAD_EXE=$(shell command -v openroad)

flow-tile-signoff: $(TILE_RESULTS)/6_final.gds
	signoff run signoff/nfa_tile.toml -j $(FLOW_THREADS) --out $(BUILD)/signoff/nfa_tile

TILE_SIGNOFF ?= $(BUILD)/signoff/nfa_tile
CLUSTER_SIGNOFF ?= $(BUILD)/signoff/nfa_cluster

# Views of the routed tile for the top, one session for each corner's model,
# from the tile's sign-off parasitics, so that the top is laid out and signed
# off with what the tile's own sign-off timed. The flow's SPEF moved the
# tile's output slack by up to 9.6 ps against them.
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS_DIR)/,nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib)

$(TILE_VIEW_FILES) &: $(TILE_RESULTS)/6_final.gds flow/hand_off/write_views.tcl $(wildcard $(TILE_SIGNOFF)/report.json)
	$(call signoff_layout,$(TILE_SIGNOFF),$(TILE_RESULTS)/6_final.def)
	for view in slow:SS typical:TT fast:FF; do \
		IFS=: read corner spef <<< "$$view"; \
		$(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TILE_VIEWS_DIR)) VIEW_DB=$(abspath $(TILE_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(TILE_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(TILE_SIGNOFF))/parasitics/$$spef.spef \
			|| exit 1; \
	done

flow-tile-views: $(TILE_VIEW_FILES)

# nominal clock arrivals at the routed tile's registers, from the pin as the views take it
flow-tile-clock-paths: $(TILE_RESULTS)/6_final.gds scripts/tile_clock_paths.tcl
	set -o pipefail; $(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath scripts/tile_clock_paths.tcl) RUN_LOG_NAME_STEM=6_clock_paths \
		CLOCK_PATHS_DB=$(abspath $(TILE_RESULTS))/6_final.odb CLOCK_PATHS_SDC=$(abspath $(TILE_RESULTS))/6_final.sdc \
		CLOCK_PATHS_SPEF=$(abspath $(TILE_RESULTS))/6_final.spef | grep -E '^(tile_clock_paths| )'

# cluster stages after placement, with the routed tile's views and GDS
.PHONY: flow-cluster-cts flow-cluster-grt flow-cluster-route flow-cluster-final flow-cluster-routed-image flow-cluster-lef

CLUSTER_ROUTE_CONFIG = $(abspath flow/nfa_cluster/route.mk)
CLUSTER_ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(CLUSTER_FLOORPLAN)) \
	FLOW_VARIANT=$(CLUSTER_VARIANT) TILE_VIEWS=$(abspath $(CLUSTER_TILE_VIEWS)) \
	TILE_GDS=$(abspath $(CLUSTER_TILE_RESULTS))/6_final.gds \
	CLUSTER_SDC_PATH=$(abspath $(CLUSTER_SDC)) $(CLUSTER_SYNTH_OUT) \
	-o $(abspath $(CLUSTER_RESULTS))/3_place.odb -o $(abspath $(CLUSTER_RESULTS))/3_place.sdc
CLUSTER_ROUTE_FILES = flow/nfa_cluster/route.mk flow/nfa_cluster/pre_cts.tcl flow/nfa_cluster/clock_trunk.tcl \
	flow/nfa_cluster/post_cts.tcl flow/nfa_cluster/pre_global_route.tcl \
	flow/nfa_cluster/post_global_route.tcl flow/nfa_cluster/clock_balance.tcl flow/nfa_cluster/post_detail_route.tcl

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.def $(CLUSTER_ROUTE_FILES) \
		$(addprefix $(CLUSTER_TILE_VIEWS)/,nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib)
	rm -f $(CLUSTER_RESULTS)/[4-6]_*
	$(CLUSTER_ROUTE_ORFS) cts

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb
	rm -f $(CLUSTER_RESULTS)/5_* $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(CLUSTER_RESULTS))/4_cts.sdc grt

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb
	rm -f $(CLUSTER_RESULTS)/5_[2-9]_* $(CLUSTER_RESULTS)/5_route.* $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(CLUSTER_RESULTS))/4_cts.odb route

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/5_route.odb $(CLUSTER_TILE_RESULTS)/6_final.gds
	rm -f $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(CLUSTER_RESULTS))/5_1_grt.odb \
		-o $(abspath $(CLUSTER_RESULTS))/4_cts.odb finish

# the routed top's abstract alone, which a later run of the top must repeat
$(CLUSTER_RESULTS)/lef/nfa_cluster.lef: $(CLUSTER_RESULTS)/6_final.gds flow/hand_off/write_lef.tcl
	$(CLUSTER_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_lef.tcl) RUN_LOG_NAME_STEM=6_lef \
		VIEW_DB=$(abspath $(CLUSTER_RESULTS))/6_final.odb VIEW_LEF=$(abspath $@)

flow-cluster-lef: $(CLUSTER_RESULTS)/lef/nfa_cluster.lef

flow-cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb

flow-cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.odb

flow-cluster-route: $(CLUSTER_RESULTS)/5_route.odb

flow-cluster-final: $(CLUSTER_RESULTS)/6_final.gds

flow-cluster-routed-image: $(CLUSTER_RESULTS)/6_final.gds
	DEF_FILE=$(abspath $(CLUSTER_RESULTS))/6_final.def IMAGE_FILE=$(abspath $(CLUSTER_REPORTS))/nfa_cluster_routed.png \
		QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/common/routed_image.tcl) \
		RUN_LOG_NAME_STEM=6_image OPENROAD_EXE=$(shell command -v openroad)

# hand-off views of both levels
# The netlist and SPEF of each level are its sign-off run's own, so hand-off
# follows sign-off at both levels and stops when that run is missing or read
# another layout. The platform has one set of extraction rules, so the SPEF
# of every corner holds the same parasitics.
.PHONY: hand-off hand-off-readback

HAND_OFF = $(BUILD)/hand-off
signoff_layout = $(PYTHON) scripts/signoff_layout.py --out $(1) --def $(2)

CLUSTER_VIEWS_DIR = $(CLUSTER_RESULTS)/views
CLUSTER_VIEW_FILES = $(addprefix $(CLUSTER_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib \
	nfa_cluster_fast.lib)
MEMORY_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# The cluster's timing views are written from its sign-off parasitics, so
# that they agree with the SPEF handed off beside them, and keep the derates
# of its SDC. Each corner reads the tile's view of that corner.
$(CLUSTER_VIEW_FILES) &: $(CLUSTER_RESULTS)/6_final.gds flow/hand_off/write_cluster_views.tcl
	$(call signoff_layout,$(CLUSTER_SIGNOFF),$(CLUSTER_RESULTS)/6_final.def)
	for view in slow:SS:nfa_tile.lib typical:TT:nfa_tile_typical.lib fast:FF:nfa_tile_fast.lib; do \
		IFS=: read corner spef tile <<< "$$view"; \
		$(CLUSTER_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_cluster_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(CLUSTER_VIEWS_DIR)) VIEW_DB=$(abspath $(CLUSTER_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(CLUSTER_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(CLUSTER_SIGNOFF))/parasitics/$$spef.spef \
			VIEW_MACRO_LIBS="$(abspath $(TILE_VIEWS_DIR))/$$tile $(MEMORY_LIBS)" || exit 1; \
	done

# One SDC for each level, mode and corner, with the registers that the mean
# clock arrival picks on the sign-off database and SPEF written in, so that
# the handed-off files need nothing of the sign-off command's installation.
# The sign-off command times in OpenROAD, and laypnr's timer picked other
# registers near the mean (3.5 ps apart in early and late arrival in the
# tile at SS), so these sessions run in OpenROAD, with the sign-off's copy
# of the sequential cells. The cluster's sessions read the tile's view of
# each corner.
OPENROAD ?= openroad
HAND_OFF_THREADS ?= 2
HAND_OFF_BLOCKS_nfa_tile =
HAND_OFF_BLOCKS_nfa_cluster = $(HAND_OFF)/nfa_tile/nfa_tile.CORNER.lib

# Run-time copies of the sequential cells without the clock gates' enable
# condition, as sign-off and the flat timing run take them, or the
# registers behind a gate held on would go untimed.
READBACK_DIR = $(HAND_OFF)/readback
READBACK_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
READBACK_SEQ = $(foreach vt,R L SL,$(READBACK_DIR)/liberty/asap7sc7p5t_SEQ_$(vt)VT_CORNER_nldm_220123.lib)
READBACK_SEQ_FILES = $(foreach corner,SS TT FF,$(subst CORNER,$(corner),$(READBACK_SEQ)))
READBACK_CELLS = $(foreach vt,R L SL,$(foreach group,AO_$(vt)VT_CORNER_nldm_211120 INVBUF_$(vt)VT_CORNER_nldm_220122 \
	OA_$(vt)VT_CORNER_nldm_211120 SIMPLE_$(vt)VT_CORNER_nldm_211120,$(READBACK_NLDM)/asap7sc7p5t_$(group).lib.gz)) \
	$(READBACK_SEQ) $(MEMORY_LIBS)

# one rule for each hand-off folder, since the ECOs' hand-offs set HAND_OFF
# for their own recipe only
define readback_liberty_rule
$(1)/readback/liberty/%.lib: $$(READBACK_NLDM)/%.lib
	mkdir -p $$(@D)
	sed '/when : "(ENA) + (!ENA \* SE)";/d' $$< > $$@.new
	! cmp -s $$< $$@.new
	mv $$@.new $$@
endef
$(eval $(call readback_liberty_rule,$(HAND_OFF)))

# one level's files: name, layout results, views, sign-off folder
define hand_off_level
	rm -rf $(HAND_OFF)/$(1)
	mkdir -p $(HAND_OFF)/$(1)
	cp $(2)/6_final.gds $(HAND_OFF)/$(1)/$(1).gds
	cp $(4)/layout/final.v $(HAND_OFF)/$(1)/$(1).v
	cp $(3)/$(1).lef $(HAND_OFF)/$(1)/$(1).lef
	cp $(3)/$(1).lib $(HAND_OFF)/$(1)/$(1).SS.lib
	cp $(3)/$(1)_typical.lib $(HAND_OFF)/$(1)/$(1).TT.lib
	cp $(3)/$(1)_fast.lib $(HAND_OFF)/$(1)/$(1).FF.lib
	for corner in SS TT FF; do cp $(4)/parasitics/$$corner.spef $(HAND_OFF)/$(1)/$(1).$$corner.spef || exit 1; done
	for mode in func shift; do for corner in SS TT FF; do \
		log=$(HAND_OFF)/$(1).$$mode.$$corner.sdc.log; \
		HAND_OFF_DESIGN=$(1) HAND_OFF_MODE=$$mode HAND_OFF_CORNER=$$corner HAND_OFF_SDC=constraints/$(1).$$mode.sdc \
			HAND_OFF_OUT=$(HAND_OFF)/$(1)/$(1).$$mode.$$corner.sdc HAND_OFF_DB=$(4)/layout/final.odb \
			HAND_OFF_SPEF=$(HAND_OFF)/$(1)/$(1).CORNER.spef HAND_OFF_LIBERTY="$(READBACK_CELLS) $(HAND_OFF_BLOCKS_$(1))" \
			$(OPENROAD) -threads $(HAND_OFF_THREADS) -exit -no_init scripts/hand_off_sdc.tcl > $$log 2>&1 \
			|| { tail -n 5 $$log; exit 1; }; \
		grep -h "^hand_off_sdc" $$log; \
	done; done
endef

hand-off: $(TILE_VIEW_FILES) $(CLUSTER_VIEW_FILES) $(READBACK_SEQ_FILES)
	$(call signoff_layout,$(TILE_SIGNOFF),$(TILE_RESULTS)/6_final.def)
	$(call signoff_layout,$(CLUSTER_SIGNOFF),$(CLUSTER_RESULTS)/6_final.def)
	$(call hand_off_level,nfa_tile,$(TILE_RESULTS),$(TILE_VIEWS_DIR),$(TILE_SIGNOFF))
	$(call hand_off_level,nfa_cluster,$(CLUSTER_RESULTS),$(CLUSTER_VIEWS_DIR),$(CLUSTER_SIGNOFF))
	cd $(HAND_OFF) && sha256sum nfa_tile/* nfa_cluster/* > SHA256SUMS
	ls -l $(HAND_OFF)/nfa_tile $(HAND_OFF)/nfa_cluster

# Readback of both levels' hand-off, outside CI, in one session for each
# level, mode, corner and source, where CORNER stands for SS, TT or FF:
#   view     the LEF and Liberty on a wrapper that instantiates the level,
#            with the handed-off SDC less its input drivers, and ideal clocks
#   routed   the sign-off netlist and SPEF, with the same SDC and clocks
#   project  the sign-off database and SPEF, with the project's SDC on the
#            built tree, in OpenROAD as at sign-off
#   handed   the same with the handed-off SDC
# The view is judged against the routed design with the level's own
# tolerance, and the handed-off SDC against the project's.
READBACK_LEVELS ?= nfa_tile nfa_cluster
READBACK_VIEWS_nfa_tile ?= $(HAND_OFF)/nfa_tile
READBACK_VIEWS_nfa_cluster ?= $(HAND_OFF)/nfa_cluster
READBACK_ROUTED_nfa_tile ?= $(HAND_OFF)/nfa_tile
READBACK_ROUTED_nfa_cluster ?= $(HAND_OFF)/nfa_cluster
READBACK_TILE ?= $(HAND_OFF)/nfa_tile
READBACK_DB_nfa_tile ?= $(TILE_SIGNOFF)/layout/final.odb
READBACK_DB_nfa_cluster ?= $(CLUSTER_SIGNOFF)/layout/final.odb
READBACK_BLOCKS_nfa_tile =
READBACK_BLOCKS_nfa_cluster = $(READBACK_TILE)/nfa_tile.CORNER.lib
READBACK_MODES = func shift
READBACK_CORNERS = SS TT FF
READBACK_COMPARE ?= $(foreach mode,$(READBACK_MODES),$(mode):SS:max $(mode):TT:max $(mode):TT:min $(mode):FF:min)
READBACK_SDC_COMPARE ?= $(foreach mode,$(READBACK_MODES),$(foreach corner,$(READBACK_CORNERS),$(mode):$(corner):max \
	$(mode):$(corner):min))
# The tile's views agree with its routed design within 1 ps, and the views
# written without derates read every input 4 to 19 ps optimistic, so the
# tile is held to 2 ps. The handed-off SDC must give the project's slack to
# the last digit.
READBACK_TOLERANCE_PS_nfa_tile ?= 2
READBACK_TOLERANCE_PS_nfa_cluster ?= 5
READBACK_SDC_TOLERANCE_PS ?= 0.01
# The cluster's resets are bounded to the synchronizers with set_max_delay
# -ignore_clock_latency, which a model that folds the clock tree into its
# checks can't reproduce, so the view reads them higher by that latency.
READBACK_SKIP_nfa_tile =
READBACK_SKIP_nfa_cluster = core_rst_n ring_rst_n
READBACK_THREADS ?= 2

READBACK_SESSION = READBACK_DESIGN=$* READBACK_MODE=$$mode READBACK_CORNER=$$corner \
	READBACK_OUT=$$dir/$$source.$$mode.$$corner.txt
READBACK_SESSION_view = READBACK_SOURCE=view READBACK_CLOCKS=ideal READBACK_DRIVERS=drop READBACK_SDC=$(READBACK_ROUTED_$*)/$*.$$mode.$$corner.sdc \
	READBACK_LIBERTY="$(READBACK_CELLS) $(READBACK_VIEWS_$*)/$*.CORNER.lib" \
	READBACK_LEF="$(ASAP7_LEF)/asap7_tech_1x_201209.lef $(READBACK_VIEWS_$*)/$*.lef" \
	READBACK_NETLIST=tests/cases/$*_wrapper.v READBACK_TOP=$*_wrapper
READBACK_SESSION_routed = READBACK_SOURCE=routed READBACK_LIBERTY="$(READBACK_CELLS) $(READBACK_BLOCKS_$*)" \
	READBACK_NETLIST=$(READBACK_ROUTED_$*)/$*.v READBACK_SPEF=$(READBACK_ROUTED_$*)/$*.CORNER.spef
READBACK_SDC_routed = READBACK_CLOCKS=ideal READBACK_DRIVERS=drop READBACK_SDC=$(READBACK_ROUTED_$*)/$*.$$mode.$$corner.sdc
READBACK_SDC_project = READBACK_CLOCKS=built READBACK_DRIVERS=keep READBACK_SDC=constraints/$*.$$mode.sdc \
	READBACK_DB=$(READBACK_DB_$*)
READBACK_SDC_handed = READBACK_CLOCKS=built READBACK_DRIVERS=keep READBACK_SDC=$(READBACK_ROUTED_$*)/$*.$$mode.$$corner.sdc \
	READBACK_DB=$(READBACK_DB_$*)

READBACK_TARGETS = $(addprefix hand-off-readback-,$(READBACK_LEVELS))
.PHONY: $(READBACK_TARGETS)

hand-off-readback:
	@status=0; for level in $(READBACK_LEVELS); do $(MAKE) --no-print-directory hand-off-readback-$$level || status=1; done; \
	exit $$status

$(READBACK_TARGETS): hand-off-readback-%: $(READBACK_SEQ_FILES)
	@dir=$(READBACK_DIR)/$*; mkdir -p $$dir; rm -f $$dir/*.txt $$dir/*.log $$dir/*.rpt $$dir/*.sdc; status=0; \
	for mode in $(READBACK_MODES); do \
		for corner in $(READBACK_CORNERS); do \
			for source in view routed project handed; do \
				log=$$dir/$$source.$$mode.$$corner.log; \
				case $$source in \
					view) env $(READBACK_SESSION) $(READBACK_SESSION_view) \
						$(LAYPNR) -threads $(READBACK_THREADS) -exit -no_init scripts/view_readback.tcl > $$log 2>&1 || status=1;; \
					routed) env $(READBACK_SESSION) $(READBACK_SESSION_routed) $(READBACK_SDC_routed) \
						$(LAYPNR) -threads $(READBACK_THREADS) -exit -no_init scripts/view_readback.tcl > $$log 2>&1 || status=1;; \
					project) env $(READBACK_SESSION) $(READBACK_SESSION_routed) $(READBACK_SDC_project) \
						$(OPENROAD) -threads $(READBACK_THREADS) -exit -no_init scripts/view_readback.tcl > $$log 2>&1 || status=1;; \
					handed) env $(READBACK_SESSION) $(READBACK_SESSION_routed) $(READBACK_SDC_handed) \
						$(OPENROAD) -threads $(READBACK_THREADS) -exit -no_init scripts/view_readback.tcl > $$log 2>&1 || status=1;; \
				esac; \
				grep -h "^view_readback" $$log || tail -n 5 $$log; \
			done; \
		done; \
	done; \
	set -o pipefail; \
	$(PYTHON) scripts/view_compare.py --dir $$dir --compare $(READBACK_COMPARE) \
		--tolerance $(READBACK_TOLERANCE_PS_$*) --skip $(READBACK_SKIP_$*) | tee $$dir/compare.rpt || status=1; \
	$(PYTHON) scripts/view_compare.py --dir $$dir --pair handed project --compare $(READBACK_SDC_COMPARE) \
		--tolerance $(READBACK_SDC_TOLERANCE_PS) | tee $$dir/sdc.rpt || status=1; \
	exit $$status

# The top's extraction in the sign-off command's OpenROAD and in laypnr, on
# the same DEF, LEFs and rules, compared net by net for the trunk and
# H-tree nets with their wide rule; the flat clock report runs on both
# extractions (make flat-clock and make flat-clock-flow-extraction).
.PHONY: extraction-compare
EXTRACTION_COMPARE = $(BUILD)/extraction-compare
EXTRACTION_LEFS = $(ASAP7_LEF)/asap7_tech_1x_201209.lef $(CELL_LEFS) $(MEMORY_LEFS) $(TILE_VIEWS_DIR)/nfa_tile.lef
extraction-compare: $(CLUSTER_RESULTS)/6_final.def scripts/extract_def.tcl scripts/spef_compare.py
	mkdir -p $(EXTRACTION_COMPARE)
	for tool in openroad laypnr; do \
		command=$$( [ $$tool = openroad ] && echo $(OPENROAD) || echo $(LAYPNR) ); \
		EXTRACT_LEFS="$(abspath $(EXTRACTION_LEFS))" EXTRACT_DEF=$(abspath $<) \
		EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules EXTRACT_RC_TCL=$(FLOW_HOME)/platforms/asap7/setRC.tcl \
		EXTRACT_LIBERTY=$(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
		EXTRACT_SPEF=$(abspath $(EXTRACTION_COMPARE))/$$tool.spef \
			$$command -threads 1 -exit -no_init scripts/extract_def.tcl > $(EXTRACTION_COMPARE)/$$tool.log 2>&1 || exit 1; \
	done
	python3 scripts/spef_compare.py $(EXTRACTION_COMPARE)/laypnr.spef $(EXTRACTION_COMPARE)/openroad.spef \
		--pattern '^(clock_trunk_|clock_tile_|clock_top_root|core_clk$$)' --labels laypnr,openroad \
		> $(EXTRACTION_COMPARE)/compare.rpt
	cat $(EXTRACTION_COMPARE)/compare.rpt

# Wire of the trunk and H-tree nets and the wires and straps beside them, in
# laypnr on the routed database (run record Clock of ECO 4's top). An
# analysis, with no limit.
.PHONY: clock-wires
CLOCK_WIRES_DB ?= $(CLUSTER_RESULTS)/6_final.odb
CLOCK_WIRES_REPORT = $(FLAT_DIR)/clock-stages/wires.rpt
clock-wires: $(CLOCK_WIRES_DB) scripts/clock_wire_environment.tcl
	mkdir -p $(dir $(CLOCK_WIRES_REPORT))
	WIRE_DB=$(abspath $<) WIRE_REPORT=$(abspath $(CLOCK_WIRES_REPORT)) \
	WIRE_NETS="$$(sed -n -E 's/^ *wire (clock_(trunk|tile)_[^ ;]+|clock_top_root[^ ;]*);.*/\1/p' $(basename $<).v | sort -u | tr '\n' ' ')" \
		$(LAYPNR) -exit -no_init scripts/clock_wire_environment.tcl > $(dir $(CLOCK_WIRES_REPORT))/wires.log 2>&1 \
		|| { tail -n 5 $(dir $(CLOCK_WIRES_REPORT))/wires.log; exit 1; }
	cat $(CLOCK_WIRES_REPORT)
