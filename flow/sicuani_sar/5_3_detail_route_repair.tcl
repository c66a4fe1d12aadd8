source [file join [file dirname [info script]] setup.tcl]
read_db $build/5_2_detail_route.odb
read_guides $build/5_1_global_route.guide

# The router keeps the first stage's wires and repairs the violations that they still have.
# The first stage stops after one repair pass with 4,968 of them (top-route-9), and a second
# run of the router on its wires left 81 after four more passes (top-route-10).
set_thread_count $::env(SAR_ROUTE_THREADS)
set_routing_layers -signal M2-M7
detailed_route -output_drc $build/reports/5_3_route_drc.rpt -droute_end_iter 4 -verbose 1

write_db $build/5_3_detail_route_repair.odb
