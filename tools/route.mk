# tile stages after placement, run on laypnr; the GDS merge runs in KLayout
.PHONY: flow-tile-cts flow-tile-grt flow-tile-route flow-tile-final flow-tile-routed-image flow-tile-signoff flow-tile-views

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

# views of the routed tile for the top, one session for each corner's model
TILE_VIEW_FILES = $(addprefix $(TILE_VIEWS_DIR)/,nfa_tile.lef nfa_tile.lib nfa_tile_typical.lib nfa_tile_fast.lib)

$(TILE_VIEW_FILES) &: $(TILE_RESULTS)/6_final.gds flow/hand_off/write_views.tcl
	for corner in slow typical fast; do \
		$(TILE_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(TILE_VIEWS_DIR)) VIEW_DB=$(abspath $(TILE_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(TILE_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(TILE_RESULTS))/6_final.spef || exit 1; \
	done

flow-tile-views: $(TILE_VIEW_FILES)

# cluster stages after placement, with the routed tile's views and GDS
.PHONY: flow-cluster-cts flow-cluster-grt flow-cluster-route flow-cluster-final flow-cluster-routed-image

CLUSTER_ROUTE_CONFIG = $(abspath flow/nfa_cluster/route.mk)
CLUSTER_ROUTE_ORFS = $(ORFS) DESIGN_CONFIG=$(CLUSTER_ROUTE_CONFIG) FLOORPLAN_OUT=$(abspath $(CLUSTER_FLOORPLAN)) \
	TILE_VIEWS=$(abspath $(TILE_VIEWS_DIR)) TILE_GDS=$(abspath $(TILE_RESULTS))/6_final.gds \
	CLUSTER_SDC_PATH=$(abspath $(CLUSTER_SDC)) $(CLUSTER_SYNTH_OUT) \
	-o $(abspath $(CLUSTER_RESULTS))/3_place.odb -o $(abspath $(CLUSTER_RESULTS))/3_place.sdc
CLUSTER_ROUTE_FILES = flow/nfa_cluster/route.mk flow/nfa_cluster/pre_cts.tcl flow/nfa_cluster/clock_trunk.tcl \
	flow/nfa_cluster/post_cts.tcl flow/nfa_cluster/pre_global_route.tcl \
	flow/nfa_cluster/post_global_route.tcl flow/nfa_cluster/clock_balance.tcl flow/nfa_cluster/post_detail_route.tcl

$(CLUSTER_RESULTS)/4_cts.odb: $(CLUSTER_RESULTS)/3_place.def $(CLUSTER_ROUTE_FILES) $(TILE_VIEW_FILES)
	rm -f $(CLUSTER_RESULTS)/[4-6]_*
	$(CLUSTER_ROUTE_ORFS) cts

$(CLUSTER_RESULTS)/5_1_grt.odb: $(CLUSTER_RESULTS)/4_cts.odb
	rm -f $(CLUSTER_RESULTS)/5_* $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(CLUSTER_RESULTS))/4_cts.sdc grt

$(CLUSTER_RESULTS)/5_route.odb: $(CLUSTER_RESULTS)/5_1_grt.odb
	rm -f $(CLUSTER_RESULTS)/5_[2-9]_* $(CLUSTER_RESULTS)/5_route.* $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(CLUSTER_RESULTS))/4_cts.odb route

$(CLUSTER_RESULTS)/6_final.gds: $(CLUSTER_RESULTS)/5_route.odb $(TILE_RESULTS)/6_final.gds
	rm -f $(CLUSTER_RESULTS)/6_*
	$(CLUSTER_ROUTE_ORFS) -o $(abspath $<) -o $(abspath $(CLUSTER_RESULTS))/5_1_grt.odb \
		-o $(abspath $(CLUSTER_RESULTS))/4_cts.odb finish

flow-cluster-cts: $(CLUSTER_RESULTS)/4_cts.odb

flow-cluster-grt: $(CLUSTER_RESULTS)/5_1_grt.odb

flow-cluster-route: $(CLUSTER_RESULTS)/5_route.odb

