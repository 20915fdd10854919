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
foreach vt {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $libraries/asap7sc7p5t_${group}_${vt}_${kit_corner}_nldm_*]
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
set stream [open [setting VIEWS_SDC]]
set lines [split [read $stream] "\n"]
close $stream
set kept {}
set removed 0
foreach line $lines {
  if {[regexp {^\s*set_driving_cell\M} $line]} {
    if {[string index [string trimright $line] end] eq "\\"} {
      puts "ERROR [setting VIEWS_SDC] continues set_driving_cell on the next line, which the filter cannot drop"
      exit 1
    }
    incr removed
    continue
  }
  lappend kept $line
}
if {!$removed} {
  puts "ERROR [setting VIEWS_SDC] has no set_driving_cell line, so it is not the functional constraints"
  exit 1
}
puts "views: [setting VIEWS_SDC] read without its set_driving_cell lines ($removed)"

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

if {[setting VIEWS_LEF] ne ""} {
  write_abstract_lef -bloat_occupied_layers [setting VIEWS_LEF]
}
