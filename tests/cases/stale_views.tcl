# a fast model that took the slow clock-to-output under the fast corner's name and conditions
set stale $::env(BUILD)/views_stale
file delete -force $stale
file copy $views $stale
set views $stale

set file [open $views/${design}_ss.lib]
set text [read $file]
close $file
regsub {library \(\S+\)} $text "library (${design}_ff)" text
regsub {nom_voltage\s*:\s*\S+;} $text "nom_voltage : 0.77;" text
regsub {nom_temperature\s*:\s*\S+;} $text "nom_temperature : 0.0;" text
set file [open $views/${design}_ff.lib w]
puts -nonewline $file $text
close $file

# an abstract one row short of the die
set file [open $views/$design.lef]
set text [read $file]
close $file
regexp {SIZE (\S+) BY (\S+) ;} $text -> width height
regsub {SIZE \S+ BY \S+ ;} $text "SIZE $width BY [expr {$height - 0.27}] ;" text
set file [open $views/$design.lef w]
puts -nonewline $file $text
close $file
