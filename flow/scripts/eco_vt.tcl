source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD)/5_2_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
file mkdir $reports

# extracted parasitics, from the session of extract.tcl
read_spef -corner slow $::env(BUILD)/5_2_route.spef
read_spef -corner fast $::env(BUILD)/5_2_route.spef

set report [open $reports/5_3_eco.txt w]
puts $report "before: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"

# threshold voltage swaps on the failing paths
# an LVT or RVT cell and its SLVT twin share one layout, so the routes stay as they are and only the GDS changes
# clock gates, delay cells and clock tree cells keep their flavour
set swapped 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $ends]} break
  set count 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor] || [regexp {^(ICG|HB)} $master]} continue
      set clock 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
          set clock 1
        }
      }
      if {$clock} continue
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells ${stem}SL] 0]
      incr count
    }
  }
  incr swapped $count
  puts $report "round $round: [llength $ends] endpoints within the margin, $count cells to SLVT, setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
  if {!$count} break
}
# slew misses on the routed wires
# the driver of each pin over Liberty's limit takes its SLVT twin, a hold delay cell too, which drives harder with
# the same layout (r10: an HB4xp67 that hold repair put on a scan input reached 360 ps against 320)
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [get_pins -quiet $name]
  if {![llength $pin]} continue
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set slew_swaps 0
foreach name [dict keys $drivers] {
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [[$inst getMaster] getName] -> stem flavor]} continue
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells ${stem}SL] 0]
  incr slew_swaps
}
puts $report "slew: [dict size $drivers] drivers of pins over the limit, $slew_swaps cells to SLVT, setup [sta::worst_slack -max] hold [sta::worst_slack -min]"
incr swapped $slew_swaps

puts $report "after: $swapped cells to SLVT, setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/5_3_eco.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/5_3_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/5_3_eco.txt

save_stage $::env(BUILD)/5_3_eco.odb
