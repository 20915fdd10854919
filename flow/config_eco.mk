# Settings read by the ECO and finish stages. The stages up to detailed route read flow/config_route.mk, so that a
# change here reruns only the ECO and later stages.
include $(OBAN_ROOT)/flow/config_route.mk

# CELL VIEWS
# The ECO swaps a register that launches a short hold path, and LVT cells on it, to their RVT twins (flow/eco.tcl),
# so the RVT Liberty, LEF and GDS are loaded from the ECO on. LVT stays first: it gives the fill, tap, tie and hold
# buffer cells, as before.
export ASAP7_USE_VT = LVT SLVT RVT
