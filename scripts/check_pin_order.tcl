read_db $::env(BUILD)/6_final.odb
set design $::env(DESIGN_NAME)
set views $::env(BUILD)/views
if {[info exists ::env(PIN_ORDER_EDIT)]} {
  source $::env(PIN_ORDER_EDIT)
}

set failures 0
proc verdict {good message} {
  if {$good} {
    puts "pass pin order: $message"
  } else {
    puts "FAIL pin order: $message"
    incr ::failures
  }
}

proc read_text {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# edge, offset of the centre and width of a rectangle on a die of this width and height, in um
proc placement {left bottom right top width height} {
  if {$left == 0} {
    set edge west
  } elseif {$right == $width} {
    set edge east
  } elseif {$top == $height} {
    set edge north
  } elseif {$bottom == 0} {
    set edge south
  } else {
    return {}
  }
  if {$edge in {west east}} {
    return [list $edge [expr {($bottom + $top) / 2.0}] [expr {$top - $bottom}]]
  }
  return [list $edge [expr {($left + $right) / 2.0}] [expr {$right - $left}]]
}

# database
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]
set pitch [expr {[lindex [[$block findTrackGrid [$tech findLayer $::env(PIN_LAYER_HORIZONTAL)]] getGridPatternY 0] 2] / $dbu}]
set database {}
set shapes {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
  if {[llength $boxes] != 1} {
    lappend shapes "$name ([llength $boxes])"
    continue
  }
  set box [lindex $boxes 0]
  set found [placement [expr {([$box xMin] - [$die xMin]) / $dbu}] [expr {([$box yMin] - [$die yMin]) / $dbu}] \
    [expr {([$box xMax] - [$die xMin]) / $dbu}] [expr {([$box yMax] - [$die yMin]) / $dbu}] $die_width $die_height]
  if {![llength $found]} {
    lappend shapes "$name (off the edge)"
    continue
  }
  lassign $found edge offset width
  dict set database $name [list $edge $offset [[$box getTechLayer] getName] $width [string tolower [$bterm getIoType]]]
}
verdict [expr {![llength $shapes]}] "[dict size $database] signal pins in the database, each one shape on the die edge [lrange $shapes 0 4]"

