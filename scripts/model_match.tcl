suppress_message STA 1212
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/6_final.odb
read_spef $::env(BUILD)/6_final.spef
set design $::env(DESIGN_NAME)
set corner $::env(VIEW_CORNER)
set views $::env(BUILD)/views
set report $::env(BUILD)/reports/model_match_$corner.txt

# the constraints that wrote the model, with every port delay at zero against its own clock
# the arcs then read straight from the slacks, as the flat block gives them
set port_clocks {}
set external_load 0.0
set uncertainty {setup 0.0 hold 0.0}
proc record_port_delay {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::port_clocks [get_full_name $port] $clock
  }
}
proc set_driving_cell {args} {}
proc set_input_delay {args} {
  record_port_delay {*}$args
}
proc set_output_delay {args} {
  record_port_delay {*}$args
}
proc set_load {args} {
  set ::external_load [lindex $args end-1]
  sta::set_load {*}$args
}
set late_cell_derate 1.0
set early_cell_derate 1.0
proc set_timing_derate {args} {
  set values [lsearch -all -inline -not -glob $args -*]
  if {[llength $values] == 1 && "-net_delay" ni $args && "-cell_check" ni $args} {
    if {"-late" in $args} {
      set ::late_cell_derate [lindex $values 0]
    } elseif {"-early" in $args} {
      set ::early_cell_derate [lindex $values 0]
    }
  }
  sta::set_timing_derate {*}$args
}
proc set_clock_uncertainty {args} {
  foreach check {setup hold} {
    if {"-$check" in $args} {
      dict set ::uncertainty $check [lindex $args end-1]
    }
  }
  sta::set_clock_uncertainty {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# the flat block with the SDC's derates, as sign-off times it
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  if {[get_property $port direction] eq "input"} {
    sta::set_input_delay -clock $clock 0 $port
  } else {
    sta::set_output_delay -clock $clock 0 $port
  }
}
read_spef $::env(BUILD)/6_final.spef

# a run on edited views keeps its list beside them, away from the real one
if {[info exists ::env(VIEWS_EDIT)]} {
  source $::env(VIEWS_EDIT)
  set report $views/model_match_$corner.txt
}
set model $views/${design}_$corner.lib

# flat arcs
# setup = period - uncertainty - slack, hold = -slack - uncertainty, clock to output = period - uncertainty - slack,
# earliest clock to output = hold slack + hold uncertainty
set flat {}
set no_arc {}
dict for {name clock} $port_clocks {
  set port [get_ports $name]
  set period [get_property [get_clocks $clock] period]
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  set setup_uncertainty [dict get $uncertainty setup]
  set hold_uncertainty [dict get $uncertainty hold]
  if {[get_property $port direction] eq "input"} {
    # an input that the block never reads (the register map's unused write bits) ends at no timing endpoint, and
    # the model rightly has no arc for it
    if {![llength [find_timing_paths -from $port -path_delay min_max]]} {
      dict set no_arc $name "reaches no register, macro or output"
      continue
    }
    if {$setup_slack ne "INF"} {
      dict set flat $name setup [expr {$period - $setup_uncertainty - $setup_slack}]
    }
    if {$hold_slack ne "INF"} {
      dict set flat $name hold [expr {-$hold_slack - $hold_uncertainty}]
    }
  } else {
    if {$setup_slack ne "INF"} {
      dict set flat $name output [expr {$period - $setup_uncertainty - $setup_slack}]
    }
    # the earliest arrival, from the hold slack against an output delay of zero
    if {$hold_slack ne "INF"} {
      dict set flat $name early [expr {$hold_slack + $hold_uncertainty}]
    }
  }
}

# model arcs, worst of rise and fall, outputs at the external load
# the check arcs carry the block's derates, and the chip derates the clock-to-output arcs as those of any cell, so
# the late model's are compared at the SDC's global late cell derate, and the early model's at its early one
proc interpolate {indices values load} {
  set last [expr {[llength $indices] - 1}]
  for {set i 0} {$i < $last - 1 && [lindex $indices $i+1] < $load} {incr i} {}
  set x0 [lindex $indices $i]
  set x1 [lindex $indices $i+1]
  set y0 [lindex $values $i]
  set y1 [lindex $values $i+1]
  return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}
proc read_model {path} {
  if {![file exists $path]} {
    puts "FAIL model $::corner: no model $path"
    exit 1
  }
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}
set early_model $views/${design}_${corner}_early.lib
set kinds {setup_rising setup hold_rising hold rising_edge output}
set arcs {}
set pin ""
set kind ""
set table ""
foreach line [split [read_model $model] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
  if {[regexp {^\s*related_pin\s*:\s*"?([^";]+)} $line -> related]} continue
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    set kind [expr {[dict exists $kinds $type] ? [dict get $kinds $type] : ""}]
    if {$type eq "combinational"} {
      puts "note: the model's combinational arc from $related to $pin is not compared"
    }
    continue
  }
  if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} continue
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> indices]} {
    set indices [split [string map {" " ""} $indices] ,]
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $kind ne "" && $table in {cell_rise cell_fall rise_constraint fall_constraint}} {
    set values [split [string map {" " ""} $values] ,]
    set value [lindex $values 0]
    if {$kind eq "output"} {
      set value [expr {$late_cell_derate * [interpolate $indices $values $external_load]}]
    }
    if {![dict exists $arcs $pin $kind] || $value > [dict get $arcs $pin $kind]} {
      dict set arcs $pin $kind $value
    }
  }
}

