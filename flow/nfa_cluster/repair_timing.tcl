# setup repair on placement parasitics, ahead of detailed placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
report_worst_slack -max -digits 1
report_tns -digits 1
