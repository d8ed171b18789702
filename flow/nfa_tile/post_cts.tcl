# port budgets from the built tree
# The placed SDC holds scan_en at 0, which reading the SDC again with
# SCAN_EN_FREE does not undo.
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(TILE_SDC_PATH)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
