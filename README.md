# sicuani-sar

sicuani-sar is the client segmentation and reassembly block of a packet-optical switch chip, in ASAP7 at 1.0 GHz.
It carries eight 25/50GbE clients as 64b/66b block streams between the PCS on its south edge and two switch fabric ports on its north edge.
Ingress packs each client's blocks into 16-block cells with a 64-bit header, and egress puts them back in order, replaces lost cells with error blocks and plays each client out at the local transmit rate.
The block is eight hardened lane partitions (`sar_lane`, `u_lane0` to `u_lane7`) under the top (`sicuani_sar`), which holds the 18 SRAMs.

![Routed top (run top-route-19 after its ECO stage, final stage and GDS, with 7,574 router violations left by the ECO route pass, drawn by flow/common/image.py): metal layers of sicuani_sar, 707.24 x 306.72 um, with the eight lanes along the south edge, the SRAM band above them and the notch in the north-east quarter](runs/images/sicuani_sar_routed_top_route_19.png)

The design is **not signed off**.
The lane partition is routed to GDS, and its whole sign-off run gave SIGNOFF PASS on lane-route-3. The lane that the current top carries, lane-route-4 (a shorter transmit path), fails its whole sign-off run on one check alone: electrical, 27 to 36 pins of one buffer net at 0.330 to 0.349 ns of slew against 0.32 ns. The flow now repairs the lane's slew with a margin, and on that flow (trial lane-slew-1) the electrical, slack, clocks and routing checks pass. The next top run builds on that flow.
The top is built on the 2.3 to 1 outline of the requirements, 707.24 by 306.72 um.
top-route-19 is the current top run. It takes the lanes' shift-mode timing views with one clock on each lane clock pin, which cuts the shift hold buffers from 11,414 (top-route-18) to 6,742. Its global route has no overflow after 9 iterations. Detailed routing left 7,106 violations, and the repair stage brought them down to 114. The ECO passes met setup and hold at SS and FF in all three modes by the stage's own timing, with func_50G at SS +0.3 ps. The ECO stage's route pass stopped on DRT-1231, a pin without an access point. With the flow's new handling of that case it routed again but did not converge: it left 7,574 router violations, 4,601 of them shorts, most of them on the ingress gather chain in the channel below the SRAM band (`runs/top_route.rst`, "Run top-route-19"). The final database and GDS were written (flow of commit 2170436), but with those violations they are no candidate for sign-off, and no sign-off check has run on them.
The only top with a whole sign-off run is still top-route-11, on an earlier 707.24 by 324.00 um outline, which fails on timing, electrical limits, DRC, LVS shorts, static drop and die area.
The open items are listed in `signoff/pending`, and `runs/top_route.rst` gives the runs, their causes and what comes next.

## Targets and results

