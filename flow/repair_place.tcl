# SETUP REPAIR
# Placement-based parasitics at both corners, ahead of legalization in detailed placement.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

# SUPPLIES
global_connect
