# Usage: VIEWS_ODB=6_final.odb VIEWS_SDC=func.sdc VIEWS_CORNER=slow|fast VIEWS_LIB=out.lib PLATFORM_DIR=...
#        [VIEWS_SPEF=6_final.spef] [VIEWS_LEF=out.lef] openroad -exit flow/views.tcl

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

foreach name {VIEWS_ODB VIEWS_SDC VIEWS_CORNER VIEWS_LIB PLATFORM_DIR} {
  if {[setting $name] eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}
set corner [setting VIEWS_CORNER]
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
  puts "ERROR VIEWS_CORNER is $corner, not slow or fast"
  exit 1
}

# LIBERTY
# One corner a session. With both corners loaded, write_timing_model gives the fast model the slow corner's clock
# to output delays.
set libraries [setting PLATFORM_DIR]/lib/NLDM
set kit_corner [dict get $corner_names $corner]
set liberty_files {}
# The release of each library group that the flow's platform lists. The kit also holds a later SIMPLE RVT FF
# view (250407), which the flow does not read.
set ::oban_lib_release {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
foreach vt {LVT SLVT RVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_[dict get $::oban_lib_release $group]*]
    if {[llength $files] != 1} {
      puts "ERROR [llength $files] libraries for $group $vt $kit_corner in $libraries"
      exit 1
    }
    lappend liberty_files [lindex $files 0]
  }
}
# The macros have a typical view only, which serves both corners.
lappend liberty_files $libraries/fakeregfile_128x64.lib $libraries/fakeram7_256x256.lib

set inputs [concat $liberty_files [list [setting VIEWS_ODB] [setting VIEWS_SDC]]]
if {[setting VIEWS_SPEF] ne ""} {
  lappend inputs [setting VIEWS_SPEF]
} else {
  lappend inputs [setting PLATFORM_DIR]/setRC.tcl
}
foreach path $inputs {
  if {![file isfile $path] || [file size $path] == 0} {
    puts "ERROR $path is missing or empty"
    exit 1
  }
}

suppress_message STA 1212
foreach path $liberty_files {
  read_liberty $path
}
read_db [setting VIEWS_ODB]
set block [ord::get_db_block]

# PARASITICS
# Without a SPEF, wires are estimated from placement, clock wires as M5 as in the clock tree stage.
if {[setting VIEWS_SPEF] ne ""} {
  read_spef [setting VIEWS_SPEF]
} else {
  source [setting PLATFORM_DIR]/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# CONSTRAINTS
# The functional constraints are read without their set_driving_cell lines. write_timing_model keeps a port's
# driving cell, so the delay of the buffer on each clock port would be counted into every arc, and the top level
# drives the ports itself.
# The fast session drops set_load as well. With the port load of the constraints the fast model read hold at the
# outputs 4.6 to 7.0 ps better than the block, even from the early arrival, and without it 0.1 to 3.4 ps worse. The
# slow session keeps it: without it the slow model read setup at the outputs 5.2 to 8.7 ps better than the block,
# and with it 6.2 to 10.3 ps worse (run R07's database).
set dropped [dict create set_driving_cell 0]
if {$corner eq "fast"} {
  dict set dropped set_load 0
}
set stream [open [setting VIEWS_SDC]]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
foreach line $lines {
  if {[regexp {^\s*(\w+)\M} $line -> command] && [dict exists $dropped $command]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      puts "ERROR [setting VIEWS_SDC] continues $command on the next line, which the filter cannot drop"
      exit 1
    }
    dict incr dropped $command
    continue
  }
  lappend kept $line
}
dict for {command count} $dropped {
  if {!$count} {
    puts "ERROR [setting VIEWS_SDC] has no $command line, so it is not the functional constraints"
    exit 1
  }
  puts "views: [setting VIEWS_SDC] read without its $command lines ($count)"
}

set stream [file tempfile derived_sdc views.sdc]
puts $stream [join $kept "\n"]
close $stream
set ::clock_tree_built 1
read_sdc $derived_sdc
file delete $derived_sdc
set_propagated_clock [all_clocks]

# VIEWS
set design [$block getName]
write_timing_model -library_name ${design}_$corner -cell_name $design [setting VIEWS_LIB]

