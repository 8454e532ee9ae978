# a session holds one corner only, because with several loaded every model takes the slow clock-to-output
suppress_message STA 1212
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/6_final.odb
read_spef $::env(BUILD)/6_final.spef

# constraints without input drivers
# write_timing_model adds a port's driving cell to every arc from it, and the chip times its own drivers, so the
# SDC is read with set_driving_cell turned off
proc set_driving_cell {args} {}

# each input's clock, for the check arcs below
set input_clocks {}
proc set_input_delay {args} {
  set clock [lindex $args [expr {[lsearch -exact $args -clock] + 1}]]
  foreach port [lindex $args end] {
    dict set ::input_clocks [get_full_name $port] $clock
  }
  sta::set_input_delay {*}$args
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# the port loads reach the reduced nets only once the parasitics are read again
read_spef $::env(BUILD)/6_final.spef

set corner $::env(VIEW_CORNER)
set model $::env(BUILD)/views/$::env(DESIGN_NAME)_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model.partial

# check arcs with the derates
# write_timing_model sets the SDC's derates aside, so each setup and hold arc is timed again here with them, in the
# margins that write_timing_model forms (late data against the early clock for setup, the reverse for hold). the
# clock-to-output arcs stay nominal, and the chip derates them as it does any cell: its late analysis reads this
# model's latest arrivals, its early analysis the early model below
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict lappend clock_ports [get_name $clock] [get_full_name $source]
  }
}
set margins {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in [concat {*}[dict values $clock_ports]]} continue
  # margins do not depend on the launching clock, so an input without an SDC delay (the resets) takes the first
  set clock [lindex [all_clocks] 0]
  if {[dict exists $input_clocks $name]} {
    set clock [dict get $input_clocks $name]
  }
  sta::set_input_delay -clock $clock 0 $port
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max] {
      set capture [$end target_clk]
      if {$capture eq "NULL"} continue
      # a path end's data arrival adds the launch edge (scan_en to lite_clk launches at 1000 ps), so time from the port
      set path [$end path]
      set arrival [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set check [sta::time_sta_ui [$end margin]]
      if {[$end min_max] eq "max"} {
        set kind setup
        set margin [expr {$arrival - $latency + $check}]
      } else {
        set kind hold
        set margin [expr {$latency - $arrival + $check}]
      }
      foreach related [dict get $clock_ports [get_name $capture]] {
        set key [list $name $related $kind $edge]
        if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
          dict set margins $key $margin
        }
      }
    }
  }
}

set file [open $model.partial]
set text [read $file]
close $file
set lines {}
set pin ""
set related ""
set type ""
set table ""
set replaced 0
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  }
  regexp {^\s*related_pin\s*:\s*"?([^";]+)} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
  if {[regexp {^(setup|hold)_} $type -> kind] && [regexp {^(rise|fall)_constraint$} $table -> edge]
      && [regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail]} {
    set key [list $pin $related $kind $edge]
    if {![dict exists $margins $key]} {
      error "no $kind path from $pin ($edge) to a register on $related in the derated analysis"
    }
    set line $head[format %.5f [dict get $margins $key]]$tail
    incr replaced
  }
  lappend lines $line
}
puts "$corner: $replaced check arcs taken with the derates"

# early model
# write_timing_model gives each output the latest path from its clock. the early model is the same model with each
# clock-to-output table taken from the earliest path instead, without derates like the late one, at each load of
# the table; the chip reads it for its early (hold) analysis. the port loads reach the reduced nets only once the
# parasitics are read again, so each load costs one reading
unset_timing_derate
set outputs {}
set pin ""
set related ""
set type ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  }
  regexp {^\s*related_pin\s*:\s*"?([^";]+)} $line -> related
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  if {$type eq "rising_edge" && [regexp {^\s*index_1\("([^"]+)"\)} $line -> indices]} {
    set indices [lmap value [split $indices ,] {string trim $value}]
    if {[dict exists $outputs $pin] && [dict get $outputs $pin] ne [list $related $indices]} {
      error "output $pin has clock-to-output arcs from more than one clock or on more than one table index"
    }
    dict set outputs $pin [list $related $indices]
  }
}
if {![dict size $outputs]} {
  error "no clock-to-output arc in $model.partial"
}
set loads [lsort -unique -real [concat {*}[lmap {name arc} $outputs {lindex $arc 1}]]]
set source_clocks {}
dict for {name ports} $clock_ports {
  foreach port $ports {
    dict set source_clocks $port $name
  }
}
# early(pin edge quantity) is the list over the loads: cell delay or transition, in ps
set early {}
foreach load $loads {
  set_load -pin_load $load [all_outputs]
  read_spef $::env(BUILD)/6_final.spef
  dict for {name arc} $outputs {
    lassign $arc related
    set port [get_ports $name]
    foreach edge {rise fall} {
      set ends [find_timing_paths -path_delay min -from [get_clocks [dict get $source_clocks $related]] -${edge}_to $port]
      if {![llength $ends]} {
        error "no earliest $edge path from $related to $name at a load of $load fF"
      }
      set end [lindex $ends 0]
      # both clocks rise at time zero, so a path's arrival is its clock-to-output
      dict lappend early [list $name $edge delay] [format %.5f [sta::time_sta_ui [[$end path] arrival]]]
      dict lappend early [list $name $edge slew] [format %.5f [sta::time_sta_ui [[$end vertex] slew $edge min]]]
    }
  }
}

set early_lines {}
set pin ""
set type ""
set table ""
set early_tables 0
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} {
    set type ""
  }
  regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
  regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
  if {[regexp {^library \(} $line]} {
    set line "library ($::env(DESIGN_NAME)_${corner}_early) \{"
  } elseif {$type eq "rising_edge" && [regexp {^(\s*values\(")[^"]*("\).*)$} $line -> head tail]} {
    set quantity [dict get {cell_rise {rise delay} cell_fall {fall delay} rise_transition {rise slew} fall_transition {fall slew}} $table]
    set values {}
    foreach index [lindex [dict get $outputs $pin] 1] {
      lappend values [lindex [dict get $early [list $pin {*}$quantity]] [lsearch -real $loads $index]]
    }
    set line $head[join $values ,]$tail
    incr early_tables
  }
  lappend early_lines $line
}
if {$early_tables != 4 * [dict size $outputs]} {
  error "$early_tables early tables written for [dict size $outputs] outputs, not four each"
}
puts "$corner: early model with the earliest clock-to-output of [dict size $outputs] outputs at [llength $loads] loads"

# the early model first, so that a late model on disk means both were written
set early_model $::env(BUILD)/views/$::env(DESIGN_NAME)_${corner}_early.lib
set file [open $early_model.partial w]
puts -nonewline $file [join $early_lines \n]
close $file
file rename -force $early_model.partial $early_model

set file [open $model.partial w]
puts -nonewline $file [join $lines \n]
close $file
file rename -force $model.partial $model
