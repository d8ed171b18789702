# The cluster's views keep the SDC's derates, as the tile's do. The timer
# derates no setup or hold check of a model, so views written without them
# read the cluster's inputs up to 54 ps optimistic. The set_driving_cell
# lines are left out, as for the tile, because the driver's delay would
# otherwise enter every arc of the model.
set design $::env(DESIGN_NAME)
set views $::env(VIEW_DIR)
file mkdir $views

set corner $::env(VIEW_CORNER)
set libraries [dict get {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES} $corner]
foreach library [concat $::env($libraries) $::env(VIEW_MACRO_LIBS)] {
  read_liberty $library
}
read_db $::env(VIEW_DB)

set source [open $::env(VIEW_SDC)]
set sdc $views/${design}_views.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc
set_propagated_clock [all_clocks]

# routed parasitics
read_spef $::env(VIEW_SPEF)
report_clock_latency -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  write_timing_model -library_name ${design}_lib $views/$design.lib
} else {
  write_timing_model -library_name ${design}_${corner}_lib $views/${design}_$corner.lib
}
