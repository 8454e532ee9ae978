source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/hold.tcl
set ::clock_tree_built 1
load_stage $::env(BUILD)/5_2_route.odb
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set reports $::env(BUILD)/reports
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

# extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_3_eco_before.spef
read_spef -corner slow $::env(BUILD)/5_3_eco_before.spef
read_spef -corner fast $::env(BUILD)/5_3_eco_before.spef

set report $reports/5_3_eco.txt
set channel [open $report w]
puts $channel "before: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
close $channel

# cells before repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# the router follows every edit from here, or a resized cell crashes its callbacks
# its guides no longer match the detailed routes, so changed nets are estimated from placement and the others
# keep their extracted parasitics
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(BUILD)/5_3_eco_before.spef
read_spef -corner fast $::env(BUILD)/5_3_eco_before.spef
puts "eco: worst setup slack [sta::worst_slack -max] on the extracted parasitics read again"
# on this database repair_timing stops with RSZ-0074 once it reaches a net whose guide lost a pin, and what it
# changed until then is still placed and routed below
if {[catch {repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -verbose} message]} {
  puts "eco: setup repair stopped: $message"
}
if {[catch {repair_hold} message]} {
  puts "eco: hold repair stopped: $message"
}

# only new and resized cells move
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
  } else {
    lappend changed $inst
  }
}
puts "eco: [llength $changed] new or resized cells"

if {[llength $changed]} {
  set locked [catch {detailed_placement} message]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      $inst setPlacementStatus [lindex [dict get $before $name] 2]
    }
  }

  # where a new cell finds no room among locked ones, its neighbours may move too
  if {$locked} {
    puts "eco: detailed placement with the old cells locked failed ($message), placing again with them free"
    detailed_placement
  }

  # wires of every net on a moved, new or resized cell are routed again
  set nets {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: [dict size $nets] nets routed again"
  global_connect
  global_route -end_incremental -congestion_report_file $reports/5_3_eco_congestion.rpt
  detailed_route -output_drc $reports/5_3_eco_drc.rpt -verbose 1
} else {
  global_route -end_incremental
}

check_placement -verbose
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(BUILD)/5_3_eco.spef
read_spef -corner slow $::env(BUILD)/5_3_eco.spef
read_spef -corner fast $::env(BUILD)/5_3_eco.spef
set channel [open $report a]
puts $channel "after: setup [sta::worst_slack -max] tns [sta::total_negative_slack -max] hold [sta::worst_slack -min]"
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report

set violations 0
if {[file exists $reports/5_3_eco_drc.rpt]} {
  set file [open $reports/5_3_eco_drc.rpt]
  foreach line [split [read $file] \n] {
    if {[string match "violation type:*" [string trim $line]]} {
      incr violations
    }
  }
  close $file
}
puts "eco: $violations routing violations left"
save_stage $::env(BUILD)/5_3_eco.odb
