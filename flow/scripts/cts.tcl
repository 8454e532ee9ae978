source $::env(FLOW_SCRIPTS)/load.tcl
source $::env(FLOW_SCRIPTS)/netlist.tcl
source $::env(FLOW_SCRIPTS)/hold.tcl
load_stage $::env(BUILD)/3_4_placed.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]

proc add_buffer {master name location} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_out]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  return $buffer
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
}

# sram clock pins
# the tree builder would give the macros a tree of their own, clocked well ahead of the flip-flops,
# so their clock pins leave the net here and join the register tree once it is built
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [clock_root $iterm] ni {clk lite_clk}} continue
    lappend macro_clocks [list $iterm [$iterm getNet]]
    $iterm disconnect
  }
}
puts "disconnected [llength $macro_clocks] macro clock pins"

# clock gate clones
# a gate with a hundred flip-flops gets a buffered tree of its own, which puts its clock pin far ahead of the
# flip-flops and drags the whole tree later to balance it, so each gate is cloned until every copy clocks a
# small group of nearby flip-flops directly
# a group also stays within a short span, because a gated net has no buffers and a long one slews badly
proc split_group {flops size span} {
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $flops] == 1 || ([llength $flops] <= $size && $width + $height <= $span)} {
    return [list $flops]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $flops]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_group [lrange $sorted $half end] $size $span]]
}

set gate_master [[ord::get_db] findMaster $::env(CTS_GATE_CELL)]
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  $gate swapMaster $gate_master
  set flops {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal] && [is_flop [$iterm getInst]]} {
      lappend flops [list $iterm {*}[lrange [$iterm getAvgXY] 1 2]]
    }
  }
  set groups [split_group $flops $::env(CTS_GATE_SINKS) [expr {$::env(CTS_GATE_SPAN) * $dbu}]]
  set count 0
  foreach group $groups {
    if {$count} {
      set clone [odb::dbInst_create $block $gate_master [$gate getName]_clone_$count]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block [$gate getName]_clone_${count}_gclk]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach flop $group {
        [lindex $flop 0] disconnect
        [lindex $flop 0] connect $net
      }
    } else {
      set clone $gate
    }
    set xs [lmap flop $group {lindex $flop 1}]
    set ys [lmap flop $group {lindex $flop 2}]
    $clone setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $group]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $group]}]
    $clone setPlacementStatus PLACED
    incr count
  }
  puts "[$gate getName]: [llength $flops] flip-flops on [llength $groups] gates"
}
global_connect

# a strong driver at each clock pin
# the port model is a BUFx2, which loses about 60 ps driving the wire to a root placed mid-core
set roots {}
set pin_buffers {}
foreach clock {clk lite_clk} {
  set port_net [[$block findBTerm $clock] getNet]
  set box [[lindex [[$block findBTerm $clock] getBPins] 0] getBBox]
  insert_buffer -buffer_cell $::env(CTS_PIN_BUFFER) -net [$port_net getName] \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {$core_top - 1.0}]] \
    -buffer_name ${clock}_pin_buffer -net_name ${clock}_pin
  set pin_buffer [[lindex [$port_net getITerms] 0] getInst]
  lappend pin_buffers $pin_buffer
  lappend roots [[output_net $pin_buffer] getName]
}
detailed_placement

# the tree builder moves the driver of a clock net to the middle of its sinks unless it is fixed
foreach pin_buffer $pin_buffers {
  $pin_buffer setPlacementStatus FIRM
}

# clock trees
# only the root nets get a tree, so each gate clone drives its flip-flops directly
set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis \
  -clk_nets $roots \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -buf_list $::env(CTS_BUFFERS) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -sink_clustering_buffer $::env(CTS_SINK_BUFFER) \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# sram clock pins on buffers of their own