# abstract
set text [read_text $views/$design.lef]
set abstract {}
set unread {}
if {![regexp "MACRO $design\\s.*?SIZE (\\S+) BY (\\S+) ;" $text -> lef_width lef_height]} {
  verdict 0 "the abstract has no SIZE for $design"
  set lef_width 0
  set lef_height 0
}
set pin ""
foreach line [split $text \n] {
  if {$pin eq ""} {
    if {[regexp {^\s*PIN (\S+)} $line -> pin]} {
      set body ""
    }
    continue
  }
  if {!([regexp {^\s*END (\S+)} $line -> ended] && $ended eq $pin)} {
    append body $line \n
    continue
  }
  set name $pin
  set pin ""
  if {[regexp {USE (POWER|GROUND) ;} $body]} continue
  set rectangles [regexp -all -inline {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $body]
  if {![regexp {DIRECTION (\w+) ;} $body -> direction] || ![regexp {LAYER (\S+) ;} $body -> layer] || [llength $rectangles] != 5} {
    lappend unread $name
    continue
  }
  lassign $rectangles -> left bottom right top
  set found [placement $left $bottom $right $top $lef_width $lef_height]
  if {![llength $found]} {
    lappend unread $name
    continue
  }
  lassign $found edge offset width
  dict set abstract $name [list $edge $offset $layer $width [string tolower $direction]]
}
verdict [expr {![llength $unread]}] "[dict size $abstract] signal pins in the abstract, each one rectangle on the edge [lrange $unread 0 4]"

# pin-order file
set order {}
set partners {}
set lines {}
set unparsed {}
set number 0
foreach line [split [read_text $views/${design}_pin_order.txt] \n] {
  incr number
  if {[regexp {^\s*(#|$)} $line]} continue
  set line [regexp -all -inline {\S+} $line]
  if {[llength $line] != 8 || [lindex $line 0] ni {west east north south} || ![string is double -strict [lindex $line 2]]
      || ![string is double -strict [lindex $line 4]] || [dict exists $order [lindex $line 1]]} {
    lappend unparsed $number
    continue
  }
  lassign $line edge name offset layer width direction partner difference
  dict set order $name [list $edge $offset $layer $width $direction]
  dict set partners $name [list $partner $difference]
  lappend lines [list $edge $offset $name]
}
verdict [expr {![llength $unparsed] && [dict size $order]}] "[dict size $order] pins read from the pin-order file, [llength $unparsed] lines not read [lrange $unparsed 0 4]"

# edges in the order of the integration notes, pins along each
set edges {}
set backwards {}
set previous {}
foreach line $lines {
  lassign $line edge offset name
  if {[lindex $previous 0] ne $edge} {
    lappend edges $edge
  } elseif {$offset < [lindex $previous 1]} {
    lappend backwards $name
  }
  set previous $line
}
set wanted [lmap edge {west east north south} {expr {$edge in $edges ? $edge : [continue]}}]
verdict [expr {$edges eq $wanted}] "edges in the file in the order [join $edges {, }]"
verdict [expr {![llength $backwards]}] "[llength $backwards] pins out of order along their edge [lrange $backwards 0 4]"

# three views pin by pin
set names [lsort -dictionary -unique [concat [dict keys $database] [dict keys $abstract] [dict keys $order]]]
set differ {}
foreach name $names {
  set entries {}
  foreach {view pins} [list database $database abstract $abstract file $order] {
    if {![dict exists $pins $name]} {
      lappend differ "$name is missing from the $view"
      continue
    }
    lappend entries $view [dict get $pins $name]
  }
  if {[llength $entries] != 6} continue
  lassign [dict get $entries database] edge offset layer width direction
  foreach view {abstract file} {
    lassign [dict get $entries $view] other_edge other_offset other_layer other_width other_direction
    if {$other_edge ne $edge || abs($other_offset - $offset) > 0.0005 || $other_layer ne $layer
        || abs($other_width - $width) > 0.0005 || $other_direction ne $direction} {
      lappend differ [format "%s is %s %.3f %s %.3f %s in the database and %s %.3f %s %.3f %s in the %s" $name \
        $edge $offset $layer $width $direction $other_edge $other_offset $other_layer $other_width $other_direction $view]
    }
  }
}
foreach problem $differ {
  puts "FAIL pin order: $problem"
}
verdict [expr {![llength $differ]}] "[llength $differ] differences over [llength $names] pins between the database, the abstract and the file (name, edge, offset, layer, width, direction)"

# east stream pins against their west partners, from the database, and the file's partner columns
set east 0
set far {}
set listed {}
dict for {name pin} $database {
  set stream [regexp {^(seg|out)_(.*)$} $name -> prefix signal]
  if {(!$stream || $prefix eq "seg") && [dict exists $partners $name] && [dict get $partners $name] ne {- -}} {
    lappend listed $name
  }
  if {!$stream} continue
  set partner [expr {$prefix eq "seg" ? "out_$signal" : "seg_$signal"}]
  if {![dict exists $database $partner]} {
    lappend far "$name has no partner $partner"
    continue
  }
  if {$prefix eq "seg"} continue
  incr east
  set west [dict get $database $partner]
  set difference [expr {([lindex $pin 1] - [lindex $west 1]) / $pitch}]
  if {[lindex $pin 0] ne "east" || [lindex $west 0] ne "west" || abs($difference) > 1.0 + 1e-6} {
    lappend far [format "%s (%s) lies %.2f tracks from %s (%s)" $name [lindex $pin 0] $difference $partner [lindex $west 0]]
  }
  if {![dict exists $partners $name] || [lindex [dict get $partners $name] 0] ne $partner
      || ![string is double -strict [lindex [dict get $partners $name] 1]]
      || abs([lindex [dict get $partners $name] 1] - $difference) > 0.005} {
    lappend listed $name
  }
}
foreach problem $far {
  puts "FAIL pin order: $problem"
}
verdict [expr {$east && ![llength $far]}] [format "%d of %d east stream pins within one track (%.3f um) of their west partners" \
  [expr {$east - [llength $far]}] $east $pitch]
verdict [expr {![llength $listed]}] "[llength $listed] pins with wrong partner columns in the file [lrange $listed 0 4]"

if {$failures} {
  puts "FAIL pin order: $failures failures"
  exit 1
}
puts "pass pin order: the database, [file tail $views/$design.lef] and [file tail $views/${design}_pin_order.txt] agree"
