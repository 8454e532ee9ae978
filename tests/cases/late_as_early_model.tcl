# deliberate test bug: the early model replaced by the late one, so that the chip's early analysis would read the
# latest clock-to-output, as the models of release 1.2 gave it
set late_as_early $::env(BUILD)/views_late_as_early
file delete -force $late_as_early
file mkdir $late_as_early
file copy $views/${design}_$corner.lib $late_as_early
file copy $views/${design}_$corner.lib $late_as_early/${design}_${corner}_early.lib
set views $late_as_early
