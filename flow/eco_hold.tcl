set hold_buffer [oban_env OBAN_ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L]
# BUFFER PASSES
# Each pass puts one buffer in front of every endpoint still short of the margin; OBAN_ECO_HOLD_CHAIN passes at most.
# The buffers are placed with every other cell locked and only their nets are routed (flow/eco_route.tcl).
set hold_chain [oban_env OBAN_ECO_HOLD_CHAIN 4]
set fill_window [ord::microns_to_dbu [oban_env OBAN_ECO_FILL_WINDOW_UM 3.0]]
set block [ord::get_db_block]
source [file join [file dirname [info script]] eco_route.tcl]

# Each end is read in full before any pin slack is asked for, since that query runs a new search and frees the
# path ends found so far.
proc oban_hold_ends { margin } {
  set names {}
  set slacks {}
  foreach path_end [find_timing_paths -corner fast -path_delay min -slack_max $margin \
    -group_path_count 2000 -endpoint_path_count 1 -sort_by_slack] {
    lappend names [get_full_name [get_property $path_end endpoint]]
    lappend slacks [get_property $path_end slack]
  }
  set ends {}
  foreach name $names slack $slacks {
    lappend ends [list $name $slack [get_property [get_pins $name] slack_max]]
  }
  return $ends
}

proc oban_signal_nets { inst } {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "SIGNAL" } {
      lappend nets $net
    }
  }
  return $nets
}

# SLEW
# A wide net can pass the slew limit at its far pins on the routed wires alone, with a fast driver: run R13's
# net13007 (95 loads, 15.6 fF of wire) read 330 ps at FF against the kit's 320 ps. Such a net first gets its driver
# on SLVT and its loads on RVT, whose inputs take less capacitance, with no wire changed. Loads still above the
# bound then get a buffer of their own, halfway between the driver and their centre unless a macro lies there.
# The stage's extraction gave exactly sign-off's slew on that net (330.4 ps), so the margin is small: buffers and
# their routes are the riskier change on a routed block.
set slew_limit [oban_env OBAN_ECO_SLEW_LIMIT_PS 320]
set slew_bound [expr { $slew_limit - [oban_env OBAN_ECO_SLEW_MARGIN_PS 2] }]
set slew_buffer [oban_env OBAN_ECO_SLEW_BUFFER BUFx6f_ASAP7_75t_L]
proc oban_slew_loads { bound } {
  set loads [dict create]
  foreach pin [get_pins *] {
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set slew [get_property $pin slew_max]
    if { $slew > $bound } {
      set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
      if { [$net getSigType] eq "SIGNAL" } {
        dict lappend loads [$net getName] [list [get_full_name $pin] $slew]
      }
    }
  }
  return $loads
}
set slew_loads [oban_slew_loads $slew_bound]

# SLEW SWAPS
if { [dict size $slew_loads] > 0 } {
  set slew_swaps 0
  foreach net_name [dict keys $slew_loads] {
    foreach pin [get_pins -of_objects [get_nets $net_name]] {
      set name [get_full_name [get_cells -of_objects $pin]]
      if { [get_property $pin direction] eq "output" } {
        incr slew_swaps [oban_swap $name L SL slew]
      } else {
        set swapped [oban_swap $name L R slew]
        if { $swapped == 0 } {
          set swapped [oban_swap $name SL R slew]
        }
        incr slew_swaps $swapped
      }
    }
  }
  oban_update_timing
  set before [dict size $slew_loads]
  set slew_loads [oban_slew_loads $slew_bound]
  puts "OBAN: $before nets with pins over $slew_bound ps of slew, $slew_swaps swaps, [dict size $slew_loads] nets\
    still over"
}

set hold_ends [oban_hold_ends $hold_margin]
set buffers {}
set buffer_lines {}
set unguarded {}

