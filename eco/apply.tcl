source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_START)
set block [ord::get_db_block]
set reports $::env(ECO_BUILD)/reports
file mkdir $reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc eco_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no cell $name in the start database"
  }
  return $inst
}

proc eco_iterm {name pin} {
  set iterm [[eco_inst $name] findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "cell $name has no pin $pin"
  }
  return $iterm
}

# a net of the patch: the net on a pin of the start database, or a net the patch adds
proc eco_net {kind args} {
  set block [ord::get_db_block]
  switch $kind {
    pin {
      set net [[eco_iterm {*}$args] getNet]
      if {$net eq "NULL"} {
        eco_fail "pin [join $args /] is on no net"
      }
      return $net
    }
    new {
      set name [lindex $args 0]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        lappend ::eco_new_nets $net
      }
      return $net
    }
    default {
      eco_fail "no net of kind $kind"
    }
  }
}

proc eco_touch {net} {
  if {$net ne "NULL" && [lsearch -exact $::eco_touched $net] < 0} {
    lappend ::eco_touched $net
  }
}

# patch commands
set eco_touched {}
set eco_new_nets {}
set eco_added {}
set eco_removed {}
set eco_reconnected {}

proc add_cell {name master_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  if {[$block findInst $name] ne "NULL"} {
    eco_fail "cell $name is in the start database already"
  }
  lappend ::eco_added [odb::dbInst_create $block $master $name]
}

proc connect {name pin args} {
  set iterm [eco_iterm $name $pin]
  set net [eco_net {*}$args]
  eco_touch [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  eco_touch $net
}

# the endpoint gets its new net at the head of the buffers that serve it alone, so that the hold buffers of the
# start database stay in its path
proc drive {name pin args} {
  set head [eco_iterm $name $pin]
  while {1} {
    set net [$head getNet]
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
      break
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getInst] getMaster]
    if {![regexp {^(BUF|HB)} [$master getName]]} {
      break
    }
    set input ""
    foreach iterm [[$driver getInst] getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set head $input
  }
  set target [eco_net {*}$args]
  lappend ::eco_reconnected "[[$head getInst] getName]/[[$head getMTerm] getName]"
  eco_touch [$head getNet]
  $head disconnect
  $head connect $target
  eco_touch $target
}

proc remove_cell {name} {
  set inst [eco_inst $name]
  foreach iterm [$inst getITerms] {
    eco_touch [$iterm getNet]
  }
  lappend ::eco_removed "$name [[$inst getMaster] getName]"
  odb::dbInst_destroy $inst
}

# the global router follows every change from here on, so that the incremental route plans the changed nets
global_route -start_incremental

if {[catch {source $::env(ECO_PATCH)} message]} {
  eco_fail "the patch stopped: $message"
}

# cells and nets that the patch left without a load
# a buffer of the start database whose only load was removed goes too, since it now drives nothing
set swept 1
while {$swept} {
  set swept 0
  foreach net $eco_touched {
    if {[catch {$net getName}]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
      set inst [$driver getInst]
      if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        eco_fail "[$inst getName] of the start database would drive nothing: the patch misses its removal"
      }
      foreach iterm [$inst getITerms] {
        eco_touch [$iterm getNet]
      }
      lappend eco_removed "[$inst getName] [[$inst getMaster] getName]"
      odb::dbInst_destroy $inst
    }
    set position [lsearch -exact $eco_touched $net]
    set eco_touched [lreplace $eco_touched $position $position]
    odb::dbNet_destroy $net
    set swept 1
    break
  }
}

# every net that the patch changed has a driver
foreach net $eco_touched {
  if {[$net getFirstOutput] eq "NULL" && [llength [$net getBTerms]] == 0} {
    eco_fail "net [$net getName] is left without a driver"
  }
}

# every pin of an added cell is connected
foreach inst $eco_added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      eco_fail "pin [$inst getName]/[[$iterm getMTerm] getName] is left open"
    }
  }
}

# supplies of the added cells
global_connect

