read_db $::env(BUILD)/6_final.odb

# M1 to M7 are the block's own, so the chip router gets them whole and keeps to M8 and M9 above the macro
set abstract $::env(BUILD)/views/$::env(DESIGN_NAME).lef
file mkdir [file dirname $abstract]
write_abstract_lef -bloat_occupied_layers $abstract.partial
file rename -force $abstract.partial $abstract
