set hold_buffer [oban_env OBAN_ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L]
# BUFFER PASSES
# Off by default. On a copy of run R07's routed block, 15 buffers led the router to rework the whole block (2,560
# and then 2,496 violations after two passes, 32 GB) and it was stopped after 65 min. OBAN_ECO_HOLD_CHAIN=4 turns
# the passes on where a hold miss is left after the swaps.
set hold_chain [oban_env OBAN_ECO_HOLD_CHAIN 0]
set route_tries [oban_env OBAN_ECO_ROUTE_TRIES 3]
set block [ord::get_db_block]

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

set hold_ends [oban_hold_ends $hold_margin]
set buffers {}
set buffer_lines {}
set unguarded {}

if { [llength $hold_ends] == 0 || $hold_chain == 0 } {
  puts "OBAN: [llength $hold_ends] fast-corner hold endpoints short of $hold_margin ps, $hold_chain buffer passes\
    allowed, routing left as it is"
} else {
  puts "OBAN: [llength $hold_ends] fast-corner hold endpoints short of $hold_margin ps, buffering them"
  set started [clock seconds]
  remove_fillers
  global_route -start_incremental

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

  # LEGALIZE NEW CELLS
  # Every placed cell but the new buffers is locked, so that the placer moves nothing else.
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $buffers [$inst getName]] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # INCREMENTAL GLOBAL ROUTE
  set changed_nets {}
  foreach buffer $buffers {
    foreach net [oban_signal_nets [$block findInst $buffer]] {
      if { [lsearch -exact $changed_nets $net] < 0 } {
        lappend changed_nets $net
      }
    }
  }
  foreach net $changed_nets {
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  puts "OBAN: [llength $buffers] buffers placed, [llength $changed_nets] nets released for routing"

  # DETAILED ROUTE
  # On a routed block the router can stop with DRT-1231 on a pin of a net that was never touched. That net's wire
  # is destroyed as well and the router runs again.
  set drc_report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set route_args [list -output_drc $drc_report -verbose 1]
  append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
  set routed 0
  for { set try 1 } { $try <= $route_tries } { incr try } {
    file delete -force $drc_report
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set route_log [utl::teeStringEnd]
    if { !$failed } {
      set routed 1
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_log]
    if { [llength $pins] == 0 } {
      error "OBAN: detailed_route failed: $message"
    }
    foreach { line pin_name } $pins {
      set slash [string last / $pin_name]
      set inst [$block findInst [string range $pin_name 0 [expr { $slash - 1 }]]]
      set net [[$inst findITerm [string range $pin_name [expr { $slash + 1 }] end]] getNet]
      puts "OBAN: DRT-1231 on $pin_name, rerouting net [$net getName]"
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
    }
  }

  # FILL AND SUPPLIES
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement

  # ROUTING RESULT
  # The router leaves its report empty when it ends clean.
  set violations 0
  if { [file exists $drc_report] } {
    set drc [open $drc_report]
    set violations [regexp -all -line {^\s*violation type} [read $drc]]
    close $drc
  }
  set antenna_nets [check_antennas]
  set hold_minutes [format %.1f [expr { ([clock seconds] - $started) / 60.0 }]]
  lappend buffer_lines "OBAN: [llength $buffers] hold buffers, router ended with $violations violations and\
    $antenna_nets antenna nets, $hold_minutes min"
  puts [lindex $buffer_lines end]
  if { !$routed || $violations > 0 || ![design_is_routed] } {
    orfs_write_db $::env(RESULTS_DIR)/5_route-failed.odb
    error "OBAN: routing of the hold buffers is not clean ($violations violations), see $drc_report"
  }
}
