Runs
====

Each row is one run of the flow from committed files.
Slack is the worst setup slack of any clock at the slow corner and hold the worst hold slack at the fast corner, both in func_50G, from the flow's own timing report.
Before the clock tree, clocks are ideal and slack rests on placement wire estimates.
From the clock tree on, runs of the lane give the sign-off figures, at the slow corner for setup and the fast corner for hold, in every mode.
A dash marks a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Utilization
     - Record
   * - lane-d16-place
     - sar_lane
     - detailed placement
     - +82.2
     - 0
     - -9.1
     - -
     - -
     - 17,371
     - 59.5%
     - :doc:`lane_depth`
   * - lane-d24-place
     - sar_lane
     - detailed placement
     - +39.1
     - 0
     - -9.1
     - -
     - -
     - 22,757
     - 59.6%
     - :doc:`lane_depth`
   * - top-place-1
     - sicuani_sar
     - detailed placement
     - -114.6
     - -2,831
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_place`
   * - top-place-3
     - sicuani_sar
     - detailed placement
     - -2.2
     - -4.5
     - -
     - -
     - -
     - 78,287
     - 15.1%
     - :doc:`top_place`
   * - top-place-4
     - sicuani_sar
     - detailed placement
     - -724.7
     - -
     - -
     - -
     - -
     - 78,787
     - 15.2%
     - :doc:`top_place`
   * - top-place-5
     - sicuani_sar
     - detailed placement
     - -348.0
     - -1,739
     - -
     - -
     - -
     - 78,779
     - 15.2%
     - :doc:`top_place`
   * - top-place-6
     - sicuani_sar
     - detailed placement
     - +1.6
     - 0
     - -
     - -
     - -
     - 78,777
     - 15.2%
     - :doc:`top_place`
   * - lane-route-1
     - sar_lane
     - GDS, whole sign-off run
     - +37.1
     - 0
     - +8.3
     - 0
     - 0
     - 24,741
     - 64.9%
     - :doc:`lane_route`
   * - lane-route-2
     - sar_lane
     - GDS, whole sign-off run
     - +8.7
     - 0
     - +8.0
     - 0
     - 0
     - 24,872
     - 64.2%
     - :doc:`lane_route`
   * - lane-route-3
     - sar_lane
     - GDS, SIGNOFF PASS
     - +10.6
     - 0
     - +8.6
     - 0
     - 0
     - 24,873
     - 64.2%
     - :doc:`lane_route`
   * - top-cts-1
     - sicuani_sar
     - clock tree
     - -110.7
     - -14,943
     - +3.6
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-cts-2
     - sicuani_sar
     - clock tree
     - -126.4
     - -23,713
     - +4.6
     - -
     - -
     - -
     - 41%
     - :doc:`top_route`
   * - top-cts-3
     - sicuani_sar
     - clock tree, global route stopped
     - -134.9
     - -26,008
     - -1.3
     - not converged
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-signoff-1
     - sicuani_sar
     - whole sign-off run on the top of top-cts-3
     - -
     - -
     - -
     - -
     - -
     - 62,269 synthesized
     - -
     - :doc:`top_route`
   * - top-cts-4
     - sicuani_sar
     - clock tree; outside global route
     - -135.6
     - -24,836
     - +0.1
     - 76,754 (outside run)
     - -
     - -
     - 41%
     - :doc:`top_route`
   * - top-cts-5
     - sicuani_sar
     - shift-mode hold
     - -120.6
     - -27,188
     - +2.6
     - -
     - -
     - -
     - 41%
     - :doc:`top_route`
   * - top-route-6
     - sicuani_sar
     - global route stopped
     - -122.8
     - -34,021
     - -0.6
     - 5,141 (outside run)
     - -
     - -
     - 38%
     - :doc:`top_route`
   * - top-route-7
     - sicuani_sar
     - global route stopped
     - -122.8
     - -34,042
     - -0.6
     - not converged
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-8
     - sicuani_sar
     - global route, 20 iterations
     - -122.8
     - -34,049
     - -0.6
     - 177
     - -
     - 65,086 synthesized
     - -
     - :doc:`top_route`
   * - top-route-9
     - sicuani_sar
     - detailed route, one repair pass, final, GDS
     - -427.3 (flat)
     - -198,200 (flat)
     - -69.8 (flat, slow corner)
     - 177
     - 4,968
     - 96,756 top, 295,740 with the lanes
     - -
     - :doc:`top_route`
   * - top-route-10
     - sicuani_sar
     - detailed route repaired, final, GDS
     - -
     - -
     - -
     - 177
     - 81
     - -
     - -
     - :doc:`top_route`
   * - top-route-11
     - sicuani_sar
     - top-route-10's flow from an empty build, final, GDS, whole sign-off run
     - -428.1 (flat)
     - -198,480 (flat)
     - -112.5 (flat, fast corner)
     - 177
     - 94
     - 96,756 top, 295,740 with the lanes
     - -
     - :doc:`top_route`
   * - top-cts-6
     - sicuani_sar
     - clock tree, flat estimate, trial global route
     - -130.4 (flat estimate)
     - -38,783 (flat estimate)
     - +27.3 (flat estimate, slow corner)
     - 160 (trial)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-12
     - sicuani_sar
     - 2.3 to 1 outline, global route stopped without a result (not converging)
     - -115.2 (first global route); -58.6 (flat estimate, clk_core)
     - -40,178 (first global route)
     - -11.7 (first global route); +22.0 (flat estimate, slow corner)
     - 39,828 (first route, no rip-up)
     - -
     - -
     - 41% (cell area 88,656 um2)
     - :doc:`top_route`
   * - top-place-b
     - sicuani_sar
     - clock tree, first global route
     - -98.1 (after the tree); -118.9 (first global route)
     - -25,785 (first global route)
     - +5.9 (after the tree, 13,967 hold buffers)
     - 21,424 (first route, no rip-up)
     - -
     - -
     - 42%
     - :doc:`top_route`
   * - top-grid-c
     - sicuani_sar
     - clock tree, global route stopped
     - -114.4 (first global route)
     - -30,386 (first global route)
     - -36.9 (first global route)
     - 51,867 (first route, no rip-up)
     - -
     - -
     - 41%
     - :doc:`top_route`
   * - top-cts-7
     - sicuani_sar
     - clock tree, flat estimate, first global route
     - -114.3 (first global route); -32.1 (flat estimate, clk_core)
     - -42,865 (first global route)
     - -14.8 (first global route); +10.0 (flat estimate, slow corner)
     - 41,727 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-s
     - sicuani_sar
     - shift hold repair without the scan D pins, first global route
     - -112.6 (first global route)
     - -41,351 (first global route)
     - -18.1 (first global route)
     - 41,532 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-p
     - sicuani_sar
     - no cells in the SRAM pin channels, first global route
     - -414.3 (first global route)
     - -41,874 (first global route)
     - -14.4 (first global route)
     - 121,031 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-bw
     - sicuani_sar
     - writer flops in the pin channels, top-cts-7's tree, first global route
     - -190.6 (first global route); -61.1 (flat estimate, clk_core)
     - -31,806 (first global route)
     - -61.8 (first global route); +12.8 (flat estimate, slow corner)
     - 17,270 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-a
     - sicuani_sar
     - fabric port registers under their pins; stopped in the tree stage's hold repair (RSZ-0060)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-a2
     - sicuani_sar
     - top-trial-a with a larger hold buffer budget, first global route
     - -45.3 (flat estimate, clk_core); -203.0 (flat estimate, path delay)
     - -
     - +12.5 (flat estimate, slow corner)
     - 43,594 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-b
     - sicuani_sar
     - top-trial-a with the far-route registers held at both ends, first global route
     - -
     - -
     - -
     - 37,679 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-13
     - sicuani_sar
     - port registers under their pins, ingress SRAMs on their writers' trees, first global route
     - -118.1 (first global route); -109.5 (flat estimate, clk_core)
     - -26,620 (first global route)
     - -129.5 (first global route); +8.0 (flat estimate, slow corner)
     - 18,110 (first route, no rip-up)
     - -
     - -
     - 41%
     - :doc:`top_route`
   * - top-trial-f
     - sicuani_sar
     - top-route-13 with soft placement blockages at the notch's inner corner, first global route
     - -195.9 (first global route)
     - -81,511 (first global route)
     - -174.1 (first global route)
     - 17,244 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-h
     - sicuani_sar
     - top-trial-f with 5% of M5 to M7 held back in global routing instead of 15%, first global route
     - -
     - -
     - -
     - 8,176 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-14
     - sicuani_sar
     - the corner's blockages and the layer adjustments, through the clock tree, first global route
     - -43.4 (flat estimate, clk_core); -184.7 (flat estimate, clk_tx50)
     - -
     - +9.8 (flat estimate, slow corner)
     - 8,176 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-j
     - sicuani_sar
     - top-route-14 with repeaters on the register tree's long branches, flat estimate
     - -44.0 (flat estimate, clk_core); -106.1 (flat estimate, clk_tx50)
     - -
     - +9.4 (flat estimate, slow corner)
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-15
     - sicuani_sar
     - top-route-14 with repeaters on the register tree's long branches, through the clock tree, first global route
     - -96.3 (first global route); -44.0 (flat estimate, clk_core); -106.1 (flat estimate, clk_tx50)
     - -20,511 (first global route)
     - -177.8 (first global route); +9.4 (flat estimate, slow corner)
     - 8,304 (first route, no rip-up); 1,004 after 40 rip-up iterations
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-16
     - sicuani_sar
     - top-route-15 with the read chain's stages kept and taps beside the blockages; global route without overflow, detailed route (two passes), repair pass stopped
     - -270.0 (global route); -35.9 (flat estimate, clk_core); -107.1 (flat estimate, clk_tx50)
     - -61,311 (global route)
     - -129.6 (global route); +13.3 (flat estimate, slow corner)
     - 4,736 (first route, no rip-up); 0 after 18 rip-up iterations
     - 18,651 router violations
     - -
     - -
     - :doc:`top_route`
   * - top-trial-k
     - sicuani_sar
     - top-route-16's placement, tree with a writer feed buffer for each lane pair, first global route
     - -
     - -
     - -
     - 2,112 (first route, no rip-up)
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-17
     - sicuani_sar
     - top-trial-k's flow built by make; global route without overflow, detailed route and its repair stage (5_3); ECO stage of commit e8cc81d (4,889 new nets left unrouted) and final stage in a separate folder; the whole sign-off run was stopped for memory
     - -144.0 (global route); -110.8 (ECO, ``pcs_tx*``); -114.3 (flat, ``clk_tx50``, unrouted nets unannotated)
     - -40,969 (global route)
     - -129.6 (global route); +10.0 (ECO, fast)
     - 2,112 (first route, no rip-up, top-trial-k); 0 after 9 rip-up iterations
     - 5,877 router violations after the detailed route, 50 after the repair stage, 8 after the ECO's route
     - -
     - -
     - :doc:`top_route`
   * - top-trial-q
     - sicuani_sar
     - top-route-17's tree database, global route with clock layers M6 to M7
     - -171.4 (global route, ``clk_core``); -161.3 (``pcs_tx*``)
     - -46,335 (global route)
     - -127.8 (global route)
     - 0
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-r
     - sicuani_sar
     - top-route-17's tree database, resistance-aware global route
     - -72.1 (global route, ``pcs_tx*``); -16.2 (``clk_core``)
     - -9,141 (global route)
     - -126.5 (global route)
     - 0
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-grid-d
     - sicuani_sar
     - top-route-17's tap database, grid stage with a denser descriptor SRAM grid, own static drop analysis of VDD
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - lane-tx-1
     - sar_lane
     - lane flow with the transmit mux gates on the pins, stronger mux cells and SDFHx4 launch flops; routed, sign-off checks but lock, design, bench, coverage and mutants
     - +21.6 (SS)
     - 0
     - +8.7 (FF)
     - 0
     - 0
     - 24,805
     - 64.2%
     - :doc:`lane_route`
   * - top-trial-t
     - sicuani_sar
     - top-route-17's placement, tree with ``clk_scan`` delay chains, shift hold stage on the lane's scan_shift views
     - -11.8 (placement estimate, ``clk_core``)
     - -
     - +2.8 (scan_shift, fast, placement estimate)
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-18
     - sicuani_sar
     - flow of commit 2d2229f built by make from the lane on; global route without overflow; detailed route (two passes); repair stage stopped in its first pass (14,546 violations at 80%) for top-route-19
     - -23.4 (global route, ``clk_core``); +85.1 (``pcs_tx*``)
     - -273 (global route)
     - -21.5 (global route)
     - 0 after 23 rip-up iterations
     - 18,072 router violations after the detailed route
     - -
     - 41%
     - :doc:`top_route`
   * - top-trial-u
     - sicuani_sar
     - top-route-18's tree, shift hold stage with the lane's scan_shift views written with one clock a pin
     - -
     - -
     - +9.2 (scan_shift, placement estimate; 6,742 buffers, 58 in the SRAM band)
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - lane-route-4
     - sar_lane
     - GDS, whole sign-off run: FAIL on electrical alone (36 slew pins at FF, one net)
     - +24.4
     - 0
     - +7.5
     - 0
     - 0
     - 24,851
     - 64.3%
     - :doc:`lane_route`
   * - lane-slew-1
     - sar_lane
     - lane-route-4's flow with slew repair at a 15% margin; GDS, sign-off's electrical, slack, clocks and routing checks pass
     - +25.5
     - 0
     - +7.1
     - 0
     - 0
     - -
     - -
     - :doc:`lane_route`
   * - top-trial-v
     - sicuani_sar
     - top-route-19's placement, tree with three stages fewer on each receive ``clk_scan`` chain, shift hold stage
     - -
     - -
     - +9.2 (scan_shift, placement estimate; 4,330 buffers)
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-19
     - sicuani_sar
     - flow of commit 85da3a0 (ECO stage of 2170436) built by make; lanes' shift views one clock a pin; global route, detailed route, repair, ECO and final stages and GDS; the ECO route pass did not converge
     - +0.3 (ECO pass, own timing, func_50G at SS); -16.7 at the global route
     - 0 (ECO pass)
     - +10.0 (ECO pass, FF)
     - 0 after 9 rip-up iterations
     - 7,574 router violations after the ECO route pass (114 after the repair stage)
     - 95,794 top, 294,602 in all
     - 41% (global route)
     - :doc:`top_route`
   * - lane-route-5
     - sar_lane
     - flow of commit 0cfbdc4 (slew margin) built by make; GDS, whole sign-off run: SIGNOFF PASS
     - +25.5
     - 0
     - +6.4
     - 0
     - 0
     - 24,852
     - 64.3%
     - :doc:`lane_route`
   * - top-trial-w
     - sicuani_sar
     - top-route-19's placement, SRAM clock buffers built before the branch repeaters; tree stage and placement estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-trial-x
     - sicuani_sar
     - top-route-21's placement, top-trial-w's order and each repeater chain one tree level higher; tree stage and placement estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-20
     - sicuani_sar
     - flow of commit 9518144 built by make; global route, stopped 13 minutes into the detailed route (receive inputs' hold)
     - -15.2 (global route, SS)
     - -106
     - -81.6 (SS, receive inputs)
     - 0 after 11 rip-up iterations
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-21
     - sicuani_sar
     - flow of commit fa83d0d built by make; tree, global route, detailed route, ECO and final stages, GDS; make signoff: SIGNOFF FAIL on slack, electrical, clocks and routing (3 violations), on levels and record, and on four stale pending rows
     - -87.2 (sign-off, SS, 57 endpoints)
     - -1,043
     - -15.7 (sign-off, FF, 2 endpoints)
     - 0 after 9 rip-up iterations
     - 3 router violations; DRC 0 on 441 of 2,201 windows
     - 95,841 top, 294,657 in all
     - 41% (global route)
     - :doc:`top_route`
   * - top-route-22
     - sicuani_sar
     - top-route-21's detailed route through the ECO stage of commit 8a34f8d (two rounds) and the final stage of commit 47e973e, GDS; sign-off run of the top with the lane's run of this session
     - -14.7 (sign-off, SS, 5 endpoints)
     - -36
     - met (sign-off, every corner)
     - 0 after 9 rip-up iterations (top-route-21's)
     - 38 router violations on the notch keep-out strips
     - see the record
     - 41% (global route)
     - :doc:`top_route`
   * - top-trial-y
     - sicuani_sar
     - top-route-21's placement with the band feeds of commit 2d4c639; tree stage, shift hold stage and global route
     - -18.7 (global route, SS)
     - -227
     - -6.8 (global route, SS)
     - 0 after 9 rip-up iterations
     - -
     - -
     - -
     - :doc:`top_route`
   * - top-route-23
     - sicuani_sar
     - flow of commit bf1eff9 built by make from the tree stage with ``SAR_ECO_ROUNDS=1`` (band feeds, one ECO round); sign-off run of the top (``make signoff``)
     - -232.8 (sign-off, SS, 91 endpoints)
     - -4,778
     - -6.3 (sign-off, FF, 4 endpoints)
     - 0 after 9 rip-up iterations
     - 56 router violations (47 on the notch keep-out strips); LVS 2 shorts
     - 96,038 top, 294,854 in all
     - 41% (global route)
     - :doc:`top_route`
   * - top-route-24
     - sicuani_sar
     - top-route-23 continued by ``make sicuani_sar-gds`` (flow of commit bf1eff9, second ECO round); flat timing, own checks and a sign-off run of some checks
     - -69.3 (flat, SS, 11 endpoints)
     - -243
     - met (flat, +2.2 at FF)
     - 0 after 9 rip-up iterations (top-route-23's)
     - 10 router violations, all at the notch keep-out strips; LVS passes
     - see the record
     - 41% (global route)
     - :doc:`top_route`
   * - top-route-25
     - sicuani_sar
     - top-route-24 continued by ``make sicuani_sar-gds`` (flow of commit 6d926c3 with the final stage of 4e0f830: third ECO round and the slew stage); whole sign-off run of the top with the constraints of commit 972e1da, and the own checks
     - +3.9 (sign-off, SS); flat -2.9 (1 endpoint)
     - 0 (sign-off); flat -2.9
     - +8.4 (sign-off, FF); flat +7.1
     - 0 after 9 rip-up iterations (top-route-23's)
     - 0 router violations; DRC 0 on 441 of 2,201 windows; LVS passes
     - 96,290 top, 295,106 in all
     - 41.1% (sign-off)
     - :doc:`top_route`
   * - top-route-26
     - sicuani_sar
     - top-route-25 continued by ``make sicuani_sar-gds`` (flow of commit ca4429d: resize stage); own checks, ``make handoff`` and the release run of the top (commit 843470b): SIGNOFF PASS
     - +3.9 (sign-off, SS); flat +0.6
     - 0
     - +8.4 (sign-off, FF); flat +7.1
     - 0 after 9 rip-up iterations (top-route-23's)
     - 0 router violations; DRC 0 on 441 of 2,201 windows; LVS passes
     - 96,290 top, 295,106 in all
     - 41.1% (sign-off of top-route-25)
     - :doc:`top_route`
   * - top-route-27
     - sicuani_sar
     - ``make signoff`` from an empty build on a clean clone of commit 5faaa7f; stopped by the session's end in the second ECO round's route pass (first round routed to 45 router violations)
     - -20.5 (global route, SS)
     - -295.7
     - -6.7 (global route)
     - 0 after 9 rip-up iterations
     - 45 router violations after the first ECO round
     - -
     - -
     - :doc:`top_route`
   * - top-floorplan-1
     - sicuani_sar
     - flow of commit 07a5495 to the power grid stage, by hand, on an abstract of the placed lane and without the lane's Liberty; hand-off LEF and its read-back check tried on that database, and the top's floorplan check
     - -
     - -
     - -
     - -
     - -
     - 66,180 instances at the floorplan
     - 38.8% (floorplan, macros included)
     - :doc:`top_floorplan`
   * - top-route-28
     - sicuani_sar
     - ``make sicuani_sar-route`` at commit 7d941a4 (top-route-27's RTL) from an empty build; detailed route stopped 77 minutes in, in its first repair iteration, to free memory for lane-route-6
     - -25.5 (global route, SS)
     - -340.0
     - -6.3 (global route)
     - 0 after 9 rip-up iterations
     - 31,086 router violations after the first pass
     - -
     - -
     - :doc:`top_route`
   * - lane-route-6
     - sar_lane
     - flow of commit 3c8d21b (RTL mends, core fixed at its size at RTL freeze) built by make; GDS, views, whole sign-off run: crossings fails (a scan chain ends on an event synchronizer's source count)
     - +8.5
     - 0
     - +2.1
     - 0
     - 0 router violations
     - 3,412.4 um2 at the floorplan
     - 59.2% (floorplan)
     - :doc:`lane_route`
   * - top-route-29
     - sicuani_sar
     - ``make sicuani_sar-route`` at commit 3c8d21b on lane-route-6 from an empty build; global route without overflow; stopped by the session's end in detailed routing
     - -16.7 (global route, SS)
     - -155.8
     - -16.5 (global route)
     - 0 after 9 rip-up iterations
     - -
     - 79,094 placed cells and 14,951 taps
     - 15.4% of the row area in cells (placement report)
     - :doc:`top_route`
   * - lane-route-7
     - sar_lane
     - flow of commit 70f5482 (no scan chain ends on an event synchronizer's source count) built by make from an empty build; GDS, views, whole sign-off run with ``--record``: SIGNOFF PASS
     - +7.6
     - 0
     - +4.8
     - 0
     - 0 router violations, DRC 0 on 36 of 64 windows
     - 3,755.2 um2 routed
     - 65.6% (routed)
     - :doc:`lane_route`
   * - top-route-30
     - sicuani_sar
     - ``make sicuani_sar-route`` at commit 70f5482 on lane-route-7 from an empty build, then the first ECO pass only; ``make sicuani_sar-correlation`` on the routed database: the placement estimate gives +5.3 ps, extraction -161.6 ps, the loss on AO21x1 drivers of long nets in the ingress far route and port 0
     - -161.6 (extracted, detailed route)
     - -7,419.4
     - -20.0 (extracted, FF)
     - 0 after 10 rip-up iterations
     - 18 router violations after the detailed route
     - 79,094 placed cells and 14,951 taps
     - 15.4% of the row area in cells (placement report)
     - :doc:`top_route`
   * - top-route-31
     - sicuani_sar
     - ``make sicuani_sar-route`` at commit 24fc236 on lane-route-7, the top from an empty build: repair before routing with 40% slew and capacitance margins, each receive test mux under its lane's pin, the lanes' scan_en from the south-west corner
     - -10.2 (global route)
     - -70.5
     - -8.9 (global route)
     - 0
     - 33,225 after the first detailed route pass; the route did not end in the record
     - 80,564 placed cells and 14,951 taps
     - 15.8% of the row area in cells (placement report)
     - :doc:`top_route`
   * - top-route-32
     - sicuani_sar
     - ``make sicuani_sar-route`` at commit 4a92372 on the rebuilt lane-route-7, from an empty build (top-route-31's files); ``make sicuani_sar-correlation`` on the routed database; ECO round 1 stopped in its scan_shift pass when the tree stage's SRAM clock fault was found
     - -111.5 (extracted, detailed route)
     - -6,202.4
     - -45.2 (extracted, FF, ECO pass)
     - 0
     - 891 router violations after the detailed route, 667 of them in lane 5's SRAM channel
     - 80,564 placed cells and 14,951 taps
     - 15.8% of the row area in cells (placement report)
     - :doc:`top_route`
   * - top-route-33
     - sicuani_sar
     - ``make sicuani_sar-route`` at commit caf2242 on lane-route-7 (each ingress SRAM on its writer's tree); ``make sicuani_sar-correlation`` on the routed database; no ECO round
     - -93.8 (extracted, detailed route)
     - -6,400.5
     - +13.1 (extracted, SS)
     - 0
     - 301 router violations after the detailed route, about 260 in lane 2's SRAM channel
     - 80,564 placed cells and 14,951 taps
     - 15.8% of the row area in cells (placement report)
     - :doc:`top_route`
   * - lane-route-8
     - sar_lane
     - lane-route-7's files (commit fb60f8e) built again by make from an empty build; another detailed route (8,519 violations after the first iteration against 8,417); GDS, views, whole sign-off run with ``--record``: SIGNOFF PASS
     - +7.7
     - 0
     - +1.3
     - 0
     - 0 router violations, DRC 0 on 36 of 64 windows
     - 3,755.2 um2 routed
     - not measured
     - :doc:`lane_route`
   * - top-route-34
     - sicuani_sar
     - ``make sicuani_sar-route`` and ``make sicuani_sar-gds`` at commit fb60f8e on lane-route-8, from an empty build (setup and slew repaired before routing at 1.15 times the signal wire capacitance); ``make sicuani_sar-correlation``; ECO round 1 with its route; the slew stage with ``SAR_ECO_ROUNDS=1`` stopped in its route pass
     - -34.3 (extracted, after ECO round 1; -116.0 after the detailed route)
     - -166.0
     - -9.2 (extracted, FF, after ECO round 1)
     - 0
     - 66 router violations after ECO round 1 (434 after the detailed route), in lane 2's and lane 4's SRAM channels and along the notch's west edge
     - not counted
     - not measured
     - :doc:`top_route`
