# ECO on the routed block: threshold-voltage swaps, which change no wire, then hold buffers where swaps fall short.
#
# ASAP7's LVT and SLVT twins of a cell share their outline, pins and blockages and differ only in the threshold
# implant layer, so a swap between them needs no new placement or routing, and the wires' parasitics stay as
# extracted. The stage reads the routed and filled database and its extracted parasitics, and then
#   - swaps LVT data-path cells to SLVT on every slow-corner setup path of less than OBAN_ECO_SETUP_MARGIN_PS,
#   - swaps SLVT data-path cells back to LVT on every fast-corner hold path of less than OBAN_ECO_HOLD_MARGIN_PS,
#     where the cell's slow-corner setup slack keeps OBAN_ECO_SETUP_GUARD_PS,
#   - when those swaps leave a fast-corner hold path short of that margin, swaps its launch register and its LVT
#     data-path cells to RVT, under the same guard (the RVT step below),
#   - puts the driver of each signal net whose slew on the routed wires is within OBAN_ECO_SLEW_MARGIN_PS of the
#     kit's limit on SLVT and its loads on RVT, and buffers the loads still within that margin (flow/eco_hold.tcl),
#   - when OBAN_ECO_HOLD_CHAIN is above 0, buffers every fast-corner hold endpoint still short of that margin,
#     under the same guard, and routes the buffers incrementally (flow/eco_hold.tcl),
# and writes the result as 5_route.odb. Registers, latches, clock gates, macros and clock-tree cells are never
# swapped, except that the RVT step may swap the register that launches a short hold path. Slack still negative
# after the last round stops the stage, as does negative slack or a slew over the limit on the wires extracted
# after it (flow/eco_verify.tcl).
#
# The stage and every later one load the RVT views as well (flow/config_eco.mk); the stages before it never see
# them, so that synthesis, the tree and repair are as before.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# RVT CELL VIEWS
# The routed database holds the LVT and SLVT cell views that the stages before this one read. The RVT views are
# added to it for the swaps below; their Liberty files come from flow/config_eco.mk.
set rvt_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef
if { [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] eq "NULL" } {
  read_lef $rvt_lef
}
if { [[ord::get_db] findMaster SDFHx1_ASAP7_75t_R] eq "NULL" || [llength [get_lib_cells -quiet */SDFHx1_ASAP7_75t_R]] == 0 } {
  error "OBAN: the RVT cell views are not loaded (LEF $rvt_lef, Liberty from flow/config_eco.mk)"
}

proc oban_env { name default } {
  if { [info exists ::env($name)] && $::env($name) ne "" } {
    return $::env($name)
  }
  return $default
}

set setup_margin [oban_env OBAN_ECO_SETUP_MARGIN_PS 15]
set hold_margin [oban_env OBAN_ECO_HOLD_MARGIN_PS 8]
set setup_guard [oban_env OBAN_ECO_SETUP_GUARD_PS 60]
set max_rounds [oban_env OBAN_ECO_ROUNDS 12]
set report_file $::env(REPORTS_DIR)/5_4_eco.rpt

# PARASITICS
# The routed wires, extracted with the platform's rules by flow/eco_extract.tcl, read for each corner.
set spef $::env(OBJECTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}

proc oban_slack { corner min_max } {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $min_max]]
}

