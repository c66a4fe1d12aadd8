Lane clock tree, routing and first sign-off
===========================================

The lane was taken from its placed database through the project's clock tree, routing and fill stages (``make sar_lane-gds sar_lane-views``) and then through the whole sign-off command (``signoff run signoff/sar_lane.toml``).
The tree is built by TritonCTS from the ``clk_core`` and ``clk_rx`` pins and from the transmit mux's OR gate, against M5's wire resistance, and the ``pcs_tx`` launch flops are then moved onto short branches straight off the mux.
Global routing had no overflow on any layer and detailed routing ended with no violation.

Run lane-route-1
----------------

The first whole run passed bench, design, sdc, exceptions, constrained, size, mutants, coverage (100% of lines and branches), equivalence, gate-level simulation, routing, DRC, LVS, power and IR drop.
Four checks failed:

.. code-block:: text

   OPEN  slack   fail hold/scan_shift/SS: -0.11062 ns (at least 0), scan_in[15] to u_tx.pcs_tx_block[13]$_SDFF_PP1_/SI; 18 of 9566 endpoints miss
   OPEN  clocks  fail slew/func_50G/TT: 68.219 ps (at most 60), u_tx.pcs_tx_block[29]$_SDFF_PP0_/CLK; 49 of 4796 pins over
   OPEN  electrical  fail port_buffers: 312 ports meet logic with no buffer or pad between
   OPEN  crossings  fail unlisted/func_50G: 3217 crossings with no [[crossing]] entry

The causes were these.
The flow repaired hold only against the functional constraints, in which every chain input is timed against ``clk_core``, while in ``scan_shift`` every clock pin carries ``clk_scan``.
All 67 launch flops hung on one BUFx12 branch.
The lane had no buffer at its ports, and the configuration listed no crossing.

The fixes that followed are a shift-mode hold repair stage (``4_2_scan_hold``) between the tree and global routing, launch branches of at most 16 flops on BUFx8 buffers, a buffer at every port (``buffer_ports``, plus ``scan_en`` and ``test_mode``, which it skips because of their case analysis), and crossing entries for the FIFO pointers and words, the resets, the transmit clock mux and the chain outputs.

Run lane-route-2
----------------

The second run passed slack, clocks and electrical, and everything that had passed before, except gate-level simulation.
The port buffers cost the ``clk_core`` paths from ``egr_valid`` and the fill loop about 28 ps of setup slack.

.. code-block:: text

   FAIL  gatesim  fail final/test=workload: fails from seed1: BENCH FAIL pcs_tx4_block sync header 00, after: 55.340 ns

