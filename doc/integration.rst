Integration
===========

sicuani-sar is placed four times on the chip, each instance serving eight client ports between the PCS to its south and the switch fabric to its north.
Its outline is an L of 707.24 by 306.72 um whose north-east quarter (353.86 by 151.20 um, from x = 353.38 um and y = 155.52 um) is left to the chip's timing and synchronization unit.
The block has no pins, no grid and no routing in that quarter, and its LEF leaves the quarter outside the block on every layer (see Views).
This page gives what the chip must provide at the block's pins.
Port behaviour and registers are given in the Interface page.

Fabric
------

The fabric's ends of both ingress and both egress ports must be reset by the block's ``rst_core_n``.
The credit counts at both ends then start together.
The block loads its ingress counters from ``ING_CREDITS``, and the fabric holds 16 egress credits for each lane.
A reset of only one end would leave credits lost or doubled.

After ``rst_core_n`` is released, the fabric must send no egress beat for 16 ``clk_core`` cycles.
The block ignores beats and ``fab_ingP_credit`` pulses while it is in reset, and the 16 cycles cover its reset synchronizer and pipelines.

Both fabric ports follow one spacing rule, under which two beats of one lane are not sent in consecutive cycles.
The block keeps it on ingress, and the fabric must keep it on egress.
It lets a lane's playout read its single-port egress buffer within one cycle of a write.
A beat that breaks the rule is still taken and counted in ``SPACING_ERRORS``.

On egress the fabric drives ``fab_egrP_lane[1:0]`` with every beat, naming the port lane (0 to 3) whose credit it spent on the cell.
The block returns that credit on ``fab_egrP_credit`` for each cell, whether it is played or dropped, including cells whose header is corrupted or names no lane.
The fabric must send the four beats of a cell in order and keep the cells of one lane in order on their port.

Control bus
-----------

``ahb_hready`` must come from the bus multiplexor, which drives it from the slave in the data phase and holds it high while no slave is in one.
It must not be tied to ``ahb_hreadyout``.
The block's address-phase registers take their first value on a rising edge of ``clk_ctl`` with ``ahb_hready`` high, and ``ahb_hreadyout`` is low while the control side is in reset, so with such a tie they would keep their power-up state through the first reset.

Clocks
------

==============================  ==============================  ======================================  ==========================================
Pin                             Frequency                       Edge                                    Source
==============================  ==============================  ======================================  ==========================================
``clk_core``                    1.0 GHz                         notch's west edge, near the inner        chip PLL
                                                                corner
``clk_ctl``                     250 MHz                         west                                    control fabric, asynchronous
``clk_rx0`` to ``clk_rx7``      781.25 or 390.625 MHz           south, in lane L's span                 recovered by lane L's PCS, asynchronous
``clk_tx50``, ``clk_tx25``      781.25 and 390.625 MHz          south, between lanes 3 and 4            transmit PLL, related 2:1
``clk_scan``                    100 MHz                         west                                    tester, ``scan_shift`` only
==============================  ==============================  ======================================  ==========================================

``clk_tx50`` and ``clk_tx25`` must reach their pins with rising edges aligned, because the block times them together.
Each lane selects one of them with a glitch-free mux, switched in service by ``TX25`` of ``LANE_CTRL``.
The PCS must take ``pcs_txL_*`` on the clock that the lane selects.
Both transmit clocks must run while any ``rst_txL_n`` is held and during a rate switch, because each side of a mux clears and switches on the clock of that side.

Insertion from each clock pin to the block's registers is carried in the Liberty views as clock tree paths. Inside the routed lane it is 120 to 163 ps for ``clk_core`` at SS (run lane-route-3).
Its targets are at most 600 ps for ``clk_core`` and a skew of at most 100 ps.
The fabric's clock tree must be balanced against that insertion, because the fabric budget counts from the block's port registers.

The ``clk_core`` pin is an M6 shape on the notch's west edge, reached on M6 from the notch where the timing unit sits.

