# deliberate test bug: a slow model's clock-to-output of one output 30 ps later than the layout gives it
# tclsh slow_output_arc.tcl MODEL [OUTPUT], by default out_tdata[5]
set path [lindex $argv 0]
set output out_tdata\[5\]
if {[llength $argv] > 1} {
  set output [lindex $argv 1]
}
set file [open $path]
set text [read $file]
close $file

set lines {}
set pin ""
set table ""
set changed 0
foreach line [split $text \n] {
  regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin
  regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table
  if {$pin eq $output && $table in {cell_rise cell_fall} && [regexp {^(\s*values\(")([^"]+)(".*)$} $line -> head values tail]} {
    set line $head[join [lmap value [split $values ,] {format %.5f [expr {$value + 30.0}]}] ,]$tail
    incr changed
  }
  lappend lines $line
}
if {$changed != 2} {
  error "found $changed delay tables of $output in $path, not 2"
}

set file [open $path w]
puts -nonewline $file [join $lines \n]
close $file
