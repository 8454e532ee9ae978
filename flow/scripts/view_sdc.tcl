suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/6_final.odb
read_spef $::env(BUILD)/6_final.spef

# the reference pins of the port budgets are chosen on the routed tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set constraints $::env(BUILD)/views/$::env(DESIGN_NAME)_$::env(SIGNOFF_MODE).sdc
file mkdir [file dirname $constraints]
write_sdc -no_timestamp $constraints.partial

# write_sdc lists the derates of library cells in the order of a table keyed by the cells' addresses, which changes
# from session to session, so each run of such lines is put in the order of its cell name and then of its text
set channel [open $constraints.partial]
set written [split [read -nonewline $channel] \n]
close $channel

set ordered {}
set derates {}
foreach line [concat $written [list ""]] {
  if {[regexp {^set_timing_derate .*\[get_lib_cells \{([^\}]*)\}\]$} $line -> cell]} {
    lappend derates [list $cell $line]
    continue
  }
  foreach derate [lsort -index 0 [lsort -index 1 $derates]] {
    lappend ordered [lindex $derate 1]
  }
  set derates {}
  lappend ordered $line
}

set channel [open $constraints.partial w]
puts $channel [join [lrange $ordered 0 end-1] \n]
close $channel
file rename -force $constraints.partial $constraints