# each buffer is fed from the tree net nearest its macro that drives leaf buffers, so the macro is
# clocked at the same depth as the flip-flops
proc leaf_nets {net} {
  set leaves {}
  set flops 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend leaves {*}[leaf_nets [output_net $inst]]
    } elseif {[is_flop $inst]} {
      incr flops
    }
  }
  if {$flops} {
    lappend leaves $net
  }
  return $leaves
}

set branches {}
foreach entry $macro_clocks {
  foreach leaf [leaf_nets [lindex $entry 1]] {
    foreach driver [$leaf getITerms] {
      if {[$driver isOutputSignal]} {
        set input [clock_input [$driver getInst]]
        dict set branches [[$input getNet] getName] [list [$input getNet] [[[$driver getInst] getMaster] getName]]
      }
    }
  }
}
set macro_nets {}
foreach entry $macro_clocks {
  set iterm [lindex $entry 0]
  set inst [$iterm getInst]
  if {![dict exists $macro_nets [$inst getName]]} {
    lassign [$iterm getAvgXY] found x y
    set best_distance inf
    dict for {name branch} $branches {
      foreach pin [[lindex $branch 0] getITerms] {
        lassign [$pin getAvgXY] found pin_x pin_y
        set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        if {$distance < $best_distance} {
          set best $branch
          set best_distance $distance
        }
      }
    }
    set buffer [add_buffer [lindex $best 1] [$inst getName]_clock [list $x $y]]
    [$buffer findITerm A] connect [lindex $best 0]
    dict set macro_nets [$inst getName] [[$buffer findITerm Y] getNet]
    puts [format "%s clocked from %s, %.1f um away" [$inst getName] [[lindex $best 0] getName] [expr {$best_distance / double($dbu)}]]
  }
  $iterm connect [dict get $macro_nets [$inst getName]]
}
global_connect
detailed_placement
estimate_parasitics -placement

# leaf trimming
# the tree builder leaves over 100 ps between its leaves, so each leaf that clocks its sinks earlier than the
# latest leaf of its clock gets delay buffers, ahead of its driver where that drives nothing else
proc late_arrival {iterm} {
  set latest 0.0
  set vertex [lindex [[get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] vertices] 0]
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set latest [expr {max($latest, [sta::time_sta_ui [$path arrival]])}]
    }
  }
  $paths finish
  return $latest
}

# {net {latest clock sinks}} for every net that clocks flip-flops or macros
proc leaf_arrivals {} {
  sta::worst_slack_cmd max
  set leaves {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_flop $inst]} {
      set iterms [list [$inst findITerm CLK]]
    } elseif {[[$inst getMaster] isBlock]} {
      set iterms [$inst getITerms]
    } else {
      continue
    }
    foreach iterm $iterms {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      set root [clock_root $iterm]
      if {$root ni {clk lite_clk}} continue
      set net [[$iterm getNet] getName]
      set time [late_arrival $iterm]
      if {[dict exists $leaves $net]} {
        lassign [dict get $leaves $net] latest root sinks
        dict set leaves $net [list [expr {max($latest, $time)}] $root [linsert $sinks end $iterm]]
      } else {
        dict set leaves $net [list $time $root [list $iterm]]
      }
    }
  }
  return $leaves
}

