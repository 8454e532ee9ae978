# hold repair may take the delay cells that placement and setup repair never use
proc repair_hold {} {
  unset_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
  repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -verbose
  set_dont_use [get_lib_cells $::env(HOLD_BUFFER_CELLS)]
}