Every run fails on the final netlist from random start 1, in lane 4 only, at 55.3 ns, while seeds 2 and 3, the all-ones start and the synthesized netlist pass.
The crossings check still failed on the order of its entries (the first entry that matches takes a crossing), and the entries were reordered after the run.
Neither check was run again on this layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-1
     - lane-route-2
   * - Setup slack, every functional mode, SS
     - +37.1 ps
     - +8.7 ps
   * - Hold slack, every functional mode, FF
     - +8.3 ps
     - +8.0 ps
   * - Hold slack, scan_shift, SS and FF
     - -110.6 ps, -56.0 ps
     - +27.9 ps, +8.0 ps
   * - Clock slew, TT
     - 68.2 ps
     - 31.2 ps
   * - Clock latency and skew (sign-off's figures)
     - 261 ps, 159 ps
     - 262 ps, 162 ps
   * - Placed cells (no fill or taps)
     - 24,741
     - 24,872
   * - Utilization, cells and taps over the core
     - 64.9%
     - 64.2%
   * - Power, workload
     - 11.45 mW
     - 11.51 mW
   * - Static IR drop
     - 0.24% (1.7 mV)
     - 0.24% (1.7 mV)
   * - Router and DRC violations
     - 0 and 0
     - 0 and 0
   * - Mutants caught
     - 93.3% of all, 85% of control
     - 93.3% of all, 85% of control

The utilization rose from 58% at the floorplan to about 64% with the clock tree (about 600 buffers) and about 1,200 hold buffers, against the 58% of the floorplan target.
Both runs used the slow corner's 5% derate and extracted parasitics, and one set of RC rules serves every corner.

Run lane-route-3
----------------

The gate-level failure of lane-route-2 was traced with probes in the flattened netlist.
Lane 4 powered up with all four transmit mux flops clear and ``pcs_tx_valid`` set, and the mux gated its arming with ``rst_tx_n``, so neither side could arm in reset, the mux output stayed low for the whole reset and the transmit logic saw no edge until 2.5 ns after the release.
The synthesized netlist failed the same way when given that state, and a reset inside a rate-switch handover stopped the clock too, so the fault was in the RTL and not in the flow.
The mux now takes no reset (the RTL freeze commit), the testbench gained ``tx_reset_switch`` (144 resets across the handover) and a power-on check, and the lane was built again from synthesis.

The whole run gives SIGNOFF PASS, with 27 checks passed and frozen, macros, antenna, rebuilt, levels and faults not applicable.

.. code-block:: text

   SIGNOFF PASS sar_lane: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure, lane-route-3
     - SS
     - TT
     - FF
   * - Setup slack, func_50G and func_25G
     - +10.6 ps
     - +108.0 ps
     - +156.3 ps
   * - Hold slack, func_50G and func_25G
     - +29.7 ps
     - +15.6 ps
     - +8.6 ps
   * - Setup and hold slack, scan_shift
     - +968.6 ps, +29.7 ps
     - +978.2 ps, +15.6 ps
     - +982.7 ps, +8.6 ps

TNS is 0 in every mode and corner.
Sign-off reads 303 ps of clock latency and 209 ps of clock skew over all clocks and modes, 80 ps of port skew and 29.5 ps of clock slew at TT.
Power is 11.52 mW for the workload, the static IR drop 0.23% (1.6 mV), and there are 24,873 placed cells at 64.2% utilization with no DRC or router violation.
The gate-level runs from random starts were repeated once more after the power-on check of the testbench was corrected (it had allowed the mux two ``clk_tx50`` periods to start, where the worst power-up state needs two ``clk_tx25`` and three ``clk_tx50`` periods), and all passed.

Lane trial lane-tx-1: the transmit output path
----------------------------------------------

At the top, ``pcs_tx*`` must be valid 45% of the line period before the next edge of the PLL clock at the top's pin, which leaves 665.6 ps at 50G for the top's trunk, the lane's mux and tree, clock to output and the wire to the pin.
lane-route-3 spent 453.2 ps of it inside the lane, from its ``clk_tx50`` pin to ``pcs_tx_block[44]`` at SS:

.. code-block:: text

   clk_tx50 (in)                          10.6
   clkbuf_0_clk_tx50 (BUFx12)             38.8
   clkbuf_1_0__f_clk_tx50 (BUFx12)        62.0
   u_tx_clock_mux.u_gate_tx50 (AND2x2)   110.5
   u_tx_clock_mux.u_clock_or (OR2x2)     194.2   6 loads, 89 ps slew
   tx_launch_clock_buffer_3 (BUFx8)      251.6
   launch flop CLK                       257.0
   SDFHx1 QN                             357.7
   INVx1                                 409.5
   output BUFx2                          452.6

The tree builder had put two buffers of the pin's tree ahead of each AND gate, and the mux's x2 gates drove the wire from the north pins down to the launch branches.
lane-tx-1 is the lane flow with three changes in the tree stage: each AND gate is moved onto its pin's net after the tree is built and the buffers left without a load are removed, the same on both sides; the mux's gates become AND2x6 and OR2x6, and the launch branches BUFx12; and the launch flops become SDFHx4.
The lane's constraints now add the top's 300 ps share to the ``pcs_tx`` output delay (lane-tx-1 itself was run with 250 ps).

.. list-table::
   :header-rows: 1

   * - Lane pin to ``pcs_tx`` port, SS
     - lane-route-3
     - lane-tx-1
   * - func_50G, ``pcs_tx_block[44]``
     - 453.2 ps
     - 265.3 ps
   * - func_50G, worst port
     - 453.2 ps
     - 269.7 ps (``[50]``)
   * - func_25G, worst port
     - 453.8 ps
     - 272.9 ps
   * - transmit tree to the launch flops, func_50G
     - 245 to 286 ps, skew 40.8 ps
     - 126 to 166 ps, skew 40.7 ps

Sign-off on lane-tx-1 (``--only``, every check but lock, design, bench, coverage and mutants) passed: setup +21.6 ps at SS (lane-route-3: +10.6 ps), hold +8.7 ps at FF, ``pcs_tx`` output setup +146.0 ps against the 826 ps budget of that run, clocks, electrical, routing, DRC, LVS, IR 0.243% and power 11.53 mW; 24,805 cells at 64.2%.
In scan_shift the worst output hold is now +20.4 ps on ``pcs_tx_block[0]`` (+37.8 ps before).
The mux flops now clock 80 to 100 ps after the AND gates; the gating checks are off by case analysis in every mode, and the rate switch simulation has not been run on this netlist.
The lane becomes the flow's lane in the next top run.

Run lane-route-4: the lane of top-route-18 and top-route-19
-----------------------------------------------------------

lane-route-4 is the lane that make built for top-route-18 (flow of commit 2d2229f: lane-tx-1's flow with the top's 300 ps transmit share in the lane's constraints) and built again, to the same database, for top-route-19 (commit 85da3a0, whose only lane change is the scan_shift views' clocks).
Its whole sign-off run (``signoff run signoff/sar_lane.toml``, 39 minutes, 4 jobs) ends **SIGNOFF FAIL** on one check, electrical; the other 27 checks pass.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-4
     - lane-route-3
   * - setup, worst mode, SS
     - +24.4 ps
     - +10.6 ps
   * - hold, worst mode and corner
     - +5.7 ps (scan_shift, FF); +7.5 ps in func_50G at FF
     - +8.6 ps
   * - slew over 0.32 ns
     - 27 pins at SS, 29 at TT, 36 at FF in every mode, worst 0.3305, 0.3322 and 0.3491 ns at ``_32958_/C``
     - none
   * - static IR drop
     - 0.261% (1.83 mV)
     - 0.23%
   * - power, workload
     - 11.56 mW
     - 11.5 mW
   * - placed cells, utilization
     - 24,851, 64.3%
     - 24,873, 64.2%
   * - router violations, DRC
     - 0; 0 on the 36 of 64 windows that the deck ran
     - 0

Every pin over the slew limit is a load of one net, ``net2146``, which a BUFx10 left by placement repair (``place2146``) drives into 81 loads.
The lane's last slew repair runs on global route parasitics, and the lane-tx-1 trial (250 ps share) passed the same check.
The flow's lane global route stage now repairs slew with a 15% margin; the lane-slew-1 trial below runs that flow.

Lane trial lane-slew-1: slew repair with a margin
-------------------------------------------------

lane-slew-1 is lane-route-4's flow with ``repair_design -slew_margin 15`` in the lane's global route stage, built by make from synthesis in a scratch folder.
``signoff run signoff/sar_lane.toml --only electrical,slack,clocks,routing`` on it: electrical 19 of 19 (lane-route-4: 10 of 19), slack 54 of 54 with setup +25.5 ps at SS and hold +6.4 ps (scan_shift, FF), clocks 27 of 27, routing 6 of 6 with 0 router violations.
The other checks were not run on it.
The flow change is committed after top-route-19's sign-off run, which uses lane-route-4, so the next top run builds on this lane.

Run lane-route-5: the lane with slew repair at a margin
-------------------------------------------------------

lane-route-5 is the lane that make built on 2026-12-26 from commit 0cfbdc4, which carries the slew margin of commit 772b2dd (lane-slew-1's flow), from the lane's global route stage on; the earlier lane stages were unchanged and kept. The lane's flow files are unchanged through commit fa83d0d, so top-route-20 and top-route-21 carry this lane.
The whole sign-off run, ``signoff run signoff/sar_lane.toml -j 4`` (35.6 minutes), gave **SIGNOFF PASS**: 28 checks passed, and frozen, macros, antenna, rebuilt, levels and faults do not apply. Its output is in ``runs/excerpts/lane_route_5_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-5
     - lane-route-4
   * - setup, worst mode, SS
     - +25.5 ps (``egr_data[221]`` to ``u_fill.held[0][263]``)
     - +24.4 ps
   * - hold, worst mode and corner
     - +6.4 ps
     - +5.7 ps
   * - slew over 0.32 ns
     - none (worst 0.235 ns at FF)
     - 27 to 36 pins
   * - static IR drop
     - 0.261% (1.83 mV) on VDD, 0.230% on VSS
     - 0.261%
   * - power, workload
     - 11.56 mW
     - 11.56 mW
   * - wire length, router violations
     - 111,164 um, 0
     - 0
   * - DRC
     - 0 on the 36 of 64 windows that the deck ran
     - 0 on 36 of 64

The mutant run kept the survivors of lane-route-4 (``sar_lane_fill.sv`` line 111, ``sar_sync.sv`` line 11 twice, ``sar_lane_fill.sv`` line 164, ``sar_lane.sv`` line 181) and passed with them, as the specification's mutant targets allow.

Run lane-route-6: the lane with the mended RTL
----------------------------------------------

lane-route-6 is the lane that make built at commit 3c8d21b, with the lane's three RTL mends (receive FIFO read at most every other cycle, event counts crossing as Gray counts, 0x66 as a start block) and the core fixed at its size at RTL freeze. Synthesis gave 3,252.1 um2 of cells (lane-route-5: 3,160.7 um2), which at 58% would have made a core of 75.168 by 78.300 um and a die of 77.328 by 80.460 um (6,222 um2, over the 6,100 um2 goal, and 6.5 um more across the top's row of lanes). With the fixed core of 74.358 by 77.490 um the floorplan stage reads 3,412.4 um2 with scan flops, 59.2% of the core, and the die is 76.518 by 79.650 um as before.

Its first detailed route was stopped by the kernel for memory beside top-route-28's detailed route and a CI run. The stage ran again alone: 8,536, 1,041, 641, 6, 6 and 0 violations (lane-route-5: 7,291 to 0 in seven iterations). The tree and hold stages inserted 92 buffers on one net and 822 functional, 124 shift and 18 late hold buffers (lane-route-5's flow at this session's start: 91, 809, 159 and 11).

``signoff run signoff/sar_lane.toml --record -j 4`` on it, with a CI run and the top's stages beside it:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-6
     - lane-route-5
   * - setup, worst mode, SS
     - +8.5 ps (func_50G and func_25G)
     - +25.5 ps
   * - hold, worst mode and corner
     - +2.1 ps (scan_shift, FF); +4.0 ps in func_50G and func_25G at FF
     - +6.4 ps
   * - slack, electrical, corners, parasitics, placement, size, structure, grid, lvs, equiv, rtl
     - pass (slack 54 of 54, electrical 19 of 19)
     - pass
   * - crossings
     - **fails**, 9 of 10: ``u_overflow_sync.gray[6] reaches scan_out[0], which is no flip-flop``
     - pass
   * - power, routing
     - pass (routing 6 of 6, 0 router violations)
     - pass
   * - bench, gatesim, mutants, coverage, drc, ir, clocks, record, goals
     - not ended at 21:05 UTC, after 69 minutes; the session's end stops the run, so these have no verdict on lane-route-6
     - pass

The crossings miss comes from the scan stitch: chain 0 (``clk_rx``, 215 flops) ends on ``u_overflow_sync.gray[6]``, the source count of the receive overflow synchronizer, which the crossing entry names as its origin, so the check sees the count reach an output. The stitch keeps only a synchronizer's first stage (``SCAN_SYNC_FIRST = *.stage1*``) off the chain ends, and the old toggle flop happened not to end a chain. The fix is to add ``*_sync.gray*`` to that setting, and to let the stitch and the floorplan check take it as a list of patterns. With the check so changed, it fails on lane-route-6's stitched database (``MISS chain 0 ends on the synchronizer flop u_overflow_sync.gray\[6\]$_SDFFE_PN0P_``). The stitch change was not run before the session's end, so it is not committed, and the row ``sar_lane:crossings`` in ``signoff/pending`` stands for it.

Run lane-route-7: the scan stitch that keeps event synchronizers' source counts off chain ends
-----------------------------------------------------------------------------------------------

lane-route-7 is the lane that make built from an empty build folder with the files of commit 70f5482, in which ``SCAN_SYNC_FIRST`` holds ``*.stage1*`` and ``*_sync.gray*`` and both the scan stitch and the floorplan check take each pattern. The RTL is lane-route-6's. Chain 0 (``clk_rx``, 215 flops) now runs from ``u_overflow_sync.gray[4]`` to ``u_rx.count[1]``; no chain ends on a flop that either pattern names (``make sar_lane-check-floorplan``: pass; its two bad-input cases fail as they should). The stitch order changes every later stage, so the figures are this run's own. Detailed routing: 8,417, 938, 590, 2 and 0 violations.

``signoff run signoff/sar_lane.toml --record -j 4`` (102 minutes, beside the top's placement, tree, global and detailed route and a CI run) gave **SIGNOFF PASS**: 27 checks passed; frozen, macros, antenna, rebuilt, levels and faults do not apply, and record wrote its 15 figures to ``runs/signoff.csv``. Its output is in ``runs/excerpts/lane_route_7_signoff.txt``.

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-7
     - lane-route-6
   * - crossings
     - pass, 10 of 10
     - fails, 9 of 10
   * - setup, worst mode, SS
     - +7.6 ps (func_50G and func_25G)
     - +8.5 ps
   * - hold, worst mode and corner
     - +4.8 ps (scan_shift, FF); +8.9 ps in func_50G and func_25G at FF
     - +2.1 ps; +4.0 ps
   * - static IR drop
     - 0.252% (1.76 mV)
     - not reached
   * - power, workload
     - 11.83 mW
     - not reached
   * - cells placed, cell area, utilization
     - 25,329, 3,755.2 um2, 65.6% of the core
     - 
   * - wire length, router violations
     - 115,035 um, 0
     - 0
   * - DRC
     - 0 on the 36 of 64 windows that the deck ran
     - not reached
   * - mutants, coverage
     - 100% and 100% of control; lines 100%, branches 100%
     - not reached

The row ``sar_lane:crossings`` is gone from ``signoff/pending``.

Rebuild of lane-route-7 on 2026-12-28
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The build folder did not survive to the session of 2026-12-28, so make built the lane again from an empty folder with the files of commit 4a92372, whose lane RTL, flow and constraints are those of commit 70f5482. The detailed route gave the same violation counts (8,417, 938, 590, 2 and 0). ``signoff run signoff/sar_lane.toml --record -j 4`` (beside the top's placement, tree, global and detailed route) gave **SIGNOFF PASS**, 27 checks passed with the same N/A list, and its record left all 15 figures in ``runs/signoff.csv`` unchanged (setup +7.6 ps, hold +4.8 ps, 115,035 um, 11.827 mW). The figures above therefore stand for the rebuilt lane, and the top of that session (top-route-32) stands on it.

Run lane-route-8: lane-route-7's files built again on 2026-12-29
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The build folder did not survive to the session of 2026-12-29, so make built the lane again from an empty folder at commit fb60f8e, whose lane RTL, flow and constraints are those of commit 70f5482 (``make sar_lane-abstract sar_lane-views sar_lane-gds``, beside the top's synthesis). This time the layout is not lane-route-7's: the detailed route gave 8,519, 1,021, 612, 18, 1, 1 and 0 violations (15.4 minutes on 8 threads, peak 9.9 GB) against lane-route-7's 8,417, 938, 590, 2 and 0, so some stage before it gave another result from the same files and the same tool versions (OpenROAD 26Q2, Yosys 0.69). Which stage first differs was not found, since lane-route-7's build folder is gone; the synthesized cell count (24,918) is the same. It is therefore named as a run of its own, and the top built in the same session (top-route-34) stands on it.

``signoff run signoff/sar_lane.toml --record -j 4`` (60 minutes, beside the top's placement, tree, global and detailed route) gave **SIGNOFF PASS**: 27 checks passed, with the same N/A list as lane-route-7 (``runs/excerpts/lane_route_8_signoff.txt``). Its record renewed the lane's figures in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - lane-route-8
     - lane-route-7
   * - setup, worst mode, SS
     - +7.7 ps (func_50G and func_25G, ``egr_data[173]`` to ``u_fill.held[0][262]``)
     - +7.6 ps
   * - hold, worst mode and corner
     - +1.3 ps (scan_shift, FF); +3.1 ps in func_50G and func_25G at FF, each from ``egr_data[113]`` to ``u_fill.held[0][387]``
     - +4.8 ps; +8.9 ps
   * - cell area, wire length, router violations
     - 3,755.2 um2, 115,103 um, 0
     - 3,755.2 um2, 115,035 um, 0
   * - power, workload
     - 11.83 mW
     - 11.83 mW
   * - DRC
     - 0 (14,737 markers in the 11 rules that the command does not judge)
     - 0 (14,660 such markers)

The worst hold path starts at an input port and is timed against the input delay of the lane's constraints. The sign-off command's help (closing, ASAP7 at 20,000 cells and more) reports hold inside a block 4 to 6 ps worse under flat timing than alone; this lane keeps 1.3 to 3.1 ps at FF, so the top's ``make flat-timing`` on this lane decides whether that margin is enough. It had not run when this was written.