# EARLY CLOCK TO OUTPUT
# write_timing_model takes every clock-to-output arc from the late arrival, which would hide hold misses at the top
# level. The fast view is the one timed for hold, so each of its arcs is lowered by the late less the early arrival.
if {$corner eq "fast"} {
  proc reject_model {message} {
    puts "ERROR $message"
    file delete [setting VIEWS_LIB]
    exit 1
  }

  # Arrivals at the outputs
  # The derates are set aside, as the tool sets them aside for the model. The clock edge time drops out of the
  # difference.
  unset_timing_derate
  sta::find_timing -full_update
  set sources {}
  foreach clock [all_clocks] {
    dict set sources [get_name $clock] [lmap pin [get_property $clock sources] {get_full_name $pin}]
  }
  set arrivals {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    if {$vertex eq "NULL"} {
      reject_model "output $name has no timing vertex"
    }
    foreach transition {rise fall} {
      foreach side {max min} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {[regexp {^\d+ \S+ [\^v](max|min) unclocked} $tag]} {
            continue
          }
          if {![regexp {^\d+ \S+ [\^v](max|min) (\S+) ([\^v])( |$)} $tag -> tag_side clock edge]
            || $tag_side ne $side || ![dict exists $sources $clock]} {
            reject_model "path to $name has a tag that names no clock edge ($tag)"
          }
          set arrival [sta::time_sta_ui [$path arrival]]
          set type [dict get {^ rising_edge v falling_edge} $edge]
          foreach source [dict get $sources $clock] {
            set key [list $name $source $type $transition]
            if {![dict exists $arrivals $key $side]
              || ($side eq "max" && $arrival > [dict get $arrivals $key $side])
              || ($side eq "min" && $arrival < [dict get $arrivals $key $side])} {
              dict set arrivals $key $side $arrival
            }
          }
        }
        $paths finish
      }
    }
  }
  set shifts {}
  dict for {key sides} $arrivals {
    if {![dict exists $sides max] || ![dict exists $sides min]} {
      reject_model "[join $key { }] has only a [dict keys $sides] arrival"
    }
    set shift [expr {[dict get $sides max] - [dict get $sides min]}]
    if {$shift < 0} {
      reject_model "[join $key { }] arrives later on the early path than on the late one"
    }
    dict set shifts $key $shift
  }

  # Clock-to-output tables
  # Every cell_rise and cell_fall table of a rising_edge or falling_edge arc is moved by its own port's shift, and
  # every shift must find its table.
  set stream [open [setting VIEWS_LIB]]
  set lines [split [read $stream] "\n"]
  close $stream
  set groups {}
  set timing {}
  set applied {}
  set rewritten {}
  foreach line $lines {
    if {[regexp {^\s*(\w+)\s*\(([^)]*)\)\s*\{\s*$} $line -> group argument]} {
      lappend groups [list $group [string trim $argument {"}]]
      if {$group eq "timing"} {
        set timing {}
      }
    } elseif {[regexp {^\s*\}\s*$} $line]} {
      if {![llength $groups]} {
        reject_model "[setting VIEWS_LIB] closes more groups than it opens"
      }
      set groups [lrange $groups 0 end-1]
    } elseif {[string first "\{" $line] >= 0 || [string first "\}" $line] >= 0} {
      reject_model "[setting VIEWS_LIB] has a line that the rewrite cannot follow: $line"
    } elseif {[lindex $groups end 0] eq "timing"
      && [regexp {^\s*(related_pin|timing_type)\s*:\s*"?([^";]+)"?\s*;\s*$} $line -> attribute value]} {
      dict set timing $attribute $value
    } elseif {[lindex $groups end 0] in {cell_rise cell_fall} && [lindex $groups end-1 0] eq "timing"
      && [lindex $groups end-2 0] eq "pin"
      && [dict exists $timing timing_type] && [dict get $timing timing_type] in {rising_edge falling_edge}
      && [regexp {^\s*values} $line]} {
      set pin [lindex $groups end-2 1]
      set transition [expr {[lindex $groups end 0] eq "cell_rise" ? "rise" : "fall"}]
      if {![dict exists $timing related_pin]} {
        reject_model "clock-to-output arc of $pin has no related_pin before its tables"
      }
      set key [list $pin [dict get $timing related_pin] [dict get $timing timing_type] $transition]
      if {![dict exists $shifts $key]} {
        reject_model "no arrival was measured for the [join $key { }] table"
      }
      if {[dict exists $applied $key]} {
        reject_model "[join $key { }] has two tables"
      }
      if {![regexp {^(\s*values\(")([-0-9.eE, ]+)("\);\s*)$} $line -> head numbers tail]} {
        reject_model "the [join $key { }] table is not one line of numbers: $line"
      }
      set shift [dict get $shifts $key]
      set values {}
      foreach value [split $numbers ","] {
        if {![string is double -strict [string trim $value]]} {
          reject_model "the [join $key { }] table holds '$value'"
        }
        lappend values [format %.5f [expr {$value - $shift}]]
      }
      set line "$head[join $values ,]$tail"
      dict set applied $key $shift
    }
    lappend rewritten $line
  }
  if {[llength $groups]} {
    reject_model "[setting VIEWS_LIB] ends inside [lindex $groups end 0]"
  }
  foreach key [dict keys $shifts] {
    if {![dict exists $applied $key]} {
      reject_model "[join $key { }] has an arrival but no table in [setting VIEWS_LIB]"
    }
  }
  if {![dict size $applied]} {
    reject_model "[setting VIEWS_LIB] has no clock-to-output table"
  }
  set low [tcl::mathfunc::min {*}[dict values $applied]]
  set high [tcl::mathfunc::max {*}[dict values $applied]]

  set stream [open [setting VIEWS_LIB] w]
  puts -nonewline $stream [join $rewritten "\n"]
  close $stream
  puts "views: [dict size $applied] clock-to-output tables lowered to the early arrival, by\
    [format {%.1f to %.1f} $low $high] ps"
}

if {[setting VIEWS_LEF] ne ""} {
  write_abstract_lef -bloat_occupied_layers [setting VIEWS_LEF]
}
