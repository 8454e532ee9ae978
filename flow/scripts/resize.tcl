source $::env(FLOW_SCRIPTS)/load.tcl
load_stage $::env(BUILD)/3_2_place.odb

# the resizer builds a tree for scan_en and the synchronized resets only under a fanout limit
set_max_fanout $::env(MAX_FANOUT) [current_design]

# a buffer at every port but the clocks, so that the block's pins see one known cell and the hand-off
# models hold for any wire beyond them
buffer_ports -inputs -outputs -buffer_cell $::env(PORT_BUFFER)

estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# buffers and resized cells join the supply nets
global_connect

save_stage $::env(BUILD)/3_3_resized.odb
