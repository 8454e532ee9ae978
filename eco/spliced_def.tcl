# the spliced database as DEF, for eco/spliced_shorts.py
source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_BUILD)/e2_routed.odb
write_def $::env(ECO_BUILD)/e2_routed.def