Port timing
-----------

Budgets hold at SS, 0.63 V, 100 C, with setup uncertainty of 3% of the period and hold uncertainty of 8 ps.

=====================  ================================  ==============================================================
Interface              Delay outside the block           Reference
=====================  ================================  ==============================================================
PCS receive            45% of the line period            mean ``clk_rxL`` arrival at the block's capture registers
                       (576 ps at 781.25 MHz)
PCS transmit           45% of the line period            the selected transmit clock at the block's pin
fabric, both ways      400 ps                            mean ``clk_core`` arrival at the block's port registers
AHB-Lite, both ways    2.0 ns                            mean ``clk_ctl`` arrival at the block's port registers
=====================  ================================  ==============================================================

The Liberty views of one mode put all lanes at that mode's rate.
No path joins two lanes' line clocks, so a lane at the other rate is timed with the other mode's arcs for its ``pcs_rxL_*`` and ``pcs_txL_*`` pins.

Resets
------

The reset pins are active low, asserted asynchronously and released through a synchronizer inside the block.
Each must be held low for at least 40 ns.
The clocks behind a reset must run while it is held, because the logic behind the synchronizers clears on clock edges.

==================  ==================  ==========================================================
Pin                 Edge                Clocks that must run
==================  ==================  ==========================================================
``rst_core_n``      west                ``clk_core``, ``clk_ctl``, all ``clk_rxL``, both transmit clocks
``rst_ctl_n``       west                ``clk_ctl``
``rst_rxL_n``       south, lane L       ``clk_rxL``, ``clk_core``
``rst_txL_n``       south, lane L       ``clk_tx50``, ``clk_tx25``, ``clk_core``
==================  ==================  ==========================================================

The resets are independent, and any of them can be pulsed alone in traffic.
What each one clears is given in the Interface page, section Resets.

Test
----

``test_mode`` and ``scan_en`` are held at 0 in functional operation.
In ``scan_shift`` both are 1 and ``clk_scan`` clocks every scan flop through the block's test muxes.
Chains hold at most 250 flops, so 250 shift cycles load them.
Bits 24 L to 24 L + 23 of ``scan_in`` and ``scan_out`` are lane L's chains, and bits 192 to 255 are the top's 64 chains.

Exceptions
----------

The constraints of each mode are shipped as the block was signed off with them.
Every exception in them is listed here with its reason.

=======================================================  ===========================  ============================================================
Exception                                                Modes                        Reason
=======================================================  ===========================  ============================================================
``scan_out*`` from the receive and transmit clocks,      ``func_50G``, ``func_25G``   those chains shift only in ``scan_shift``
false path
``rst_*`` inputs and the lanes' ``rst_core_n`` and       all                          asynchronous assertion, release through synchronizers, so
``cfg_tx25``, 1 ns maximum delay and no hold check                                    only the spread to the synchronizers is bounded
``clk_ctl`` to and from ``clk_core``, 1 ns maximum       ``func_50G``, ``func_25G``   the clocks are asynchronous and every crossing goes through a
delay and no hold check                                                               synchronizer or a toggle handshake
registers to the D pins of scan flops, no hold check     ``scan_shift``               ``scan_en`` holds every SE pin at 1, so the flops load SI
                                                                                      and never sample D (``make scan-enable-proof``)
=======================================================  ===========================  ============================================================

Inside the lanes the receive and transmit clocks cross to ``clk_core`` under the same 1 ns bound without hold checks, and the lane's asynchronous inputs are bounded the same way.
The shift exception holds for shift only, and a capture cycle on ``clk_scan`` is not timed.

Power
-----

The block's supply pins are its M7 straps, which must be fed from the chip grid above.
The block's static drop limit of 2.5% per rail is counted from those straps, shared as 0.5% in the lanes and 2.0% in the top.
The drop in the chip grid down to the straps is outside it.

Pins
----

