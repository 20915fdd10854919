# Parasitics of the routed and filled block for the ECO. extract_parasitics drops the router's patch wires from the
# database, so it runs in a session of its own that writes only the SPEF.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_1_grt.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/5_4_eco.spef
file delete $::env(DESIGN_NAME).totCap
