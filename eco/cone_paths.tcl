# the worst setup path at SS and hold path at FF through the output of each added cell of the finished ECO
# database, with its extracted parasitics, for the run record
source $::env(FLOW_SCRIPTS)/load.tcl
set ::clock_tree_built 1
load_stage $::env(ECO_BUILD)/6_final.odb
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_BUILD)/6_final.spef
read_spef -corner fast $::env(ECO_BUILD)/6_final.spef
set block [ord::get_db_block]
set out [open $::env(ECO_BUILD)/reports/e6_cone_paths.txt w]
set count 0
foreach inst [$block getInsts] {
  if {![string match "*/eco_*" [$inst getName]]} continue
  incr count
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set pin "[$inst getName]/[[$iterm getMTerm] getName]"
    foreach {delay scene corner} {max slow SS min fast FF} {
      set paths [find_timing_paths -path_delay $delay -scenes $scene -through [get_pins $pin] -group_path_count 1]
      if {![llength $paths]} {
        error "ECO FAIL: no $delay path through $pin"
      }
      set path [lindex $paths 0]
      puts $out [format "%-24s %-22s %s %s slack %8.2f ps  %s -> %s" $pin [[$inst getMaster] getName] \
        [expr {$delay eq "max" ? "setup" : "hold "}] $corner [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
  }
}
if {!$count} {
  error "ECO FAIL: 6_final.odb holds no added cell"
}
close $out
