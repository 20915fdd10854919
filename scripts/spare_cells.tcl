# Spare cells for metal-only fixes, added after global placement and legalized with the rest.
#
# Clusters stand on a grid over the core, moved off the macros and their halos, and more are added until every
# point of the standard-cell area lies within OBAN_SPARE_REACH_UM of a cluster centre. Each cluster has the gates
# of the mix below, all inputs on one TIELOx1 of its own, outputs open, and spare registers whose clock pins join
# core_clk (or fab_clk in the clusters nearest the AHB slave) ahead of the tree. Gates, tie cells and tie nets are
# dont_touch so that repair leaves them; registers stay free, since a dont_touch register stops the tree builder.
# A list of the clusters, with zone and place, goes to spare_cells.txt among the reports.

set block [ord::get_db_block]
set db [ord::get_db]
set reach [expr {[info exists ::env(OBAN_SPARE_REACH_UM)] ? $::env(OBAN_SPARE_REACH_UM) : 20.0}]
set pitch [expr {$reach * sqrt(2.0)}]
set sample 2.0
set keepout 3.0

# MIX
# name, cell, count; the registers last. ASAP7 has no 2:1 mux cell, so AO22x1 with a spare inverter on the select
# builds one.
set mix {
  inv     INVx2_ASAP7_75t_L    4
  inv4    INVx4_ASAP7_75t_L    2
  nand    NAND2x1_ASAP7_75t_L  3
  nand2x  NAND2x2_ASAP7_75t_L  1
  nor     NOR2x1_ASAP7_75t_L   3
  nor2x   NOR2x2_ASAP7_75t_L   1
  aoi21   AOI21x1_ASAP7_75t_L  2
  oai21   OAI21x1_ASAP7_75t_L  2
  aoi22   AOI22x1_ASAP7_75t_L  2
  oai22   OAI22x1_ASAP7_75t_L  2
  mux     AO22x1_ASAP7_75t_L   2
  xor     XOR2x1_ASAP7_75t_L   1
  xnor    XNOR2x1_ASAP7_75t_L  1
  buf     BUFx2_ASAP7_75t_L    2
  buf4    BUFx4f_ASAP7_75t_L   2
  reg     DFFHQNx1_ASAP7_75t_L 4
}
set fab_clusters 2
set fab_registers 2
set tie_cell TIELOx1_ASAP7_75t_L
foreach {kind cell count} $mix {
  if {[$db findMaster $cell] eq "NULL"} {
    utl::error FLW 970 "Spare cell $cell is not loaded"
  }
}

# CORE AND KEEP-OUTS
set core [$block getCoreArea]
set ::left [ord::dbu_to_microns [$core xMin]]
set ::right [ord::dbu_to_microns [$core xMax]]
set ::bottom [ord::dbu_to_microns [$core yMin]]
set ::top [ord::dbu_to_microns [$core yMax]]
set ::macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macros [list [expr {[ord::dbu_to_microns [$box xMin]] - $keepout}] \
      [expr {[ord::dbu_to_microns [$box yMin]] - $keepout}] [expr {[ord::dbu_to_microns [$box xMax]] + $keepout}] \
      [expr {[ord::dbu_to_microns [$box yMax]] + $keepout}]]
  }
}
proc spare_free {x y} {
  foreach box $::macros {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      return 0
    }
  }
  return 1
}

# FREE POINTS
# Points on a 2 um grid over the core, with those inside a macro's halo and keep-out left out.
set points {}
for {set x [expr {$::left + 1.0}]} {$x < $::right} {set x [expr {$x + $sample}]} {
  for {set y [expr {$::bottom + 1.0}]} {$y < $::top} {set y [expr {$y + $sample}]} {
    if {[spare_free $x $y]} {
      lappend points [list $x $y]
    }
  }
}
set ::margin 2.5
proc spare_inside {x y} {
  expr {$x > $::left + $::margin && $x < $::right - $::margin && $y > $::bottom + $::margin && $y < $::top - $::margin}
}

