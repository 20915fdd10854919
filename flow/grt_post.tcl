# HOLD REPAIR ON MEASURED WIRES
# The platform's layer figures with global-route lengths overrate the wire delay of short nets against the
# extraction after detailed route. On run R09's design, the 100 worst fast-corner hold paths lost 3.9 ps on average
# and up to 17.7 ps from global route to extraction, 5.7 ps of it (up to 25.2) in data delay, so the stage's 10 ps
# hold margin ended at -7.5 ps. With every layer's wire R and C times OBAN_GRT_HOLD_RC_SCALE (0.8) the mean change
# was +0.8 ps and the data delay change -5.3 to +3.6 ps, so hold is repaired once more on those figures.
#
# The same figures make long setup paths look far better than the extraction does (71 ps on the span gate enable,
# against about 10 ps from global route to sign-off in R09). Every net whose driver has less than
# OBAN_GRT_HOLD_SETUP_GUARD_PS of setup slack on the platform's figures is therefore kept from the repair.
source [file join $::env(OBAN_ROOT) scripts scale_rc.tcl]
set guard $::env(OBAN_GRT_HOLD_SETUP_GUARD_PS)
set guarded {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net isDoNotTouch]} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set slack [get_property [sta::find_pin [$driver getName /]] slack_max]
  if {[string is double -strict $slack] && $slack < $guard} {
    lappend guarded $net
    $net setDoNotTouch 1
  }
}
puts "OBAN: [llength $guarded] nets under $guard ps of setup slack kept from the hold repair"

oban_scale_layer_rc $::env(PLATFORM_DIR)/setRC.tcl $::env(OBAN_GRT_HOLD_RC_SCALE)
estimate_parasitics -global_routing
puts "OBAN: hold on measured wires, before repair"
report_worst_slack -min -digits 1

global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
global_connect
puts "OBAN: hold on measured wires, after repair"
report_worst_slack -min -digits 1
foreach net $guarded {
  $net setDoNotTouch 0
}

# PLATFORM FIGURES
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
puts "OBAN: after global route, platform wire figures"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# SETUP ONCE MORE
# The guard keeps the hold repair off the nets of near-critical drivers, but not off their neighbours' places. On the
# design of 24091ae with its spare cells (run R11b), setup on the platform's figures read +20.0 ps after the stage's
# setup repair and -19.9 ps (TNS -122.1 ps) after both hold repairs, on the span-gate enable paths. One more setup
# repair on the platform's figures (3 cells resized, 1 cloned, 1.2 um of displacement) gave +20.0 ps with hold at
# +10.0 ps on the same figures. Hold on the measured-wire figures is reported after it (+10.0 ps on that design).
global_route -start_incremental
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
detailed_placement
global_route -end_incremental
global_connect
estimate_parasitics -global_routing
puts "OBAN: after the last setup repair, platform wire figures"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
oban_scale_layer_rc $::env(PLATFORM_DIR)/setRC.tcl $::env(OBAN_GRT_HOLD_RC_SCALE)
estimate_parasitics -global_routing
puts "OBAN: hold on measured wires, after the last setup repair"
report_worst_slack -min -digits 1
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -global_routing