if { [dict size $slew_loads] == 0 && ([llength $hold_ends] == 0 || $hold_chain == 0) } {
  puts "OBAN: no pin over $slew_bound ps of slew, [llength $hold_ends] fast-corner hold endpoints short of\
    $hold_margin ps, $hold_chain buffer passes allowed, routing left as it is"
} else {
  puts "OBAN: [dict size $slew_loads] nets with pins over $slew_bound ps of slew, [llength $hold_ends] fast-corner\
    hold endpoints short of $hold_margin ps, buffering them"
  set started [clock seconds]
  global_route -start_incremental

  # SLEW BUFFERS
  # Runs of abutting fill cells in each row: row, left and right edge
  set fill_masters [lmap name $::env(FILL_CELLS) { string trim $name }]
  set fill_cells {}
  foreach inst [$block getInsts] {
    if { [lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0 } {
      set box [$inst getBBox]
      lappend fill_cells [list [$box yMin] [$box xMin] [$box xMax]]
    }
  }
  set fill_runs {}
  set run ""
  foreach cell [lsort -integer -index 0 [lsort -integer -index 1 $fill_cells]] {
    lassign $cell row_y x0 x1
    if { $run ne "" && [lindex $run 0] == $row_y && [lindex $run 2] == $x0 } {
      lset run 2 $x1
    } else {
      if { $run ne "" } {
        lappend fill_runs $run
      }
      set run $cell
    }
  }
  if { $run ne "" } {
    lappend fill_runs $run
  }
  set taken_runs {}
  set slew_width [[[ord::get_db] findMaster $slew_buffer] getWidth]

  set halo [ord::microns_to_dbu 2.5]
  set macro_boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend macro_boxes [list [expr { [$box xMin] - $halo }] [expr { [$box yMin] - $halo }] \
        [expr { [$box xMax] + $halo }] [expr { [$box yMax] + $halo }]]
    }
  }
  dict for {net_name loads} $slew_loads {
    set net [$block findNet $net_name]
    set driver_x 0
    set driver_y 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set box [$iterm getBBox]
        set driver_x [$box xCenter]
        set driver_y [$box yCenter]
      }
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set driver_x [$box xCenter]
      set driver_y [$box yCenter]
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    set worst 0
    foreach load $loads {
      lassign $load name slew
      set pin [get_pins $name]
      set box [[sta::sta_to_db_pin $pin] getBBox]
      incr sum_x [$box xCenter]
      incr sum_y [$box yCenter]
      lappend pins $pin
      set worst [expr { max($worst, $slew) }]
    }
    set count [llength $pins]
    set centre_x [expr { $sum_x / $count }]
    set centre_y [expr { $sum_y / $count }]

    # Halfway to the driver, or nearer the loads where that point lies on a macro or its halo
    set fraction 0.5
    while { $fraction > 0.0 } {
      set x [expr { round($centre_x + $fraction * ($driver_x - $centre_x)) }]
      set y [expr { round($centre_y + $fraction * ($driver_y - $centre_y)) }]
      set clear 1
      foreach macro $macro_boxes {
        lassign $macro x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          set clear 0
        }
      }
      if { $clear } {
        break
      }
      set fraction [expr { $fraction - 0.1 }]
    }
    if { $fraction <= 0.0 } {
      set x $centre_x
      set y $centre_y
    }

    # The buffer takes the left end of the nearest run of fill cells that is wide enough, since every other cell
    # stays locked and a packed spot leaves the legalizer no site (DPL-0036 on run R13's database).
    set best ""
    set best_distance 0
    foreach run $fill_runs {
      lassign $run row_y run_x0 run_x1
      if { $run_x1 - $run_x0 < $slew_width || [lsearch -exact $taken_runs $run] >= 0 } {
        continue
      }
      set distance [expr { abs($run_x0 - $x) + abs($row_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $run
        set best_distance $distance
      }
    }
    if { $best eq "" } {
      error "OBAN: no run of fill cells wide enough for a slew buffer on $net_name"
    }
    lappend taken_runs $best
    set location [list [ord::dbu_to_microns [lindex $best 1]] [ord::dbu_to_microns [lindex $best 0]]]
    set number [expr { [llength $buffers] + 1 }]
    insert_buffer -buffer_cell $slew_buffer -load_pins $pins -location $location \
      -buffer_name eco_slew_$number -net_name eco_slew_net_$number

    # insert_buffer appends a serial number to both names, which is taken off again.
    set new_net [[sta::sta_to_db_pin [lindex $pins 0]] getNet]
    $new_net rename eco_slew_net_$number
    foreach driver [$new_net getITerms] {
      if { [$driver isOutputSignal] } {
        [$driver getInst] rename eco_slew_$number
      }
    }
    if { [$block findInst eco_slew_$number] eq "NULL" } {
      error "OBAN: no slew buffer found on $net_name"
    }
    lappend buffers eco_slew_$number
    lappend buffer_lines [format "slew   %-60s eco_slew_%d at %s um, %d loads, worst %.1f ps" $net_name $number \
      $location $count $worst]
    puts [lindex $buffer_lines end]
  }
  if { [dict size $slew_loads] > 0 } {
    puts "OBAN: [dict size $slew_loads] slew buffers"
    set hold_ends [oban_hold_ends $hold_margin]
  }

  # BUFFER CHAINS
  # Each pass puts one more buffer in front of every endpoint still short, next to its pin. The new net has no
  # extracted parasitics until the check at the end, so its wire counts as zero here, which errs towards more hold.
  set chain 0
  while { [llength $hold_ends] > 0 && $chain < $hold_chain } {
    incr chain
    set inserted 0
    foreach end $hold_ends {
      lassign $end name hold_slack setup_slack
      if { $setup_slack < $setup_guard } {
        lappend unguarded $name
        continue
      }
      set pin [get_pins $name]
      set iterm [sta::sta_to_db_pin $pin]
      set box [$iterm getBBox]
      set location [list [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
      set number [expr { [llength $buffers] + 1 }]
      insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] -location $location \
        -buffer_name eco_hold_$number -net_name eco_hold_net_$number

      # insert_buffer appends a serial number to both names, which is taken off again.
      set net [$iterm getNet]
      $net rename eco_hold_net_$number
      foreach driver [$net getITerms] {
        if { [$driver isOutputSignal] } {
          [$driver getInst] rename eco_hold_$number
        }
      }
      set buffer [$block findInst eco_hold_$number]
      if { $buffer eq "NULL" } {
        error "OBAN: no buffer found in front of $name"
      }
      lappend buffers eco_hold_$number
      lappend buffer_lines [format "hold   %-60s eco_hold_%d, pass %d, hold %.1f ps, setup %.1f ps" $name $number $chain \
        $hold_slack $setup_slack]
      incr inserted
    }
    puts "OBAN: buffer pass $chain: $inserted buffers"
    if { $inserted == 0 } {
      break
    }
    set hold_ends [oban_hold_ends $hold_margin]
  }
  set unguarded [lsort -unique $unguarded]
  foreach name $unguarded {
    lappend buffer_lines [format "guard  %-60s not buffered, setup slack under %s ps" $name $setup_guard]
  }

  # FILL AROUND THE BUFFERS
  # Only fill cells within the window of a new buffer make way; the rest of the fill stays as routed.
  set fill_masters [lmap name $::env(FILL_CELLS) { string trim $name }]
  set fill_rows [dict create]
  foreach inst [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$inst getMaster] getName]] >= 0} {
      set cell [$inst getBBox]
      dict lappend fill_rows [$cell yMin] [list $inst [$cell xMin] [$cell xMax]]
    }
  }
  set removed_fill 0
  set removed [dict create]
  foreach buffer $buffers {
    set box [[$block findInst $buffer] getBBox]
    set x0 [expr {[$box xMin] - $fill_window}]
    set x1 [expr {[$box xMax] + $fill_window}]
    dict for {row cells} $fill_rows {
      if {$row < [$box yMin] - 2 * [$box getDY] || $row > [$box yMin] + 2 * [$box getDY]} {
        continue
      }
      foreach cell $cells {
        lassign $cell inst cell_x0 cell_x1
        if {$cell_x1 > $x0 && $cell_x0 < $x1 && ![dict exists $removed $inst]} {
          dict set removed $inst 1
          odb::dbInst_destroy $inst
          incr removed_fill
        }
      }
    }
  }

  # LEGALIZE NEW CELLS
  # Every placed cell but the new buffers is locked, so that the placer moves nothing else.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # INCREMENTAL GLOBAL ROUTE
  set changed_nets {}
  foreach buffer $buffers {
    foreach net [oban_signal_nets [$block findInst $buffer]] {
      if {[lsearch -exact $changed_nets $net] < 0} {
        lappend changed_nets $net
      }
    }
  }
  foreach net $changed_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "OBAN: [llength $buffers] buffers placed, $removed_fill fill cells taken out around them,\
    [llength $changed_nets] nets released for routing"

  # DETAILED ROUTE
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_args {}
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set routed [eco_route [lmap net $changed_nets { $net getName }] $drc_report $route_args]
  set hold_minutes [format %.1f [expr { ([clock seconds] - $started) / 60.0 }]]
  lappend buffer_lines "OBAN: [llength $buffers] buffers, $routed nets routed clean with every other wire held,\
    $hold_minutes min"
  puts [lindex $buffer_lines end]
}
