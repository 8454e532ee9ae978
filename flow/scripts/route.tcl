source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/hold.tcl
set ::clock_tree_built 1
set reports $::env(BUILD)/reports

proc routing_layers {} {
  set bottom $::env(MIN_ROUTING_LAYER)
  set top $::env(MAX_ROUTING_LAYER)
  set_routing_layers -signal $bottom-$top -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$top
  foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}

if {$::env(ROUTE_STEP) eq "global"} {
  load_stage $::env(BUILD)/4_1_cts.odb
  routing_layers

  # global route, stopping on overflow
  pin_access
  if {[catch {global_route -congestion_report_file $reports/5_1_congestion.rpt -verbose} message]} {
    save_stage $::env(BUILD)/5_1_grt_failed.odb
    error "global route: $message"
  }

  # repair on global route parasitics
  estimate_parasitics -global_routing
  repair_design -slew_margin $::env(ROUTE_SLEW_MARGIN) -cap_margin $::env(ROUTE_SLEW_MARGIN)
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt

  # timing repair, repeated on the routes that follow it
  # in r10 the repair reached +10 ps, and the legalization and incremental route after it left -41 ps,
  # so the repair runs again on each new route until setup holds or the rounds run out
  for {set round 1} {$round <= $::env(ROUTE_REPAIR_ROUNDS)} {incr round} {
    estimate_parasitics -global_routing
    set before [sta::worst_slack -max]
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose
    repair_hold
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_timing_$round.rpt
    estimate_parasitics -global_routing
    set after [sta::worst_slack -max]
    puts [format "route repair round %d: worst setup slack %.1f ps before, %.1f ps after the incremental route" \
      $round $before $after]
    if {$after >= 0} break
  }
  check_placement -verbose

  estimate_parasitics -global_routing
  set report $reports/5_1_grt.txt
  report_worst_slack -max > $report
  report_tns -max >> $report
  report_worst_slack -min >> $report
  report_tns -min >> $report
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
  report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
  report_design_area >> $report
  save_stage $::env(BUILD)/5_1_grt.odb
} else {
  load_stage $::env(BUILD)/5_1_grt.odb
  routing_layers
  if {![grt::have_routes]} {
    error "5_1_grt.odb holds no global route"
  }

  # vias onto M1 pins inside the pin shapes
  set via_in_pin [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_LAYER)]
  detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 {*}$via_in_pin

  # antennas
  # the ASAP7 technology LEF has no antenna rules, so on this kit the check finds nothing and no repair runs
  if {[check_antennas -report_file $reports/5_2_antennas.txt]} {
    repair_antennas
    detailed_route -output_drc $reports/5_2_route_drc.rpt -verbose 1 {*}$via_in_pin
    check_antennas -report_file $reports/5_2_antennas.txt
  }

  set violations 0
  if {[file exists $reports/5_2_route_drc.rpt]} {
    set file [open $reports/5_2_route_drc.rpt]
    foreach line [split [read $file] \n] {
      if {[string match "violation type:*" [string trim $line]]} {
        incr violations
      }
    }
    close $file
  }
  puts "detailed route: $violations violations left"
  save_stage $::env(BUILD)/5_2_route.odb
}