proc trim_leaves {pass} {
  set leaves [leaf_arrivals]
  foreach clock {clk lite_clk} {
    set ranked [lsort -real -index 1 [lmap {name leaf} $leaves {expr {[lindex $leaf 1] eq $clock ? [list $name [lindex $leaf 0]] : [continue]}}]]
    set target($clock) [lindex $ranked end 1]
    puts [format "trim %s, %s: %d leaves from %.1f to %.1f ps" $pass $clock [llength $ranked] [lindex $ranked 0 1] $target($clock)]
    foreach entry [concat [lrange $ranked 0 2] [lrange $ranked end-2 end]] {
      puts [format "  %-64s %.1f ps" {*}$entry]
    }
  }
  for {set round 0} {$round < 3} {incr round} {
    set added 0
    dict for {name leaf} $leaves {
      lassign $leaf time clock sinks
      set count [expr {int(($target($clock) - $time) / $::env(CTS_TRIM_STEP))}]
      if {$count < 1} continue
      set net [[lindex $sinks 0] getNet]
      set driver [lindex [lmap term [$net getITerms] {expr {[$term isOutputSignal] ? [$term getInst] : [continue]}}] 0]
      set location [$driver getLocation]
      if {[llength [$net getITerms]] > [llength $sinks] + 1} {
        set driver [add_buffer [[$driver getMaster] getName] ${name}_split_${pass}_$round $location]
        [$driver findITerm A] connect $net
        foreach sink $sinks {
          $sink disconnect
          $sink connect [[$driver findITerm Y] getNet]
        }
        incr count -1
        incr added
      }
      set input [clock_input $driver]
      for {set index 0} {$index < $count} {incr index} {
        set buffer [add_buffer $::env(CTS_TRIM_BUFFER) ${name}_trim_${pass}_${round}_$index $location]
        [$buffer findITerm A] connect [$input getNet]
        $input disconnect
        $input connect [[$buffer findITerm Y] getNet]
        incr added
      }
    }
    if {!$added} break
    global_connect
    detailed_placement
    estimate_parasitics -placement
    set leaves [leaf_arrivals]
    puts "trim $pass round $round: $added buffers"
    foreach clock {clk lite_clk} {
      set times [lmap {name leaf} $leaves {expr {[lindex $leaf 1] eq $clock ? [lindex $leaf 0] : [continue]}}]
      puts [format "  %s leaves from %.1f to %.1f ps" $clock [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
    }
  }
}

trim_leaves tree

# lite_clk delayed to the clk insertion
# the lite_clk tree is small, so a buffer chain at its root brings its mean arrival up to that of clk,
# and the paths between the two clocks then see the same skew as paths inside either
set box [[lindex [[$block findBTerm lite_clk] getBPins] 0] getBBox]
set chain_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set clk_mean [mean_clock_arrival clk slow]
set lite_mean [mean_clock_arrival lite_clk slow]
puts [format "mean clock arrival at slow: clk %.1f ps, lite_clk %.1f ps" $clk_mean $lite_mean]
set added 0
set step 0.0
while {$clk_mean - $lite_mean > max($step / 2, $::env(CTS_BALANCE_TOLERANCE)) && $added < 60} {
  insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net [[[$block findBTerm lite_clk] getNet] getName] \
    -location [list $chain_x [expr {$core_top - 2.0 - $added * $row_height}]] \
    -buffer_name lite_clk_delay_$added -net_name lite_clk_delay
  incr added
  detailed_placement
  estimate_parasitics -placement
  set step [expr {[mean_clock_arrival lite_clk slow] - $lite_mean}]
  set lite_mean [expr {$lite_mean + $step}]
}
puts [format "lite_clk root chain of %d buffers: clk %.1f ps, lite_clk %.1f ps" $added $clk_mean $lite_mean]

# clock cells held in place
# hold buffers are legalized around the tree instead of pushing its buffers off their leaves
proc clock_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|ICG)} [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend cells $inst {*}[clock_cells [output_net $inst]]
    }
  }
  return $cells
}
foreach clock {clk lite_clk} {
  foreach inst [clock_cells [[$block findBTerm $clock] getNet]] {
    $inst setPlacementStatus FIRM
  }
}

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing repair at both corners
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -repair_tns $::env(REPAIR_TNS_PERCENT) -verbose
repair_hold
detailed_placement
estimate_parasitics -placement

# leaves again after repair, which moved flip-flops
trim_leaves repair
repair_hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

set report $::env(BUILD)/reports/4_1_cts.txt
report_clock_latency > $report
report_worst_slack -max >> $report
report_tns -max >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 >> $report
report_design_area >> $report
report_cts -out_file $::env(BUILD)/reports/4_1_cts_tree.txt

save_stage $::env(BUILD)/4_1_cts.odb
