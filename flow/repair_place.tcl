# MACRO CLOCK GATES
source [file join $::env(OBAN_ROOT) scripts macro_clock_gates.tcl]

# SETUP REPAIR
# Placement-based parasitics at both corners, ahead of legalization in detailed placement.
estimate_parasitics -placement
repair_timing_helper -setup
report_worst_slack -max -digits 1
report_tns -digits 1

# SPARE CELLS
source [file join $::env(OBAN_ROOT) scripts spare_cells.tcl]

# SUPPLIES
global_connect
