proc bus {name width {low 0}} {
  set bits {}
  for {set bit [expr {$width - 1}]} {$bit >= $low} {incr bit -1} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Pins go in the order listed, spread evenly over their stretch of the edge, alternating between the given layers.
proc place_edge_pins {edge names from to layers} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
  set index 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      utl::error FLW 902 "Port $name is not in the design"
    }
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west {
        set location [list [ord::dbu_to_microns [$die xMin]] $along]
        set size [list 0.24 $width]
      }
      east {
        set location [list [ord::dbu_to_microns [$die xMax]] $along]
        set size [list 0.24 $width]
      }
      north {
        set location [list $along [ord::dbu_to_microns [$die yMax]]]
        set size [list $width 0.24]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set middle [expr {($core_left + $core_right) / 2.0}]

# WEST
# The hit port sits in the middle band between the window rows, with the payload around it.
set west [concat [bus pay_data 256 128] hit_valid hit_ready [bus hit_data 64] pay_valid pay_ready [bus pay_data 128]]
place_edge_pins west $west $core_bottom $core_top {M4 M6}

# EAST
set east [concat rpt_ready rpt_valid [bus rpt_data 64] vrd_valid [bus vrd_tag 5] vrd_match [bus crd_return 8] \
  dsp_valid [bus dsp_engine 3] [bus dsp_tag 5] dsp_first dsp_last [bus dsp_bytes 6] [bus dsp_flow 20] \
  [bus dsp_rule 16] [bus dsp_data 256]]
place_edge_pins east $east $core_bottom $core_top {M4 M6}

# NORTH
# Clocks and resets in the middle, scan on either side of them, and AHB-Lite above the east zone.
set test [concat [bus scan_in 16] scan_en test_mode fab_rst_n fab_clk core_clk core_rst_n [bus scan_out 16]]
place_edge_pins north $test [expr {$middle - 18.0}] [expr {$middle + 18.0}] {M5 M7}

set ahb [concat ahb_hsel ahb_hready ahb_hwrite [bus ahb_htrans 2] [bus ahb_hsize 3] [bus ahb_haddr 12] \
  [bus ahb_hwdata 32] ahb_hreadyout ahb_hresp [bus ahb_hrdata 32]]
place_edge_pins north $ahb [expr {$core_right - 58.0}] [expr {$core_right - 2.0}] {M5 M7}

# Every port must have been placed above.
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED FIRM LOCKED COVER}} {
    utl::error FLW 903 "Port [$bterm getName] has no place on an edge"
  }
}
