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

# OpenSTA frees the paths of one find_timing_paths call at the next, so each call's paths are read at once:
# the worst slack of the paths through the added cells, and the instances on those below a margin
# paths through the output of an added cell or of a neighbour: a neighbour that drives an added cell carries a new
# load on old paths that need not pass the added cell
proc cone_paths {delay scene {margin ""}} {
  set worst ""
  set below {}
  foreach name [dict keys $::neighbours] {
    set inst [[ord::get_db_block] findInst $name]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {![llength $pin]} continue
      foreach path [find_timing_paths -path_delay $delay -scenes $scene -through $pin -group_path_count 1] {
        # the property is in the constraints' unit, ps
        set slack [get_property $path slack]
        if {$slack eq "INF"} continue
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$margin ne "" && $slack < $margin} {
          foreach path_pin [[$path path] pins] {
            if {![$path_pin is_top_level_port]} {
              lappend below [get_full_name [$path_pin instance]]
            }
          }
        }
      }
    }
  }
  return [list $worst [lsort -unique $below]]
}

set worst_setup [lindex [cone_paths max slow] 0]
set worst_hold [lindex [cone_paths min fast] 0]
note [format "paths through the added cells and their neighbours before: setup %.2f ps at SS, hold %.2f ps at FF" $worst_setup $worst_hold]

# threshold voltage swaps, only on the added cells and their neighbours
# an LVT or RVT cell and its SLVT twin share one layout, so the routes stay as they are
set swapped 0
for {set round 0} {$round < $::env(ECO_VT_ROUNDS)} {incr round} {
  set count 0
  foreach name [lindex [cone_paths max slow $::env(ECO_SETUP_MARGIN)] 1] {
    if {![dict exists $neighbours $name]} continue
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {[regexp {^(ICG|HB)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
    set twin [get_lib_cells -quiet ${stem}SL]
    if {![llength $twin] || ![replace_cell [get_cells $name] [lindex $twin 0]]} {
      error "ECO FAIL: $name ($master) has no SLVT twin to take"
    }
    note "  $name $master to SLVT"
    incr count
  }
  incr swapped $count
  if {!$count} break
}
note "$swapped cells to SLVT"
set worst_setup [lindex [cone_paths max slow] 0]
note [format "paths through the added cells and their neighbours after: setup %.2f ps at SS" $worst_setup]
note "after: [timing]"
close $report
save_stage $::env(ECO_BUILD)/e5_timed.odb