flow-cluster-final: $(CLUSTER_RESULTS)/6_final.gds

flow-cluster-routed-image: $(CLUSTER_RESULTS)/6_final.gds
	DEF_FILE=$(abspath $(CLUSTER_RESULTS))/6_final.def IMAGE_FILE=$(abspath $(CLUSTER_REPORTS))/nfa_cluster_routed.png \
		QT_QPA_PLATFORM=offscreen $(CLUSTER_ORFS) run RUN_SCRIPT=$(abspath flow/common/routed_image.tcl) \
		RUN_LOG_NAME_STEM=6_image OPENROAD_EXE=$(shell command -v openroad)

# hand-off views of both levels
.PHONY: hand-off

CLUSTER_VIEWS_DIR = $(CLUSTER_RESULTS)/views
CLUSTER_VIEW_FILES = $(addprefix $(CLUSTER_VIEWS_DIR)/,nfa_cluster.lef nfa_cluster.lib nfa_cluster_typical.lib \
	nfa_cluster_fast.lib)
MEMORY_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib
CLUSTER_VIEW_MACROS_slow = $(abspath $(TILE_VIEWS_DIR))/nfa_tile.lib $(MEMORY_LIBS)
CLUSTER_VIEW_MACROS_typical = $(abspath $(TILE_VIEWS_DIR))/nfa_tile_typical.lib $(MEMORY_LIBS)
CLUSTER_VIEW_MACROS_fast = $(abspath $(TILE_VIEWS_DIR))/nfa_tile_fast.lib $(MEMORY_LIBS)

$(CLUSTER_VIEW_FILES) &: $(CLUSTER_RESULTS)/6_final.gds flow/hand_off/write_views.tcl
	for corner in slow typical fast; do \
		$(CLUSTER_ROUTE_ORFS) run RUN_SCRIPT=$(abspath flow/hand_off/write_views.tcl) RUN_LOG_NAME_STEM=6_views_$$corner \
			VIEW_CORNER=$$corner VIEW_DIR=$(abspath $(CLUSTER_VIEWS_DIR)) VIEW_DB=$(abspath $(CLUSTER_RESULTS))/6_final.odb \
			VIEW_SDC=$(abspath $(CLUSTER_RESULTS))/6_final.sdc VIEW_SPEF=$(abspath $(CLUSTER_RESULTS))/6_final.spef \
			VIEW_MACRO_LIBS="$(CLUSTER_VIEW_MACROS_$$corner)" || exit 1; \
	done

HAND_OFF = $(BUILD)/hand-off

hand-off: $(TILE_VIEW_FILES) $(CLUSTER_VIEW_FILES)
	for level in nfa_tile nfa_cluster; do mkdir -p $(HAND_OFF)/$$level; done
	cp $(TILE_RESULTS)/6_final.gds $(HAND_OFF)/nfa_tile/nfa_tile.gds
	cp $(TILE_RESULTS)/6_final.v $(HAND_OFF)/nfa_tile/nfa_tile.v
	cp $(TILE_RESULTS)/6_final.spef $(HAND_OFF)/nfa_tile/nfa_tile.spef
	cp $(TILE_VIEW_FILES) $(HAND_OFF)/nfa_tile/
	cp constraints/nfa_tile.func.sdc constraints/nfa_tile.shift.sdc $(HAND_OFF)/nfa_tile/
	cp $(CLUSTER_RESULTS)/6_final.gds $(HAND_OFF)/nfa_cluster/nfa_cluster.gds
	cp $(CLUSTER_RESULTS)/6_final.v $(HAND_OFF)/nfa_cluster/nfa_cluster.v
	cp $(CLUSTER_RESULTS)/6_final.spef $(HAND_OFF)/nfa_cluster/nfa_cluster.spef
	cp $(CLUSTER_VIEW_FILES) $(HAND_OFF)/nfa_cluster/
	cp constraints/nfa_cluster.func.sdc constraints/nfa_cluster.shift.sdc $(HAND_OFF)/nfa_cluster/
	ls -l $(HAND_OFF)/*
