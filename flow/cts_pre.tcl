# CLOCK WIRES
# Sign-off's extraction of run R07 gave the routed clock nets 46.7 ohm/um and 0.156 fF/um, vias included (the
# sum over 2,205 clock nets' resistors and capacitors in its TT SPEF against their routed length; 56% of that
# length is on M2 and M3, at the pins). R07 built its tree with the M5 figures (19.3 ohm/um), and its leaf nets
# of 40 to 100 um reached 129 ps of slew at TT against 60. The tree is built and repaired with the measured
# figures; scripts/clock_split.tcl then cuts the leaf nets that are still long (flow/cts_post.tcl).
set_wire_rc -clock -resistance 4.67e-02 -capacitance 1.56e-01
