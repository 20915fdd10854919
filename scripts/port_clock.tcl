# Usage: CHECK_ODB=cts.odb CHECK_SDC=mode.sdc CHECK_REPORT=port_clock.txt PLATFORM_DIR=... [CHECK_SPEF=design.spef]
#        [CHECK_CORNER=slow|fast] [CHECK_SKEW_PS=limit] openroad -exit port_clock.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {CHECK_ODB CHECK_SDC CHECK_REPORT PLATFORM_DIR} {
  if {[setting $name] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
set inputs [list [setting CHECK_ODB] [setting CHECK_SDC] [setting PLATFORM_DIR]/setRC.tcl]
if {[setting CHECK_SPEF] ne ""} {
  lappend inputs [setting CHECK_SPEF]
}
foreach path $inputs {
  if {![file isfile $path]} {
    puts "FAIL $path does not exist"
    exit 1
  }
}
set corner [setting CHECK_CORNER slow]
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
  puts "FAIL CHECK_CORNER is $corner, not slow or fast"
  exit 1
}
set skew_limit [setting CHECK_SKEW_PS]
if {$skew_limit ne "" && (![string is double -strict $skew_limit] || $skew_limit <= 0)} {
  puts "FAIL CHECK_SKEW_PS is $skew_limit, not a positive number of ps"
  exit 1
}

# VIEWS
# The Vt flavours and macros that the flow uses, at one corner. The macros have a typical view only.
suppress_message STA 1212
set libraries [setting PLATFORM_DIR]/lib/NLDM
set kit_corner [dict get $corner_names $corner]
# The release of each library group that the flow's platform lists. The kit also holds a later SIMPLE RVT FF
# view (250407), which the flow does not read.
set ::oban_lib_release {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_[dict get $::oban_lib_release $group]*]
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
set block [ord::get_db_block]

# CONSTRAINTS
set ::clock_tree_built 1
if {[catch {read_sdc [setting CHECK_SDC]} message]} {
  puts "FAIL [setting CHECK_SDC]: $message"
  exit 1
}

# PARASITICS
# Clock wires are estimated as M5, as the clock tree stage builds and repairs the tree, rather than at the
# platform's clock figure.
if {[setting CHECK_SPEF] ne ""} {
  if {[catch {read_spef [setting CHECK_SPEF]} message]} {
    puts "FAIL [setting CHECK_SPEF]: $message"
    exit 1
  }
  set parasitics "read from [setting CHECK_SPEF]"
} else {
  source [setting PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement, clock wires as M5"
}

# CLOCKS
set clocks {}
set clock_ports {}
foreach clock [all_clocks] {
  if {[get_property $clock is_virtual]} {
    continue
  }
  set name [get_name $clock]
  lappend clocks $name
  if {![get_property $clock is_propagated]} {
    fail "$name is an ideal clock in [setting CHECK_SDC], so no tree is timed"
  }
  foreach source [get_property $clock sources] {
    if {[$source is_top_level_port]} {
      dict set clock_ports [get_full_name $source] $name
    }
  }
}
if {![llength $clocks]} {
  fail "[setting CHECK_SDC] creates no clock"
}

# REGISTERS
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [$inst getName] 1
  }
}

proc active_edge {inst} {
  global active_edges
  set cell [get_lib_cells -of_objects $inst]
  set name [get_name $cell]
  if {![info exists active_edges($name)]} {
    set active_edges($name) ""
    foreach arc_set [$cell timing_arc_sets] {
      if {[$arc_set role] in {"Reg Clk to Q" "Latch En to Q"}} {
        set active_edges($name) [[lindex [$arc_set timing_arcs] 0] from_edge_name]
        break
      }
    }
  }
  return $active_edges($name)
}

# Midway between the early and the late arrival of the active edge, from the clock's own edge, in ps.
proc arrival {pin edge clock} {
  set late [get_property $pin arrival_max_$edge]
  set early [get_property $pin arrival_min_$edge]
  if {![string is double -strict $late] || ![string is double -strict $early] || abs($late) > 1e6 || abs($early) > 1e6} {
    return ""
  }
  set edge_time [expr {$edge eq "rise" ? 0.0 : [get_property [get_clocks $clock] period] / 2.0}]
  return [expr {($late + $early) / 2.0 - $edge_time}]
}