Interface                                               Edge                      Pins   Planned order
======================================================  ========================  =====  ==================================================
PCS receive and transmit, ``clk_rxL``, ``rst_rxL_n``,   south                     1,480  lane by lane from the west, each inside its
``rst_txL_n``, lane scan chains                                                          lane's 74 um span
``clk_tx50``, ``clk_tx25``                              south                     2      side by side between lanes 3 and 4
fabric port 0 (``fab_ing0_*``, ``fab_egr0_*``)          north, west of the notch  649    west half, over port 0's logic, M5 and M7
fabric port 1 (``fab_ing1_*``, ``fab_egr1_*``)          north, west of the notch  649    east half, up to the notch, M5 and M7
``clk_core``                                            notch's west edge         1      near the inner corner
AHB-Lite, ``clk_ctl``, ``clk_scan``, ``rst_core_n``,    west                      227    control and resets first, top scan chains after
``rst_ctl_n``, ``test_mode``, ``scan_en``,
top scan chains
======================================================  ========================  =====  ==================================================
=======
Every signal pin lies on an edge of the L, and the LEF leaves its layer free beyond that edge, so the chip reaches each pin from outside the block on the pin's own layer.
The supply pins are the M7 straps, reached from M8, which the LEF leaves free over the whole block.
The west edge carries 227 pins: 93 of AHB-Lite, 6 clock, reset and test pins, and 128 for the top's 64 chains.

======================================================  ========================  ==================================================
Interface                                               Edge                      Planned order
======================================================  ========================  ==================================================
PCS receive and transmit, ``clk_rxL``, ``rst_rxL_n``,   south                     lane by lane from the west, each inside its
``rst_txL_n``, lane scan chains                                                   lane's width, on M5
``clk_tx50``, ``clk_tx25``                              south                     side by side between lanes 3 and 4, on M7
fabric port 0 (``fab_ing0_*``, ``fab_egr0_*``)          north, west of the notch  west half, over port 0's logic, M5 and M7
fabric port 1 (``fab_ing1_*``, ``fab_egr1_*``)          north, west of the notch  east half, up to the notch, M5 and M7
``clk_core``                                            notch's west edge         near the inner corner, on M6
AHB-Lite, ``clk_ctl``, ``rst_core_n``, ``rst_ctl_n``    west                      above the notch's floor, on M4
``clk_scan``, ``test_mode``, ``scan_en``, top scan      west                      below the notch's floor, on M4
chains
======================================================  ========================  ==================================================

The pins of each group are counted in the Specification, section Top pins and macros.
The exact pin order of each level is written by ``make handoff`` as a table of edge, pin, layer and place.

Views
-----

``make handoff`` builds the views of both levels from their routed databases, into ``build/handoff/sicuani_sar`` and ``build/handoff/sar_lane``, and reads each view back once.
What the checks printed is kept with the views in ``checks.txt``, and ``make handoff-check-fails`` shows each check failing on a damaged copy.
The views were last built from runs top-route-26 and lane-route-5, and every read-back check passed: the LEFs' pins, size and obstructions agree with the DEFs, and each Liberty view's port figures agree with timing of the routed database (the top's functional views 6,356 figures each and its scan_shift views 7,380, the lane's 1,808 and 1,852, no failure; worst difference 1.30 ps). That run read the constraints from before the false path from the idle transmit clock to ``pcs_tx*`` was removed, so the top's func_50G and func_25G SDC files in that build still carry it; it matches no path, and the chip's constraints need not copy it.
The top's LEF in that build has no L outline and obstructs the notch on every layer, so ``clk_core`` cannot be reached through it, and it must be written again by ``make handoff`` before it goes to the chip.
The LEF writer and read-back check of the L have been run only on the top's power grid stage, built on an abstract of the placed lane (run record Top floorplan stages).

The files of the top are listed below, and the lane's are named the same way.

