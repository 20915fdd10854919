# OBAN_ROOT, PLATFORM_DIR, VERILOG_FILES and DONT_USE_CELLS come from flow/flow.mk.

# DESIGN
export DESIGN_NAME = oban_rcd
export DESIGN_NICKNAME = oban_rcd
export PLATFORM = asap7
export SDC_FILE = $(OBAN_ROOT)/flow/oban_rcd.sdc
export OBAN_SDC = $(SDC_FILE)

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x256.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x256.lib
export GDS_ALLOW_EMPTY = fakeregfile_128x64|fakeram7_256x256

# CORNERS
# Synthesis maps at the slow corner, and timing repair sees both corners with both macro views.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export ASAP7_USE_VT = LVT SLVT

# SYNTHESIS
# The RTL imports its package in module headers, which only the slang frontend reads.
export SYNTH_HDL_FRONTEND = slang
export YOSYS_FLAGS = -v 3 -m slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1111
export SYNTH_MEMORY_MAX_BITS = 8192

# FLOORPLAN
export PRE_FLOORPLAN_TCL = $(OBAN_ROOT)/flow/floorplan.tcl
# Frozen with the RTL: run R06's 484 rows give a core of 263.52 x 130.68 um in a die of 265.68 x 132.84 um.
export OBAN_CORE_ROWS = 484
export FOOTPRINT_TCL = $(OBAN_ROOT)/flow/pins.tcl
export POST_FLOORPLAN_TCL = $(OBAN_ROOT)/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(OBAN_ROOT)/flow/macros.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(OBAN_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(OBAN_ROOT)/flow/global_place.tcl
export POST_RESIZE_TCL = $(OBAN_ROOT)/flow/repair_place.tcl
export SETUP_SLACK_MARGIN = 0
# Sign-off read scan-enable leaves 34 to 59 ps over the 320 ps slew limit after the flow's repair
# (run R06), so repair leaves a fifth of every slew limit spare.
export SLEW_MARGIN = 20
