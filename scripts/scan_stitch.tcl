source [file join $::env(OBAN_ROOT) scripts scan_clock.tcl]

set core_chains 15
set first_stages {*u_sync_stage1*}
set block [ord::get_db_block]

# FLOPS BY CLOCK
set domain(core_clk) {}
set domain(fab_clk) {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [scan_clock_root [$inst findITerm CLK]]
  if {![info exists domain($clock)]} {
    utl::error FLW 930 "Scan flop [$inst getName] is clocked by '$clock', neither core_clk nor fab_clk"
  }
  set box [$inst getBBox]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend domain($clock) [list $x $y $inst]
}

# ORDER
# Chains 0 to 14 take the core_clk flops in 15 strips of equal count from west to east, and chain 15 takes the
# fab_clk flops. Each chain runs down one half of its strip and back up the other, so that both of its ends are
# near the scan pins on the north edge.
proc down_and_up {flops} {
  set flops [lsort -real -index 0 $flops]
  set half [expr {[llength $flops] / 2}]
  set down [lsort -real -decreasing -index 1 [lrange $flops 0 [expr {$half - 1}]]]
  set up [lsort -real -index 1 [lrange $flops $half end]]
  set order {}
  foreach flop [concat $down $up] {
    lappend order [lindex $flop 2]
  }
  return $order
}

# A chain must not end on a synchronizer's first stage, so the last other flop is moved to the end.
proc end_away_from_first_stage {order patterns} {
  set last [expr {[llength $order] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set name [[lindex $order $index] getName]
    set first_stage 0
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set first_stage 1
      }
    }
    if {!$first_stage} {
      break
    }
  }
  if {$index < 0} {
    utl::error FLW 931 "Every flop of a chain is a synchronizer's first stage"
  }
  if {$index < $last} {
    set flop [lindex $order $index]
    set order [lreplace $order $index $index]
    lappend order $flop
  }
  return $order
}

set core_flops [lsort -real -index 0 $domain(core_clk)]
set total [llength $core_flops]
if {$total < $core_chains || [llength $domain(fab_clk)] == 0} {
  utl::error FLW 932 "$total core_clk and [llength $domain(fab_clk)] fab_clk scan flops are too few for the chains"
}
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $total / $core_chains}]
  set last [expr {($chain + 1) * $total / $core_chains - 1}]
  lappend chains [end_away_from_first_stage [down_and_up [lrange $core_flops $first $last]] $first_stages]
}
lappend chains [end_away_from_first_stage [down_and_up $domain(fab_clk)] $first_stages]

# CONNECTIONS
# SDFH has only QN, so every stage inverts. scan_in may drive an input buffer from port buffering, and scan_out is tied low behind buffers until now.
proc chain_input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  while {[llength [$net getITerms]] == 1} {
    set load [lindex [$net getITerms] 0]
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      break
    }
    set output [[$load getInst] findITerm Y]
    if {[$output getNet] eq "NULL"} {
      $output connect [odb::dbNet_create $block "${port}_buffered"]
    }
    set net [$output getNet]
  }
  return $net
}

proc tie_output {port qn_net} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set target $bterm
  set net [$bterm getNet]
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      utl::error FLW 933 "$port has no driver to replace"
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match TIE* $master]} {
      break
    }
    if {![string match BUF* $master]} {
      utl::error FLW 934 "$port is driven by $master, not by a tie cell"
    }
    set target [[$driver getInst] findITerm A]
    set net [$target getNet]
  }

  # PORT BUFFER
  # Where the tie cell drove the port directly, the port would meet the last flop's QN with no buffer between, so
  # a buffer is added on a new net to the port. It goes in the top row below the pin, and detailed placement
  # legalizes it.
  set buffered 0
  if {$target eq $bterm} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    set name [string map {\[ _ \] {}} $port]
    set buffer [odb::dbInst_create $block $master "${name}_buffer"]
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set target [$buffer findITerm A]

    set core [$block getCoreArea]
    set pin [$bterm getBBox]
    set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
    $buffer setLocation $x [expr {[$core yMax] - [$master getHeight]}]
    $buffer setPlacementStatus PLACED
    set buffered 1
  }

  $target disconnect
  $target connect $qn_net
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
  return $buffered
}

proc output_net {flop} {
  set qn [$flop findITerm QN]
  if {[$qn getNet] eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$flop getName]_scan_q"]
    $qn connect $net
  }
  return [$qn getNet]
}

set listing [open [file join $::env(RESULTS_DIR) scan_chains.txt] w]
puts $listing "# chain position instance; each stage shifts SI to QN, inverted"
set chain 0
foreach order $chains {
  set clock [expr {$chain < $core_chains ? "core_clk" : "fab_clk"}]
  puts $listing "# chain $chain clock $clock scan_in\[$chain\] scan_out\[$chain\] length [llength $order]"
  set net [chain_input_net "scan_in\[$chain\]"]
  set position 0
  foreach flop $order {
    set si [$flop findITerm SI]
    if {[$si getNet] ne "NULL"} {
      utl::error FLW 935 "SI of [$flop getName] is already connected"
    }
    $si connect $net
    set net [output_net $flop]
    puts $listing "$chain $position [$flop getName]"
    incr position
  }
  if {[tie_output "scan_out\[$chain\]" $net]} {
    utl::report "Scan stitch: buffer added at scan_out\[$chain\]"
  }
  utl::report "Scan stitch: chain $chain on $clock, [llength $order] flops"
  incr chain
}
close $listing
