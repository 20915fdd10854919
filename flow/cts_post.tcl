# CLOCK LEAVES
# Leaf nets longer than 30 um or with more than 16 loads are cut, each part with its own copy of the leaf buffer,
# and leaf buffers far from their loads move to them (scripts/clock_split.tcl), before the port budgets are read
# from the tree and before the scan chains are reordered by leaf.
source [file join $::env(OBAN_ROOT) scripts clock_split.tcl]

# PORT BUDGETS
# The port delays are set at the mean arrival of each clock at its port registers, which exists only once the
# tree is built, so the flow constraints are read again with the tree in place.
set ::clock_tree_built 1
source $::env(OBAN_SDC)

# SCAN ENABLE
# Both sign-off modes hold scan_en by case analysis, and the flow leaves it free only so that its tree is built
# and the shift paths get hold repair. With the tree's mean arrival added to its 550 ps input delay it can't meet
# the functional period, and it changes only between shift and capture at the 10 ns shift clock, so it gets the
# shift mode's budget here.
set_max_delay 5000 -from [get_ports scan_en]

# SCAN ORDER
# A link between two clock leaves sees the skew of the tree below their common buffer and its OCV, so most hold
# buffers of the first full runs sat on scan links. The chains are reordered by leaf before repair.
source [file join $::env(OBAN_ROOT) scripts scan_restitch.tcl]
estimate_parasitics -placement

puts "OBAN: after the tree, before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# SETUP AND HOLD REPAIR
# Both corners are loaded: setup is repaired at the slow corner and hold at the fast one, with HOLD_SLACK_MARGIN.
repair_timing_helper
detailed_placement
check_placement -verbose

# SUPPLIES
# Clock and hold buffers join the grid by the stored global connections.
global_connect

estimate_parasitics -placement
puts "OBAN: after the tree and repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