=================================  ===================================================  ===================================================
File                               Content                                              Read back
=================================  ===================================================  ===================================================
``sicuani_sar.lef``                bounding box as SIZE, the L as OVERLAP shapes,       against the final DEF: every pin shape, the size,
                                   every pin, supply pins on M7, M1 to M7               the outline against the die less the notch, every
                                   obstructed over the L and nothing in the notch       blockage in the L obstructed on its layer, nothing
                                                                                        obstructed outside the L, every routed segment
                                                                                        under an obstruction or a pin, no obstruction on
                                                                                        M8 or M9, and every pin reachable: a signal pin on
                                                                                        an edge of the L with its layer free beyond it, a
                                                                                        supply pin free on M8
``sicuani_sar_MODE_CORNER.lib``    timing view of ``func_50G``, ``func_25G`` or         against the routed database at the same corner,
                                   ``scan_shift`` at SS or FF, with clock insertion     within 1% or 0.5 ps: setup and hold of every
                                   as clock tree paths                                  input to each clock, the late arrival of every
                                                                                        output, and the insertion of each clock
``sicuani_sar_MODE.sdc``           the mode's constraints as the timer read them at SS  not read back
``sicuani_sar_SS.spef``,           parasitics of the final layout, one extraction       not read back
``sicuani_sar_FF.spef``
``sicuani_sar.v``                  final netlist                                        not read back
``sicuani_sar.gds``                layout, with the lanes' and the cells' layouts       not read back
                                   merged in, the SRAMs as empty cells
``sicuani_sar_pins.csv``           edge, pin, layer and place of each pin               not read back
``notes.txt``                      what the views leave out                             not applicable
=================================  ===================================================  ===================================================

The top's LEF is written from the final database by query, because ``write_abstract_lef -bloat_occupied_layers`` obstructs the whole bounding box on every layer, which leaves the chip no M8 over the L to reach the M7 supply pins.
Its SIZE is the bounding box, and OVERLAP shapes give the L, so the chip can place its timing unit in the notch.
The chip's technology LEF must define a layer of type OVERLAP for the L to be read.
The platform's ASAP7 technology LEF has that layer commented out, and OpenROAD then reads the block's LEF with one warning (ODB-0176) and takes the block as its bounding box, with every pin and obstruction, because the OVERLAP shapes come last in the obstructions.
KLayout reads the L as given.
The lane's LEF is the one that the top is built with, and its supply pins are on M6.

Each Liberty view is written by ``write_timing_model`` in a session with only its corner loaded, from the mode's constraints without a driving cell, because the tool would count the chip's driver into every arc.
The chip balances its own ``clk_core`` tree against the clock tree paths of the view.
The check compares them with the earliest and latest clock arrival at the routed block's registers.
A clock that reaches a hardened lane is not compared, because the view adds the lane's own tree from the lane's view.
Inputs under a path delay exception (the resets and ``cfg_tx25`` of the lane) are listed as not compared, and a check in the view at an input that the routed block does not time fails.

The views leave out four things, and the chip must allow for each.
``write_timing_model`` sets the constraints' derates aside, so the setup and hold arcs hold no on-chip variation of the block's own paths, and the chip's derate reaches only the clock-to-output arcs.
Each output has one clock-to-output table, taken from the late arrival, so a hold check at the output's receiver sees the late arrival.
The clock edge at each clock pin is taken as ideal, so the transition that the chip's tree gives the pin adds to the clock-to-output arcs (on top-route-21 a 20 ps edge at ``clk_core`` makes ``scan_out[219]`` 5.3 ps later).
The functional views keep the arcs from the receive clocks to the ``scan_out`` ports that the block's functional constraints declare false, so the chip's constraints must carry the same false paths.
The check compares the views with routed figures taken without derates, as the views are written, and prints for each view how much later than the routed early arrival its outputs are.

The platform's extraction rules hold a single set of resistances and capacitances, and the sign-off command extracts the same way at every corner, so one extraction is shipped under both corners' names.
Timing through the SRAMs rests on their typical-only model, so any Liberty figure that passes through one is an estimate.
