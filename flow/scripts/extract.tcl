# Parasitics of the routed database, in a session of its own that saves no database.
# Extraction rewrites the wires it reads, and a database saved after it had 22,416 V1 enclosure and 1,944 M2 and M3
# corner spacing errors and 13 wires missing from its GDS in run r9, so the stage that edits the routed database
# reads this SPEF instead of extracting itself.
source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(BUILD)/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_2_route.spef.partial
file rename -force $::env(BUILD)/5_2_route.spef.partial $::env(BUILD)/5_2_route.spef