# CLUSTER CENTRES
# Grid points at reach times root two; one inside a keep-out moves to the nearest free point.
set ::centres {}
set columns [expr {int(ceil(($::right - $::left) / $pitch))}]
set rows [expr {int(ceil(($::top - $::bottom) / $pitch))}]
set step_x [expr {($::right - $::left) / $columns}]
set step_y [expr {($::top - $::bottom) / $rows}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x [expr {$::left + ($column + 0.5) * $step_x}]
    set y [expr {$::bottom + ($row + 0.5) * $step_y}]
    set best ""
    set best_distance 1e9
    foreach point $points {
      lassign $point px py
      if {![spare_inside $px $py]} {
        continue
      }
      set distance [expr {hypot($px - $x, $py - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $point
      }
    }
    if {[lsearch -exact $::centres $best] < 0} {
      lappend ::centres $best
    }
  }
}

# COVER
# The free point farthest from every centre gets a cluster, until none is beyond the reach.
proc spare_nearest {x y} {
  set best 1e9
  foreach centre $::centres {
    lassign $centre cx cy
    set best [expr {min($best, hypot($cx - $x, $cy - $y))}]
  }
  return $best
}
while 1 {
  set worst 0.0
  set worst_point ""
  foreach point $points {
    set distance [spare_nearest {*}$point]
    if {$distance > $worst} {
      set worst $distance
      set worst_point $point
    }
  }
  if {$worst <= $reach} {
    break
  }
  lassign $worst_point x y
  set x [expr {min(max($x, $::left + $::margin), $::right - $::margin)}]
  set y [expr {min(max($y, $::bottom + $::margin), $::top - $::margin)}]
  lappend ::centres [list $x $y]
}
puts [format "OBAN: %d spare clusters, every free point within %.1f um of one" [llength $::centres] $worst]

# ZONES
# A cluster takes the zone of the unit with most cells within 12 um; clusters in the port register columns at the
# west and east edges are named for them.
proc spare_unit {name} {
  switch -glob -- $name {
    u_window.* { return window }
    u_replay.* { return ring }
    u_aligner.* { return aligner }
    u_scheduler.* { return scheduler }
    u_tracker.* { return tracker }
    u_ahb.* - u_bridge.* - u_csr.* { return bridge }
    u_intake.* { return intake }
  }
  return ""
}
set zones {}
foreach centre $::centres {
  lassign $centre cx cy
  set counts [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [$inst isFixed]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    if {hypot([ord::dbu_to_microns $ix] - $cx, [ord::dbu_to_microns $iy] - $cy) > 12.0} {
      continue
    }
    set unit [spare_unit [$inst getName]]
    if {$unit ne ""} {
      dict incr counts $unit
    }
  }
  set zone other
  set most 0
  dict for {unit count} $counts {
    if {$count > $most} {
      set most $count
      set zone $unit
    }
  }
  if {$cx < $::left + 15.0} {
    set zone west_port
  } elseif {$cx > $::right - 8.0} {
    set zone east_port
  }
  lappend zones $zone
}

# FABRIC CLOCK CLUSTERS
# The clusters nearest the centre of the AHB slave's cells get fab_clk registers.
set sum_x 0.0
set sum_y 0.0
set count 0
foreach inst [$block getInsts] {
  if {[string match u_ahb.* [$inst getName]]} {
    lassign [$inst getLocation] ix iy
    set sum_x [expr {$sum_x + [ord::dbu_to_microns $ix]}]
    set sum_y [expr {$sum_y + [ord::dbu_to_microns $iy]}]
    incr count
  }
}
if {$count == 0} {
  utl::error FLW 971 "No cell of u_ahb found for the fab_clk spares"
}
set ahb_x [expr {$sum_x / $count}]
set ahb_y [expr {$sum_y / $count}]
set order {}
set index 0
foreach centre $::centres {
  lassign $centre cx cy
  lappend order [list $index [expr {hypot($cx - $ahb_x, $cy - $ahb_y)}]]
  incr index
}
set fab [lmap entry [lrange [lsort -real -index 1 $order] 0 [expr {$fab_clusters - 1}]] { lindex $entry 0 }]

# CLOCKS
set clock_nets {}
foreach port {core_clk fab_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 972 "No net on port $port"
  }
  dict set clock_nets $port [$bterm getNet]
}

