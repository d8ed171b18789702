# The cluster places the tile from this abstract and times it by one model a
# corner, each written in a session of its own, because with several corners
# loaded every model takes the slow corner's clock-to-output. The SDC is read
# without its set_driving_cell lines, which would add the driver's delay to
# every arc of the model, and without its derates, which the top's SDC
# applies to the model's arcs once more.
source $::env(SCRIPTS_DIR)/util.tcl
set design $::env(DESIGN_NAME)
set results $::env(RESULTS_DIR)

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library $::env($libraries) {
  read_liberty $library
}
read_db $results/3_place.odb

set source [open $results/3_place.sdc]
set sdc $results/3_place_views.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line] && ![string match "set_timing_derate *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc
source $::env(SET_RC_TCL)
estimate_parasitics -placement

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $results/$design.lef
  write_timing_model -library_name ${design}_lib $results/$design.lib
} else {
  write_timing_model -library_name ${design}_${corner}_lib $results/${design}_$corner.lib
}
