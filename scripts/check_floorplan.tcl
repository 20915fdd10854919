# Usage: CHECK_ODB=placed.odb CHECK_CONFIG=flow/config.mk CHECK_SYNTH_STAT=synth_stat.txt
#        CHECK_CHAINS=scan_chains.txt openroad -exit check_floorplan.tcl

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

foreach name {CHECK_ODB CHECK_CONFIG CHECK_SYNTH_STAT CHECK_CHAINS OBAN_ROOT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
read_db $::env(CHECK_ODB)
source [file join $::env(OBAN_ROOT) scripts scan_clock.tcl]
set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# SETTINGS
set settings {}
set stream [open $::env(CHECK_CONFIG)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^export\s+(\w+)\s*:?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $stream
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MACRO_ROWS_HALO_X 2 MACRO_ROWS_HALO_Y 2} {
  if {![dict exists $settings $name]} {
    fail "$name is not set in $::env(CHECK_CONFIG)"
  } elseif {[dict get $settings $name] ne $expected} {
    fail "$name is [dict get $settings $name], not $expected"
  }
}

# OUTLINE AND UTILIZATION
# The start utilization counts the synthesized cells and the macros, as the floorplan was sized.
set die [$block getDieArea]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_right [microns [$core xMax]]
set core_bottom [microns [$core yMin]]
set core_top [microns [$core yMax]]
set ratio [expr {double([$die dx]) / [$die dy]}]
if {abs($ratio - 2.0) > 0.002} {
  fail "the die is [format %.3f $ratio] times as wide as tall, not 2"
}
set stream [open $::env(CHECK_SYNTH_STAT)]
set stat [read $stream]
close $stream
if {![regexp {Chip area for module '\\oban_rcd': ([0-9.]+)} $stat -> synth_area]} {
  fail "no chip area for oban_rcd in $::env(CHECK_SYNTH_STAT)"
  set synth_area 0
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set start [expr {100.0 * $synth_area / $core_area}]
puts "Core [format %.3f [expr {$core_right - $core_left}]] x [format %.3f [expr {$core_top - $core_bottom}]] um,\
 start utilization [format %.2f $start]%"
if {$start > 52.0 || $start < 50.0} {
  fail "start utilization is [format %.2f $start]%, not 50 to 52%"
}

# MACROS
# Name, orientation and the edge it stands flush with (top, bottom or centre).
set plan {
  u_window.u_ram_w0_lo.u_macro MY top     u_window.u_ram_w0_hi.u_macro R0 top
  u_window.u_ram_w1_lo.u_macro MY top     u_window.u_ram_w1_hi.u_macro R0 top
  u_window.u_ram_w2_lo.u_macro R180 bottom u_window.u_ram_w2_hi.u_macro MX bottom
  u_window.u_ram_w3_lo.u_macro R180 bottom u_window.u_ram_w3_hi.u_macro MX bottom
  u_replay.u_ring_b0.u_macro MY centre    u_replay.u_ring_b1.u_macro R0 centre
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 10} {
  fail "[llength $macros] macros, not 10"
}

# The side of a macro that its signal pins face, and the mean height of its read data pins.
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum 0
  set count 0
  set read_sum 0
  set read_count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum [expr {$sum + ([$pin xMin] + [$pin xMax]) / 2.0}]
    incr count
    if {[string match {r*_out*} [[$iterm getMTerm] getName]]} {
      set read_sum [expr {$read_sum + ([$pin yMin] + [$pin yMax]) / 2.0}]
      incr read_count
    }
  }
  set centre [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set side [expr {$sum / $count < $centre ? "west" : "east"}]
  return [list $side [microns [expr {$read_sum / $read_count}]]]
}

set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set middle_band [expr {($core_bottom + $core_top) / 2.0}]
foreach {name orientation edge} $plan {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    fail "macro $name is not in the design"
    continue
  }
  if {[$inst getOrient] ne $orientation} {
    fail "$name is [$inst getOrient], not $orientation"
  }
  set box [$inst getBBox]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  switch $edge {
    top {
      if {abs($top - $core_top) > 0.001} { fail "$name is not flush with the north core edge" }
    }
    bottom {
      if {abs($bottom - $core_bottom) > 0.001} { fail "$name is not flush with the south core edge" }
    }
    centre {
      if {abs(($top + $bottom) / 2.0 - $middle_band) > 0.5} { fail "$name is not vertically centred" }
    }
  }
  lassign [pin_side $inst] side read_y
  dict set sides $name $side
  if {$edge ne "centre" && abs($read_y - $middle_band) > abs(($top + $bottom) / 2.0 - $middle_band)} {
    fail "the read data pins of $name face away from the middle band"
  }
}

