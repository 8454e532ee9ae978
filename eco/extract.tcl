# parasitics in a session of their own that saves no database, as for release 1.0, since extraction rewrites the
# wires that it reads
source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_EXTRACT_SPEF).partial
file rename -force $::env(ECO_EXTRACT_SPEF).partial $::env(ECO_EXTRACT_SPEF)
