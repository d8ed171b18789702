source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# the cluster places the tile from this abstract and times it by this model
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
estimate_parasitics -placement
write_timing_model -library_name $::env(DESIGN_NAME)_lib $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lib
