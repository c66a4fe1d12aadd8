# sicuani-sar

sicuani-sar is the client segmentation and reassembly block of a packet-optical switch chip, in ASAP7 at 1.0 GHz.
It carries eight 25/50GbE clients as 64b/66b block streams between the PCS on its south edge and two switch fabric ports on its north edge.
Ingress packs each client's blocks into 16-block cells with a 64-bit header, and egress puts them back in order, replaces lost cells with error blocks and plays each client out at the local transmit rate.
The block is eight hardened lane partitions (`sar_lane`, `u_lane0` to `u_lane7`) under the top (`sicuani_sar`), which holds the 18 SRAMs.

![Routed top (run top-route-22 after its ECO stage, final stage and GDS, drawn by flow/common/image.py): metal layers of sicuani_sar, 707.24 x 306.72 um, with the eight lanes along the south edge, the SRAM band above them and the notch in the north-east quarter](runs/images/sicuani_sar_routed_top_route_22.png)

The design is **not signed off**.
The lane partition, lane-route-5, gives SIGNOFF PASS in its whole sign-off run, in func_50G, func_25G and scan_shift at every corner (run again in this form on 2026-12-26 with its figures recorded, `runs/excerpts/lane_route_5_signoff.txt`).
The top is built on the 2.3 to 1 outline of the requirements, 707.24 by 306.72 um. Its latest database, top-route-22, is top-route-21's detailed route taken through an ECO stage that now repairs in two rounds, the second on the first round's routed database with every net extracted (`runs/top_route.rst`, "Run top-route-22").
By the sign-off command on top-route-22, the top misses only setup, by 14.7 ps at SS on 5 of 33,378 endpoints in func_50G and func_25G (top-route-21: 87.2 ps on 57), on the path from the ingress gather to the far route that a late `clk_core` leaf behind a branch repeater launches; hold passes at every corner (worst +3.5 ps at FF), no pin is over the slew or capacitance limits (top-route-21: 47), and LVS, DRC on the windows that the deck ran, gate-level simulation, equivalence, crossings, bench, coverage and mutants pass. That slack item stays open in any case under its `tool:` row, because the command times the top's func_25G and scan_shift with the lane's func_50G views. The whole top sign-off run on top-route-22 had not ended when these records were written; what it and the shorter run gave is in `runs/excerpts/top_route_22_signoff.txt`.
The project's own checks on top-route-22 pass except flat timing (setup -18.6 ps at SS on 7 endpoints in func_50G and func_25G; hold and scan_shift now pass) and the clock targets (`clk_core` insertion 656.5 ps and skew 196.3 ps at SS against 600 ps and 100 ps).
The `clk_core` tree is the remaining cause. The tree stage now puts the register tree's far leaves on feeds beside the writer roots in the SRAM band (commit 2d4c639), which gives 582.0 ps and 66.8 ps at SS and 378.5 ps and 72.1 ps at FF at the placement estimate on the same placement (trial top-trial-y), with a global route without overflow; it has not yet been routed in detail, so top-route-22 does not carry it.
Beyond the pending rows: the top's mutants check passes with 4 survivors of 30 and 4 of 20 in control logic (reset synchronizer stages, a descriptor arbiter request, a gather enable, the configuration toggle, a playout window drain and an ingress writer hold), which still want better tests; the lane's one survivor is argued unobservable in the specification's verification section. `TX_UNDERRUNS` undercounts while `clk_core` is stopped, because underruns merge in the pulse synchronizer, which the Interface page does not allow for. The testbench's catch of the transmit FIFO pointer fault depends on the pointer's parity at a `clk_core` stop (two of six stops).
`make handoff` last ran on top-route-21, where 15 of the top's functional figures failed the read-back; they were taken without the output ports' parasitics, and with the session mended the six views of top-route-21 pass the unchanged check on copies (worst 1.29 ps), but `make handoff` has not been run on top-route-22.
The open items are listed in `signoff/pending`, and `runs/top_route.rst` gives the runs, their causes and what comes next.

