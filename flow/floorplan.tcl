# OUTLINE
# The core is sized so that the synthesized cells and the macros fill 52% of it, and the die is twice as wide as
# tall. OBAN_CORE_ROWS fixes the height once the RTL is frozen.
set utilization 0.52
set row_height 0.27
set margin 1.08

set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core area is H * (2H + 2 * margin) for a core of height H inside a 2:1 die.
set target [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(-2.0 * $margin + sqrt(4.0 * $margin * $margin + 8.0 * $target)) / 4.0}]
set rows [expr {int(ceil($height / $row_height))}]

# A row count of 4 mod 8 puts both core edges on the M4 track grid for every macro orientation, so macros that
# stand flush with the north or south edge have their pins on tracks.
while {$rows % 8 != 4} {
  incr rows
}
if {[info exists ::env(OBAN_CORE_ROWS)] && $::env(OBAN_CORE_ROWS) ne ""} {
  set rows $::env(OBAN_CORE_ROWS)
  if {$rows % 8 != 4} {
    utl::error FLW 901 "OBAN_CORE_ROWS must be 4 mod 8, not $rows"
  }
}

set core_height [expr {$rows * $row_height}]
set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {2 * $die_height}]
set core_width [expr {$die_width - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$die_width - $margin}] \
  [expr {$die_height - $margin}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report "Floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
utl::report "Floorplan: core [format %.3f $core_width] x [format %.3f $core_height] um ($rows rows),\
 die [format %.3f $die_width] x [format %.3f $die_height] um,\
 utilization [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]%"
