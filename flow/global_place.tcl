source [file join $::env(OBAN_ROOT) scripts scan_stitch.tcl]

# SUPPLIES
# Placement added buffers, whose supply pins join the grid only by the stored global connections.
global_connect
