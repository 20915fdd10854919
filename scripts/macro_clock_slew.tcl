# Usage: CHECK_ODB=final.odb CHECK_SDC=mode.sdc CHECK_SPEF=final.spef|global_routing CHECK_REPORT=out.txt
#        PLATFORM_DIR=... [CHECK_CORNER=slow|typical|fast] openroad -exit macro_clock_slew.tcl
#
# The slew at every macro clock pin and at its driver's output, with the driver's distance from it, at one corner. A report, not a check: the
# 320 ps limit on these pins is sign-off's.

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
foreach name {CHECK_ODB CHECK_SDC CHECK_SPEF CHECK_REPORT PLATFORM_DIR} {
  if {[setting $name] eq "" || ($name ni {CHECK_REPORT CHECK_SPEF} && ![file exists [setting $name]])} {
    puts "FAIL $name is not set or names no file"
    exit 1
  }
}
set corner [setting CHECK_CORNER slow]
set corner_names {slow SS typical TT fast FF}
if {![dict exists $corner_names $corner]} {
  puts "FAIL CHECK_CORNER is $corner, not slow, typical or fast"
  exit 1
}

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
read_db [setting CHECK_ODB]
if {[setting CHECK_SPEF] eq "global_routing"} {
  source [setting PLATFORM_DIR]/setRC.tcl
  estimate_parasitics -global_routing
} elseif {[file isfile [setting CHECK_SPEF]]} {
  read_spef [setting CHECK_SPEF]
} else {
  puts "FAIL CHECK_SPEF [setting CHECK_SPEF] is neither a file nor global_routing"
  exit 1
}
set ::clock_tree_built 1
read_sdc [setting CHECK_SDC]
set_propagated_clock [all_clocks]

# MACRO CLOCK PINS
set block [ord::get_db_block]
set out [open [setting CHECK_REPORT] w]
puts $out [format "# macro clock pin slew at %s (%s), %s" $kit_corner [setting CHECK_ODB] [setting CHECK_SPEF]]
puts $out [format "%-40s %-6s %-44s %-20s %11s %8s %13s" pin edge driver cell distance_um slew_ps driver_slew_ps]
set found 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set pin [get_pins [$iterm getName /]]
    set edge rise
    set slew [get_property $pin slew_max_rise]
    if {[get_property $pin slew_max_fall] > $slew} {
      set edge fall
      set slew [get_property $pin slew_max_fall]
    }
    set net [$iterm getNet]
    set driver ""
    set driver_slew 0.0
    set cell ""
    set distance 0.0
    set pin_box [$iterm getBBox]
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getName /]
        set driver_pin [get_pins $driver]
        set driver_slew [expr {max([get_property $driver_pin slew_max_rise], [get_property $driver_pin slew_max_fall])}]
        set cell [[[$other getInst] getMaster] getName]
        set box [$other getBBox]
        set distance [ord::dbu_to_microns [expr {abs([$box xCenter] - [$pin_box xCenter]) + \
          abs([$box yCenter] - [$pin_box yCenter])}]]
      }
    }
    puts $out [format "%-40s %-6s %-44s %-20s %11.1f %8.1f %13.1f" [$iterm getName /] $edge $driver $cell $distance $slew \
      $driver_slew]
    set worst [expr {max($worst, $slew, $driver_slew)}]
    incr found
  }
}
puts $out [format "# %d macro clock pins, worst %.1f ps" $found $worst]
close $out
puts "macro_clock_slew: $found pins, worst [format %.1f $worst] ps at $kit_corner in [setting CHECK_REPORT]"
if {$found != 18} {
  puts "FAIL found $found macro clock pins, not 18"
  exit 1
}
