# SUPPLIES
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2, straps on M5 and M6, and a mesh on M7 to M9 with the block's pins on M8 and M9. No signal
# routes on M8 or M9, so their straps are as dense as the static drop needs: each net every 10.8 um. At 21.6 um
# (run R06) the drop from the feed points through M9 and M8 was most of the 28 mV over the window zone.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 4.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays here break the deck's cut spacing (V6 and V8), so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Each macro carries its supplies on horizontal M4 stripes. M5 straps across it, at least two for each net, join
# them to the core grid's M6 straps.
# The grid's halo is 1 um above and below a macro, inside the 2 um placement halo, so that the core's M5 straps
# cross the rail of the last row at each macro edge. With 2 um they stopped short of it, and that rail was fed
# only from its far ends (43 um apart under the ring macros).
define_pdn_grid -name window -macro -cells fakeregfile_128x64 -voltage_domains CORE -halo {2 1}
add_pdn_stripe -grid window -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.5
add_pdn_connect -grid window -layers {M4 M5}
add_pdn_connect -grid window -layers {M5 M6}

define_pdn_grid -name ring -macro -cells fakeram7_256x256 -voltage_domains CORE -halo {2 1}
add_pdn_stripe -grid ring -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 1.0
add_pdn_connect -grid ring -layers {M4 M5}
add_pdn_connect -grid ring -layers {M5 M6}
