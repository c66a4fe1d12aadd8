# a copy of the top's floorplan without one of its ports
read_db $env(FLOORPLAN_DB)
set bterm [[ord::get_db_block] findBTerm $env(FLOORPLAN_PIN)]
if {$bterm eq "NULL"} {
  puts "no port $env(FLOORPLAN_PIN)"
  exit 1
}
odb::dbBTerm_destroy $bterm
write_db $env(FLOORPLAN_BAD_DB)
