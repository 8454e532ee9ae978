source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_BUILD)/e5_timed.odb
set reports $::env(ECO_BUILD)/reports

# final views, written before extraction
save_stage $::env(ECO_BUILD)/6_final.odb
write_def $::env(ECO_BUILD)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(ECO_BUILD)/6_final.v

# parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_BUILD)/6_final.spef
read_spef -corner slow $::env(ECO_BUILD)/6_final.spef
read_spef -corner fast $::env(ECO_BUILD)/6_final.spef
set_propagated_clock [all_clocks]

set report $reports/6_final.txt
report_worst_slack -max > $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
