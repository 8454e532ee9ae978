read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
source $::env(FLOW_SCRIPTS)/load.tcl

read_verilog $::env(BUILD)/1_synth.v
link_design $::env(DESIGN_NAME)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# areas from the synthesized netlist
set cell_area 0.0
set macro_area 0.0
set scan_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive flavor]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
    set scan_area [expr {$scan_area + double([$scan_master getWidth]) * [$scan_master getHeight] / $dbu / $dbu - $area}]
    incr flops
  }
}

# outline
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT)
set core_area [expr {($cell_area + $scan_area + $macro_area) / $utilization}]
set height [expr {sqrt($core_area / $aspect)}]
set width [expr {$aspect * $height}]

# width and height are rounded up to 2.16 um, a multiple of the row height, the site width and the M4 and M5 pitches,
# so that macros placed flush with the core edges keep their pins on tracks
set grid 2.16
set core_width [expr {ceil($width / $grid) * $grid}]
set core_height [expr {ceil($height / $grid) * $grid}]
set margin $::env(CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

# frozen outline
# the die was fixed with the RTL, so a later netlist keeps it and only the utilization follows
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  puts [format "derived die %.2f x %.2f um, frozen die %s um" $die_width $die_height $::env(FROZEN_DIE)]
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin}]
  set core_height [expr {$die_height - 2 * $margin}]
}

set report [open $::env(BUILD)/reports/2_1_floorplan.txt w]
foreach channel [list stdout $report] {
  puts $channel [format "synthesized cell area      %9.1f um2 (%d cells)" $cell_area [llength [$block getInsts]]]
  puts $channel [format "scan swap of %5d flops    %9.1f um2" $flops $scan_area]
  puts $channel [format "macro area                 %9.1f um2" $macro_area]
  puts $channel [format "core at %.0f%% utilization   %9.1f um2" $::env(CORE_UTILIZATION) $core_area]
  puts $channel [format "core for width/height %.2f  %9.2f x %.2f um" $aspect $width $height]
  puts $channel [format "core on the 2.16 um grid   %9.2f x %.2f um (%.1f um2, %.1f%% utilization)" \
    $core_width $core_height [expr {$core_width * $core_height}] \
    [expr {100.0 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
  puts $channel [format "die with %.2f um margin     %9.2f x %.2f um, width/height %.3f" \
    $margin $die_width $die_height [expr {$die_width / $die_height}]]
}
close $report

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

save_stage $::env(BUILD)/2_1_floorplan.odb
