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
file rename -force $constraints.partial $constraints
