# deliberate test bug: the model as write_timing_model gives it, with the SDC's derates set aside
set views $::env(BUILD)/views_nominal
file mkdir $views
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
# the early model as the flow wrote it, so that only the late model's check arcs differ
file copy -force $::env(BUILD)/views/${design}_${corner}_early.lib $views