# Each way's halves, and the two ring banks, face each other across their channel.
foreach {west east} {u_window.u_ram_w0_lo u_window.u_ram_w0_hi u_window.u_ram_w1_lo u_window.u_ram_w1_hi
  u_window.u_ram_w2_lo u_window.u_ram_w2_hi u_window.u_ram_w3_lo u_window.u_ram_w3_hi
  u_replay.u_ring_b0 u_replay.u_ring_b1} {
  if {![dict exists $sides $west.u_macro] || ![dict exists $sides $east.u_macro]} {
    continue
  }
  set west_box [[$block findInst $west.u_macro] getBBox]
  set east_box [[$block findInst $east.u_macro] getBBox]
  if {[$west_box xMax] > [$east_box xMin]} {
    fail "$west.u_macro is not west of $east.u_macro"
  }
  if {[dict get $sides $west.u_macro] ne "east" || [dict get $sides $east.u_macro] ne "west"} {
    fail "the pins of $west.u_macro and $east.u_macro do not face each other"
  }
}

# KEEP-OUTS
# No row, and once the cells are legal no standard cell, may lie in a macro's halo. Global placement spreads cells
# by density alone, so its cells are held to the rows only after detailed placement (CHECK_STAGE=detailed).
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  lappend keep_outs [list [$inst getName] \
    [expr {[$box xMin] - round($halo_x * 1000) + 1}] [expr {[$box yMin] - round($halo_y * 1000) + 1}] \
    [expr {[$box xMax] + round($halo_x * 1000) - 1}] [expr {[$box yMax] + round($halo_y * 1000) - 1}]]
}
proc intrusions {boxes keep_outs what} {
  set count 0
  foreach {name box} $boxes {
    foreach keep_out $keep_outs {
      lassign $keep_out macro x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        incr count
        if {$count <= 5} {
          fail "$what $name lies in the halo of $macro"
        }
      }
    }
  }
  if {$count > 5} {
    fail "[expr {$count - 5}] more ${what}s lie in macro halos"
  }
}
set rows {}
foreach row [$block getRows] {
  lappend rows [$row getName] [$row getBBox]
}
intrusions $rows $keep_outs row
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "detailed"} {
  set cells {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst isPlaced]} {
      lappend cells [$inst getName] [$inst getBBox]
    }
  }
  intrusions $cells $keep_outs cell
}

