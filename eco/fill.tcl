source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_BUILD)/e2_routed.odb

# fill only the sites that the added cells left free
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
save_stage $::env(ECO_BUILD)/e3_filled.odb
