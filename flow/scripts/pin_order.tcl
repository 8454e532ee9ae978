read_db $::env(BUILD)/6_final.odb

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pitch [lindex [[$block findTrackGrid [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]] getGridPatternY 0] 2]

# edge, centre along it and width of every signal pin
# an offset runs from the south end of the west and east edges and from the west end of the north and south edges
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    error "$name has [llength $boxes] pin shapes, and the pin order takes one"
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    error "$name does not touch the die edge"
  }
  if {$edge in {west east}} {
    set low [expr {[$box yMin] - [$die yMin]}]
    set high [expr {[$box yMax] - [$die yMin]}]
  } else {
    set low [expr {[$box xMin] - [$die xMin]}]
    set high [expr {[$box xMax] - [$die xMin]}]
  }
  dict set pins $name [list $edge [expr {($low + $high) / 2.0}] [$box getTechLayer] [expr {$high - $low}] \
    [string tolower [$bterm getIoType]]]
}

set path $::env(BUILD)/views/$::env(DESIGN_NAME)_pin_order.txt
file mkdir [file dirname $path]
set file [open $path.partial w]
puts $file [format "# die %.3f x %.3f um, offsets and widths in um, differences in %s tracks of %.3f um" \
  [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}] $::env(PIN_LAYER_HORIZONTAL) [expr {$pitch / $dbu}]]
puts $file "# edge pin offset layer width direction partner difference"

# west, east, north, south, each along its edge
foreach edge {west east north south} {
  set lines {}
  dict for {name pin} $pins {
    lassign $pin side offset layer width direction
    if {$side ne $edge} continue
    set partner -
    set difference -
    if {$edge eq "east" && [regexp {^out_(.*)$} $name -> signal]} {
      set partner seg_$signal
      if {![dict exists $pins $partner]} {
        error "$name has no west partner $partner"
      }
      set difference [format %.2f [expr {($offset - [lindex [dict get $pins $partner] 1]) / $pitch}]]
    }
    lappend lines [list $offset $name [format "%-5s %-20s %9.3f %-3s %6.3f %-6s %-20s %s" $edge $name \
      [expr {$offset / $dbu}] [$layer getName] [expr {$width / $dbu}] $direction $partner $difference]]
  }
  foreach line [lsort -real -index 0 [lsort -dictionary -index 1 $lines]] {
    puts $file [lindex $line 2]
  }
}
close $file
file rename -force $path.partial $path