# PINS
# Edge, layers and, for the north edge, the stretch that each interface takes.
set die_left [microns [$die xMin]]
set die_right [microns [$die xMax]]
set die_top [microns [$die yMax]]
set die_bottom [microns [$die yMin]]
set middle [expr {($die_left + $die_right) / 2.0}]
set rules [list \
  {hit_* pay_*} west {M4 M6} {} \
  {dsp_* crd_* vrd_* rpt_*} east {M4 M6} {} \
  {ahb_*} north {M5 M7} [list [expr {$core_right - 60.0}] $die_right] \
  {core_clk fab_clk core_rst_n fab_rst_n scan_en test_mode scan_in* scan_out*} north {M5 M7} \
    [list [expr {$middle - 25.0}] [expr {$middle + 25.0}]]]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ni {M8 M9}} {
          fail "supply pin $name is on [[$box getTechLayer] getName], not on M8 or M9"
        }
      }
    }
    continue
  }
  set rule ""
  foreach {patterns edge layers stretch} $rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set rule [list $edge $layers $stretch]
      }
    }
  }
  if {$rule eq ""} {
    fail "port $name belongs to no interface"
    continue
  }
  lassign $rule edge layers stretch
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    fail "port $name has [llength $bpins] pins"
    continue
  }
  set box [lindex [[lindex $bpins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set found ""
  if {[microns [$box xMin]] <= $die_left} { set found west }
  if {[microns [$box xMax]] >= $die_right} { set found east }
  if {[microns [$box yMax]] >= $die_top} { set found north }
  if {[microns [$box yMin]] <= $die_bottom} { set found south }
  if {$found ne $edge} {
    fail "port $name is on the '$found' edge, not $edge"
  }
  if {$layer ni $layers} {
    fail "port $name is on $layer, not on [join $layers { or }]"
  }
  if {$stretch ne "" && ($x < [lindex $stretch 0] || $x > [lindex $stretch 1])} {
    fail "port $name lies at x = $x um, outside [lindex $stretch 0] to [lindex $stretch 1] um"
  }
}

# ROUTING LAYERS
# Signals stay on M1 to M7 by the settings above and the pins above, and the supplies reach M8 and M9. Routed wires
# are held to M7 by the sign-off routing check.
foreach net_name {VDD VSS} {
  set layers {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set layers [[$shape getTechLayer] getName] 1
      }
    }
  }
  foreach layer {M1 M2 M5 M6 M8 M9} {
    if {![dict exists $layers $layer]} {
      fail "$net_name has no straps on $layer"
    }
  }
}

# MACRO GRID
# At least two M5 straps of each supply net cross every macro and meet its M4 stripes.
foreach inst $macros {
  set macro_box [$inst getBBox]
  foreach net_name {VDD VSS} {
    set straps 0
    set vias 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMin] < [$macro_box xMin] || [$shape xMax] > [$macro_box xMax] ||
            [$shape yMax] < [$macro_box yMin] || [$shape yMin] > [$macro_box yMax]} {
          continue
        }
        if {[$shape isVia]} {
          set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M4"} {
            incr vias
          }
        } elseif {[[$shape getTechLayer] getName] eq "M5" && [$shape getDY] >= 0.9 * [$macro_box getDY]} {
          incr straps
        }
      }
    }
    if {$straps < 2 || $vias < 2} {
      fail "[$inst getName] has $straps M5 straps of $net_name across it, with $vias vias to its M4 stripes"
    }
  }
}

