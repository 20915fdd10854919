# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um. The tree is built and repaired with the M5 figures
# (19.3 ohm/um), although sign-off's extraction of run R07 gave its routed clock nets 46.7 ohm/um and 0.156 fF/um
# with their vias. Built with the measured figures, the tree's balancing added delay buffers on the macro and gate
# branches, and at the tree the setup TNS was 5 to 9 times that of the M5 build. Long leaf nets are cut instead
# (scripts/clock_split.tcl), and scripts/clock_slew.tcl judges the tree with the measured figures.
set_wire_rc -clock -layer M5
