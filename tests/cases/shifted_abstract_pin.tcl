# deliberate test bug: seg_tuser[7] one M4 track further north in the abstract than in the database
set path [lindex $argv 0]
set file [open $path]
set text [read $file]
close $file

set pattern {(PIN seg_tuser\[7\]\n.*?RECT\s+[-0-9.]+\s+)([-0-9.]+)(\s+[-0-9.]+\s+)([-0-9.]+)(\s*;)}
if {![regexp $pattern $text -> head bottom middle top tail]} {
  error "no rectangle of seg_tuser\[7\] in $path"
}
set moved $head[format %.3f [expr {$bottom + 0.048}]]$middle[format %.3f [expr {$top + 0.048}]]$tail
regsub $pattern $text $moved text

set file [open $path w]
puts -nonewline $file $text
close $file
