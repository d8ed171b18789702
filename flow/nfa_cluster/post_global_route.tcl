# timing repair on global-route wires
# The flow's design repair at this step buffered some 25,600 nets for edge
# rates over the blocks that no limit asks for, and left setup 50 ps worse
# than no repair at all, so only timing is repaired here.
estimate_parasitics -global_routing
repair_timing_helper

global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
