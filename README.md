# sicuani-sar

sicuani-sar is the client segmentation and reassembly block of a packet-optical switch chip, in ASAP7 at 1.0 GHz.
It carries eight 25/50GbE clients as 64b/66b block streams between the PCS on its south edge and two switch fabric ports on its north edge.
Ingress packs each client's blocks into 16-block cells with a 64-bit header, and egress puts them back in order, replaces lost cells with error blocks and plays each client out at the local transmit rate.
The block is eight hardened lane partitions (`sar_lane`, `u_lane0` to `u_lane7`) under the top (`sicuani_sar`), which holds the 18 SRAMs.

![Routed lane (run lane-route-3, made by make images): metal layers M2 to M6 of one sar_lane partition, 76.5 x 79.7 um, with its M6 supply straps and the pins on its north and south edges](runs/images/sar_lane_routed.png)

The design is **not signed off**.
The lane partition is routed to GDS and its whole sign-off run gives SIGNOFF PASS (run lane-route-3).
The top is placed on a 707 by 324 um outline with its clock trees, and its global route leaves 177 overflowed tracks after 20 iterations (run top-route-8). Its detailed route leaves 81 violations, and it reaches a final database and GDS (top-route-10), on which the sign-off command has not been run yet.
Its last whole sign-off run (top-signoff-1) passes only the checks that need no layout.
The open items are listed in `signoff/pending`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Client throughput, lowest lane and direction | at least 51.5 Gb/s | 51.5625 Gb/s | testbench `test=workload` |
| Cell latency, receive FIFO read to beat 0 | at most 11 cycles | 9 (upper bound) | testbench `test=workload` |
| Lane cells | 25,000 planned | 24,099 synthesized, 24,873 placed (no fill or taps) at depth 24 | lane-route-3 |
| Top cells of its own | 15,000 planned | 65,086 synthesized with the chained read buses (67,585 before, 62,269 of them without buffers and ties) | top-route-8, top-signoff-1 |
| Lane utilization | 58% | 58% at the floorplan, 64.2% routed with taps, tree and hold buffers | lane-route-3 |
| SLVT share | at most 35% | 13.0% of the routed lane | lane-route-3 (`make cell-targets`) |
| Lane setup and hold, every mode, SS to FF, extracted | 0 ps | setup +10.6 ps, hold +8.6 ps | lane-route-3 |
| Top setup and hold, every mode, both corners, routed | 0 ps | flat, func_50G slow corner, routed with 4,968 violations and no repair: setup -427.3 ps, hold -69.8 ps (top-route-9); after the tree setup -122.8 ps (`pcs_tx*`), TNS -34.0 ns, hold -0.56 ps; with global-route parasitics setup -494.5 ps and hold -106.8 ps (estimates) | top-route-8 |
| clk_core insertion and skew | 600 ps, 100 ps | not measured flat; lane alone 303 ps latency and 209 ps skew over all its clocks, top registers 400 to 590 ps and lane pins 409 ps after the tree (estimate) | lane-route-3, top-route-7 |
| Lane transmit insertion and skew | 350 ps, 80 ps | not measured flat | |
| Static IR drop | 0.7% lane, 1.8% top | lane 0.23% (1.6 mV) | lane-route-3 |
| Lane power, workload | | 11.5 mW | lane-route-3 |
| Lane DRC, router violations | none | 0 and 0 | lane-route-3 |
| Rate switch on a zero-delay netlist | no phase under 640 ps, error-free in 200 cycles | shortest phase 640 ps, back in step within 17 cycles, on the synthesized netlists | `make rate-switch-netlist` |
| Scan shift through every chain | every chain | lane 24 of 24 on the routed lane; top 256 of 256 on the top after its clock tree (top-cts-3) with the routed lanes | `make scan-shift-lane`, `make scan-shift-top` |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | `signoff --only coverage` |
| Mutants | 26 of 30, 14 of 20 in control | lane 28 and 17, top 26 and 16 | `signoff --only mutants` |

Figures before routing use placement parasitics, and the top's rest on timing views of the lane, so they are estimates.
The SRAM views are typical-only, so every figure through an SRAM is an estimate too.
The runs are listed in `runs/index.rst`.

## Tools

The project needs the installed `signoff` command, which is its sign-off, and OpenROAD-flow-scripts in `$FLOW_HOME` with the ASAP7 platform, OpenROAD, Yosys, Verilator and Icarus Verilog.
`make model` also needs the Debian package `rumur`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: testbench, design files, mutants and coverage at both levels, the lane flow through detailed placement, `signoff run --early` at both levels, and the floorplan check with its two bad inputs |
| `make sar_lane-place` | lane synthesis, floorplan, pins, scan flop swap, taps, power grid, global placement, scan stitching and detailed placement |
| `make sicuani_sar-place` | the same for the top, with the lanes as hard macros |
| `make sar_lane-gds`, `make sicuani_sar-gds` | clock tree, shift-mode hold repair, global and detailed routing, fill, the final database, netlist and SPEF, and the GDS of each level |
| `make sar_lane-views` | the lane's Liberty for each mode at SS and FF, one session each, and its LEF with `make sar_lane-abstract` |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF, SDC by mode and pin order of both levels under `build/handoff`; `make sar_lane-handoff` gives the lane's alone |
| `make signoff` | every level to GDS, the sign-off command on each and the project's own checks |
| `make flat-timing`, `clock-targets`, `cell-targets` | flat timing of the top with its lanes, clock insertion and skew, SLVT share, utilization and cell counts |
| `make scan-shift-lane`, `scan-shift-top`, `four-state`, `rate-switch-netlist` | the netlist and four-state simulations; each check has a `-fails` target that runs it on a broken input |
| `make images` | the pictures of the routed levels in `runs/images` |
| `make depths` | the workload, ppm and bursts runs at LANE_FIFO_DEPTH 8, 16 and 24 |
| `make model` | the two Murphi models of the cell link and the egress pipeline |

Every stage writes its database under `build/` and reruns only when the content of its inputs changes.

## Documents

The specification with its floorplan and clocking is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, and the integration notes in `doc/integration.rst`.
`doc/design_review.rst` keeps the review of the plan and the test or run that covers each finding, and `doc/model_checking.rst` the protocol models.

The RTL is frozen at commit 13103c6.
A later change to `rtl/` needs a reason from a report, a review or a failing test, written in its commit message.
