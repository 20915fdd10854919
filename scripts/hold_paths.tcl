# Usage: HOLD_ODB=db.odb HOLD_SDC=mode.sdc HOLD_PARASITICS=global_routing|placement|FILE.spef HOLD_REPORT=out.tsv
#        PLATFORM_DIR=... [HOLD_CORNER=fast|slow] [HOLD_COUNT=100] [HOLD_RC_SCALE=factor on the layers' wire R and C]
#        openroad -exit hold_paths.tcl
#
# The worst hold endpoints at one corner, each with its launch and capture clock arrivals, so that runs of the same
# block with different parasitics can be compared path by path (scripts/hold_compare.py).

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
foreach name {HOLD_ODB HOLD_SDC HOLD_PARASITICS HOLD_REPORT PLATFORM_DIR} {
  if {[setting $name] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set corner [setting HOLD_CORNER fast]
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
  puts "FAIL HOLD_CORNER is $corner, not slow or fast"
  exit 1
}
set count [setting HOLD_COUNT 100]

# VIEWS
suppress_message STA 1212
set libraries [setting PLATFORM_DIR]/lib/NLDM
set kit_corner [dict get $corner_names $corner]
set releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_[dict get $releases $group]*]
    if {[llength $files] != 1} {
      puts "FAIL [llength $files] libraries for $group $vt $kit_corner in $libraries"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeram7_256x256.lib
read_db [setting HOLD_ODB]

# PARASITICS
source [setting PLATFORM_DIR]/setRC.tcl
set parasitics [setting HOLD_PARASITICS]
switch -- $parasitics {
  global_routing {
    set_wire_rc -clock -layer M5
    if {[setting HOLD_RC_SCALE] ne ""} {
      source [file join [file dirname [info script]] scale_rc.tcl]
      oban_scale_layer_rc [setting PLATFORM_DIR]/setRC.tcl [setting HOLD_RC_SCALE]
    }
    estimate_parasitics -global_routing
  }
  placement {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
  default {
    if {![file isfile $parasitics]} {
      puts "FAIL $parasitics does not exist"
      exit 1
    }
    read_spef $parasitics
  }
}

# CONSTRAINTS
# Read once the parasitics are in, since the port budgets count from the mean clock arrival at the port registers.
set ::clock_tree_built 1
read_sdc [setting HOLD_SDC]
set_propagated_clock [all_clocks]

# PATHS
# One path per endpoint, worst first, with the early clock arrival at the launch register's clock pin (zero from an
# input port) and the late clock delay to the capture pin.
# Every path is read before any pin is asked for its arrival, since that query runs a new search and frees the
# path ends found so far.
set rows {}
foreach path_end [find_timing_paths -path_delay min -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set first [get_property [lindex [get_property $path_end points] 0] pin]
  set start ""
  if {[$first instance] ne "NULL"} {
    set start [get_full_name [$first instance]]
  }
  lappend rows [list [get_full_name [get_property $path_end endpoint]] [get_full_name $first] $start \
    [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
    [sta::time_sta_ui [$path_end target_clk_delay]] [sta::time_sta_ui [$path_end data_required_time]]]
}
set out [open [setting HOLD_REPORT] w]
puts $out "endpoint\tstartpoint\tslack_ps\tdata_arrival_ps\tlaunch_clock_ps\tcapture_clock_ps\trequired_ps"
set written 0
foreach row $rows {
  lassign $row endpoint startpoint start slack arrival capture required
  set launch 0.0
  if {$start ne "" && [llength [get_pins -quiet $start/CLK]] == 1} {
    set launch [get_property [get_pins $start/CLK] arrival_min_rise]
  }
  puts $out [format "%s\t%s\t%.2f\t%.2f\t%.2f\t%.2f\t%.2f" $endpoint $startpoint $slack $arrival $launch $capture \
    $required]
  incr written
}
close $out
puts "hold_paths: $written endpoints at $corner with $parasitics parasitics in [setting HOLD_REPORT]"
if {$written == 0} {
  puts "FAIL no hold path found"
  exit 1
}
