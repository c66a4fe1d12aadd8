# a copy of a placed block with one pin moved onto the south edge
read_db $env(FLOORPLAN_DB)
set block [ord::get_db_block]
set die [$block getDieArea]
foreach pin [[$block findBTerm $env(FLOORPLAN_PIN)] getBPins] {
  foreach box [$pin getBoxes] {
    set layer [$box getTechLayer]
    set width [$box getDX]
    set height [$box getDY]
    set x [$box xMin]
    odb::dbBox_destroy $box
    odb::dbBox_create $pin $layer $x [$die yMin] [expr {$x + $width}] [expr {[$die yMin] + $height}]
  }
}
write_db $env(FLOORPLAN_BAD_DB)
