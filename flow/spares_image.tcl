# Usage: IMAGE_ODB=final.odb IMAGE_PNG=out.png [IMAGE_RESOLUTION=um per pixel, 0.4 by default] openroad -exit flow/spares_image.tcl
# The spare-cell map: cells and macros without wires, the spare cells (spare_c*) highlighted, one colour a zone
# group as scripts/spare_cells.tcl names them in build/flow/reports/.../spare_cells.txt.
if {![gui::enabled]} {
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  set found [llength [get_cells spare_c*]]
  if {$found == 0} {
    puts "ERROR no spare cell (spare_c*) in $::env(IMAGE_ODB)"
    exit 1
  }
  select -type Inst -name "spare_c*" -highlight 0
  puts "OBAN: $found spare cells highlighted"
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
  } else {
    save_image -resolution 0.4 $::env(IMAGE_PNG)
  }
}