# places
# each added cell goes into the filler sites nearest the cells of the start database that drive its inputs and
# load its output, and only those fillers make way, so that no cell of the start database moves
# the added cells on its nets count only when it has no such neighbour: the long wires are then those between
# added cells, and the start database's nets, some on critical paths, get short branches
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    set box [$inst getBBox]
    lappend fillers [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
set fillers [lsort -integer -index 1 [lsort -integer -index 0 $fillers]]
set rows [dict create]
foreach filler $fillers {
  dict lappend rows [lindex $filler 0] $filler
}

# the centre of an added cell's neighbours: the cells of the start database on its nets, or, with none, the added
# cells already given a place, from the dict of places
proc neighbour_centre {inst places} {
  set centres {start {} added {}}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
        continue
      }
      if {[lsearch -exact $::eco_added $other_inst] >= 0} {
        if {![dict exists $places $other_inst]} {
          continue
        }
        dict lappend centres added [dict get $places $other_inst]
      } else {
        set box [$other_inst getBBox]
        dict lappend centres start [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set centre [dict get $centres start]
  if {![llength $centre]} {
    set centre [dict get $centres added]
  }
  if {![llength $centre]} {
    eco_fail "[$inst getName] has no placed neighbour"
  }
  set x 0
  set y 0
  foreach point $centre {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  return [list [expr {$x / [llength $centre]}] [expr {$y / [llength $centre]}]]
}

# an added cell whose output net will span more than ECO_LONG_NET_UM takes a stronger twin of its cell, in
# proportion to the span (at most x4 for one stage), since the patch's cells come at the smallest drive
set targets [dict create]
foreach inst $eco_added {
  dict set targets $inst [neighbour_centre $inst $targets]
}
set long_net [expr {round($::env(ECO_LONG_NET_UM) * 1000)}]
set eco_upsized {}
foreach inst $eco_added {
  set points [list [dict get $targets $inst]]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    foreach other [[$iterm getNet] getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {[dict exists $targets $other_inst]} {
        lappend points [dict get $targets $other_inst]
      } else {
        set box [$other_inst getBBox]
        lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      }
    }
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set span [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  set master [[$inst getMaster] getName]
  if {$span <= $long_net || ![regexp {^(.+?)x(\d+)(f?_ASAP7_75t_\w+)$} $master -> stem drive tail]} continue
  set wanted [expr {min(4, int(ceil($drive * double($span) / $long_net)))}]
  set stronger ""
  foreach size {2 3 4} {
    if {$size <= $drive} continue
    set twin [[ord::get_db] findMaster ${stem}x${size}${tail}]
    if {$twin ne "NULL"} {
      set stronger $twin
      if {$size >= $wanted} break
    }
  }
  if {$stronger eq ""} continue
  $inst swapMaster $stronger
  lappend eco_upsized [format "%s %s %s %.1f" [$inst getName] $master [$stronger getName] [expr {$span / 1000.0}]]
  puts [format "%s drives a net of %.1f um: %s to %s" [$inst getName] [expr {$span / 1000.0}] $master [$stronger getName]]
}

set eco_fillers_removed {}
set placed [dict create]
foreach inst $eco_added {
  lassign [neighbour_centre $inst $placed] x y
  set width [[$inst getMaster] getWidth]

  # nearest run of abutting fillers at least as wide as the cell
  set best ""
  set best_distance ""
  set nearest_rows {}
  foreach row_y [dict keys $rows] {
    lappend nearest_rows [list [expr {abs($row_y - $y)}] $row_y]
  }
  foreach nearest [lsort -integer -index 0 $nearest_rows] {
    set row_y [lindex $nearest 1]
    if {$best_distance ne "" && [lindex $nearest 0] > $best_distance} {
      break
    }
    set row_fillers [dict get $rows $row_y]
    set count [llength $row_fillers]
    for {set first 0} {$first < $count} {incr first} {
      set start [lindex $row_fillers $first 1]
      if {$best_distance ne "" && abs($start - $x) > $best_distance + $width} {
        continue
      }
      set end [lindex $row_fillers $first 2]
      set last $first
      while {$end - $start < $width && $last + 1 < $count && [lindex $row_fillers [expr {$last + 1}] 1] == $end} {
        incr last
        set end [lindex $row_fillers $last 2]
      }
      if {$end - $start < $width} {
        continue
      }
      set distance [expr {abs($start + $width / 2 - $x) + abs($row_y - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best [list $row_y $first $last]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    eco_fail "no free sites for [$inst getName]"
  }
  lassign $best row_y first last
  set row_fillers [dict get $rows $row_y]
  set orient [[lindex $row_fillers $first 3] getOrient]
  set origin [lindex $row_fillers $first 1]
  foreach filler [lrange $row_fillers $first $last] {
    lappend eco_fillers_removed [[lindex $filler 3] getName]
    odb::dbInst_destroy [lindex $filler 3]
  }
  dict set rows $row_y [lreplace $row_fillers $first $last]
  $inst setOrient $orient
  $inst setLocation $origin $row_y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  dict set placed $inst [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  puts [format "placed %s (%s) at %.3f %.3f um, %.1f um from its neighbours' centre" [$inst getName] \
    [[$inst getMaster] getName] [expr {$origin / 1000.0}] [expr {$row_y / 1000.0}] [expr {$best_distance / 1000.0}]]
}
check_placement -verbose

# routes
# only the nets whose pins changed lose their wires, and the incremental global route plans just those
set routed_nets {}
foreach net $eco_touched {
  if {[$net getSigType] in {POWER GROUND}} continue
  lappend routed_nets [$net getName]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $reports/e1_congestion.rpt

# record of the patch
set record [open $reports/e1_patch.txt w]
puts $record "cells added [llength $eco_added]"
foreach inst $eco_added {
  set box [$inst getBBox]
  puts $record [format "  %s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / 1000.0}] [expr {[$box yMin] / 1000.0}]]
}
puts $record "cells upsized for long nets [llength $eco_upsized]"
foreach line $eco_upsized {
  puts $record "  $line"
}
puts $record "cells removed [llength $eco_removed]"
foreach cell $eco_removed {
  puts $record "  $cell"
}
puts $record "fillers removed [llength $eco_fillers_removed]"
foreach filler $eco_fillers_removed {
  puts $record "  $filler"
}
puts $record "endpoint pins reconnected [llength $eco_reconnected]"
foreach pin $eco_reconnected {
  puts $record "  $pin"
}
puts $record "nets to route [llength $routed_nets]"
foreach net $routed_nets {
  puts $record "  $net"
}
close $record
set file [open $::env(ECO_BUILD)/e1_nets.txt w]
puts $file [join $routed_nets \n]
close $file
save_stage $::env(ECO_BUILD)/e1_patched.odb
