# deliberate test bug: the ECO database with out_tdata[90] two tracks off its partner
read_db build/rodeo_ktls_eco/6_final.odb
source tests/cases/moved_east_pin.tcl
write_db build/rodeo_ktls_eco/6_final.odb