set registers {}
set clock_pins {}
foreach clock $clocks {
  foreach pin [all_registers -clock $clock -clock_pins] {
    set inst [$pin instance]
    set name [get_full_name $inst]
    if {[dict exists $macros $name]} {
      continue
    }
    if {[dict exists $registers $name]} {
      fail "$name is clocked by both [dict get $registers $name clock] and $clock"
      continue
    }
    set edge [active_edge $inst]
    if {$edge eq ""} {
      fail "$name ([get_name [get_lib_cells -of_objects $inst]]) has no clock to output arc"
      continue
    }
    dict set registers $name [dict create clock $clock pin $pin edge $edge]
    dict set clock_pins [get_full_name $pin] $name
  }
}
set unclocked 0
foreach pin [all_registers -clock_pins] {
  set name [get_full_name [$pin instance]]
  if {![dict exists $registers $name] && ![dict exists $macros $name]} {
    incr unclocked
    if {$unclocked <= 5} {
      fail "register $name is reached by no clock"
    }
  }
}
if {$unclocked > 5} {
  fail "[expr {$unclocked - 5}] more registers are reached by no clock"
}

# TREE
# Before the tree, the clock port's own net reaches the registers, and propagated arrivals are only the delay of
# that one net.
dict for {port clock} $clock_ports {
  set net [[$block findBTerm $port] getNet]
  set direct 0
  foreach iterm [$net getITerms] {
    if {[dict exists $clock_pins [$iterm getName /]]} {
      incr direct
    }
  }
  if {$direct} {
    fail "$direct register clock pins of $clock sit on the net of port $port itself, so no clock tree is built"
  }
}

