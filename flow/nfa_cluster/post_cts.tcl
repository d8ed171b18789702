# port budgets from the built tree
set ::clock_tree_built 1
unset_case_analysis [get_ports scan_en]
source $::env(CLUSTER_SDC_PATH)
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
