# CLOCK WIRES
# The platform estimates every clock wire at 51 ohm/um. The tree is routed on M4 to M7, so its wires are estimated
# with the M5 values (19 ohm/um) for building and repairing it.
set_wire_rc -clock -layer M5
