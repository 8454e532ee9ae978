set database $::env(BUILD)/6_final.odb
if {[info exists ::env(CHECK_DB)]} {
  set database $::env(CHECK_DB)
}
read_db $database
if {[info exists ::env(POWER_SOURCES_EDIT)]} {
  source $::env(POWER_SOURCES_EDIT)
}

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set bottom [expr {[$die yMin] / $dbu}]
set top [expr {[$die yMax] / $dbu}]

# chip straps on M8, each supply every 24 um, VDD half a pitch below VSS
set pitch 24.0
set first {VDD 12.0 VSS 24.0}

set lines {}
foreach net {VDD VSS} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} continue
      if {[$box getDY] <= [$box getDX]} continue
      lappend straps [list [expr {[$box xMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box yMax] / $dbu}]]
    }
  }
  if {![llength $straps]} {
    error "$net has no vertical M7 straps in $database"
  }
  set points {}
  for {set y [expr {$bottom + [dict get $first $net]}]} {$y < $top} {set y [expr {$y + $pitch}]} {
    foreach strap [lsort -real -index 0 $straps] {
      lassign $strap x_low x_high y_low y_high
      if {$y >= $y_low && $y <= $y_high} {
        lappend points [format {["M7", %.3f, %.3f]} [expr {($x_low + $x_high) / 2}] $y]
      }
    }
  }
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]" "\]"
  puts "$net: [llength $straps] M7 straps, [llength $points] feed points"
}

set file [open $::env(BUILD)/reports/power_sources.toml w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]

# the list in the sign-off configuration must be this one
set file [open signoff/rodeo_ktls.toml]
set config [read $file]
close $file
set start [string first "sources.VDD = \[" $config]
if {$start < 0} {
  puts "FAIL power sources: signoff/rodeo_ktls.toml has no sources.VDD"
  exit 1
}
set listed [string trim [string range $config $start end]]
if {$listed ne [string trim [join $lines \n]]} {
  puts "FAIL power sources: signoff/rodeo_ktls.toml lists other feed points than this database gives"
  exit 1
}
puts "pass power sources: signoff/rodeo_ktls.toml lists the feed points of this database"
