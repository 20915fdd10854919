# ZONES
# From west to east: port zone, window zone, ring zone and east zone, measured from the core's west edge.
set west_zone 15.0
set window_zone 65.0
set ring_zone 95.0
set least_east_zone 40.0
set way_channel 12.0
set ring_channel 25.0

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

if {$core_right - $core_left < $west_zone + $window_zone + $ring_zone + $least_east_zone} {
  utl::error FLW 910 "The core is [expr {$core_right - $core_left}] um wide, too narrow for the four zones"
}

proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

proc find_macros_of {master pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      if {![regexp $pattern [$inst getName]]} {
        utl::error FLW 911 "Macro [$inst getName] of $master is not one that the floorplan places"
      }
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 912 "Found [llength $found] instances of $master, not $count"
  }
  return $found
}

# WINDOW
# Each way's two halves face each other across a channel that holds its half select and read data register. The
# north row is MY and R0 and the south row R180 and MX, so that the read data pins, in the lowest 9 um of the
# macro, face the middle band. Back sides of neighbouring ways abut.
set regfiles [find_macros_of fakeregfile_128x64 {^u_window\.u_ram_w[0-3]_(lo|hi)\.u_macro$} 8]
set master [[lindex $regfiles 0] getMaster]
set regfile_width [ord::dbu_to_microns [$master getWidth]]
set regfile_height [ord::dbu_to_microns [$master getHeight]]
set pair_width [expr {2 * $regfile_width + $way_channel}]

foreach inst $regfiles {
  regexp {u_ram_w([0-3])_(lo|hi)} [$inst getName] -> way half
  set column [expr {$way % 2}]
  if {$way < 2} {
    set y [expr {$core_top - $regfile_height}]
    set orientation [expr {$half eq "lo" ? "MY" : "R0"}]
  } else {
    set y $core_bottom
    set orientation [expr {$half eq "lo" ? "R180" : "MX"}]
  }
  set x [expr {[snap [expr {$core_left + $west_zone}] 0.054] + $column * $pair_width}]
  if {$half eq "hi"} {
    set x [expr {$x + $regfile_width + $way_channel}]
  }
  place_macro -macro_name [$inst getName] -location [list [snap $x 0.001] $y] -orientation $orientation
}

# RING
# Both banks stand vertically centred, face to face across the channel that holds the write buffer, the read beat
# registers and the aligner.
set rings [find_macros_of fakeram7_256x256 {^u_replay\.u_ring_b[01]\.u_macro$} 2]
set master [[lindex $rings 0] getMaster]
set ring_width [ord::dbu_to_microns [$master getWidth]]
set ring_height [ord::dbu_to_microns [$master getHeight]]
set ring_left [expr {$core_left + $west_zone + $window_zone + ($ring_zone - 2 * $ring_width - $ring_channel) / 2.0}]
set ring_y [snap [expr {($core_bottom + $core_top - $ring_height) / 2.0}] 0.048]

foreach inst $rings {
  regexp {u_ring_b([01])} [$inst getName] -> bank
  if {$bank == 0} {
    place_macro -macro_name [$inst getName] -location [list [snap $ring_left 0.054] $ring_y] -orientation MY
  } else {
    set x [expr {$ring_left + $ring_width + $ring_channel}]
    place_macro -macro_name [$inst getName] -location [list [snap $x 0.054] $ring_y] -orientation R0
  }
}

foreach inst [concat $regfiles $rings] {
  $inst setPlacementStatus FIRM
}
