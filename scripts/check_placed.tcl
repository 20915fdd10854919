# Usage: CHECK_ODB=placed.odb CHECK_SDC=mode.sdc CHECK_MODE=func|shift PLATFORM_DIR=... openroad -exit check_placed.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {CHECK_ODB CHECK_SDC CHECK_MODE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set mode $::env(CHECK_MODE)
set report_dir [file dirname $::env(CHECK_ODB)]

# VIEWS
# Slow corner, with the Vt flavours and macros that the flow uses.
set libraries $::env(PLATFORM_DIR)/lib/NLDM
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach file [glob $libraries/asap7sc7p5t_${group}_${vt}_SS_nldm_*] {
      read_liberty $file
    }
  }
}
read_liberty $libraries/fakeregfile_128x64.lib
read_liberty $libraries/fakeram7_256x256.lib
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# Every object query in the SDC must match something, so each one is made to stop the read when it matches nothing.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename ::$command ::check_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [uplevel 1 [list ::check_COMMAND {*}$args]]
    if {[llength $found] == 0} {
      error "COMMAND $args matches nothing"
    }
    return $found
  }]
}
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
  fail "$::env(CHECK_SDC) ($mode): $message"
}

estimate_parasitics -placement

# With scan_en held at 1, OpenSTA passes no edge through a clock gate, so in shift the registers behind the gates look
# unconstrained although they are not. Unconstrained endpoints are therefore judged in func alone.
set setup_report [file join $report_dir check_setup_$mode.txt]
if {$mode eq "func"} {
  check_setup -verbose > $setup_report
} else {
  check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks \
    > $setup_report
}
set stream [open $setup_report]
set lines [split [read $stream] "\n"]
close $stream
foreach line $lines {
  if {$line eq "" || [string match " *" $line]} {
    continue
  }
  fail "check_setup ($mode): $line"
}
if {$mode eq "func"} {
  report_checks -unconstrained -path_delay max -group_path_count 3 -format end
}

if {$mode ne "func"} {
  if {[llength $failures]} {
    exit 1
  }
  puts "PASS placed design ($mode): constraints"
  exit 0
}

# SUPPLIES
set block [ord::get_db_block]
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr unconnected
      if {$unconnected <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
if {$unconnected > 10} {
  fail "[expr {$unconnected - 10}] more supply pins are not on a net of their kind"
}
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0} {
    fail "$net_name has no block pin"
  }
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  incr macros
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro [$inst getName] lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    fail "macro [$inst getName] is off the manufacturing grid"
  }
}
if {$macros != 10} {
  fail "$macros macros, not 10"
}

# Standard cells are not legal until detailed placement, so the legality and grid checks below see the macros and
# the tap cells alone. This drops the other cells from the session, so it comes last.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} {
    odb::dbInst_destroy $inst
  }
}
if {[catch {check_placement -verbose} message]} {
  fail "check_placement of macros and taps: $message"
}
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name} message]} {
    fail "check_power_grid -net $net_name: $message"
  }
}

if {[llength $failures]} {
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS placed design ($mode): constraints, supplies, macros"
exit 0