# PORT EDGES
# Clocks, resets and the static test controls have no port register of their own. The scan ports make their own
# group.
set left_out {scan_en test_mode core_rst_n fab_rst_n}
set die [$block getDieArea]
set port_groups {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || [dict exists $clock_ports $name] || $name in $left_out} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
    fail "port $name has no place on an edge"
    continue
  }
  if {[string match scan_in* $name] || [string match scan_out* $name]} {
    dict lappend port_groups scan $name
    continue
  }
  set box [$bterm getBBox]
  set distances [list \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  set edge [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
  dict lappend port_groups $edge $name
}

# PORT REGISTERS
# A register counts for every port whose path it starts or ends, through any logic.
set group_registers {}
set group_ports {}
set bare_ports {}
set other_ends {macro 0 "other cell" 0 port 0}
dict for {group names} $port_groups {
  foreach name $names {
    set port [get_ports $name]
    if {[get_property $port direction] eq "input"} {
      set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
      set ends [get_fanin -to $port -startpoints_only -flat]
    }
    set found 0
    foreach pin $ends {
      if {[$pin is_top_level_port]} {
        dict incr other_ends port
        continue
      }
      set inst [get_full_name [$pin instance]]
      if {[dict exists $registers $inst]} {
        set clock [dict get $registers $inst clock]
        dict set group_registers $clock $group $inst 1
        dict set group_ports $clock $group $name 1
        incr found
      } elseif {[dict exists $macros $inst]} {
        dict incr other_ends macro
      } else {
        dict incr other_ends "other cell"
      }
    }
    if {!$found} {
      lappend bare_ports $name
    }
  }
}

proc summary {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# ARRIVALS
set clock_arrivals {}
dict for {name register} $registers {
  set value [arrival [dict get $register pin] [dict get $register edge] [dict get $register clock]]
  if {$value eq ""} {
    fail "register $name has no clock arrival"
    continue
  }
  dict set registers $name arrival $value
  dict lappend clock_arrivals [dict get $register clock] $value
}

# REPORT
set lines {}
lappend lines "Clock arrival at port registers"
lappend lines "database [setting CHECK_ODB]"
lappend lines "constraints [setting CHECK_SDC]"
lappend lines "corner $corner ($kit_corner libraries), parasitics $parasitics"
lappend lines "arrival: from the clock port to the register's clock pin, midway between early and late, ps"
lappend lines "off mean: the group's register furthest from the mean of all registers of its clock"
lappend lines "left out: clock ports [dict keys $clock_ports], [join $left_out {, }]"
lappend lines ""
lappend lines [format "%-9s %-6s %6s %10s %8s %8s %8s %8s %10s" clock group ports registers min mean max skew "off mean"]

set clock_means {}
foreach clock $clocks {
  if {![dict exists $clock_arrivals $clock]} {
    fail "$clock reaches no register"
    continue
  }
  lassign [summary [dict get $clock_arrivals $clock]] low mean high
  if {$low == 0.0 && $high == 0.0} {
    fail "every arrival of $clock is zero, so no tree is timed"
  }
  dict set clock_means $clock $mean
}
foreach clock $clocks {
  foreach group [concat [lsort [lsearch -all -inline -not [dict keys $port_groups] scan]] scan] {
    if {![dict exists $port_groups $group] || ![dict exists $group_registers $clock $group]} {
      continue
    }
    set values {}
    foreach name [dict keys [dict get $group_registers $clock $group]] {
      if {[dict exists $registers $name arrival]} {
        lappend values [dict get $registers $name arrival]
      }
    }
    if {![llength $values]} {
      continue
    }
    lassign [summary $values] low mean high
    set skew [expr {$high - $low}]
    set off 0.0
    if {[dict exists $clock_means $clock]} {
      set clock_mean [dict get $clock_means $clock]
      set off [expr {max($high - $clock_mean, $clock_mean - $low)}]
    }
    lappend lines [format "%-9s %-6s %6d %10d %8.1f %8.1f %8.1f %8.1f %10.1f" $clock $group \
      [dict size [dict get $group_ports $clock $group]] [llength $values] $low $mean $high $skew $off]
    if {$skew_limit ne "" && $skew > $skew_limit} {
      fail "$clock $group port registers have [format %.1f $skew] ps of skew, over the limit of $skew_limit ps"
    }
  }
}

# Each edge with ports and each clock must have port registers.
dict for {group names} $port_groups {
  set found 0
  foreach clock $clocks {
    if {[dict exists $group_registers $clock $group]} {
      set found 1
    }
  }
  if {!$found} {
    fail "no port register behind the [llength $names] $group ports"
  }
}
foreach clock $clocks {
  if {![dict exists $group_registers $clock]} {
    fail "no port register on $clock"
  }
}

# The mean and the register that the port budgets count from, as the sign-off helper finds them in this session.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
lappend lines ""
lappend lines [format "%-9s %-6s %6s %10s %8s %8s %8s %8s %10s" clock group "" registers min mean max skew "budget mean"]
set reference_lines {}
foreach clock $clocks {
  if {![dict exists $clock_arrivals $clock]} {
    continue
  }
  set values [dict get $clock_arrivals $clock]
  lassign [summary $values] low mean high
  set budget_mean ""
  if {[catch {set budget_mean [format %.1f [mean_clock_arrival $clock]]} message]} {
    fail "mean_clock_arrival $clock: $message"
  }
  lappend lines [format "%-9s %-6s %6s %10d %8.1f %8.1f %8.1f %8.1f %10s" $clock all "" [llength $values] $low $mean \
    $high [expr {$high - $low}] $budget_mean]
  if {[catch {at_mean_arrival $clock} words]} {
    fail "at_mean_arrival $clock: $words"
  } elseif {[dict exists $words -reference_pin]} {
    set pin [dict get $words -reference_pin]
    set name [get_full_name [$pin instance]]
    lappend reference_lines "$clock at_mean_arrival in this session picks [get_full_name $pin], arrival\
 [format %.1f [dict get $registers $name arrival]] ps"
  }
}
lappend lines {*}$reference_lines

# A written SDC names the reference pins that the flow chose, which can differ from this session's.
set stream [open [setting CHECK_SDC]]
set named {}
foreach line [split [read $stream] "\n"] {
  if {[regexp {\-clock \[get_clocks \{([^\}]+)\}\].*-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin_name]} {
    dict set named $clock $pin_name 1
  }
}
close $stream
dict for {clock pin_names} $named {
  foreach pin_name [dict keys $pin_names] {
    set name [get_full_name [[get_pins $pin_name] instance]]
    if {![dict exists $registers $name arrival]} {
      fail "reference pin $pin_name of $clock in [setting CHECK_SDC] is on no clocked register"
      continue
    }
    lappend lines "$clock delays in [file tail [setting CHECK_SDC]] count from $pin_name, arrival\
 [format %.1f [dict get $registers $name arrival]] ps"
  }
}

lappend lines ""
lappend lines "other ends of port paths: [join [lmap {kind count} $other_ends {string cat "$count $kind"}] {, }]"
if {[llength $bare_ports]} {
  lappend lines "ports with no register: [llength $bare_ports] ([join [lrange $bare_ports 0 19] { }][expr {[llength $bare_ports] > 20 ? " ..." : ""}])"
} else {
  lappend lines "ports with no register: none"
}
if {$skew_limit ne ""} {
  lappend lines "skew limit $skew_limit ps"
}
foreach message $failures {
  lappend lines "FAIL $message"
}

file mkdir [file dirname [setting CHECK_REPORT]]
set stream [open [setting CHECK_REPORT] w]
puts $stream [join $lines "\n"]
close $stream
puts [join $lines "\n"]

if {[llength $failures]} {
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS clock arrival at port registers"
exit 0
