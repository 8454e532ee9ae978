set database $::env(BUILD)/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
if {[info exists ::env(OUTLINE_EDIT)]} {
  source $::env(OUTLINE_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

# areas by kind
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  switch -- [$master getType] {
    CORE_SPACER {}
    CORE_WELLTAP { set tap_area [expr {$tap_area + $area}] }
    BLOCK { set macro_area [expr {$macro_area + $area}] }
    default {
      incr cells
      set cell_area [expr {$cell_area + $area}]
    }
  }
}
set utilization [expr {100.0 * ($cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}]
set aspect [expr {$die_width / $die_height}]

set report [open $::env(BUILD)/reports/outline.rst w]
foreach channel [list stdout $report] {
  puts $channel ".. list-table::"
  puts $channel "   :header-rows: 1"
  puts $channel ""
  puts $channel "   * - Item"
  puts $channel "     - Value"
  foreach {item value} [list \
    "Die" [format "%.2f x %.2f um (%.0f um2)" $die_width $die_height [expr {$die_width * $die_height}]] \
    "Core" [format "%.2f x %.2f um (%.0f um2)" $core_width $core_height [expr {$core_width * $core_height}]] \
    "Width over height" [format "%.3f" $aspect] \
    "Standard cells" [format "%d cells, %.0f um2" $cells $cell_area] \
    "Taps" [format "%.0f um2" $tap_area] \
    "Macros" [format "%.0f um2" $macro_area] \
    "Utilization" [format "%.1f%%" $utilization]] {
    puts $channel "   * - $item"
    puts $channel "     - $value"
  }
}
close $report

if {$aspect < 1.0 || $aspect > 1.2} {
  puts [format "FAIL outline: width is %.3f times height, outside 1.0 to 1.2" $aspect]
  exit 1
}
puts [format "pass outline: width %.3f times height" $aspect]

# the outline frozen with the RTL
lassign $::env(FROZEN_DIE) frozen_width frozen_height
if {abs($die_width - $frozen_width) > 0.005 || abs($die_height - $frozen_height) > 0.005} {
  puts [format "FAIL outline: die is %.2f x %.2f um, frozen at %.2f x %.2f um" $die_width $die_height $frozen_width $frozen_height]
  exit 1
}
puts [format "pass outline: die %.2f x %.2f um as frozen" $die_width $die_height]
