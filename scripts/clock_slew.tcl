# Usage: PLATFORM_DIR=... CHECK_ODB=4_cts.odb CHECK_SDC=4_cts.sdc [CHECK_PARASITICS=placement|global_routing]
#        openroad -exit scripts/clock_slew.tcl
# Clock-pin slew at TT on a flow database before detailed routing, to judge a clock tree against the
# specification's 60 ps before the routed block reaches sign-off. Wires are estimated, clock wires with the figures
# of flow/cts_pre.tcl. The figures run high: on run R07's tree it read 151 register clock pins over 60 ps (worst
# 139 ps) where sign-off read 89 (worst 129 ps) on the routed block.

foreach name {PLATFORM_DIR CHECK_ODB CHECK_SDC} {
  if {![info exists ::env($name)]} {
    puts "ERROR $name is not set"
    exit 1
  }
}
set parasitics [expr {[info exists ::env(CHECK_PARASITICS)] ? $::env(CHECK_PARASITICS) : "placement"}]

# LIBERTY AT TT
set libraries $::env(PLATFORM_DIR)/lib/NLDM
suppress_message STA 1212
# The release of each library group that the flow's platform lists. The kit also holds a later SIMPLE RVT FF
# view (250407), which the flow does not read.
set ::oban_lib_release {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_TT_nldm_[dict get $::oban_lib_release $group]*]
    if {[llength $files] != 1} {
      puts "ERROR [llength $files] libraries for $group $vt TT in $libraries"
      exit 1
    }
    read_liberty [lindex $files 0]
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeram7_256x256.lib

read_db $::env(CHECK_ODB)
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] .. flow cts_pre.tcl]
estimate_parasitics -$parasitics

# REGISTER CLOCK PINS
set registers {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend registers $pin
  }
}
if {[llength $registers] == 0} {
  puts "ERROR no register clock pins in $::env(CHECK_ODB)"
  exit 1
}
set over {}
foreach pin $registers {
  set slew [get_property $pin slew_max]
  if {$slew > 60.0} {
    lappend over [list $slew [get_full_name $pin] [get_full_name [get_nets -of_objects $pin]]]
  }
}

# TREE PINS
set worst 0.0
set worst_pin ""
foreach pin [concat [get_pins -hierarchical clkbuf*/A] [get_pins -hierarchical */CLK]] {
  set slew [get_property $pin slew_max]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}

puts [format "clock slew: %d register clock pins, %d over 60 ps at TT (%s parasitics)" [llength $registers] \
  [llength $over] $parasitics]
puts [format "clock slew: worst tree pin %.1f ps at %s" $worst $worst_pin]
foreach row [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "clock slew: %6.1f ps %s on %s" {*}$row]
}
