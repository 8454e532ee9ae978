# deliberate test bug: out_tdata[90] moved two M4 tracks north of its partner seg_tdata[90]
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set pitch [lindex [[$block findTrackGrid [$tech findLayer M4]] getGridPatternY 0] 2]
set bpin [lindex [[$block findBTerm {out_tdata[90]}] getBPins] 0]
set box [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set corners [list [$box xMin] [expr {[$box yMin] + 2 * $pitch}] [$box xMax] [expr {[$box yMax] + 2 * $pitch}]]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer {*}$corners
