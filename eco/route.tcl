source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_BUILD)/e1_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set reports $::env(ECO_BUILD)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# the nets that the patch changed, as the patch stage listed them
set routed [dict create]
set file [open $::env(ECO_BUILD)/e1_nets.txt]
foreach name [split [string trim [read $file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] ne "NULL"} {
    error "ECO FAIL: net $name of the patch is missing or still has its wires"
  }
  dict set routed $name $net
}
close $file

# nets of the start database beside the patched ones, which an earlier round of this stage found in the way of a
# clean route, are routed again too
set neighbours {}
if {[file exists $::env(ECO_BUILD)/e2_neighbours.txt]} {
  set file [open $::env(ECO_BUILD)/e2_neighbours.txt]
  foreach name [split [string trim [read $file]] \n] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [dict exists $routed $name]} {
      error "ECO FAIL: neighbour net $name is missing or patched"
    }
    odb::dbWire_destroy [$net getWire]
    dict set routed $name $net
    lappend neighbours $name
  }
  close $file
}
set file [open $::env(ECO_BUILD)/e2_routed_nets.txt w]
puts $file [join [dict keys $routed] \n]
close $file

# the router rips up and reroutes every net of a routed database, so this session routes the patched nets alone
# and only their wires are kept: e2_splice.tcl writes them into the patched database, whose other wires stay
# as they are. the other nets' wires near the patched nets' guides become obstructions here
set guides [open $::env(ECO_BUILD)/e2_guides.txt w]
dict for {name net} $routed {
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    puts $guides "[[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
close $guides
write_def $::env(ECO_BUILD)/e2_patched.def
exec python3 eco/held_shapes.py $::env(ECO_BUILD)/e2_patched.def $::env(TECH_LEF) $::env(ECO_BUILD)/e2_routed_nets.txt \
  $::env(ECO_BUILD)/e2_guides.txt $::env(ECO_BUILD)/e2_held_shapes.txt >@ stdout
file delete $::env(ECO_BUILD)/e2_patched.def
set file [open $::env(ECO_BUILD)/e2_held_shapes.txt]
set obstructions 0
foreach line [split [string trim [read $file]] \n] {
  lassign $line layer x1 y1 x2 y2 owner
  odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2
  incr obstructions
}
close $file

# the held nets are special here, so the router leaves them alone, and their guides go, which it rejects on a
# special net. the access points of release 1.0's router are cleared, since the router cannot write its own over
# them
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $routed [$net getName]]} {
    $net setSpecial
    $net clearGuides
  }
}
foreach iterm [$block getITerms] {
  $iterm clearPrefAccessPoints
}
foreach point [$block getAccessPoints] {
  odb::dbAccessPoint_destroy $point
}
puts "routing [dict size $routed] nets around $obstructions obstructions"

set via_in_pin [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_LAYER)]
# a round stops after 12 passes, since what the obstructions block is cleared by routing the held nets again
detailed_route -output_drc $reports/e2_route_drc.rpt -verbose 1 -droute_end_iter 12 {*}$via_in_pin

set violations 0
if {[file exists $reports/e2_route_drc.rpt]} {
  set file [open $reports/e2_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}

# the routed nets' wires, for the splice
set open 0
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    puts "net $name was not routed"
    incr open
  }
}
puts "detailed route: [dict size $routed] nets routed ([llength $neighbours] of them neighbours) around\
  $obstructions obstructions, $violations violations left, $open nets unrouted"
if {$open > 0} {
  error "ECO FAIL: the detailed route of the patched nets is not complete"
}

# the held nets under each violation join the routed ones in the next round
if {$violations > 0} {
  set markers {}
  set file [open $reports/e2_route_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[regexp {bbox = \( *([-0-9.]+), *([-0-9.]+) *\) - \( *([-0-9.]+), *([-0-9.]+) *\) on Layer (\S+)} $line -> \
        x1 y1 x2 y2 layer]} {
      lappend markers [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * 1000)}}]
    }
  }
  close $file
  set found [dict create]
  # the owner keeps the backslashes of its escaped brackets, as the database names the net, so the line is split
  # on blanks and not read as a Tcl list
  set file [open $::env(ECO_BUILD)/e2_held_shapes.txt]
  foreach line [split [string trim [read $file]] \n] {
    lassign [regexp -all -inline {\S+} $line] layer x1 y1 x2 y2 owner
    foreach marker $markers {
      lassign $marker mx1 my1 mx2 my2
      if {$x1 <= $mx2 + 100 && $mx1 - 100 <= $x2 && $y1 <= $my2 + 100 && $my1 - 100 <= $y2} {
        dict set found $owner 1
      }
    }
  }
  close $file
  if {![dict size $found]} {
    error "ECO FAIL: $violations violations with no held net under them"
  }
  set file [open $::env(ECO_BUILD)/e2_neighbours.txt a]
  foreach name [dict keys $found] {
    puts $file $name
  }
  close $file
  puts "ECO RETRY: [dict size $found] held nets under the $violations violations are routed again in the next round"
  exit 3
}

write_def $::env(ECO_BUILD)/e2_routed.def
exec python3 eco/def_routes.py $::env(ECO_BUILD)/e2_routed.def $::env(TECH_LEF) $::env(ECO_BUILD)/e2_routed_nets.txt \
  $::env(ECO_BUILD)/e2_routes.txt >@ stdout
file delete $::env(ECO_BUILD)/e2_routed.def
