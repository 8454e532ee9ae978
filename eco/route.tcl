source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_BUILD)/e1_patched.odb
set block [ord::get_db_block]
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

# access points of every cell, the added ones too, while every net is a signal net
pin_access

# every other signal net is held: marked special, the router takes its wires as they stand and routes around them,
# and it leaves them as they are. its guides go, since the router rejects guides of a special net, and only the
# router reads them
set held {}
set before [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set before [$net getName] [list [$wire getLength] [$wire length]]
  }
  $net setSpecial
  $net clearGuides
  lappend held $net
}
puts "routing [dict size $routed] nets, holding [llength $held]"

# the router keeps the access points just found, since it cannot write back those of held pins
set via_in_pin [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_LAYER)]
detailed_route -output_drc $reports/e2_route_drc.rpt -verbose 1 -no_pin_access {*}$via_in_pin

foreach net $held {
  $net clearSpecial
}

# the held nets' wires are those of the start database, and every patched net is routed
set changed 0
dict for {name figures} $before {
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire getLength] [$wire length]] ne $figures} {
    puts "held net $name changed"
    incr changed
  }
}
set open 0
dict for {name net} $routed {
  if {[$net getWire] eq "NULL"} {
    puts "net $name was not routed"
    incr open
  }
}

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
puts "detailed route: [dict size $routed] nets routed, $violations violations left, $changed held nets changed,\
  $open nets unrouted"
if {$violations > 0 || $changed > 0 || $open > 0} {
  save_stage $::env(ECO_BUILD)/e2_route_failed.odb
  error "ECO FAIL: the detailed route of the patched nets is not clean"
}
save_stage $::env(ECO_BUILD)/e2_routed.odb