# the early model's clock-to-output arcs, earliest of rise and fall, at the external load and the early derate
set pin ""
set type ""
set table ""
foreach line [split [read_model $early_model] \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
    continue
  }
  if {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} continue
  if {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} continue
  if {[regexp {^\s*index_1\("([^"]+)"\)} $line -> indices]} {
    set indices [split [string map {" " ""} $indices] ,]
  } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
    set values [split [string map {" " ""} $values] ,]
    set value [expr {$early_cell_derate * [interpolate $indices $values $external_load]}]
    if {![dict exists $arcs $pin early] || $value < [dict get $arcs $pin early]} {
      dict set arcs $pin early $value
    }
  }
}

# comparison
# the specification allows 3% of the arc or 10 ps, whichever is larger
set failures 0
set compared 0
set worst {setup {0 ""} hold {0 ""} output {0 ""} early {0 ""}}
set counts {setup 0 hold 0 output 0 early 0}
set listing {}
set compared_ports {}
foreach name [lsort -dictionary [lsort -unique [concat [dict keys $flat] [dict keys $arcs]]]] {
  foreach kind {setup hold output early} {
    set in_flat [dict exists $flat $name $kind]
    set in_model [dict exists $arcs $name $kind]
    if {!$in_flat && !$in_model} continue
    if {![dict exists $port_clocks $name]} {
      puts "note: $name has no port delay in the constraints, so its model $kind arc is not compared"
      continue
    }
    if {$in_flat != $in_model} {
      puts "FAIL model $corner: $name $kind arc only in the [expr {$in_flat ? {flat block} : {model}}]"
      incr failures
      continue
    }
    incr compared
    dict incr counts $kind
    dict lappend compared_ports $name $kind
    set flat_value [dict get $flat $name $kind]
    set model_value [dict get $arcs $name $kind]
    set difference [expr {abs($model_value - $flat_value)}]
    set allowed [expr {max(10.0, 0.03 * abs($flat_value))}]
    if {$difference > [lindex [dict get $worst $kind] 0]} {
      dict set worst $kind [list $difference $name]
    }
    set good [expr {$difference <= $allowed}]
    if {!$good} {
      puts [format "FAIL model %s: %s %s %.1f ps in the model, %.1f ps flat" $corner $name $kind $model_value $flat_value]
      incr failures
    }
    lappend listing [format "%-22s %-6s %9.1f %9.1f %7.1f %7.1f %s" $name $kind $model_value $flat_value $difference $allowed \
      [expr {$good ? "pass" : "FAIL"}]]
  }
}

# ports without a compared arc, with the reason
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[dict exists $compared_ports $name] || [dict exists $no_arc $name]} continue
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND}} {
    dict set no_arc $name "supply"
  } elseif {$name in $clock_ports} {
    dict set no_arc $name "clock, the related pin of the other ports' arcs"
  } elseif {![dict exists $port_clocks $name]} {
    dict set no_arc $name "no port delay in the constraints"
  } elseif {[dict exists $flat $name] || [dict exists $arcs $name]} {
    dict set no_arc $name "its arcs differ in kind between the model and the flat block"
  } else {
    dict set no_arc $name "no timing path through it in the flat block or the model"
  }
}

# arcs by port, in the report, and by bus here
file mkdir [file dirname $report]
set file [open $report w]
puts $file [format "%-22s %-6s %9s %9s %7s %7s %s" port arc model_ps flat_ps diff_ps allowed verdict]
puts $file [join $listing \n]
foreach name [lsort -dictionary [dict keys $no_arc]] {
  puts $file [format "%-22s no arc: %s" $name [dict get $no_arc $name]]
}
close $file
set buses {}
dict for {name kinds} $compared_ports {
  dict lappend buses [list [regsub {\[\d+\]$} $name ""] $kinds] $name
}
puts [format "%s: %d arcs compared (setup %d, hold %d, clock to output %d, earliest clock to output %d) on %d ports,\
  each listed in %s" $corner $compared [dict get $counts setup] [dict get $counts hold] [dict get $counts output] \
  [dict get $counts early] [dict size $compared_ports] $report]
foreach key [lsort -dictionary -index 0 [dict keys $buses]] {
  lassign $key bus kinds
  puts [format "%s:   %-18s %3d ports  %s" $corner $bus [llength [dict get $buses $key]] [join $kinds ", "]]
}
puts "$corner: [dict size $no_arc] ports without an arc"
foreach name [lsort -dictionary [dict keys $no_arc]] {
  puts "$corner:   $name: [dict get $no_arc $name]"
}
dict for {kind found} $worst {
  puts [format "%s %s: largest difference %.1f ps (%s)" $corner $kind {*}$found]
}
if {!$compared || $failures} {
  puts "FAIL model $corner: $failures of $compared arcs differ from the flat block"
  exit 1
}
puts "pass model $corner: $compared arcs within 3% or 10 ps of the flat block with its derates"
