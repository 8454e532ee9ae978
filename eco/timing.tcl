source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_BUILD)/e3_filled.odb
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_BUILD)/e3_filled.spef
read_spef -corner fast $::env(ECO_BUILD)/e3_filled.spef
set block [ord::get_db_block]

set report [open $::env(ECO_BUILD)/reports/e5_timing.txt w]
proc note {line} {
  puts $line
  puts $::report $line
}

proc timing {} {
  format "setup %.2f ps at SS (tns %.2f), hold %.2f ps at FF (tns %.2f)" [sta::worst_slack -max -scene slow] \
    [sta::total_negative_slack -max -scene slow] [sta::worst_slack -min -scene fast] \
    [sta::total_negative_slack -min -scene fast]
}

# the added cells and their neighbours, the cells that drive their inputs and load their outputs
set added {}
foreach inst [$block getInsts] {
  if {[string match "*/eco_*" [$inst getName]]} {
    lappend added $inst
  }
}
if {![llength $added]} {
  error "ECO FAIL: e3_filled.odb holds no added cell"
}
set neighbours [dict create]
foreach inst $added {
  dict set neighbours [$inst getName] added
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set name [[$other getInst] getName]
      if {![dict exists $neighbours $name]} {
        dict set neighbours $name neighbour
      }
    }
  }
}
note "[llength $added] added cells, [expr {[dict size $neighbours] - [llength $added]}] neighbours"
note "before: [timing]"

proc cone_paths {delay scene} {
  set paths {}
  foreach inst $::added {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {[llength $pin]} {
          lappend paths {*}[find_timing_paths -path_delay $delay -scenes $scene -through $pin -group_path_count 1]
        }
      }
    }
  }
  return $paths
}

# the worst setup and hold path through each added cell
set worst_setup ""
set worst_hold ""
foreach path [cone_paths max slow] {
  if {$worst_setup eq "" || [$path slack] < $worst_setup} {
    set worst_setup [$path slack]
  }
}
foreach path [cone_paths min fast] {
  if {$worst_hold eq "" || [$path slack] < $worst_hold} {
    set worst_hold [$path slack]
  }
}
note [format "paths through the added cells before: setup %.2f ps at SS, hold %.2f ps at FF" $worst_setup $worst_hold]

# threshold voltage swaps, only on the added cells and their neighbours
# an LVT or RVT cell and its SLVT twin share one layout, so the routes stay as they are
set swapped 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set count 0
  foreach path [cone_paths max slow] {
    if {[$path slack] >= $::env(ECO_SETUP_MARGIN)} continue
    foreach pin [$path pins] {
      if {[$pin is_top_level_port]} continue
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![dict exists $neighbours [$inst getName]]} continue
      set master [[$inst getMaster] getName]
      if {[regexp {^(ICG|HB)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
      set twin [get_lib_cells -quiet ${stem}SL]
      if {![llength $twin] || ![replace_cell [$pin instance] [lindex $twin 0]]} {
        error "ECO FAIL: [$inst getName] ($master) has no SLVT twin to take"
      }
      note "  [$inst getName] $master to SLVT"
      incr count
    }
  }
  incr swapped $count
  if {!$count} break
}
note "$swapped cells to SLVT"
set worst_setup ""
foreach path [cone_paths max slow] {
  if {$worst_setup eq "" || [$path slack] < $worst_setup} {
    set worst_setup [$path slack]
  }
}
note [format "paths through the added cells after: setup %.2f ps at SS" $worst_setup]
note "after: [timing]"
close $report
save_stage $::env(ECO_BUILD)/e5_timed.odb
