# Usage: IMAGE_ODB=placed.odb IMAGE_PNG=out.png [IMAGE_RESOLUTION=um per pixel, 0.25 by default] openroad -exit flow/image.tcl
if {![gui::enabled]} {
  read_db $::env(IMAGE_ODB)
  gui::show "source [info script]" false
} else {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Shape Types/*" visible true
  gui::set_display_controls "Nets/*" visible true
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  gui::set_display_controls "Misc/Scale bar" visible true

  # UNITS
  set group 0
  foreach unit {u_intake u_window u_scheduler u_tracker u_replay u_aligner {u_ahb u_bridge u_csr}} {
    foreach name $unit {
      catch {select -type Inst -name "$name.*" -highlight $group}
    }
    incr group
  }
  if {[info exists ::env(IMAGE_RESOLUTION)]} {
    save_image -resolution $::env(IMAGE_RESOLUTION) $::env(IMAGE_PNG)
  } else {
    save_image -resolution 0.25 $::env(IMAGE_PNG)
  }
}
