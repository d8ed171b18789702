# repair on global-route wires
# A full design repair at this step buffered some 25,600 nets that broke no
# limit and left setup 50 ps worse than none, so it runs only where a net
# breaks its slew, capacitance or fanout limit on these wires. Nets that pass
# the spine's macros can route well beyond their placed length.
estimate_parasitics -global_routing
set failing [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]
utl::info FLW 961 "$failing pins over their slew, capacitance or fanout limit on global routes"
if {$failing > 0} {
  repair_design_helper
}

# Timing is repaired twice. The reroute after one repair took up to 27 ps of
# setup and 8 ps of hold back from what the repair had reached.
foreach pass {1 2} {
  estimate_parasitics -global_routing
  repair_timing_helper

  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
