# Scan chains reordered by clock leaf once the tree is built. Each chain keeps its flops and ports; within a
# chain, the flops of one leaf net follow each other, and the leaves come in the order in which the placement's
# chain first meets them. Only the links between leaves then see the skew of the tree below the common buffer.

set block [ord::get_db_block]
set first_stages {*u_sync_stage1*}

# CHAINS AS STITCHED
set listing_in [file join $::env(RESULTS_DIR) scan_chains.txt]
set stream [open $listing_in]
set chains [dict create]
set clocks [dict create]
while {[gets $stream line] >= 0} {
  if {[regexp {^# chain (\d+) clock (\S+) } $line -> chain clock]} {
    dict set clocks $chain $clock
  }
  if {[string index $line 0] eq "#"} {
    continue
  }
  if {![regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    utl::error FLW 943 "Scan restitch: cannot read '$line' in $listing_in"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 940 "Scan restitch: $name of chain $chain is not in the database"
  }
  dict lappend chains $chain $inst
}
close $stream

# NETS AT THE CHAIN ENDS
# The first flop's SI net comes from scan_in. The last flop's QN reaches scan_out through buffers; the input pin
# that moves to the new last flop is that of the buffer nearest the flop whose output feeds only the way to the
# port. A buffer on that way that also drives other loads (a repair buffer that took part of the flop's fanout)
# stays on the old last flop, since those loads are the flop's function, not its scan path.
proc restitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc restitch_fanout {net} {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

proc restitch_out_pin {port last} {
  set block [ord::get_db_block]
  set net [[$block findBTerm $port] getNet]
  set load ""
  set shared 0
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      break
    }
    if {[restitch_fanout $net] != 1} {
      set shared 1
    }
    set inst [$driver getInst]
    if {$inst eq $last} {
      if {$load eq ""} {
        utl::error FLW 945 "Scan restitch: $port shares its net with other loads up to the port"
      }
      return $load
    }
    if {![string match BUF* [[$inst getMaster] getName]]} {
      break
    }
    if {!$shared} {
      set load [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 941 "Scan restitch: $port is not reached from [$last getName] through buffers"
}

# The loads that a flop drives through buffers, other than scan inputs and scan_out ports: its function, which a
# restitch must leave as it was.
proc restitch_function_loads {flop} {
  set loads {}
  set nets [list [[$flop findITerm QN] getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      if {![string match scan_out* [$bterm getName]]} {
        lappend loads "port [$bterm getName]"
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        continue
      }
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match HB* $master]} {
        lappend nets [[$inst findITerm Y] getNet]
      } else {
        lappend loads "[$inst getName] $pin"
      }
    }
  }
  return [lsort $loads]
}

proc restitch_qn_net {flop} {
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $qn connect $net
  }
  return [$qn getNet]
}

# A buffer left driving nothing once its SI load has moved is removed, and so on up its input.
proc restitch_sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0} {
      return 0
    }
    set driver [restitch_driver $net]
    if {$driver eq ""} {
      odb::dbNet_destroy $net
      return 0
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return 0
    }
    set upstream [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr ::restitch_removed
    set net $upstream
  }
  return 0
}

# ORDER BY LEAF
proc restitch_order {flops patterns} {
  set leaves {}
  set members [dict create]
  foreach flop $flops {
    set leaf [[[$flop findITerm CLK] getNet] getName]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $flop
  }
  set order {}
  foreach leaf $leaves {
    lappend order {*}[dict get $members $leaf]
  }

  # A chain must not end on a synchronizer's first stage.
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern [[lindex $order $index] getName]]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 942 "Scan restitch: every flop of a chain is a synchronizer's first stage"
  }
  if {$index < [llength $order] - 1} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return [list $order [llength $leaves]]
}

proc restitch_links {flops} {
  set links 0
  set previous ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$previous ne "" && $leaf ne $previous} {
      incr links
    }
    set previous $leaf
  }
  return $links
}

# RECONNECT
set restitch_removed 0
set function_before [dict create]
dict for {chain flops} $chains {
  foreach flop $flops {
    dict set function_before [$flop getName] [restitch_function_loads $flop]
  }
}
set listing_out [file join $::env(RESULTS_DIR) scan_chains_cts.txt]
set stream [open $listing_out w]
puts $stream "# chain position instance; each stage shifts SI to QN, inverted"
set before 0
set after 0
dict for {chain flops} $chains {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set chain_input [[$first findITerm SI] getNet]
  set out_pin [restitch_out_pin "scan_out\[$chain\]" $last]
  lassign [restitch_order $flops $first_stages] order leaves
  incr before [restitch_links $flops]
  incr after [restitch_links $order]

  set old_nets {}
  foreach flop $flops {
    set si [$flop findITerm SI]
    lappend old_nets [$si getNet]
    $si disconnect
  }
  $out_pin disconnect

  puts $stream "# chain $chain clock [dict get $clocks $chain] scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  set net $chain_input
  set position 0
  foreach flop $order {
    [$flop findITerm SI] connect $net
    set net [restitch_qn_net $flop]
    puts $stream "$chain $position [$flop getName]"
    incr position
  }
  $out_pin connect $net
  foreach old [lsort -unique $old_nets] {
    if {$old ne $chain_input} {
      restitch_sweep $old
    }
  }
  utl::report "Scan restitch: chain $chain, [llength $order] flops on $leaves clock leaves"
}
close $stream

# Every chain flop must drive the same functional loads as before, through buffers or not.
set changed {}
dict for {chain flops} $chains {
  foreach flop $flops {
    if {[restitch_function_loads $flop] ne [dict get $function_before [$flop getName]]} {
      lappend changed [$flop getName]
    }
  }
}
if {[llength $changed] > 0} {
  utl::error FLW 944 "Scan restitch: [llength $changed] flops drive other functional loads than before: [lrange $changed 0 4]"
}
utl::report "Scan restitch: links between clock leaves $before before, $after after; $restitch_removed buffers removed"
