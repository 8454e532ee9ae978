# deliberate test bug: the routed database with out_tdata[90] two tracks off its partner
read_db build/rodeo_ktls/6_final.odb
source tests/cases/moved_east_pin.tcl
write_db build/rodeo_ktls/6_final.odb