proc oban_report { title } {
  set lines {}
  foreach corner {slow fast} {
    lappend lines [format "OBAN: %s: %s setup WNS %.1f ps, hold WNS %.1f ps" $title $corner \
      [oban_slack $corner max] [oban_slack $corner min]]
  }
  lappend lines [format "OBAN: %s: setup TNS %.1f ps" $title [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  foreach line $lines {
    puts $line
  }
  return $lines
}

# The instances strictly between a path's launch and capture pins, in path order
proc oban_path_cells { path_end } {
  set cells {}
  set points [get_property $path_end points]
  set n [llength $points]
  for { set i 1 } { $i < [expr { $n - 1 }] } { incr i } {
    set pin [get_property [lindex $points $i] pin]
    set inst [$pin instance]
    if { $inst eq "NULL" } {
      continue
    }
    set name [get_full_name $inst]
    if { [lsearch -exact $cells $name] < 0 } {
      lappend cells $name
    }
  }
  # The launch register is the first cell and the capture register or gate the last
  set start [get_full_name [[get_property [lindex $points 0] pin] instance]]
  return [lsearch -all -inline -not -exact $cells $start]
}

# Registers, latches, clock gates, tie cells and macros by master; clock-tree cells by the tree builder's names
proc oban_is_data_cell { inst } {
  set ref [get_property $inst ref_name]
  if { [regexp {^(DFF|SDF|DHL|DLL|ICG|TIE|fake)} $ref] } {
    return 0
  }
  if { [regexp {^(clkbuf|clkload)} [get_full_name $inst]] } {
    return 0
  }
  return 1
}

proc oban_twin { ref from to } {
  if { ![regexp "^(.*)_$from\$" $ref -> base] } {
    return ""
  }
  set twin ${base}_$to
  if { [llength [get_lib_cells -quiet */$twin]] == 0 } {
    return ""
  }
  return $twin
}

# Flip-flops only: the RVT step's launch registers. Latches, clock gates and macros stay out.
proc oban_is_flop { inst } {
  return [regexp {^(DFF|SDF)} [get_property $inst ref_name]]
}

set swaps {}
proc oban_swap { name from to why { allow_flop 0 } } {
  set inst [get_cells $name]
  if { ![oban_is_data_cell $inst] && !($allow_flop && [oban_is_flop $inst]) } {
    return 0
  }
  set ref [get_property $inst ref_name]
  set twin [oban_twin $ref $from $to]
  if { $twin eq "" } {
    return 0
  }
  replace_cell $inst [lindex [get_lib_cells */$twin] 0]
  lappend ::swaps [format "%-6s %-60s %s -> %s" $why $name $ref $twin]
  return 1
}

set summary [oban_report "before the ECO"]

set round 0
set setup_left 0
set hold_left 0
# A swap leaves some required times stale in the incremental update: on a copy of run R08's routed block, 59 swaps
# gave -1406.6 ps of setup slack on the scan-enable pin of a clock gate, whose 5000 ps max-delay bound had been lost,
# where a full update and a new session give +28.8 ps. Every round and every report therefore starts from a full
# timing update.
proc oban_update_timing {} {
  sta::find_timing_cmd 1
}

while { $round < $max_rounds } {
  incr round
  set changed 0
  oban_update_timing

  # SETUP: LVT to SLVT on the short paths at the slow corner
  set ends [find_timing_paths -corner slow -path_delay max -slack_max $setup_margin \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set setup_left [llength $ends]
  set names {}
  foreach path_end $ends {
    lappend names {*}[oban_path_cells $path_end]
  }
  foreach name [lsort -unique $names] {
    incr changed [oban_swap $name L SL setup]
  }

  # HOLD: SLVT to LVT on the short paths at the fast corner, where setup allows
  oban_update_timing
  # Every path is read before any swap, since a swap invalidates the paths found.
  set ends [find_timing_paths -corner fast -path_delay min -slack_max $hold_margin \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
  set hold_left [llength $ends]
  set names {}
  foreach path_end $ends {
    lappend names {*}[oban_path_cells $path_end]
  }
  set guarded {}
  foreach name [lsort -unique $names] {
    set out [lindex [get_pins -of_objects [get_cells $name] -filter "direction == output"] 0]
    if { [get_property $out slack_max] >= $setup_guard } {
      lappend guarded $name
    }
  }
  foreach name $guarded {
    incr changed [oban_swap $name SL L hold]
  }

  # HOLD: RVT, once the swaps above have nothing left to do
  # A hold path still short after the SLVT cells on it went back to LVT gets a slower launch: its launch register
  # and its LVT data-path cells go to RVT, where every pin of the cell keeps the setup guard. A register is judged
  # by its data inputs as well as its outputs, since the RVT twin's setup time is longer. A scan link from QN to SI
  # has no cell between the registers, so the launch register is the only cell that can slow it without a wire.
  if { $changed == 0 && $hold_left > 0 } {
    set ends [find_timing_paths -corner fast -path_delay min -slack_max $hold_margin \
      -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack]
    set names {}
    foreach path_end $ends {
      set launch [get_property [lindex [get_property $path_end points] 0] pin]
      set start [$launch instance]
      if { $start ne "NULL" && [oban_is_flop $start] } {
        lappend names [get_full_name $start]
      }
      lappend names {*}[oban_path_cells $path_end]
    }
    set guarded {}
    foreach name [lsort -unique $names] {
      set inst [get_cells $name]
      set pins [get_pins -of_objects $inst -filter "direction == output"]
      if { [oban_is_flop $inst] } {
        foreach data_pin {D SI} {
          lappend pins {*}[get_pins -quiet $name/$data_pin]
        }
      }
      set worst 1e9
      foreach pin $pins {
        set slack [get_property $pin slack_max]
        if { $slack ne "" && $slack < $worst } {
          set worst $slack
        }
      }
      if { $worst >= $setup_guard } {
        lappend guarded $name
      }
    }
    foreach name $guarded {
      incr changed [oban_swap $name L R hold-rvt 1]
    }
    puts "OBAN: round $round: RVT step, [llength $ends] hold endpoints short of margin, $changed swaps"
  }

  puts "OBAN: round $round: $setup_left setup and $hold_left hold endpoints short of margin, $changed swaps"
  if { $changed == 0 } {
    break
  }
}

source [file join [file dirname [info script]] eco_hold.tcl]

oban_update_timing
set title "after the ECO"
if { [llength $buffers] > 0 } {
  set title "after the ECO, buffered nets not extracted"
}
set summary [concat $summary [oban_report $title]]

set out [open $report_file w]
puts $out "# ECO by threshold-voltage swap (flow/eco.tcl): margins setup $setup_margin ps, hold $hold_margin ps,"
puts $out "# setup guard for hold swaps $setup_guard ps; $round rounds"
foreach line $summary {
  puts $out $line
}
puts $out "OBAN: [llength $swaps] swaps"
foreach line $swaps {
  puts $out $line
}
foreach line $buffer_lines {
  puts $out $line
}
close $out
puts "OBAN: [llength $swaps] swaps and [llength $buffers] buffers, listed in $report_file"

# A path still short of zero slack is a miss the ECO could not mend: stop, so the flow does not go on as if it had.
# The database is then kept for analysis as 5_route_short.odb, which no stage reads.
set wns_setup [oban_slack slow max]
set wns_hold [oban_slack fast min]
if { $wns_setup < 0 || $wns_hold < 0 } {
  file delete $::env(RESULTS_DIR)/5_route.odb
  orfs_write_db $::env(RESULTS_DIR)/5_route_short.odb
  puts "OBAN: FAIL the ECO leaves setup $wns_setup ps and hold $wns_hold ps, written to 5_route_short.odb"
  exit 1
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
