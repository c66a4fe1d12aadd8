source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_1_global_route.odb
read_guides $build/5_1_global_route.guide

# fill before the router, which then keeps its wires clear of the decap cells' metal
# fill in each threshold voltage for its own implant
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

set_thread_count $::env(SAR_ROUTE_THREADS)
set_routing_layers -signal M2-M7
# The first pass over the top left 33,420 violations after 29 minutes and each repair pass takes
# about 40 (top-route-8), so the router used to stop after one repair pass and leave the rest to a
# second run in the repair stage. That second run's first three iterations only rerouted what it
# read and each ended where they began (top-route-19: 6,606 violations three times, 41 minutes),
# before its last two took it to 403 and 114. The router therefore runs its repair iterations here,
# in one session.
detailed_route -output_drc $build/reports/5_2_route_drc.rpt -droute_end_iter 4 -verbose 1

write_db $build/5_2_detail_route.odb
