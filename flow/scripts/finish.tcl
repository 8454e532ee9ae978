source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD)/5_3_eco.odb

set block [ord::get_db_block]
set reports $::env(BUILD)/reports

# fill
filler_placement $::env(FILL_CELLS)
check_placement -verbose

# supplies of every cell added since the grid
global_connect

# nets named after a port they no longer reach
# buffering an output port leaves the driver's net with the port's name, and a written netlist then reads
# that net as the port itself, so the port gets two drivers
foreach net [$block getNets] {
  set port [$block findBTerm [$net getName]]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    puts "renamed net [$net getName], which does not reach its namesake port"
    $net rename [$net getName]_internal
  }
}

# final views, written before extraction
save_stage $::env(BUILD)/6_final.odb
write_def $::env(BUILD)/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP CORE_ANTENNACELL ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(BUILD)/6_final.v

# parasitics
# ASAP7 has one set of extraction rules, so both corners read the same SPEF
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/6_final.spef
read_spef -corner slow $::env(BUILD)/6_final.spef
read_spef -corner fast $::env(BUILD)/6_final.spef

# reports
set report $reports/6_final.txt
report_clock_latency > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
