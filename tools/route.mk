# tile stages after placement, run on laypnr; the GDS merge runs in KLayout
.PHONY: flow-tile-cts flow-tile-grt flow-tile-route flow-tile-final flow-tile-routed-image flow-tile-signoff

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
