# a cell on the worst failing path that the database has lost, so the timer's map to the database returns no cell
# for it
# the run writes its reports and database under a folder of its own
set ::env(BUILD) $::env(BUILD)/eco_lost_cell
set reports $::env(BUILD)/reports
file mkdir $reports

set path [[lindex [find_timing_paths -path_delay max -slack_max 0 -sort_by_slack] 0] path]
foreach pin [$path pins] {
  if {![$pin is_top_level_port]} {
    set lost [$pin instance]
    break
  }
}
puts "case: [get_full_name $lost] is gone from the database"

rename sta::sta_to_db_inst ::sta_to_db_inst_kept
proc sta::sta_to_db_inst {inst} {
  if {$inst eq $::lost} {
    return NULL
  }
  sta_to_db_inst_kept $inst
}
