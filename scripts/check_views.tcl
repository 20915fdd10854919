# Usage: CHECK_STEP=block CHECK_CORNER=slow|fast CHECK_VIEWS=handoff CHECK_WORK=dir PLATFORM_DIR=...
#          sta -exit check_views.tcl
#        CHECK_STEP=model CHECK_CORNER=slow|fast CHECK_VIEWS=handoff CHECK_WORK=dir PLATFORM_DIR=...
#          openroad -exit check_views.tcl
#        CHECK_STEP=layout CHECK_VIEWS=handoff CHECK_WORK=dir CHECK_ODB=6_final.odb OBAN_ROOT=...
#        [CHECK_REFERENCE_LEF=earlier release's abstract]
#          openroad -exit check_views.tcl
# The block step must run at both corners before the model and layout steps, which read its tables from CHECK_WORK.

set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "FAIL $message"
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc require_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "FAIL $path is missing or empty"
    exit 1
  }
}

proc read_table {path} {
  require_file $path
  set stream [open $path]
  set rows {}
  foreach line [split [read $stream] "\n"] {
    if {$line ne ""} {
      lappend rows [split $line "\t"]
    }
  }
  close $stream
  return $rows
}

proc write_table {path rows} {
  set stream [open $path w]
  foreach row $rows {
    puts $stream [join $row "\t"]
  }
  close $stream
}

proc ps {value} {
  if {$value eq "-"} {
    return "none"
  }
  return [format %.1f $value]
}

set step [setting CHECK_STEP]
set views [setting CHECK_VIEWS]
set work [setting CHECK_WORK]
if {$step ni {block model layout}} {
  puts "FAIL CHECK_STEP is '$step', not block, model or layout"
  exit 1
}
foreach name {CHECK_VIEWS CHECK_WORK} {
  if {[setting $name] eq ""} {
    puts "FAIL $name is not set"
    exit 1
  }
}
file mkdir $work

# A port slack of the model may read up to 25 ps worse than the block's and at most 5 ps better. The model lumps
# the wire of each output onto its driver, which costs up to 20 ps on a weak driver with a long wire, and that only
# takes margin from the top level. A better reading can hide a miss there, so it is held below the 8 ps of hold
# uncertainty.
set worse_ps 25.0
set better_ps 5.0

# CORNER LIBRARIES
# The same Vt flavours and macro views as flow/views.tcl, so that both sessions resolve the constraints alike.
proc read_kit_libraries {corner} {
  set kit_corner [dict get {slow SS fast FF} $corner]
  set libraries [setting PLATFORM_DIR]/lib/NLDM
  set files {}
  # The release of each library group that the flow's platform lists. The kit also holds a later SIMPLE RVT FF
  # view (250407), which the flow does not read.
  set ::oban_lib_release {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      set found [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_[dict get $::oban_lib_release $group]*]
      if {[llength $found] != 1} {
        puts "FAIL [llength $found] libraries for $group $vt $kit_corner in $libraries"
        exit 1
      }
      lappend files [lindex $found 0]
    }
  }
  lappend files $libraries/fakeregfile_128x64.lib $libraries/fakeram7_256x256.lib
  foreach path $files {
    require_file $path
    read_liberty $path
  }
}

proc check_corner {} {
  set corner [setting CHECK_CORNER]
  if {$corner ni {slow fast}} {
    puts "FAIL CHECK_CORNER is '$corner', not slow or fast"
    exit 1
  }
  return $corner
}

# Worst setup and hold slack through each port in ps, or "-" where no constrained path starts or ends there. The
# second pair is taken once the derates of the constraints are removed. The last column marks a port whose paths
# are bounded by set_max_delay or set_min_delay, which a timing model does not carry.
proc port_slacks {ports} {
  set rows {}
  set bounded {}
  foreach port $ports {
    dict set rows [get_full_name $port] [list [get_full_name $port] [get_property $port direction]]
  }
  foreach pass {derated plain} {
    if {$pass eq "plain"} {
      unset_timing_derate
    }
    foreach port $ports {
      set name [get_full_name $port]
      foreach side {max min} {
        if {[get_property $port direction] eq "input"} {
          set paths [find_timing_paths -from $port -path_delay $side]
        } else {
          set paths [find_timing_paths -to $port -path_delay $side]
        }
        set worst "-"
        foreach path $paths {
          set slack [get_property $path slack]
          if {$worst eq "-" || $slack < $worst} {
            set worst $slack
          }
          if {[$path is_path_delay]} {
            dict set bounded $name 1
          }
        }
        dict lappend rows $name $worst
      }
    }
  }
  return [lmap {name row} $rows {list {*}$row [dict exists $bounded $name]}]
}