# RAIL FEED
# Along every M2 rail, the M2-M3 vias of the strap stacks stand at most 12 um apart, and a rail's end counts twice,
# since it is fed from one side only. The core straps are 5.4 um apart, so only a rail that the straps miss, such as
# the last row's rail at a macro edge, comes near the bound.
set rail_bound [expr {12.0 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
foreach net_name {VDD VSS} {
  set rails {}
  set vias_by_y [dict create]
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} {
        set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getBlockVia]}]
        if {[[$via getBottomLayer] getName] eq "M2"} {
          dict lappend vias_by_y [expr {([$shape yMin] + [$shape yMax]) / 2}] \
            [expr {([$shape xMin] + [$shape xMax]) / 2}]
        }
      } elseif {[[$shape getTechLayer] getName] eq "M2" && [$shape getDX] > [$shape getDY]} {
        lappend rails [list [expr {([$shape yMin] + [$shape yMax]) / 2}] [$shape xMin] [$shape xMax]]
      }
    }
  }
  if {[llength $rails] == 0} {
    fail "$net_name has no M2 rails"
  }
  set unfed 0
  foreach rail $rails {
    lassign $rail y left right
    set xs {}
    if {[dict exists $vias_by_y $y]} {
      foreach x [dict get $vias_by_y $y] {
        if {$x >= $left && $x <= $right} {
          lappend xs $x
        }
      }
    }
    if {[llength $xs] == 0} {
      set gap [expr {2 * ($right - $left)}]
      set at $left
    } else {
      set xs [lsort -integer $xs]
      set gap [expr {2 * ([lindex $xs 0] - $left)}]
      set at $left
      if {2 * ($right - [lindex $xs end]) > $gap} {
        set gap [expr {2 * ($right - [lindex $xs end])}]
        set at [lindex $xs end]
      }
      foreach x0 [lrange $xs 0 end-1] x1 [lrange $xs 1 end] {
        if {$x1 - $x0 > $gap} {
          set gap [expr {$x1 - $x0}]
          set at $x0
        }
      }
    }
    if {$gap > $rail_bound} {
      incr unfed
      if {$unfed <= 5} {
        fail "$net_name rail at y = [format %.3f [microns $y]] um has no strap via for [format %.1f [microns $gap]] um from x = [format %.3f [microns $at]] um"
      }
    }
  }
  if {$unfed > 5} {
    fail "[expr {$unfed - 5}] more $net_name rails have strap vias over 12 um apart"
  }
}

# SCAN CHAINS
# Traced through the netlist from each scan_in to its scan_out, and compared with the chain list.
proc reaches_port {net port {depth 0}} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port} {
      return 1
    }
  }
  if {$depth > 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && [reaches_port $output $port [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# The scan flops whose SI a net reaches, directly or through buffers that repair inserted.
proc next_scan_flops {net {depth 0}} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {$depth < 8 && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend found {*}[next_scan_flops $output [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

set listed {}
set stream [open $::env(CHECK_CHAINS)]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^(\d+) (\d+) (\S+)$} $line -> chain position name]} {
    dict lappend listed $chain $name
  }
}
close $stream

set chained {}
set core_lengths {}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 15 ? "core_clk" : "fab_clk"}]
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set order {}
  set ended 0
  while {$net ne "NULL"} {
    set next [next_scan_flops $net]
    if {[llength $next] > 1} {
      fail "chain $chain forks at [$net getName] into [llength $next] scan flops"
      break
    }
    if {[llength $next] == 0} {
      set ended [reaches_port $net "scan_out\[$chain\]"]
      break
    }
    set next [lindex $next 0]
    if {[dict exists $chained [$next getName]]} {
      fail "chain $chain passes [$next getName] twice"
      break
    }
    dict set chained [$next getName] $chain
    lappend order [$next getName]
    if {[scan_clock_root [$next findITerm CLK]] ne $clock} {
      fail "chain $chain holds [$next getName], which is not clocked by $clock"
    }
    set net [[$next findITerm QN] getNet]
  }
  if {!$ended} {
    fail "chain $chain does not reach scan_out\[$chain\]"
  }
  if {[llength $order] == 0} {
    fail "chain $chain is empty"
    continue
  }
  if {[string match *u_sync_stage1* [lindex $order end]]} {
    fail "chain $chain ends on the synchronizer stage [lindex $order end]"
  }
  if {![dict exists $listed $chain] || [dict get $listed $chain] ne $order} {
    fail "chain $chain differs from the chain list"
  }
  if {$chain < 15} {
    lappend core_lengths [llength $order]
  }
  puts "Chain $chain on $clock: [llength $order] flops"
}
if {[llength $core_lengths] && [tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths] > 1} {
  fail "the core_clk chains are not balanced: [lsort -integer -unique $core_lengths] flops"
}
set unchained 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained} {
  fail "$unchained scan flops are on no chain"
}

if {[llength $failures]} {
  puts "[llength $failures] failures"
  exit 1
}
puts "PASS floorplan and scan: utilization, outline, macros, keep-outs, pins, layers, rail feed, 16 chains"
exit 0
