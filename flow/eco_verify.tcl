# The extraction runs in a session of its own and writes no database, since extract_parasitics drops the router's
# patch wires.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]

# PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(OBJECTS_DIR)/5_4_eco_route.spef
write_spef $spef
file delete $::env(DESIGN_NAME).totCap
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

# SLACK AFTER THE ECO
# Negative slack on the extracted wires fails the stage, like the ECO's own stop.
set report [open $::env(REPORTS_DIR)/5_4_eco.rpt a]
set short 0
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
  set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
  set line [format "OBAN: extracted after the ECO: %s setup WNS %.1f ps, hold WNS %.1f ps" $corner $setup $hold]
  puts $line
  puts $report $line
  if { $setup < 0 || $hold < 0 } {
    set short 1
  }
}

# SLEW AFTER THE ECO
# Any pin over the kit's limit at either corner fails the stage too.
set slew_limit 320
if { [info exists ::env(OBAN_ECO_SLEW_LIMIT_PS)] && $::env(OBAN_ECO_SLEW_LIMIT_PS) ne "" } {
  set slew_limit $::env(OBAN_ECO_SLEW_LIMIT_PS)
}
set over 0
set worst_slew 0
set worst_pin ""
foreach pin [get_pins *] {
  if { [get_property $pin direction] ne "input" } {
    continue
  }
  set slew [get_property $pin slew_max]
  if { $slew > $worst_slew } {
    set worst_slew $slew
    set worst_pin [get_full_name $pin]
  }
  if { $slew > $slew_limit } {
    incr over
  }
}
set line [format "OBAN: extracted after the ECO: %d input pins over %s ps of slew, worst %.1f ps at %s" $over \
  $slew_limit $worst_slew $worst_pin]
puts $line
puts $report $line
if { $over > 0 } {
  set short 1
}
close $report
report_checks -corner fast -path_delay min -group_path_count 5 -format end
if { $short } {
  puts "OBAN: FAIL negative slack or a slew over the limit on the extracted wires after the ECO"
  exit 1
}
