# Settings read from the clock tree on. The stages up to detailed placement read flow/config.mk alone, so that a
# change here reruns only the clock tree and later stages.
include $(OBAN_ROOT)/flow/config.mk

# CLOCK TREE
# A BUFx12 tree on SLVT: insertion costs OCV and hold, and the faster buffers shorten it (405 ps at SS on LVT in
# run R06). The few hundred tree buffers stay far inside the SLVT allowance. Repair after the tree runs in
# POST_CTS_TCL, once the tree's port budgets are read.
export CTS_BUF_LIST = BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(OBAN_ROOT)/flow/cts_pre.tcl
export POST_CTS_TCL = $(OBAN_ROOT)/flow/cts_post.tcl
# The constraints add 8 ps of hold uncertainty; the flow repairs hold to 10 ps beyond it at every stage. A 20 ps
# margin cost 22,010 hold buffers in a trial through global route, mostly on scan links, so the last few hold
# misses are left to the ECO stage. Setup is repaired to 20 ps beyond the constraints from the tree on.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 20

# GLOBAL ROUTE
# Clock nets route on M4 to M7, as the tree was built and repaired for (flow/grt_pre.tcl).
export PRE_GLOBAL_ROUTE_TCL = $(OBAN_ROOT)/flow/grt_pre.tcl
# After the stage's repair, hold is repaired again with every layer's wire R and C at 0.8 times the platform's,
# which tracked the extraction after detailed route in run R09's design (flow/grt_post.tcl). Nets whose driver has
# less setup slack than the guard on the platform's figures are left out, as the ECO does with its own 60 ps guard.
export POST_GLOBAL_ROUTE_TCL = $(OBAN_ROOT)/flow/grt_post.tcl
export OBAN_GRT_HOLD_RC_SCALE = 0.8
export OBAN_GRT_HOLD_SETUP_GUARD_PS = 60

# FINISH
export PRE_FINAL_REPORT_TCL = $(OBAN_ROOT)/flow/final_pre.tcl
export SKIP_REPORT_METRICS = 1
