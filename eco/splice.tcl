source $::env(FLOW_SCRIPTS)/load.tcl
load_layout $::env(ECO_BUILD)/e1_patched.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc splice_fail {message} {
  puts "ECO FAIL: $message"
  exit 1
}

# the patched nets' wires from the route session, written op by op into the patched database, where the
# neighbours that the route session routed again lose their old wires
set neighbours {}
if {[file exists $::env(ECO_BUILD)/e2_neighbours.txt]} {
  set neighbours [split [string trim [exec cat $::env(ECO_BUILD)/e2_neighbours.txt]] \n]
}
set file [open $::env(ECO_BUILD)/e2_routes.txt]
set spliced 0
set encoder [odb::dbWireEncoder]
foreach line [split [string trim [read $file]] \n] {
  set args [lassign $line op]
  switch $op {
    net {
      set net [$block findNet [lindex $args 0]]
      if {$net eq "NULL"} {
        splice_fail "no net [lindex $args 0] in the patched database"
      }
      if {[$net getWire] ne "NULL"} {
        if {[lsearch -exact $neighbours [lindex $args 0]] < 0} {
          splice_fail "net [lindex $args 0] has wires already"
        }
        odb::dbWire_destroy [$net getWire]
      }
      $encoder begin [odb::dbWire_create $net]
      set junctions [dict create]
      incr spliced
    }
    path {
      lassign $args layer type
      $encoder newPath [$tech findLayer $layer] $type
    }
    junction {
      lassign $args junction type
      $encoder newPath [dict get $junctions $junction] $type
    }
    short {
      lassign $args junction layer type
      $encoder newPathShort [dict get $junctions $junction] [$tech findLayer $layer] $type
    }
    point {
      lassign $args id x y
      dict set junctions $id [$encoder addPoint $x $y]
    }
    point_ext {
      lassign $args id x y extension
      dict set junctions $id [$encoder addPoint $x $y $extension]
    }
    via {
      lassign $args id name boxes
      set via [$block findVia $name]
      if {$via eq "NULL"} {
        set via [odb::dbVia_create $block $name]
        foreach box $boxes {
          lassign $box layer x1 y1 x2 y2
          odb::dbBox_create $via [$tech findLayer $layer] $x1 $y1 $x2 $y2
        }
        puts "via $name made as the router of the patched nets made it"
      }
      dict set junctions $id [$encoder addVia $via]
    }
    tech_via {
      lassign $args id name
      set via [$tech findVia $name]
      if {$via eq "NULL"} {
        splice_fail "no technology via $name"
      }
      dict set junctions $id [$encoder addTechVia $via]
    }
    rect {
      $encoder addRect {*}$args
    }
    iterm {
      lassign $args inst mterm
      $encoder addITerm [[$block findInst $inst] findITerm $mterm]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $args 0]]
    }
    end {
      $encoder end
    }
    default {
      splice_fail "unread line in e2_routes.txt: $line"
    }
  }
}
close $file

set lines [llength [split [string trim [exec cat $::env(ECO_BUILD)/e2_routed_nets.txt]] \n]]
if {$spliced != $lines} {
  splice_fail "$spliced nets spliced of the $lines that the route session routed"
}
puts "spliced the wires of $spliced nets, [llength $neighbours] of them neighbours routed again"
save_stage $::env(ECO_BUILD)/e2_routed.odb
