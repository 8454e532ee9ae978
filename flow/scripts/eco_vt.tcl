source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD)/5_2_route.odb
set_propagated_clock [all_clocks]

set reports $::env(BUILD)/reports
file mkdir $reports

# extracted parasitics, from the session of extract.tcl
read_spef -corner slow $::env(BUILD)/5_2_route.spef
read_spef -corner fast $::env(BUILD)/5_2_route.spef

if {[info exists ::env(ECO_EDIT)]} {
  source $::env(ECO_EDIT)
}

set report [open $reports/5_3_eco.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}

proc timing {} {
  format "setup %.2f ps at SS (tns %.2f), hold %.2f ps at FF" [sta::worst_slack -max -scene slow] \
    [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast]
}

# cells go through the timer's own map to the database, since a timing name can differ from the database name
# of the same cell (brackets are escaped in the database)
proc database_cell {pin} {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$inst eq "NULL"} {
    error "ECO FAIL: [get_full_name $pin] has no cell in the database"
  }
  return $inst
}

proc kind {inst} {
  set cell [$inst liberty_cell]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isSequential]} {
    return flip-flops
  } elseif {[$cell is_buffer] || [$cell is_inverter]} {
    return "buffers and inverters"
  }
  return "other combinational cells"
}

proc clock_tree_cell {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc to_slvt {inst stem} {
  set twin [get_lib_cells -quiet ${stem}SL]
  if {![llength $twin] || ![replace_cell $inst [lindex $twin 0]]} {
    error "ECO FAIL: [get_full_name $inst] ([[$inst liberty_cell] name]) has no SLVT twin to take"
  }
}

set kinds {flip-flops "buffers and inverters" "other combinational cells"}
set totals [dict create]
foreach kind $kinds {
  dict set totals $kind 0
}
proc by_kind {counts} {
  set parts {}
  foreach kind $::kinds {
    lappend parts "$kind [dict get $counts $kind]"
  }
  join $parts ", "
}

note "before: [timing]"

# threshold voltage swaps on the failing paths
# an LVT or RVT cell and its SLVT twin share one layout, so the routes stay as they are and only the GDS changes
# clock gates, delay cells and clock-tree cells keep their flavour
# each path holds its launch clock path, so a cell that drives a clock net is kept whatever its name
# a flip-flop's clock pin grows from 0.46 to 0.48 fF at SLVT (SS), which the timing after each round includes
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $::env(ECO_SETUP_MARGIN)]
  if {![llength $ends]} break
  set counts [dict create]
  foreach kind $kinds {
    dict set counts $kind 0
  }
  set kept [dict create]
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {[$pin is_top_level_port]} continue
      set inst [database_cell $pin]
      set master [[$inst getMaster] getName]
      if {[[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} continue
      if {[clock_tree_cell $inst]} {
        dict set kept [$inst getName] clock
        continue
      }
      if {[regexp {^(ICG|HB)} $master]} {
        dict set kept [$inst getName] delay
        continue
      }
      set kind [kind [$pin instance]]
      to_slvt [$pin instance] $stem
      dict incr counts $kind
      dict incr totals $kind
    }
  }
  set count [tcl::mathop::+ {*}[dict values $counts]]
  note "round $round: [llength $ends] endpoints within $::env(ECO_SETUP_MARGIN) ps, $count cells to SLVT\
    ([by_kind $counts]), kept [llength [lsearch -all [dict values $kept] clock]] clock-tree cells and\
    [llength [lsearch -all [dict values $kept] delay]] clock gates and delay cells, [timing]"
  if {!$count} break
}

# slew misses on the routed wires
# the driver of each pin over Liberty's limit takes its SLVT twin, a hold delay cell too, which drives harder with
# the same layout (r10: an HB4xp67 that hold repair put on a scan input reached 360 ps against 320)
# the timer has no list of these pins, so they are read from its report and looked up by the same names
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set drivers {}
foreach line [split $slew_report \n] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} continue
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "ECO FAIL: the timer has no pin $name from its own slew report"
  }
  foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
    dict set drivers [$driver instance] $driver
  }
}
set counts [dict create]
foreach kind $kinds {
  dict set counts $kind 0
}
set kept [dict create]
dict for {sta_inst driver} $drivers {
  set inst [database_cell $driver]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem flavor]} continue
  if {[clock_tree_cell $inst]} {
    dict set kept [$inst getName] clock
    continue
  }
  set kind [kind $sta_inst]
  to_slvt $sta_inst $stem
  dict incr counts $kind
  dict incr totals $kind
}
set count [tcl::mathop::+ {*}[dict values $counts]]
note "slew: [dict size $drivers] drivers of pins over the limit, $count cells to SLVT ([by_kind $counts]),\
  kept [dict size $kept] clock-tree cells, [timing]"

set count [tcl::mathop::+ {*}[dict values $totals]]
note "after: $count cells to SLVT ([by_kind $totals]), no clock-tree cell, [timing]"
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $reports/5_3_eco.txt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $reports/5_3_eco.txt
report_check_types -max_slew -max_capacitance -violators >> $reports/5_3_eco.txt

save_stage $::env(BUILD)/5_3_eco.odb