Each figure names the run that gave it.
Figures before routing use placement parasitics and the top's rest on timing views of the lane, so they are estimates, and the SRAM views are typical-only, so every figure through an SRAM is an estimate too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Client throughput, lowest lane and direction | at least 51.5 Gb/s | 51.5625 Gb/s | testbench `test=workload` |
| Cell latency, receive FIFO read to beat 0 | at most 11 cycles | 9 (upper bound) | testbench `test=workload` |
| Lane cells | 25,000 planned | 24,099 synthesized, 24,873 placed (no fill or taps) at depth 24 | lane-route-3 |
| Top cells of its own | 60,000 planned | 65,060 standard cells synthesized, 59,882 of them without buffers and ties (sign-off's count); by unit in the specification (`make unit-cells`) | top-route-11 |
| Die area | at most 218,000 um2 (goal) | 216,925 um2 (707.24 x 306.72 um) routed in detail, with router violations left and no whole sign-off run; 229,145 um2 (707.24 x 324.00 um) in the last whole sign-off run | top-route-16, top-route-17, top-route-11 |
| Placed cells | | on the 2.3 to 1 outline 95,794 in the top and 294,602 with the eight lanes in top-route-19's final database, SLVT 10.8% of the top and 13.1% of the lane (`make cell-targets`); 91,348 and 290,332 in top-route-17 after the shift hold stage (the project's count by odb, without taps); 96,756 and 295,740 in top-route-11 (`make cell-targets`) | top-route-19, top-route-17, top-route-11 |
| Lane utilization | 58% | 58% at the floorplan, 64.2% routed with taps, tree and hold buffers | lane-route-3 |
| SLVT share | at most 35% | 13.0% of the routed lane; 11.8% of top-route-17's top after the shift hold stage, 10.4% of the routed top-route-11 | lane-route-3, top-route-17, top-route-11 (`make cell-targets`) |
| Lane setup and hold, every mode, SS and FF, extracted | 0 ps | setup +10.6 ps, hold +8.6 ps (lane-route-3, SIGNOFF PASS); setup +24.4 ps, hold +5.7 ps with 36 slew pins over the limit (lane-route-4, SIGNOFF FAIL on electrical); setup +25.5 ps, hold +6.4 ps, electrical passes (lane-slew-1, `--only`) | lane-route-3, lane-route-4, lane-slew-1 |
| Top setup and hold, every mode, both corners | 0 ps | top-route-19 after its ECO passes, by the stage's own timing on extracted parasitics with the nets that they changed estimated: func_50G setup +0.3 ps at SS (-174.7 ps before), hold +13.2 ps at SS and +10.0 ps at FF; func_25G +2.1 ps, +14.0 ps, +10.0 ps; scan_shift +751.5 ps, +14.0 ps, +10.0 ps; top-route-18 at its global route, func_50G at SS: setup -23.4 ps (`clk_core`, TNS -0.27 ns), `pcs_tx*` +85.1 ps, hold -21.5 ps; top-route-17 after its ECO stage, by the stage's own timing: func_50G setup -110.8 ps on `pcs_tx*` at SS, hold met at SS and FF in every mode (shift hold into SRAM inputs and outputs left out); sign-off's slack check on top-route-16 before any ECO: setup -320.0 ps, `pcs_tx*` -121.4 ps, hold -112.7 ps (SS) and -77.5 ps (FF) | top-route-19 (`make sicuani_sar-eco`, passes before the route), top-route-18 (global route), top-route-17 (`make sicuani_sar-eco`), top-route-16 (`signoff --only slack`) |
| clk_core insertion and skew | 600 ps, 100 ps | 657.5 ps and 198.8 ps at SS, flat, on top-route-19's final database with its 7,574 router violations (FF: 407.6 ps and 139.2 ps in func_25G); 671.8 ps and 199.1 ps at SS, flat (top-route-17 after the ECO, with 4,889 data nets unrouted); sign-off's port skew passes on top-route-16, where 24 clock pins exceed 60 ps of slew at TT (worst 68.7 ps) | top-route-19, top-route-17 (`make clock-targets`), top-route-16 (`signoff --only clocks`) |
| Lane transmit insertion and skew | 350 ps, 80 ps | flat, routed: 156.1 ps and 38.9 ps at SS with lane-route-4 (top-route-19's final database, router violations left); 275.2 ps and 40.8 ps at SS with lane-route-3; lane-tx-1 reaches its launch flops at 126 to 166 ps from its pin (40.7 ps skew) | top-route-19, top-route-17 (`make clock-targets`), lane-tx-1 |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.23% (1.6 mV), lane-tx-1 0.243%, lane-route-4 0.261% (1.83 mV); top 2.16% on VDD (15.2 mV) and 2.09% on VSS at the descriptor SRAM, at most 4.6 mV elsewhere (sign-off's ir check on top-route-16); with the descriptor SRAMs' own grid, which top-route-18 carries, an own analysis of the grid gives 0.73% (not a sign-off figure) | lane-route-3, lane-tx-1, lane-route-4, top-route-16, top-grid-d |
| Power, workload | | lane 11.5 mW (lane-route-3), 11.56 mW (lane-route-4); whole block 227.9 mW (sign-off's power check, detailed route before the ECO) | lane-route-3, lane-route-4, top-route-16 |
| Global route overflow | none | none on the 2.3 to 1 outline, after 18 rip-up iterations (top-route-16), 9 (top-route-17), 23 (top-route-18, resistance-aware) and 9 (top-route-19); top-route-11 left 177 | top-route-16, top-route-17, top-route-18, top-route-19, top-route-11 |
| DRC, router violations | none | lane 0 and 0 (lane-route-3; lane-route-4 0 and 0 on the 36 of 64 windows that the deck ran); top on the 2.3 to 1 outline: 114 router violations after top-route-19's repair stage and 7,574 after its ECO stage's route pass; 8 router violations after top-route-17's ECO stage (which left 4,889 nets unrouted), 50 after its repair stage, no DRC run; top-route-11: 16 DRC markers on the windows the deck ran and 94 router violations | lane-route-3, top-route-17, top-route-11 |
| Rate switch, zero-delay final netlists | no phase under 640 ps, error-free in 200 cycles | every lane passes, table below | `make rate-switch-netlist` on top-route-17 after its ECO with lane-route-3, and on top-route-11 with the same figures |
| Scan shift through every chain | every chain | lane 24 of 24, top 256 of 256, on the routed netlists | top-route-11 (`make scan-shift-lane`, `make scan-shift-top`) |
| Scan enable in scan_shift | every SE pin at 1 | 51,372 of 51,372 | top-route-11 (`make scan-enable-proof`) |
| Four-state, no control output unknown after reset | none unknown | passes on the RTL and on the final netlists (flops without a reset two-state there) | top-route-11, top-route-17 after its ECO (`make four-state-rtl`, `four-state-netlist`) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 17, top 26 and 16 | `signoff --only mutants` |

Each lane was switched from 50G to 25G and back under traffic while the other seven carried traffic, on the final netlists of top-route-17 (after its ECO stage) and lane-route-3; top-route-11 gave the same figures:

| Lane | Shortest mux-output phase | Core cycles until error-free | Switches |
|---|---|---|---|
| 0 | 640 ps | 11 | 20 |
| 1 | 640 ps | 10 | 20 |
| 2 | 640 ps | 11 | 21 |
| 3 | 640 ps | 11 | 20 |
| 4 | 640 ps | 11 | 20 |
| 5 | 640 ps | 17 | 20 |
| 6 | 640 ps | 12 | 20 |
| 7 | 640 ps | 13 | 20 |

The runs are listed in `runs/index.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator and Icarus Verilog.
The command times a hardened block through one Liberty view a corner in every mode, so at the top it times func_25G and scan_shift with the lane's func_50G views; `make flat-timing`, which reads both levels' netlists flat in every mode, stands in for those two modes (`signoff/pending`, row `sicuani_sar:slack`).
`make model` also needs the Debian package `rumur`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, design files, mutants and coverage at both levels, the lane flow through detailed placement, `signoff run --early` at both levels, and the floorplan check with its two bad inputs |
| `make sar_lane-place` | lane synthesis, floorplan, pins, scan flop swap, taps, power grid, global placement, scan stitching and detailed placement |
| `make sicuani_sar-place` | the same for the top, with the lanes as hard macros |
| `make sar_lane-gds`, `make sicuani_sar-gds` | clock tree, shift-mode hold repair, global and detailed routing, fill, the final database, netlist and SPEF, and the GDS of each level |
| `make sar_lane-views` | the lane's Liberty for each mode at SS and FF, one session each, and its LEF with `make sar_lane-abstract` |
| `make handoff` | GDS, LEF, Liberty at SS and FF by mode, netlist, SPEF, SDC by mode and pin order of both levels under `build/handoff`, each view read back once (`checks.txt`); `make handoff-check-fails` shows each read-back check failing on a damaged copy |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks |
| `make flat-timing`, `clock-targets`, `cell-targets` | flat timing of the top with its lanes, clock insertion and skew, SLVT share, utilization and cell counts |
| `make flat-estimate` | flat timing and clock targets, func_50G at the slow corner, on the top after its tree with placement-estimated parasitics and the routed lanes: a judgement before routing, not a sign-off figure |
| `make scan-shift-lane`, `scan-shift-top`, `four-state-rtl`, `four-state-netlist`, `rate-switch-netlist`, `scan-enable-proof` | the netlist and four-state simulations and the proof that scan_en holds every SE pin in shift; each check has a `-fails` target that runs it on a broken input |
| `make images` | the pictures of the routed levels in `runs/images` |
| `make drop-map` | a picture of the top's static drop on VDD from the sign-off run's `ir` output |
| `make sicuani_sar-eco` | repair passes on the routed top with extracted parasitics, one for each mode at both corners, and a pass that routes the changed nets; the final stage reads its database and stops on any unrouted net |
| `make unit-cells` | the top's cells and flops by unit, from a synthesis that keeps the hierarchy |
| `make depths` | the workload, ppm and bursts runs at LANE_FIFO_DEPTH 8, 16 and 24 |
| `make model` | the two Murphi models of the cell link and the egress pipeline |

Every stage writes its database under `build/` and reruns only when the content of its inputs changes.

## Documents

The specification with its floorplan and clocking is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes in `doc/integration.rst`.
`doc/design_review.rst` keeps the review of the plan and the test or run that covers each finding, and `doc/model_checking.rst` the protocol models.

The RTL is frozen at commit 13103c6.
A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message; two have been made since the freeze (the chained read buses of top-cts-4 and the counters of commit afc1d8c).