# The clocks are read ideal and propagated afterwards. With no register under ::clock_tree_built, at_mean_arrival
# in the hand-off constraints names no reference pin, so the block and the one-instance wrapper count their port
# delays from the same ideal edge at the clock port.
proc read_handoff_sdc {path} {
  require_file $path
  unset -nocomplain ::clock_tree_built
  read_sdc $path
  set_propagated_clock [all_clocks]
}

if {[catch {

  # BLOCK
  if {$step eq "block"} {
    set corner [check_corner]
    foreach file {oban_rcd.v oban_rcd.spef oban_rcd_func.sdc} {
      require_file $views/$file
    }
    suppress_msg 1212
    read_kit_libraries $corner
    read_verilog $views/oban_rcd.v
    link_design oban_rcd
    read_spef $views/oban_rcd.spef
    read_handoff_sdc $views/oban_rcd_func.sdc

    set ports [concat [all_inputs] [all_outputs]]
    puts "block $corner: worst setup [ps [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
      worst hold [ps [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
    set rows [port_slacks $ports]
    write_table $work/block_$corner.tsv $rows

    # The wrapper carries every port of the netlist to a top port of the same name, so that the hand-off
    # constraints apply to it unchanged.
    if {$corner eq "slow"} {
      set clocks {}
      foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
          lappend clocks [get_full_name $source]
        }
      }
      set directions {}
      set bits {}
      foreach row $rows {
        lassign $row name direction
        set base $name
        if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
          dict lappend bits $base $bit
        }
        dict set directions $base $direction
      }
      set lines [list "module oban_rcd_wrapper ([join [dict keys $directions] {, }]);"]
      dict for {base direction} $directions {
        set range ""
        if {[dict exists $bits $base]} {
          set range "\[[tcl::mathfunc::max {*}[dict get $bits $base]]:[tcl::mathfunc::min {*}[dict get $bits $base]]\] "
        }
        lappend lines "  $direction $range$base;"
      }
      set connections [lmap base [dict keys $directions] {string cat "." $base "(" $base ")"}]
      lappend lines "  oban_rcd u_block ([join $connections {, }]);" "endmodule"
      set stream [open $work/oban_rcd_wrapper.v w]
      puts $stream [join $lines "\n"]
      close $stream

      set port_rows {}
      foreach row $rows {
        lassign $row name direction setup hold
        set timed [expr {$setup ne "-" || $hold ne "-"}]
        lappend port_rows [list $name $direction [expr {$name in $clocks}] $timed [lindex $row end]]
      }
      write_table $work/ports.tsv $port_rows
    }
  }

  # MODEL
  if {$step eq "model"} {
    set corner [check_corner]
    set lef $views/oban_rcd.lef
    set liberty $views/oban_rcd_$corner.lib
    foreach path [list $lef $liberty [setting PLATFORM_DIR]/lef/asap7_tech_1x_201209.lef] {
      require_file $path
    }
    set ports [read_table $work/ports.tsv]
    set block [read_table $work/block_$corner.tsv]

    suppress_message STA 1212
    read_lef [setting PLATFORM_DIR]/lef/asap7_tech_1x_201209.lef
    read_lef $lef
    read_kit_libraries $corner
    set libraries_before [llength [get_libs *]]
    read_liberty $liberty
    if {[llength [get_libs *]] != $libraries_before + 1} {
      fail "$liberty did not load as a library"
    }

    # Liberty arcs
    set cell [lindex [get_lib_cells -quiet */oban_rcd] 0]
    if {$cell eq ""} {
      fail "$liberty has no cell oban_rcd"
      exit 1
    }
    set model_pins {}
    set iterator [$cell liberty_port_iterator]
    while {[$iterator has_next]} {
      set port [$iterator next]
      if {[$port is_bus]} {
        set members [$port member_iterator]
        while {[$members has_next]} {
          lappend model_pins [[$members next] name]
        }
        $members finish
      } else {
        lappend model_pins [$port name]
      }
    }
    $iterator finish
    set arcs {}
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      if {[string match "*clock tree path" $role]} {
        dict lappend arcs [[$arc_set to] name] tree
        continue
      }
      dict lappend arcs [[$arc_set to] name] $role
      dict lappend arcs [[$arc_set from] name] related
    }

    set names {}
    set untimed {}
    set missing 0
    foreach row $ports {
      lassign $row name direction is_clock timed
      lappend names $name
      if {$name ni $model_pins} {
        fail "$corner model: port $name of the netlist is not a pin of [file tail $liberty]"
        incr missing
        continue
      }
      set roles [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
      if {$is_clock} {
        if {"related" ni $roles} {
          fail "$corner model: clock $name is the related pin of no arc"
          incr missing
        }
      } elseif {[llength [lsearch -all -inline -not $roles related]] == 0} {
        if {$timed} {
          fail "$corner model: $direction $name has no arc, although the block times it"
          incr missing
        } else {
          lappend untimed $name
        }
      }
    }
    foreach pin $model_pins {
      if {$pin ni $names && $pin ni {VDD VSS}} {
        fail "$corner model: pin $pin of [file tail $liberty] is not a port of the netlist"
        incr missing
      }
    }
    if {!$missing} {
      puts "PASS $corner model: [llength $ports] ports, every one with an arc or a clock,\
        [llength $untimed] without an arc that the block does not time either ([join $untimed {, }])"
    }

    # One-instance wrapper
    read_verilog $work/oban_rcd_wrapper.v
    link_design oban_rcd_wrapper
    read_handoff_sdc $views/oban_rcd_func.sdc
    set rows [port_slacks [concat [all_inputs] [all_outputs]]]
    write_table $work/model_$corner.tsv $rows

    # The slow corner is judged on setup and the fast one on hold, since each corner sets that check. The model
    # carries no derate in its setup and hold values, so only the slacks without derates are held to the
    # limits above. Those with the derates of the constraints are reported beside them.
    set check [expr {$corner eq "slow" ? "setup" : "hold"}]
    set offset [expr {$corner eq "slow" ? 0 : 1}]
    set reference {}
    foreach row $block {
      dict set reference [lindex $row 0] $row
    }
    if {[dict size $reference] != [llength $rows]} {
      fail "$corner $check: [llength $rows] wrapper ports against [dict size $reference] block ports"
    }
    set bounded {}
    foreach row $ports {
      if {[lindex $row 4]} {
        lappend bounded [lindex $row 0]
      }
    }
    if {[llength $bounded]} {
      puts "$corner $check: [join $bounded {, }] left out, since set_max_delay or set_min_delay bounds their paths"
    }
    foreach {pass column} [list plain [expr {4 + $offset}] derated [expr {2 + $offset}]] {
      set groups {input {} output {}}
      set misses {}
      foreach row $rows {
        lassign $row name direction
        set model_slack [lindex $row $column]
        if {![dict exists $reference $name]} {
          lappend misses "$corner $check: wrapper port $name is not a port of the block"
          continue
        }
        if {$name in $bounded} {
          continue
        }
        set block_slack [lindex [dict get $reference $name] $column]
        if {$block_slack eq "-" && $model_slack eq "-"} {
          continue
        }
        if {$block_slack eq "-" || $model_slack eq "-"} {
          lappend misses "$corner $check: $name has [ps $block_slack] ps in the block and [ps $model_slack] ps on\
            the model"
          continue
        }
        set difference [expr {$model_slack - $block_slack}]
        if {$difference > $better_ps || $difference < -$worse_ps} {
          lappend misses "$corner $check: $name slack [ps $model_slack] ps on the model, [ps $block_slack] ps in\
            the block"
        }
        set group [dict get $groups $direction]
        foreach {key value} [list block $block_slack model $model_slack low $difference] {
          if {![dict exists $group $key] || $value < [dict get $group $key]} {
            dict set group $key $value
          }
        }
        if {![dict exists $group high] || $difference > [dict get $group high]} {
          dict set group high $difference
        }
        dict incr group count
        dict set groups $direction $group
      }
      foreach direction {input output} {
        set group [dict get $groups $direction]
        if {![dict exists $group count]} {
          lappend misses "$corner $check: no $direction port is timed"
          continue
        }
        set line "$corner $check, ${direction}s, $pass: [dict get $group count] ports, worst\
          [ps [dict get $group model]] ps on the model and [ps [dict get $group block]] ps in the block, model less\
          block [format {%+.1f to %+.1f} [dict get $group low] [dict get $group high]] ps"
        if {$pass eq "derated"} {
          puts $line
        } elseif {[dict get $group low] < -$worse_ps || [dict get $group high] > $better_ps} {
          fail "$line, outside -$worse_ps to +$better_ps ps"
        } else {
          puts "PASS $line"
        }
      }
      if {$pass eq "plain"} {
        foreach message [lrange $misses 0 9] {
          fail $message
        }
        if {[llength $misses] > 10} {
          fail "$corner $check: [expr {[llength $misses] - 10}] more ports outside the limits"
        }
      }
    }
  }

  # LAYOUT
  if {$step eq "layout"} {
    set lef $views/oban_rcd.lef
    foreach path [list $lef [setting CHECK_ODB] [setting OBAN_ROOT]/flow/pins.tcl] {
      require_file $path
    }
    set ports [read_table $work/ports.tsv]

    read_db [setting CHECK_ODB]
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set units [[ord::get_db_tech] getDbUnitsPerMicron]

    # The LEF goes into the database that holds the final block, as a library beside it. Its PIN count is read
    # from the text as well, so that a pin that the reader drops fails.
    set libraries_before [llength [[ord::get_db] getLibs]]
    read_lef $lef
    set master NULL
    foreach library [[ord::get_db] getLibs] {
      set found [$library findMaster oban_rcd]
      if {$found ne "NULL"} {
        set master $found
      }
    }
    if {[llength [[ord::get_db] getLibs]] != $libraries_before + 1 || $master eq "NULL"} {
      puts "FAIL $lef did not load as a library with the macro oban_rcd"
      exit 1
    }
    set stream [open $lef]
    set text [read $stream]
    close $stream
    set text_pins [regexp -all -line {^\s*PIN\s+\S+\s*$} $text]
    if {$text_pins != [llength [$master getMTerms]]} {
      fail "$lef has $text_pins PIN statements, but [llength [$master getMTerms]] pins were read"
    }

    # Size
    set width [expr {double([$master getWidth]) / $units}]
    set height [expr {double([$master getHeight]) / $units}]
    set die_width [expr {double([$die dx]) / $units}]
    set die_height [expr {double([$die dy]) / $units}]
    if {[$master getWidth] != [$die dx] || [$master getHeight] != [$die dy]} {
      fail "LEF size $width x $height um, die of [file tail [setting CHECK_ODB]] $die_width x $die_height um"
    } else {
      puts "PASS size: LEF $width x $height um equals the die of [file tail [setting CHECK_ODB]]"
    }

    # Floorplan rules
    # flow/pins.tcl is run on the final block with place_pin replaced by a recorder, so the expected edge and
    # layer of each pin come from the same rules that placed them, and the block itself is left as it is.
    set ::planned {}
    rename place_pin place_pin_tool
    proc place_pin {args} {
      set options {}
      for {set index 0} {$index < [llength $args]} {incr index} {
        set word [lindex $args $index]
        if {$word in {-pin_name -layer -location -pin_size}} {
          dict set options $word [lindex $args [incr index]]
        }
      }
      set die [[ord::get_db_block] getDieArea]
      lassign [dict get $options -location] x y
      set x [expr {round($x * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      set y [expr {round($y * [[ord::get_db_tech] getDbUnitsPerMicron])}]
      set edge ""
      foreach {name at} [list west [$die xMin] east [$die xMax]] {
        if {$x == $at} {
          set edge $name
        }
      }
      foreach {name at} [list south [$die yMin] north [$die yMax]] {
        if {$y == $at} {
          set edge $name
        }
      }
      dict set ::planned [dict get $options -pin_name] [list $edge [dict get $options -layer]]
    }
    source [setting OBAN_ROOT]/flow/pins.tcl
    rename place_pin {}
    rename place_pin_tool place_pin

    # Signal pins
    set netlist {}
    foreach row $ports {
      lappend netlist [lindex $row 0]
    }
    set wrong 0
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {$name ni $netlist} {
        fail "LEF pin $name is not a port of the netlist"
        incr wrong
      }
    }
    set signal_pins 0
    foreach name $netlist {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL"} {
        fail "port $name of the netlist is not a pin of the LEF"
        incr wrong
        continue
      }
      if {![dict exists $::planned $name]} {
        fail "port $name has no rule in flow/pins.tcl"
        incr wrong
        continue
      }
      lassign [dict get $::planned $name] edge layer
      set shapes {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set touches {}
          foreach {side touching} [list west [expr {[$box xMin] == 0}] east [expr {[$box xMax] == [$master getWidth]}] \
            south [expr {[$box yMin] == 0}] north [expr {[$box yMax] == [$master getHeight]}]] {
            if {$touching} {
              lappend touches $side
            }
          }
          set box_layer [expr {[$box getTechLayer] eq "NULL" ? "via" : [[$box getTechLayer] getName]}]
          lappend shapes [list [join $touches +] $box_layer]
        }
      }
      if {[llength $shapes] == 0} {
        fail "LEF pin $name has no shape"
        incr wrong
        continue
      }
      foreach shape $shapes {
        if {$shape ne [list $edge $layer]} {
          fail "LEF pin $name is on [lindex $shape 0] [lindex $shape 1], the floorplan puts it on $edge $layer"
          incr wrong
          break
        }
      }
      incr signal_pins
    }
    if {!$wrong} {
      puts "PASS pins: $signal_pins signal pins, each on the edge and layer that flow/pins.tcl gives it"
    }

    # Reference abstract
    # With CHECK_REFERENCE_LEF (an earlier release's abstract), the size and every signal pin's layer and shapes must
    # equal it, so that the top's floorplan need not move.
    if {[setting CHECK_REFERENCE_LEF] ne ""} {
      require_file [setting CHECK_REFERENCE_LEF]
      set stream [open [setting CHECK_REFERENCE_LEF]]
      set reference_text [read $stream]
      close $stream
      set differ 0
      set new_size ""
      set old_size ""
      regexp -line {^\s*SIZE\s+(.*?)\s*;} $text -> new_size
      regexp -line {^\s*SIZE\s+(.*?)\s*;} $reference_text -> old_size
      if {$new_size eq "" || $new_size ne $old_size} {
        fail "reference: LEF size '$new_size' differs from '$old_size' in [setting CHECK_REFERENCE_LEF]"
        incr differ
      }
      proc pin_shapes {lef_text} {
        set pins {}
        set name ""
        foreach line [split $lef_text "\n"] {
          if {$name eq ""} {
            regexp {^\s*PIN\s+(\S+)\s*$} $line -> name
            set shapes {}
            set supply 0
            continue
          }
          if {[regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $name} {
            if {!$supply} {
              dict set pins $name $shapes
            }
            set name ""
          } elseif {[regexp {^\s*USE\s+(POWER|GROUND)} $line]} {
            set supply 1
          } elseif {[regexp {^\s*(LAYER|RECT)\s+(.*?)\s*;} $line -> key value]} {
            lappend shapes "$key [join $value { }]"
          }
        }
        return $pins
      }
      set new_pins [pin_shapes $text]
      set old_pins [pin_shapes $reference_text]
      if {[dict size $old_pins] == 0} {
        fail "reference: no signal pin read from [setting CHECK_REFERENCE_LEF]"
        incr differ
      }
      dict for {name shapes} $old_pins {
        if {![dict exists $new_pins $name]} {
          fail "reference: pin $name of [file tail [setting CHECK_REFERENCE_LEF]] is missing"
          incr differ
        } elseif {[dict get $new_pins $name] ne $shapes} {
          fail "reference: pin $name differs from [file tail [setting CHECK_REFERENCE_LEF]]"
          incr differ
        }
      }
      dict for {name shapes} $new_pins {
        if {![dict exists $old_pins $name]} {
          fail "reference: pin $name is not in [file tail [setting CHECK_REFERENCE_LEF]]"
          incr differ
        }
      }
      if {!$differ} {
        puts "PASS reference: size $new_size and [dict size $new_pins] signal pins, layers and shapes equal\
          [setting CHECK_REFERENCE_LEF]"
      }
    }

    # Supply pins
    foreach {name type} {VDD POWER VSS GROUND} {
      set mterm [$master findMTerm $name]
      if {$mterm eq "NULL" || [$mterm getSigType] ne $type} {
        fail "LEF has no $type pin $name"
        continue
      }
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            dict incr layers [[$box getTechLayer] getName]
          }
        }
      }
      if {[lsort [dict keys $layers]] ne {M8 M9}} {
        fail "LEF pin $name is on [lsort [dict keys $layers]], not M8 and M9"
      } else {
        puts "PASS supply: $name on M8 ([dict get $layers M8] shapes) and M9 ([dict get $layers M9] shapes)"
      }
    }
  }

} message]} {
  puts "FAIL $step step stopped: $message"
  exit 1
}

if {[llength $failures]} {
  puts "views check, $step step: [llength $failures] failures"
  exit 1
}
exit 0
