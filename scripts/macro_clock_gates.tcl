# Macro clock gates placed at their macro clock pins, before detailed placement.
#
# In run R09 the ICGx1 of ring bank 1 drove its macro's 25 fF clock pin at 314.6 ps at SS against the 320 ps limit.
# Global placement had put every macro clock gate within about 5 um of its pin, and an ICGx1 alone gives about
# 235 ps into that load at SS, so the drive was short, not the wire. The tree stops at the gate's clock input, and
# no buffer is added below it. Each gate that drives a macro clock pin therefore becomes OBAN_MACRO_GATE_CELL, whose
# clock input load equals that of ICGx1 (2.1 fF), so the tree sees no change, and it is placed beside its pin, just
# outside the macro's halo, so the wire stays short. The enable path to the gate is repaired with the rest in the
# stages that follow.

set block [ord::get_db_block]
set gate_cell [expr {[info exists ::env(OBAN_MACRO_GATE_CELL)] ? $::env(OBAN_MACRO_GATE_CELL) : "ICGx3_ASAP7_75t_L"}]
set gate_master [[ord::get_db] findMaster $gate_cell]
if {$gate_master eq "NULL"} {
  utl::error FLW 960 "Clock gate cell $gate_cell is not loaded"
}
set halo [ord::microns_to_dbu 2.0]
set gap [ord::microns_to_dbu 0.2]
set moved 0

# CLOCK PINS
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach iterm [$inst getITerms] {
    if {![regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      utl::error FLW 961 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
    set gate ""
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        set gate [$driver getInst]
      }
    }
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]] || [llength [$net getITerms]] != 2} {
      utl::error FLW 962 "Clock pin [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate alone"
    }

    # NEW PLACE
    # Beside the pin on the macro's outer side, centred on the pin's height.
    set pin [$iterm getBBox]
    set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {$gate_master ne [$gate getMaster]} {
      $gate swapMaster $gate_master
    }
    set width [$gate_master getWidth]
    set height [$gate_master getHeight]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
      set x [expr {[$box xMin] - $halo - $gap - $width}]
    } else {
      set x [expr {[$box xMax] + $halo + $gap}]
    }
    set y [expr {$pin_y - $height / 2}]
    set y [expr {max($y, [$box yMin])}]
    set y [expr {min($y, [$box yMax] - $height)}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    puts [format "OBAN: clock gate %s (%s) to %.2f %.2f, by %s/%s" [$gate getName] $gate_cell \
      [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] [$inst getName] [[$iterm getMTerm] getName]]
    incr moved
  }
}

if {$moved != 18} {
  utl::error FLW 963 "Moved $moved macro clock gates, where the ten macros have 18 clock pins"
}
