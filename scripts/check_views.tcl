suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(BUILD)/views
if {[info exists ::env(VIEWS_EDIT)]} {
  source $::env(VIEWS_EDIT)
}

set failures 0
proc verdict {good view message} {
  if {$good} {
    puts "pass $view: $message"
  } else {
    puts "FAIL $view: $message"
    incr ::failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# ports of the routed block
set block [ord::get_db_block]

# an output that a tie cell drives, through port buffers, has no arc to give
proc tied_output {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match TIE* $master]} {
      return 1
    }
    if {![string match BUF* $master]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set ports {}
set supply_ports {}
foreach port [$block getBTerms] {
  if {[$port getSigType] in {POWER GROUND}} {
    lappend supply_ports [$port getName]
    continue
  }
  dict set ports [$port getName] [string tolower [$port getIoType]]
}
puts "$design: [dict size $ports] signal ports, die [expr {[$die dx] / $dbu}] x [expr {[$die dy] / $dbu}] um"

# abstract
set text [read_text $views/$design.lef]
verdict [regexp "MACRO $design\\s.*?CLASS BLOCK ;" $text] abstract "macro $design of class BLOCK"
if {[regexp "MACRO $design\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> width height]} {
  set same [expr {round($width * $dbu) == [$die dx] && round($height * $dbu) == [$die dy]}]
  verdict $same abstract "size $width x $height um against the die"
} else {
  verdict 0 abstract "no SIZE"
}
set pins {}
set supplies {}
foreach {-> name direction use} [regexp -all -inline {PIN (\S+)\s+DIRECTION (\w+) ;\s+USE (\w+) ;} $text] {
  if {$use in {POWER GROUND}} {
    lappend supplies $name
  } else {
    dict set pins $name [string tolower $direction]
  }
}
verdict [expr {[lsort -stride 2 $pins] eq [lsort -stride 2 $ports]}] abstract "[dict size $pins] signal pins with the ports' names and directions"
verdict [expr {[lsort $supplies] eq {VDD VSS}}] abstract "supply pins [lsort $supplies]"

# netlist
set text [read_text $views/$design.v]
set declared {}
foreach {-> direction msb lsb name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);} $text] {
  if {$msb eq ""} {
    dict set declared $name $direction
  } else {
    for {set bit $lsb} {$bit <= $msb} {incr bit} {
      dict set declared "$name\[$bit\]" $direction
    }
  }
}
verdict [expr {[lsort -stride 2 $declared] eq [lsort -stride 2 $ports]}] netlist "module $design declares [dict size $declared] port bits as the layout has them"

# parasitics
set file [open $views/$design.spef]
set header [read $file 4096]
close $file
set nets [exec grep -c {^\*D_NET} $views/$design.spef]
verdict [expr {[regexp "\\*DESIGN \"$design\"" $header] && $nets > 0}] parasitics "design $design with $nets nets"

# constraints of each mode
foreach mode {func shift} {
  set good [expr {![catch {read_sdc $views/${design}_$mode.sdc} message]}]
  if {$good} {
    set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
    verdict [expr {$clocks eq {clk lite_clk}}] constraints "$mode mode reads, clocks $clocks"
  } else {
    verdict 0 constraints "$mode mode: $message"
  }
}

# timing models, late and early
# each must read in OpenSTA, carry the block's pins, and be timed at its own corner, so that the fast model's
# clock-to-output lies below the typical one and that below the slow one, and each early model's below the late one
set conditions {ss {0.63 100} tt {0.7 25} ff {0.77 0}}
set outputs {}
foreach model {ss tt ff ss_early tt_early ff_early} {
  set corner [lindex [split $model _] 0]
  set path $views/${design}_$model.lib
  if {[catch {read_liberty $path} message]} {
    verdict 0 models "$model does not read: $message"
    continue
  }
  set text [read_text $path]
  regexp {library \((\S+)\)} $text -> library
  verdict [expr {[get_lib_cells -quiet $library/$design] ne ""}] models "$model reads, cell $library/$design"
  regexp {nom_voltage\s*:\s*(\S+);} $text -> voltage
  regexp {nom_temperature\s*:\s*(\S+);} $text -> temperature
  lassign [dict get $conditions $corner] corner_voltage corner_temperature
  verdict [expr {$voltage == $corner_voltage && $temperature == $corner_temperature}] models "$model at $voltage V and $temperature C"

  # pins, their arcs, and the clock-to-output at the smallest load
  # write_timing_model gives the supply ports as plain inputs, which the chip's timer leaves unconnected
  set pins {}
  set timed {}
  set pin ""
  set type ""
  foreach line [split $text \n] {
    if {[regexp {^\s*bus\(} $line]} {
      set pin ""
      continue
    }
    if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin]} continue
    if {[regexp {^\s*direction\s*:\s*(\w+)} $line -> direction] && $pin ni [list "" {*}$supply_ports]} {
      dict set pins $pin $direction
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
      dict lappend timed $pin $type
    } elseif {[regexp {^\s*values\("([-0-9.]+)} $line -> value] && $type eq "rising_edge"} {
      if {![dict exists $outputs $model $pin]} {
        dict set outputs $model $pin $value
      }
    }
  }
  verdict [expr {[lsort -stride 2 $pins] eq [lsort -stride 2 $ports]}] models "$model has [dict size $pins] pins with the ports' names and directions"
  set untimed {}
  dict for {name direction} $pins {
    if {$direction eq "output" && ![dict exists $timed $name] && ![tied_output $name]} {
      lappend untimed $name
    }
  }
  verdict [expr {![llength $untimed]}] models "$model: [llength $untimed] outputs without an arc [lrange $untimed 0 4]"
}
foreach {faster slower} {ff tt tt ss ff_early tt_early tt_early ss_early ss_early ss tt_early tt ff_early ff} {
  set wrong {}
  set compared 0
  if {[dict exists $outputs $faster] && [dict exists $outputs $slower]} {
    dict for {pin value} [dict get $outputs $faster] {
      if {![dict exists $outputs $slower $pin]} continue
      incr compared
      # an output reached by one path only has the same earliest and latest arrival
      set same_corner [expr {$slower eq [lindex [split $faster _] 0]}]
      set slower_value [dict get $outputs $slower $pin]
      if {$value > $slower_value || (!$same_corner && $value == $slower_value)} {
        lappend wrong $pin
      }
    }
  }
  set relation [expr {$slower eq [lindex [split $faster _] 0] ? "at most" : "below"}]
  verdict [expr {$compared > 0 && ![llength $wrong]}] models \
    "$faster clock-to-output $relation $slower on [expr {$compared - [llength $wrong]}] of $compared outputs [lrange $wrong 0 4]"
}

if {$failures} {
  puts "FAIL views: $failures failures in $views"
  exit 1
}
puts "pass views: all checks in $views"
