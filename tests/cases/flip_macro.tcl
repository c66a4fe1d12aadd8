# a copy of the top's floorplan with one macro turned to R0 in its place
read_db $env(FLOORPLAN_DB)
set block [ord::get_db_block]
set flipped 0
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq $env(FLOORPLAN_MACRO)} {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation [$box xMin] [$box yMin]
    incr flipped
  }
}
if {$flipped != 1} {
  puts "no macro $env(FLOORPLAN_MACRO)"
  exit 1
}
write_db $env(FLOORPLAN_BAD_DB)
