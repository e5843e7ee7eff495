# Parasitics of the routed layout for the ECO stage, in a session of its own.
# Extraction rewrites every wire of the database into ordered paths, and a
# database written after it streamed to a GDS without 16 short M2 stubs
# (sign-off's lvs, gds/wires), so the ECO stage reads this SPEF into a fresh
# copy of the routed database and never writes an extracted one.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco_before.spef
