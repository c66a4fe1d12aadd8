# sicuani-sar

sicuani-sar is the client segmentation and reassembly block of a packet-optical switch chip, in ASAP7 at 1.0 GHz.
It carries eight 25/50GbE clients as 64b/66b block streams between the PCS on its south edge and two switch fabric ports on its north edge.
Ingress packs each client's blocks into 16-block cells with a 64-bit header, and egress puts them back in order, replaces lost cells with error blocks and plays each client out at the local transmit rate.
The block is eight hardened lane partitions (`sar_lane`, `u_lane0` to `u_lane7`) under the top (`sicuani_sar`), which holds the 18 SRAMs.

![Routed top (run top-route-26, drawn by flow/common/image.py from its GDS): metal layers of sicuani_sar, 707.24 x 306.72 um, with the eight lanes along the south edge, the SRAM band above them and the notch in the north-east quarter](runs/images/sicuani_sar_routed_top_route_26.png)

The design at this commit is not signed off.
The RTL at this commit holds seven mends that no signed-off layout of the whole design holds:

1. the lane's fill loop takes a 0x66 block as a packet start, so it edits nothing inside such a packet (commit 5b11add);
2. the egress pending descriptor writes are granted from a queue in the order their cells completed, so no cell that keeps the fabric's spacing rule is dropped (commit 7e0c598);
3. an AHB transfer whose address phase is taken while the control side is in reset is carried out in the first cycle after it (commit 94a3139);
4. a PLAY_START above 64 acts as 64, so the lane does not lock (commit 1f77de6);
5. after a `clk_core` stop the receive FIFO is read at most every other cycle, so no held ingress word is lost, and the lane's event counts cross into `clk_core` as Gray counts, so none cancel (commits 61d0adc and 4458e31);
6. register writes made while `clk_core` is stopped reach the copies whatever their number (commit 566c929);
7. each lane's ingress descriptor is taken when its cell completes, so no cell is sent with an older cell's header (commit ed63977).

Each has its testbench case at this commit.
Mends 1 and 5 are in the lane, which is signed off: lane-route-7 (commit 70f5482, whose lane RTL, constraints, flow and bench are this commit's) was routed with 0 router violations and gave SIGNOFF PASS with `--record` (`runs/excerpts/lane_route_7_signoff.txt`; `runs/lane_route.rst`, "Run lane-route-7"): setup +7.6 ps at SS, hold +4.8 ps at FF, crossings 10 of 10. The same files built again from an empty folder gave another layout of the lane, lane-route-8, which also gave SIGNOFF PASS with `--record` (setup +7.7 ps at SS, hold +1.3 ps at FF; `runs/excerpts/lane_route_8_signoff.txt`; `runs/lane_route.rst`, "Run lane-route-8"), and `runs/signoff.csv` holds its figures.
The other five are in the top's RTL, and no top with them has been laid out to the end.
Nor has any routed top run the hand-off LEF writer that leaves the notch free with its check that every pin can be reached (commit bc973d2; it has run only on the top's power grid stage, `runs/top_floorplan.rst`), or the top's crossings check without the func_25G entry from the lanes' `pcs_tx` outputs to `pcs_tx*` (commit b3c3922).

The last layout of the top that was finished and signed off is top-route-26, built from commit ca4429d, with its release run at commit 843470b, on lane-route-5. Its RTL has none of the seven mends, so the top's figures in the table below are that layout's and not this design's.
Where the top at this commit stands is in the run records (`runs/top_route.rst`, "Run top-route-34"): top-route-34 (commit fb60f8e, on lane-route-8) was routed and repaired by one ECO round, after which 66 router violations were left, in lane 2's and lane 4's ingress SRAM channels and along the notch's west edge, and extraction gave setup -34.3 ps at SS and hold -9.2 ps at FF in func_50G. Its slew stage's route pass was stopped, so it has no final database, GDS, hand-off view, netlist check or sign-off run, and no top with this RTL has one.
A build of the top from nothing took 4 hours 40 minutes on this machine to the end of its first ECO round (top-route-34: about 30 minutes for the lane and synthesis, 17 minutes to the shift hold stage, 17 minutes of global route, 77 minutes of detailed route, and 129 minutes for the round, whose route pass ran twice after a DRT-1231 stop), and each further round or slew route costs about another hour; with the top's sign-off run after it (top-route-26's release run took 109 minutes), that is longer than a working session, and the build folder does not always survive from one session to the next.
The lane keeps the core fixed at RTL freeze (74.358 by 77.490 um), so the top's floorplan is unchanged; at 58% the new lane would have been 77.33 by 80.46 um, over the lane's die goal of 6,100 um2, and the row of lanes 6.5 um wider.
`make handoff` last ran on top-route-26, so its views are of older RTL, its SDC files for func_50G and func_25G still carry the false path removed by commit 972e1da, and its LEF obstructs the notch on every layer.
The DRC deck of the sign-off command runs on a drawn fifth of the top's windows (441 of 2,201), so DRC has not covered the whole die.
CI holds the top's macro orientations and its pin edges, spans and counts to the floorplan, on the top's pin stage built on the placed lane's abstract, but no script in CI holds the top's utilization, keep-outs, scan chains or routing layers, because CI does not place the top.
Mutants at commit 5c8bac1 (`make ci` on a clean clone): the lane's bench catches 100% of its draw in both groups, the top's 28 of 30 and 17 of 20 in control, against the specification's 26 and 14. The top's five survivors change nothing at its ports (specification, Verification, survivors table): two make the register copy request flip in every `clk_ctl` cycle, which leaves the copies' values and times as they were, and the others are the ingress descriptor write arbiter's restart, lane 4's ingress output register loaded outside a receive FIFO read (seen only at the lane's own ports) and lane 1's receive-side core reset synchronizer's first stage held at 1.
With `ahb_hready` tied straight to `ahb_hreadyout`, the AHB slave's address-phase flags are never loaded in reset, since they now take the address phase only while `ahb_hready` is high, and the four-state simulation then shows its outputs unknown; the Integration page requires `ahb_hready` from a bus multiplexer.

