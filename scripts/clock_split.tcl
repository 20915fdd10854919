# Clock nets split by span once the tree is built.
#
# Why: in run R07 the worst clock pin at TT (129.2 ps against 60) sat on a leaf net of one BUFx8 that drove 21
# registers over 37 x 10 um with 136 um of wire. The buffer's output slew was 29 ps; the wire took it to 118 ps.
# Sign-off's extraction gave the clock nets 46.7 ohm/um and 0.156 fF/um with their vias, so a clock net of that
# span can't meet the limit with any buffer at its root. The tree builder clusters the sinks of gated clocks by
# the buffer's load only, and its H-tree leaves reached 40 to 100 um.
#
# The limits (30 um, 16 loads) were chosen at the tree: cut at 20 um and 12 loads, 485 nets took 697 copies and
# the setup TNS before repair rose from 16.8 to 30.6 ns; at 30 um and 16 loads, 141 nets took 233 copies, TNS was
# 25.6 ns, and no register clock pin was estimated over 60 ps at TT (scripts/clock_slew.tcl).
#
# What: every leaf net (driven by a tree buffer, clkbuf_*, with no tree buffer among its loads) whose loads span
# more than OBAN_CLOCK_SPAN_UM (half perimeter of the loads' pins) or that has more than OBAN_CLOCK_LOADS loads
# is cut into groups by recursive median bisection along the longer side, until each group meets both. The driver
# keeps the first group and moves to its centre; each other group gets a copy of the driver, of the same cell, at
# its centre, whose input joins the driver's input net. A copy sits at the same depth of the tree as the driver,
# so the tree keeps its levels; the net above gains a load for each copy, within the leaf's old span. Nets above
# the leaves are not cut: a cut there moves the long wire one level up, and at the top onto the clock port's
# net. An extra level on long nets above the leaves was tried and dropped, since it stacked up to four buffers on
# one branch of core_clk_regs and left 361 ps of setup skew.
# Detailed placement, which follows repair in the clock tree stage, legalizes the new buffers; the supplies are
# joined there by global_connect.

# The flow sources this file inside a proc, so the limits that the procs read are kept in the global namespace.
set block [ord::get_db_block]
set ::split_dbu [$block getDefUnits]
set ::split_span [expr {[info exists ::env(OBAN_CLOCK_SPAN_UM)] ? $::env(OBAN_CLOCK_SPAN_UM) : 30.0}]
set ::split_loads [expr {[info exists ::env(OBAN_CLOCK_LOADS)] ? $::env(OBAN_CLOCK_LOADS) : 16}]

proc split_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Loads as {iterm x y} in database units.
proc split_loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set xy [$iterm getAvgXY]
    if {[lindex $xy 0] != 1} {
      set bbox [[$iterm getInst] getBBox]
      set xy [list 1 [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
    }
    lappend loads [list $iterm [lindex $xy 1] [lindex $xy 2]]
  }
  return $loads
}

proc split_span_of {loads} {
  set xs [lmap load $loads { lindex $load 1 }]
  set ys [lmap load $loads { lindex $load 2 }]
  set w [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set h [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [list $w $h]
}

proc split_groups {loads} {
  lassign [split_span_of $loads] w h
  if {[llength $loads] <= $::split_loads && ($w + $h) <= $::split_span * $::split_dbu} {
    return [list $loads]
  }
  set axis [expr {$w >= $h ? 1 : 2}]
  set sorted [lsort -integer -index $axis $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]]] [split_groups [lrange $sorted $half end]]]
}

proc split_centre {group} {
  set n [llength $group]
  set x 0
  set y 0
  foreach load $group {
    incr x [lindex $load 1]
    incr y [lindex $load 2]
  }
  return [list [expr {$x / $n}] [expr {$y / $n}]]
}

proc split_place {inst centre} {
  set master [$inst getMaster]
  set x [expr {[lindex $centre 0] - [$master getWidth] / 2}]
  set y [expr {[lindex $centre 1] - [$master getHeight] / 2}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# A leaf buffer that the tree builder left more than OBAN_CLOCK_OFFSET_UM from the centre of its loads moves there.
# In a first trial one BUFx8 sat 60 um east of its 11 registers, and its wire alone gave them 70 ps.
set ::split_offset [expr {[info exists ::env(OBAN_CLOCK_OFFSET_UM)] ? $::env(OBAN_CLOCK_OFFSET_UM) : 10.0}]
set ::split_moved 0
proc split_recentre {inst loads} {
  set centre [split_centre $loads]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set offset [expr {abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])}]
  if {$offset > $::split_offset * $::split_dbu} {
    split_place $inst $centre
    incr ::split_moved
  }
}

set split_count 0
set split_nets 0
for {set pass 1} {$pass <= 2} {incr pass} {
  set cut 0
  foreach net [$block getNets] {
    set driver [split_driver $net]
    if {$driver eq ""} {
      continue
    }
    set inst [$driver getInst]
    if {![string match clkbuf* [$inst getName]] || [$inst getPlacementStatus] eq "FIRM"} {
      continue
    }
    set loads [split_loads_of $net]
    if {[llength $loads] < 2} {
      continue
    }
    set leaf 1
    foreach load $loads {
      if {[string match clkbuf* [[[lindex $load 0] getInst] getName]]} {
        set leaf 0
        break
      }
    }
    if {!$leaf} {
      continue
    }
    set groups [split_groups $loads]
    if {[llength $groups] < 2} {
      split_recentre $inst $loads
      continue
    }
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL"} {
      utl::error FLW 950 "Clock split: [$inst getName] has no input net"
    }
    split_place $inst [split_centre [lindex $groups 0]]
    foreach group [lrange $groups 1 end] {
      incr split_count
      set copy [odb::dbInst_create $block [$inst getMaster] "clkbuf_split_$split_count"]
      set copy_net [odb::dbNet_create $block "clknet_split_$split_count"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      split_place $copy [split_centre $group]
      foreach load $group {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
    incr cut
  }
  puts "OBAN: clock split pass $pass: $cut nets cut, $split_count buffers added in all"
  incr split_nets $cut
  if {$cut == 0} {
    break
  }
}
if {$cut != 0} {
  utl::error FLW 951 "Clock split: a leaf net was cut again in a second pass"
}
puts "OBAN: clock split: $split_nets nets cut, $split_count buffers added (span $::split_span um, $::split_loads loads),\
  $::split_moved leaf buffers moved to their loads (over $::split_offset um away)"
