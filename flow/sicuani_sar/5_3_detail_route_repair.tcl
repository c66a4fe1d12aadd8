source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_2_detail_route.odb

# The detailed route stage now runs the router's repair iterations itself. A second run of the
# router on its wires spent its first three iterations rerouting what it read, each ending with
# the count it began with (top-route-19: 6,606 violations three times, 41 minutes), so this stage
# no longer routes: it writes the routed database under the name that the ECO stage reads.
write_db $build/5_3_detail_route_repair.odb