## Targets and results

Each figure names the run that gave it.
Figures before routing use placement parasitics and the top's rest on timing views of the lane, so they are estimates, and the SRAM views are typical-only, so every figure through an SRAM is an estimate too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Client throughput, lowest lane and direction | at least 51.5 Gb/s | 51.5625 Gb/s | testbench `test=workload` |
| Cell latency, receive FIFO read to beat 0 | at most 11 cycles | 9 (upper bound) | testbench `test=workload` |
| Lane cells | 25,000 planned | 24,099 synthesized, 24,852 placed (no fill or taps) at depth 24 | lane-route-5 (`make cell-targets`) |
| Top cells of its own | 60,000 planned | 66,154 standard cells synthesized, 60,806 logic cells (the sign-off command's figures); by unit in the specification (`make unit-cells`, top-route-11's synthesis) | top-route-25 (sign-off run) |
| Die area | at most 218,000 um2 (goal) | 216,924 um2 (707.24 x 306.72 um), goal met | top-route-26 (`make cell-targets`, sign-off run) |
| Placed cells | | 96,290 in the top and 295,106 with the eight lanes (`make cell-targets`) | top-route-26 |
| Lane utilization | 58% | 59.2% at the floorplan, the core fixed at its size at RTL freeze (lane-route-6), 65.6% routed with taps, tree and hold buffers (lane-route-7); before the RTL mends 58% at the floorplan and 64.3% routed (lane-route-5) | lane-route-6, lane-route-7, lane-route-5 |
| SLVT share | at most 35% | 13.1% of the routed lane, 10.8% of the routed top | lane-route-5, top-route-26 (`make cell-targets`) |
| Lane setup and hold, every mode, SS and FF, extracted | 0 ps | setup +7.6 ps at SS, hold +4.8 ps at FF (sign-off command, SIGNOFF PASS); the same files built again (lane-route-8): setup +7.7 ps, hold +1.3 ps, SIGNOFF PASS; before the RTL mends: setup +25.5 ps, hold +6.4 ps (lane-route-5, SIGNOFF PASS, release bars) | lane-route-7, lane-route-8, lane-route-5 |
| Top setup and hold, every mode, both corners | 0 ps | release run: setup +3.9 ps at SS, +163.7 ps at TT, +246.1 ps at FF in func_50G and func_25G, TNS 0; hold +27.0 ps at SS, +22.0 ps at TT, +8.4 ps at FF; scan_shift setup +748.8 ps at SS, hold +8.4 ps at FF. Flat, extracted (`make flat-timing`): setup +0.6 ps at SS and +237.6 ps at FF, hold +26.5 ps at SS and +7.1 ps at FF, scan_shift met (top-route-25: -2.9 ps on one endpoint, mended by the resize stage) | top-route-26 |
| Top slew and capacitance, every mode and corner | 0.32 ns, Liberty's capacitance | no pin over either limit in any mode at any corner (top-route-24: 7 slew pins at SS) | top-route-26 (release run) |
| clk_core insertion and skew | 600 ps, 100 ps | 533.0 ps and 71.9 ps at SS, 340.9 ps and 70.9 ps at FF, flat, routed (top-route-22: 656.5 ps and 196.3 ps at SS) | top-route-26 (`make clock-targets`) |
| Lane transmit insertion and skew | 350 ps, 80 ps | 155.9 ps and 38.5 ps at SS, flat, routed | top-route-26 with lane-route-5 (`make clock-targets`) |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.252% (1.76 mV, lane-route-7; 0.261% on lane-route-5); top 0.93% on VDD (6.53 mV) and 1.17% on VSS (8.19 mV) | lane-route-7, top-route-26 (release run) |
| Power, workload | | lane 11.83 mW (lane-route-7; 11.56 mW on lane-route-5); top 228.1 mW (top-route-25's sign-off run) in the sign-off command's figures, the lanes counted at their own run's power | lane-route-7, top-route-26 (release run) |
| Global route overflow | none | none after 9 rip-up iterations (the global route under every ECO round since) | top-route-23 |
| DRC, router violations | none | lane: 0 router violations, DRC 0 on the 36 of 64 windows that the deck ran; top: 0 router violations after each of the last three route passes, DRC 0 on the 441 of 2,201 windows that the deck ran, LVS passes | lane-route-5, top-route-26 (release runs) |
| Rate switch, zero-delay final netlists | no phase under 640 ps, error-free in 200 cycles | every lane passes, table below | top-route-26 with lane-route-5 (`make rate-switch-netlist`) |
| Scan shift through every chain | every chain | lane 24 of 24, top 256 of 256, on the final netlists | top-route-26 with lane-route-5 (`make scan-shift-lane`, `make scan-shift-top`) |
| Scan enable in scan_shift | every SE pin at 1 | 51,372 of 51,372 | top-route-26 (`make scan-enable-proof`) |
| Four-state, no control output unknown after reset | none unknown | passes on the RTL and on the final netlists (flops without a reset two-state there) | top-route-26 with lane-route-5 (`make four-state-rtl`, `four-state-netlist`) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | lane-route-5 and top-route-26 release runs |
| Mutants | 26 of 30, 14 of 20 in control | release runs: lane 30 and 19, top 26 and 19; with the testbench checks of commit f91d056, mutants alone (same draw): lane 30 and 20, top 29 and 19, of which the release bench alone catches lane 30 and 19, top 28 and 19 | lane-route-5 and top-route-26 release runs; `signoff run --only design,bench,mutants,coverage` at f91d056 |

Each lane was switched from 50G to 25G and back under traffic while the other seven carried traffic, on the final netlists of top-route-26 and lane-route-5:

| Lane | Shortest mux-output phase | Core cycles until error-free | Switches |
|---|---|---|---|
| 0 | 640 ps | 10 | 20 |
| 1 | 640 ps | 11 | 20 |
| 2 | 640 ps | 11 | 21 |
| 3 | 640 ps | 11 | 20 |
| 4 | 640 ps | 11 | 20 |
| 5 | 640 ps | 17 | 20 |
| 6 | 640 ps | 13 | 20 |
| 7 | 640 ps | 13 | 20 |

The runs are listed in `runs/index.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator and Icarus Verilog.
The top's sign-off configuration gives each mode corners of its own, so that the command times func_50G, func_25G and scan_shift each with the lane's views of that mode; `make flat-timing` reads both levels' netlists flat in every mode beside it.
`make model` also needs the Debian package `rumur`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, design files, mutants and coverage at both levels, the lane flow through detailed placement, `signoff run --early` at both levels, the lane's floorplan check with its two bad inputs, and the top's floorplan check on its floorplan, macro and pin stages, built on an abstract of the placed lane, with its three bad inputs |
| `make sar_lane-place` | lane synthesis, floorplan, pins, scan flop swap, taps, power grid, global placement, scan stitching and detailed placement |
| `make sicuani_sar-place` | the same for the top, with the lanes as hard macros |
| `make sar_lane-gds`, `make sicuani_sar-gds` | clock tree, shift-mode hold repair, global and detailed routing, fill, the final database, netlist and SPEF, and the GDS of each level |
| `make sar_lane-views` | the lane's Liberty for each mode at SS and FF, one session each, and its LEF with `make sar_lane-abstract` |
| `make handoff` | GDS, LEF, Liberty at SS and FF by mode, netlist, SPEF, SDC by mode and pin order of both levels under `build/handoff`, each view read back once (`checks.txt`); `make handoff-check-fails` shows each read-back check failing on a damaged copy |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_LEVELS=sicuani_sar` runs the top's sign-off alone and judges the lane by its last run in `build` |
| `make flat-timing`, `clock-targets`, `cell-targets` | flat timing of the top with its lanes, clock insertion and skew, SLVT share, utilization and cell counts |
| `make flat-estimate` | flat timing and clock targets, func_50G at the slow corner, on the top after its tree with placement-estimated parasitics and the routed lanes: a judgement before routing, not a sign-off figure |
| `make scan-shift-lane`, `scan-shift-top`, `four-state-rtl`, `four-state-netlist`, `rate-switch-netlist`, `scan-enable-proof` | the netlist and four-state simulations and the proof that scan_en holds every SE pin in shift; each check has a `-fails` target that runs it on a broken input |
| `make images` | the pictures of the routed levels in `runs/images` |
| `make drop-map` | a picture of the top's static drop on VDD from the sign-off run's `ir` output |
| `make sicuani_sar-eco` | rounds of repair passes on the routed top with extracted parasitics, one for each mode at both corners, each round ending in a pass that routes the changed nets; each round starts from the one before's routed database; three rounds by default (`SAR_ECO_ROUNDS=1` or `2` stops earlier) |
| `make sicuani_sar-slew` | loads still over the slew limit on the last round's routed database, with every net extracted, each moved with its net's other such loads to a buffer halfway along the net, and the changed nets routed; the final stage reads its database, prefixes names that start with a digit and stops on any unrouted net |
| `make sicuani_sar-correlation` | a routed top's database (`CORRELATION_DB`, the detailed route's by default) extracted and timed in func_50G at SS with the placement estimate and with the extraction: slack, launch and capture clock and data arrival at the worst endpoints under both, and the ratio of extracted to estimated wire capacitance; a diagnosis, not a check |
| `make unit-cells` | the top's cells and flops by unit, from a synthesis that keeps the hierarchy |
| `make depths` | the workload, ppm and bursts runs at LANE_FIFO_DEPTH 8, 16 and 24 |
| `make model` | the two Murphi models of the cell link and the egress pipeline |

Every stage writes its database under `build/` and reruns only when the content of its inputs changes.

ECO scripts that the flow no longer runs stay in `eco/`, outside the build and CI.
`eco/sicuani_sar/5_6_resize.tcl` gave two cells on top-route-26's one flat setup miss the next stronger cell; it runs at commit 843470b, where it is the stage `make sicuani_sar-resize` (`flow/sicuani_sar/5_6_resize.tcl` there).

## Documents

The specification with its floorplan and clocking is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes in `doc/integration.rst`.
`doc/design_review.rst` keeps the review of the plan and the test or run that covers each finding, and `doc/model_checking.rst` the protocol models.

The RTL is frozen at commit 13103c6.
A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message, and a defect's mend comes with a testbench case that fails before it and passes after it.
