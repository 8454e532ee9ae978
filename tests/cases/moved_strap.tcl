# the first vertical VDD strap on M7 moved 1.08 um east
set block [ord::get_db_block]
foreach swire [[$block findNet VDD] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] || [[$box getTechLayer] getName] ne "M7" || [$box getDY] <= [$box getDX]} continue
    odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + 1080}] [$box yMin] [expr {[$box xMax] + 1080}] [$box yMax] STRIPE
    odb::dbSBox_destroy $box
    return
  }
}