# CELLS
# Each cluster is laid out in four rows around its centre; detailed placement then legalizes it.
set row_height [ord::dbu_to_microns [[$db findMaster INVx2_ASAP7_75t_L] getHeight]]
set report [open [file join $::env(REPORTS_DIR) spare_cells.txt] w]
puts $report "# cluster zone x_um y_um clock cells (scripts/spare_cells.tcl)"
set total 0
set area 0.0
set index 0
set held {}
set held_nets {}
foreach centre $::centres zone $zones {
  lassign $centre cx cy
  set tag [format "spare_c%02d" $index]
  # The tie net is named apart from the tie cell: a net and an instance of one name make the written Verilog
  # netlist illegal and the SPEF's node names ambiguous.
  set tie_net [odb::dbNet_create $block ${tag}_lo]
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${tag}_tie]
  [$tie findITerm L] connect $tie_net
  set cells [list $tie]
  set clock core_clk
  if {[lsearch -exact $fab $index] >= 0} {
    set clock fab_clk
  }
  foreach {kind cell count} $mix {
    set master [$db findMaster $cell]
    for {set n 1} {$n <= $count} {incr n} {
      set inst [odb::dbInst_create $block $master ${tag}_${kind}_$n]
      set inst_clock core_clk
      if {$kind eq "reg" && $clock eq "fab_clk" && $n <= $fab_registers} {
        set inst_clock fab_clk
      }
      # The register's CLK pin has the LEF use CLOCK, every other input SIGNAL.
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL CLOCK}} {
          continue
        }
        if {[$mterm getName] eq "CLK"} {
          $iterm connect [dict get $clock_nets $inst_clock]
        } else {
          $iterm connect $tie_net
        }
      }
      lappend cells $inst
    }
  }

  # PLACE
  set width 0
  foreach inst $cells {
    incr width [[$inst getMaster] getWidth]
  }
  set row_width [expr {$width / 4.0}]
  set x0 [expr {[ord::microns_to_dbu $cx] - round($row_width / 2.0)}]
  set y0 [expr {[ord::microns_to_dbu [expr {$cy - 2 * $row_height}]]}]
  set x $x0
  set row 0
  foreach inst $cells {
    if {$x - $x0 >= $row_width && $row < 3} {
      incr row
      set x $x0
    }
    $inst setLocation $x [expr {$y0 + $row * [ord::microns_to_dbu $row_height]}]
    $inst setPlacementStatus PLACED
    incr x [[$inst getMaster] getWidth]
    set area [expr {$area + [ord::dbu_to_microns [[$inst getMaster] getWidth]] * $row_height}]
    if {![string match DFF* [[$inst getMaster] getName]]} {
      lappend held [$inst getName]
    }
  }
  lappend held_nets ${tag}_lo
  incr total [llength $cells]
  puts $report [format "%s %s %.2f %.2f %s %d" $tag $zone $cx $cy $clock [llength $cells]]
  incr index
}
close $report

# SUPPLIES AND DONT_TOUCH
# global_connect skips a dont_touch instance, so the supplies are joined first.
global_connect
set open_supplies 0
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  utl::error FLW 973 "$open_supplies supply pins of spare cells are not connected"
}
# Every input pin of a spare cell is joined: a register's CLK to its clock net, every other input to its tie net.
# No spare net shares its name with an instance.
set open_inputs 0
set clock_pins 0
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr open_inputs
    } elseif {[$mterm getName] eq "CLK"} {
      if {[$net getName] ni [lmap n [dict values $clock_nets] {$n getName}]} {
        incr open_inputs
      } else {
        incr clock_pins
      }
    }
  }
}
set clashes [lmap name $held_nets {expr {[$block findInst $name] ne "NULL" ? $name : [continue]}}]
if {$open_inputs > 0 || [llength $clashes] > 0} {
  utl::error FLW 974 "$open_inputs input pins of spare cells not joined as they must be; net names equal to an instance: $clashes"
}
puts "OBAN: $clock_pins spare register clock pins on core_clk or fab_clk"
set_dont_touch [get_cells $held]
set_dont_touch [get_nets $held_nets]
puts [format "OBAN: %d spare cells in %d clusters, %.1f um2" $total [llength $::centres] $area]
