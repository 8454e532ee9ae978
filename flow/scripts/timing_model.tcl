# a session holds one corner only, because with several loaded every model takes the slow clock-to-output
suppress_message STA 1212
foreach lib $::env(VIEW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(BUILD)/6_final.odb
read_spef $::env(BUILD)/6_final.spef

# constraints without input drivers
# write_timing_model adds a port's driving cell to every arc from it, and the chip times its own drivers, so the
# SDC is read with set_driving_cell turned off
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation

# the port loads reach the reduced nets only once the parasitics are read again
read_spef $::env(BUILD)/6_final.spef

set corner $::env(VIEW_CORNER)
set model $::env(BUILD)/views/$::env(DESIGN_NAME)_$corner.lib
file mkdir [file dirname $model]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner -cell_name $::env(DESIGN_NAME) $model.partial
file rename -force $model.partial $model