## Targets and results

Each figure names the run that gave it.
Figures before routing use placement parasitics and the top's rest on timing views of the lane, so they are estimates, and the SRAM views are typical-only, so every figure through an SRAM is an estimate too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Client throughput, lowest lane and direction | at least 51.5 Gb/s | 51.5625 Gb/s | testbench `test=workload` |
| Cell latency, receive FIFO read to beat 0 | at most 11 cycles | 9 (upper bound) | testbench `test=workload` |
| Lane cells | 25,000 planned | 24,099 synthesized, 24,852 placed (no fill or taps) at depth 24 | lane-route-5 (`make cell-targets`) |
| Top cells of its own | 60,000 planned | 65,060 standard cells synthesized, 59,882 of them without buffers and ties (sign-off's count); by unit in the specification (`make unit-cells`) | top-route-11 |
| Die area | at most 218,000 um2 (goal) | 216,924 um2 (707.24 x 306.72 um) | top-route-21 (`make cell-targets`, sign-off run) |
| Placed cells | | 95,841 in the top and 294,657 with the eight lanes (`make cell-targets`) | top-route-21 |
| Lane utilization | 58% | 58% at the floorplan, 64.3% routed with taps, tree and hold buffers | lane-route-5 |
| SLVT share | at most 35% | 13.1% of the routed lane, 10.8% of the routed top | lane-route-5, top-route-21 (`make cell-targets`) |
| Lane setup and hold, every mode, SS and FF, extracted | 0 ps | setup +25.5 ps at SS, hold +6.4 ps (SIGNOFF PASS) | lane-route-5 (whole sign-off run) |
| Top setup and hold, every mode, both corners | 0 ps | sign-off, by the lane's func_50G views: setup -14.7 ps at SS on 5 endpoints (TNS -0.036 ns) in func_50G and func_25G, +150.9 ps at TT, +249.2 ps at FF; hold +12.8 ps at SS, +17.5 ps at TT, +3.5 ps at FF; flat, extracted: setup -18.6 ps at SS on 7 endpoints in func_50G and func_25G, hold met in every mode (+3.5 ps at FF), scan_shift met | top-route-22 (sign-off run `--only slack,electrical,clocks,routing`, `make flat-timing`) |
| Top slew and capacitance, every mode and corner | 0.32 ns, Liberty's capacitance | no pin over (top-route-21: 47 pins over the slew limit at SS, a tie net among them) | top-route-22 (sign-off run `--only slack,electrical,clocks,routing`) |
| clk_core insertion and skew | 600 ps, 100 ps | 656.5 ps and 196.3 ps at SS, 406.4 ps and 136.4 ps at FF, flat, routed (top-route-22); the tree stage of commit 2d4c639: 582.0 ps and 66.8 ps at SS, 378.5 ps and 72.1 ps at FF at the placement estimate, not routed | top-route-22 (`make clock-targets`), top-trial-y |
| Lane transmit insertion and skew | 350 ps, 80 ps | 155.8 ps and 38.5 ps at SS, flat, routed | top-route-21 with lane-route-5 (`make clock-targets`) |
| Static IR drop | 0.5% lane, 2.0% top | lane 0.261% on VDD (1.83 mV); top 0.82% on VDD (5.75 mV) and 0.88% on VSS (6.17 mV) | lane-route-5, top-route-21 (sign-off runs) |
| Power, workload | | lane 11.56 mW; whole block 135.5 mW, leakage 2.5 mW | lane-route-5, top-route-21 (sign-off runs) |
| Global route overflow | none | none after 9 rip-up iterations | top-route-21 |
| DRC, router violations | none | lane: 0 router violations, DRC 0 on the 36 of 64 windows that the deck ran; top-route-21: 3 router violations after the ECO route pass (metal spacing to the notch's obstruction), DRC 0 on the 441 of 2,201 windows that the deck ran, LVS passes; top-route-22: 38 by the router's own report, all against the temporary keep-out strips along the notch, LVS passes | lane-route-5, top-route-21 (sign-off runs) |
| Rate switch, zero-delay final netlists | no phase under 640 ps, error-free in 200 cycles | every lane passes, table below | top-route-21 with lane-route-5 (`make rate-switch-netlist`) |
| Scan shift through every chain | every chain | lane 24 of 24, top 256 of 256, on the final netlists | top-route-21 with lane-route-5 (`make scan-shift-lane`, `make scan-shift-top`) |
| Scan enable in scan_shift | every SE pin at 1 | 51,372 of 51,372 | top-route-21 (`make scan-enable-proof`) |
| Four-state, no control output unknown after reset | none unknown | passes on the RTL and on the final netlists (flops without a reset two-state there) | top-route-21 with lane-route-5 (`make four-state-rtl`, `four-state-netlist`) |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | lane-route-5 and top-route-21 sign-off runs |
| Mutants | 26 of 30, 14 of 20 in control | lane 30 and 19, top 26 and 16 | lane-route-5 and top-route-21 sign-off runs (`make signoff`) |

Each lane was switched from 50G to 25G and back under traffic while the other seven carried traffic, on the final netlists of top-route-21 and lane-route-5:

| Lane | Shortest mux-output phase | Core cycles until error-free | Switches |
|---|---|---|---|
| 0 | 640 ps | 9 | 20 |
| 1 | 640 ps | 11 | 20 |
| 2 | 640 ps | 11 | 21 |
| 3 | 640 ps | 11 | 20 |
| 4 | 640 ps | 11 | 20 |
| 5 | 640 ps | 17 | 20 |
| 6 | 640 ps | 11 | 20 |
| 7 | 640 ps | 13 | 20 |

The runs are listed in `runs/index.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator and Icarus Verilog.
The top's sign-off configuration gives each mode corners of its own, so that the command times func_50G, func_25G and scan_shift each with the lane's views of that mode; `make flat-timing` reads both levels' netlists flat in every mode beside it.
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
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks; `SIGNOFF_FLAGS=--record` renews `runs/signoff.csv`, and `SIGNOFF_LEVELS=sicuani_sar` runs the top's sign-off alone and judges the lane by its last run in `build` |
| `make flat-timing`, `clock-targets`, `cell-targets` | flat timing of the top with its lanes, clock insertion and skew, SLVT share, utilization and cell counts |
| `make flat-estimate` | flat timing and clock targets, func_50G at the slow corner, on the top after its tree with placement-estimated parasitics and the routed lanes: a judgement before routing, not a sign-off figure |
| `make scan-shift-lane`, `scan-shift-top`, `four-state-rtl`, `four-state-netlist`, `rate-switch-netlist`, `scan-enable-proof` | the netlist and four-state simulations and the proof that scan_en holds every SE pin in shift; each check has a `-fails` target that runs it on a broken input |
| `make images` | the pictures of the routed levels in `runs/images` |
| `make drop-map` | a picture of the top's static drop on VDD from the sign-off run's `ir` output |
| `make sicuani_sar-eco` | two rounds of repair passes on the routed top with extracted parasitics, one for each mode at both corners, each round ending in a pass that routes the changed nets; the second round starts from the first round's routed database (`SAR_ECO_ROUNDS=1` stops after the first); the final stage reads the last round's database and stops on any unrouted net |
| `make unit-cells` | the top's cells and flops by unit, from a synthesis that keeps the hierarchy |
| `make depths` | the workload, ppm and bursts runs at LANE_FIFO_DEPTH 8, 16 and 24 |
| `make model` | the two Murphi models of the cell link and the egress pipeline |

Every stage writes its database under `build/` and reruns only when the content of its inputs changes.

## Documents

The specification with its floorplan and clocking is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes in `doc/integration.rst`.
`doc/design_review.rst` keeps the review of the plan and the test or run that covers each finding, and `doc/model_checking.rst` the protocol models.

The RTL is frozen at commit 13103c6.
A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message; two have been made since the freeze (the chained read buses of top-cts-4 and the counters of commit afc1d8c).
