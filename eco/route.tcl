source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_BUILD)/e1_patched.odb
set reports $::env(ECO_BUILD)/reports
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLOCK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
if {![grt::have_routes]} {
  error "e1_patched.odb holds no global route"
}

# the detailed router keeps every wire of the start database and routes the nets that lost theirs
set via_in_pin [list -via_in_pin_bottom_layer $::env(VIA_IN_PIN_LAYER) -via_in_pin_top_layer $::env(VIA_IN_PIN_LAYER)]
detailed_route -output_drc $reports/e2_route_drc.rpt -verbose 1 {*}$via_in_pin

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
puts "detailed route: $violations violations left"
if {$violations > 0} {
  save_stage $::env(ECO_BUILD)/e2_route_failed.odb
  error "detailed route left $violations violations"
}
save_stage $::env(ECO_BUILD)/e2_routed.odb
