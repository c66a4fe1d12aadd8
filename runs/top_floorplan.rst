Top floorplan stages
====================

Run top-floorplan-1 built the top's floorplan, macro, pin, tap and power grid stages by hand in a folder of their own (``build/scratch/top_fp``), on the synthesized top of commit 07a5495 and an abstract of the placed lane, with ``SAR_LANE_LIB`` empty.
No routed top was at hand, so its power grid database stands in for the final one when the hand-off LEF and its read-back check are tried.
The same three first stages are what CI now builds for the top's floorplan check.

Lane abstract, placed and routed
--------------------------------

The lane was built to its GDS and abstract by ``make sar_lane-gds sar_lane-abstract`` at commit 07a5495 (56 minutes beside other runs, detailed route ending with 0 violations).
No timing or sign-off figure was taken from it.
``flow/sar_lane/abstract.tcl`` was then run once more on the placed database (``3_3_place_dp``).
The two abstracts are the same file byte for byte (``cmp``): SIZE 76.518 by 79.65, 745 pins, and the bounding box obstructed on the same layers, because ``write_abstract_lef -bloat_occupied_layers`` writes the whole box on every layer that holds a shape, and the placed lane's grid vias already reach M1 to M6.
The top's floorplan stages read nothing else of the lane, so CI can build them without routing the lane.

============================  =========  ===========================================================
Stage                         Time       Output
============================  =========  ===========================================================
floorplan                     11 s       ``die 707.238 x 306.720 um, notch from (353.376, 155.520), lane pitch 88.128, channel 11.610``
macros                        10 s       8 lanes, 16 data SRAMs and 2 descriptor SRAMs placed FIRM
pins                          9 s        ``ports by edge: north 1298 south 1482 west 227 east 0 notch 1, unplaced 0``
taps                          31 s
power grid                    314 s      3.0 GB
============================  =========  ===========================================================

Without a Liberty view the lane is linked from its LEF, with one warning (``ORD-2011 LEF master sar_lane has no liberty cell``), and none of these stages times a path.

Hand-off LEF with the L outline
-------------------------------

``flow/sicuani_sar/block_lef.tcl`` obstructed M1 to M7 over the L and, from the database's notch obstruction, the notch on every routing layer, so the LEF covered the whole bounding box on M1 to M7 and the notch on M8, M9 and Pad.
``clk_core`` sits on M6 at the notch's west edge (353.076 to 353.376 um), so a chip router found the far side of its only free edge obstructed.
The writer now leaves out the areas that the database obstructs on every routing layer and writes the L as OVERLAP shapes, after the routing layers.
The read-back check takes the OVERLAP shapes as the outline, compares them with the DEF's die less the areas that the DEF blocks on every routing layer, fails on any obstruction outside the outline, and requires every signal pin to lie on an edge of the outline with its layer free just beyond it, and every supply pin to be partly free on the layer that feeds it.

Both LEFs were written from the power grid database and checked against its DEF (``write_def``).
That DEF has no signal routing, and the check's rule for routing layers that the block does not route on then fails on M4, with either LEF, so one M4 segment was added to one net of the DEF (``2_5_pdn_m4.def``).
The new check on the old LEF::

  fails: outline rectangle 0 0 707238 306720 reaches beyond the DEF's die less its 1 cut-outs
  fails: pin clk_core cannot be reached from outside the outline
  pins: 3007 signal pins reached across the outline on their own layers, supply pins fed from M8
  lef check: 2 failures

and on the new one::

  lef sicuani_sar.lef: 3010 pins, 2 supply pins on M7, obstructions on M1 M2 M3 M4 M5 M6 M7, outline of 2 rectangles
  pins: 3008 signal pins reached across the outline on their own layers, supply pins fed from M8
  lef check: pins, size, outline and obstructions agree with the DEF, and every pin can be reached

================================  ===============================  ===============================
                                  LEF before                       LEF after
================================  ===============================  ===============================
outline                           SIZE only, the bounding box      SIZE and 2 OVERLAP rectangles
M1 to M7                          the L and the notch              the L
M8, M9, Pad                       the notch                        nothing
signal pins reached               3,007 of 3,008 (not clk_core)    3,008 of 3,008
new read-back check               2 failures                       pass
================================  ===============================  ===============================

With an M6 obstruction added over ``clk_core``'s pin and 1 um into the notch (the copy that ``make handoff-check-fails`` makes), the check fails with ``obstruction 353076 157504 354376 157536 on M6 reaches outside the outline`` and ``pin clk_core cannot be reached from outside the outline``.
The lane's routed abstract passes the new check against its final DEF (743 signal pins reached, supply pins fed from M7), and its copies without M3 obstructions and without ``ing_valid`` fail as before.

OpenROAD reads the new LEF after the platform's technology LEF with one warning, ``[WARNING ODB-0176] error: undefined layer (OVERLAP) referenced``, because that file has its OVERLAP layer commented out, and keeps 3,010 pins and both rectangles on each of M1 to M7.
With an OVERLAP layer created in the session (``odb::dbTechLayer_create``) before the LEF, it reads with no warning and keeps the two OVERLAP rectangles too.
In a small test LEF, an OVERLAP statement placed first in OBS made OpenROAD drop every obstruction after it, which is why the writer puts it last.
KLayout reads the LEF with the platform's technology LEF with no message and gives the two OVERLAP shapes, 2,124 pin shapes on M5 and the obstructions.

Not run: ``make handoff`` and ``make handoff-check-fails``, which need the routed top, so the new writer and check have not seen a final DEF with signal routing.

Floorplan check of the top
--------------------------

``make sicuani_sar-check-floorplan sicuani_sar-check-floorplan-fails`` builds the three stages in ``build/checks/sicuani_sar_floorplan`` from the top's synthesized netlist and the placed lane, checks the pin stage's database, and checks three broken copies of it, in 84 s together.
They need only the lane's placement and the top's synthesis, which CI builds for its early sign-off runs already, so they add about a minute and a half to ``make ci``.
The other parts of ``make ci`` were run one at a time on this machine beside other runs, with the sign-off command on 3 cores: the benches, mutants and coverage of both levels in 104 minutes (all PASS), the early runs in 228 s (lane) and 504 s (top, PASS), and the lane's floorplan check with its bad inputs in 17 s.
The check passes with every macro in its orientation and 185 pins under each lane, 2 transmit clocks, 649 pins for each fabric port, ``clk_core`` on the notch's west edge, 96 control and 131 test pins on the west edge.
Each broken copy fails for its own reason alone::

  MISS macro g_buf[3].u_egr_buf.u_ram is placed R0, the floorplan needs MY
  MISS pin clk_core is on the south edge, the floorplan puts core_clock on the notch_west edge
  MISS port1 has 648 pins, the floorplan has 649

The pins table of the Integration page gave 163 pins on the west edge, the count from before the top had 64 chains; the pin stage places 227 there, and the test pins are bits 192 to 255 of ``scan_in`` and ``scan_out``.
