Specification
=============

sicuani-sar is the client segmentation and reassembly block of a packet-optical switch chip.
It carries eight 25/50GbE clients as 64b/66b block streams between the PCS on its south edge and two switch fabric ports on its north edge.
Ingress packs each client's blocks into 16-block cells and sends them to the fabric.
Egress puts each lane's cells back in order, replaces lost cells with error blocks and plays each client out at the local transmit rate.
The block is built in ASAP7 with ``clk_core`` at 1.0 GHz, at about 215,000 placed cells and 18 SRAMs.
What is seen at the ports and registers is given in the Interface page.
This page gives the structure, clocking, floorplan and budgets behind it.

Levels and partitions
---------------------

==============  ===============  ===========================  ==============================  ==============
Level           Module           Instances                    Planned cells                   Metal
==============  ===============  ===========================  ==============================  ==============
lane partition  ``sar_lane``     ``u_lane0`` to ``u_lane7``   25,000 each                     M1 to M6
top             ``sicuani_sar``  one                          60,000 of its own, 18 SRAMs     M1 to M7
==============  ===============  ===========================  ==============================  ==============

The lane is hardened once and placed eight times.
It contains no SRAM, and it is tested where it stands, by the top-level testbench.
The top's plan follows from its synthesis rather than from the requirements' estimate of 15,000 cells (see Top cells).

Data flow
---------

Ingress, lane
~~~~~~~~~~~~~

The lane registers one block per receive clock and checks its sync header and, for a control block, its block type.
A block that fails either check is replaced by the error block and counted.
A gearbox in ``clk_rx`` gathers four blocks into a word, and the receive FIFO carries whole words into ``clk_core``.
The writer does not wait for the reader, because the PCS cannot be stalled, and the read pointer comes back only to detect an overflow.
The read side takes a word at most every other cycle, because the top's writer can hold only one word that meets a port read (see Ingress, top).
While ``clk_core`` runs no two words are ready together, since they complete 5.12 ns apart at 50G and the read side sees each within three cycles, so the spacing shows only after a ``clk_core`` stop, when a full FIFO at depth 24 drains its six words in twelve cycles.
Each word goes to the top as 256 payload bits (``ing_data``), four type bits (``ing_ctrl``) and a three-bit count of the blocks that failed a check (``ing_errors``), so the top's counter counts blocks rather than words.
Receive overflows, and transmit underruns on the egress side, cross to ``clk_core`` as 8-bit Gray counts through two-flop synchronizers, and the core side sends one event pulse a cycle until its own count meets the synchronized one.
Events that happen while ``clk_core`` is stopped therefore wait in the count and are counted after the restart (Interface page, section Registers).

Ingress, top
~~~~~~~~~~~~

Each lane's words are written into the lane's ingress buffer (64x256, 16 cells of four words).
When a cell's last word is written, its descriptor (sequence number, block-type map, status) goes into the ingress descriptor RAM (128x64, 16 entries a lane) and the cell's ready flag is set.
The descriptor and its slot are held in flops for the lane from the cycle after the last word until the RAM write is granted, and a lane's next cell can complete in the cycle of that grant, because the grant can come eight cycles after the last word.
Lanes 0 to 3 send on fabric port 0 and lanes 4 to 7 on port 1.
Each port has one beat scheduler that interleaves the beats of its four lanes, one beat a cycle, and does not send two beats of one lane in consecutive cycles.
While a cell fills, the port copies its word 0 from the lane's buffer into a beat-0 register for that lane, and the lane sends the type bits of a word one cycle ahead of the word.
Beat 0 of a completed cell therefore needs no SRAM read, which is what holds the latency (see Latency).

Port reads of a buffer win over the lane's writes.
A word that meets a read waits in the lane's one hold register and is written in the next cycle, which has no read, because reads of one lane are at least four cycles apart.
The lane delivers at most one word every other cycle, so the hold register is free again before the next word arrives.

Egress, top
~~~~~~~~~~~

An arriving beat is checked (HEC, flow, beat index and sequence number) and its payload is written into the egress buffer (64x256, 16 cells) of the lane named by ``fab_egrP_lane``.
A cell takes a payload slot from the lane's free list at its beat 0.
A cell that fails a check on a later beat gives its slot back.
The egress descriptor RAM (256x64) holds 32 descriptors a lane, indexed by the low five bits of the sequence number, each with the full sequence number, the payload slot and the block-type map.
The 32-entry window lets a lane keep taking cells after up to 16 consecutive lost cells, which use a descriptor entry but no payload slot.

A 32-bit arrived mask a lane, in flops, is set when a cell's descriptor has been written and cleared when the cell is played and at reset.
A descriptor is read only under its mask bit, so a stale or unwritten entry cannot be taken for a cell.
A cell whose bit is already set is a duplicate and is dropped.
Each cell that the fabric sends returns one credit to the lane named by its sideband, when its slot is freed after playout or at once when it is dropped for any reason.

Up to eight cells can complete in four cycles (four on each port), while the descriptor RAM is single-port and shared with playout.
Each lane therefore has one pending descriptor held in flops.
A queue of lane numbers grants the pending writes in the order in which their cells completed, port 0 first within a cycle.
It has eight entries, because a lane whose descriptor is pending stores no new cell.
Descriptor writes win over playout reads, and a cell's arrived bit is set only in the cycle after its descriptor is written, so playout cannot read an entry before it holds the cell.
A lane's next cell cannot complete within eight cycles of its last one (four beats at least two cycles apart), and the pending register is free again seven cycles after a cell completes, in whatever order the lanes' cells complete.

The bound is derived as follows.
Let a cell complete in cycle t, and let a be the latest cycle up to t that begins with the queue empty.
In the w = t - a + 1 cycles from a to t, a port completes at most one cell a cycle and at most 3 + w/4 cells in all, because each of its four lanes can have begun only one of them before a and every other one takes four beats inside the interval.
The queue grants one write in each of the w - 1 cycles after a, so in cycle t + 1 it holds at most min(2w, 6 + w/2) - (w - 1) entries.
That is largest at w = 4 (eight cells in four cycles), with five entries.
The cell's write is therefore granted by cycle t + 5 and is in the command register in cycle t + 6, and the pending register is free from cycle t + 7, one cycle before the lane's next cell can complete.
A round-robin grant gives no such bound, because each of the seven other lanes can be granted once ahead of a lane that has just become pending, which leaves its write in the command register in cycle t + 9.

When two accepted cells in a row lie outside the window, the lane enters a drain state.
It plays out the cells that it holds and drops and credits new arrivals, and once it holds none, the next accepted cell sets the expected sequence number as after reset.
This keeps old arrived bits from being taken for new cells.

Egress, lane
~~~~~~~~~~~~

The lane pulls words from playout (``egr_ready``) into a two-word prefetch buffer and receives the egress buffer level with each word (``egr_level``).
The fill loop compares the level with ``FILL_HIGH`` and ``FILL_LOW`` and deletes or inserts one idle block, only between packets.
The edit is decided and applied to one four-block word in one core cycle, so the next word already sees the new level.
A realignment register carries the blocks left over and writes the transmit FIFO (``clk_core`` into the lane's transmit clock) one block a core cycle.
With 100 ppm each way between the far receive clock and the local transmit clock, the loop edits on average one block in 5,000.

Memories and access budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

======================  ===================  =====  ==========================================
RTL instance            Macro                Count  Use
======================  ===================  =====  ==========================================
``g_buf[L].u_ing_buf``  ``fakeram7_64x256``  8      ingress buffer, 16 cells of four words
``g_buf[L].u_egr_buf``  ``fakeram7_64x256``  8      egress buffer, 16 cells of four words
``u_ing_desc``          ``fakeram7_128x64``  1      ingress descriptors, 16 a lane
``u_egr_desc``          ``fakeram_256x64``   1      egress descriptors, 32 a lane
======================  ===================  =====  ==========================================

The SRAMs are single-port and sit behind wrappers (``sar_sram_64x256``, ``sar_sram_128x64``, ``sar_sram_256x64``).
At 50G a lane carries 0.78125 blocks a core cycle each way, which is 0.195 words and 0.0488 cells.
A lane buffer then sees 0.39 accesses a cycle (one write and one read a word), and a descriptor RAM 0.78 (one write and one read a cell, eight lanes).
A port carries 0.78 beats a cycle.
The descriptor RAMs have no room for a clearing write, so validity lives in flops (ready flags on ingress, arrived masks on egress), which reset clears.

Clocks
------

============================  =====================  ============================================  ===================================
Clock                         Period                 Pin                                           Domain
============================  =====================  ============================================  ===================================
``clk_core``                  1.0 ns                 notch's west edge, near the inner corner      top, SRAMs, fabric ports, lane core side
``clk_ctl``                   4.0 ns                 west edge                                     AHB-Lite slave and registers
``clk_rx0`` to ``clk_rx7``    1.28 ns or 2.56 ns     south edge, in lane L's span                  lane L receive side
``clk_tx50``                  1.28 ns                south edge, between lanes 3 and 4             transmit side, through each lane's mux
``clk_tx25``                  2.56 ns                beside ``clk_tx50``                           transmit side, through each lane's mux
``clk_scan``                  10 ns                  west edge                                     every scan flop in ``scan_shift``
============================  =====================  ============================================  ===================================

SDC clock names equal the port names, and the lane's receive clock pin is ``clk_rx``.
``clk_tx50`` and ``clk_tx25`` come from one PLL, are related 2:1 and are timed together.
All other pairs of clocks are asynchronous.

Transmit clock mux
~~~~~~~~~~~~~~~~~~

Each lane selects ``clk_tx50`` or ``clk_tx25`` with a glitch-free mux of library cells behind a wrapper.
Each side has a select flop and an enable flop, both on the falling edge, and its enable gates its clock in an AND gate.
A side arms only while both flops of the other side are clear, so the enables never overlap, even when the select changes again during a switch.
An OR gate joins the two sides and drives the lane's transmit tree.
The select is ``TX25`` of ``LANE_CTRL``, straight from its ``clk_ctl`` register and taken by the mux's own flops.
A ``TX25`` write therefore switches a lane even while ``clk_core`` is stopped, and ``rst_ctl_n`` returns every lane to ``clk_tx50`` at once.
Because an enable changes only on a falling edge of its clock, each high phase at the output is a whole high phase of one input, and a handover adds only low time.
No output phase is therefore shorter than 640 ps, half the period of ``clk_tx50``.
After a switch under traffic, the lane's output must be error-free within 200 core cycles.

The mux takes no reset, and its flops have no asynchronous clear.
A side arms only while both flops of the other side are clear, so from power-up the selected side can take two falling edges of the other clock and then two of its own.
The selected clock keeps running while ``rst_txL_n`` is low.
The transmit reset synchronizer is asserted at once, so the transmit logic is clocked in reset, which leaves ``pcs_txL_valid`` low and the FIFO read pointer at zero.
A reset asserted during a switch lets the handover finish, and the transmit logic is reset on the new side's clock.
An asynchronous clear of the mux flops could cut a clock pulse, and gating the arming with the reset could stop the clock before any edge in reset.

``test_mode`` forces the select to the ``clk_tx50`` side ahead of the synchronizers.
A shifting select register then cannot stop the transmit chains in ``scan_shift``.

Test clocking
~~~~~~~~~~~~~

``clk_scan`` reaches each domain through a test mux at the top (``sar_test_clock_mux``), one for each of ``clk_core``, ``clk_ctl``, ``clk_rx0`` to ``clk_rx7``, ``clk_tx50`` and ``clk_tx25``.
The lanes see ``clk_scan`` on their clock pins and contain no test mux.
``clk_scan`` runs from its pin at the foot of the west edge to a hub in the south margin between lanes 3 and 4, and from there through one branch buffer to each group of muxes.
In shift every functional path between domains becomes a path of one clock.
The lane's ``scan_shift`` views are written with one clock on each of its four clock pins, all in phase, so that each arc names the pin whose tree launches or captures it (``ing_data`` and ``egr_data``: ``clk_core``; ``pcs_rx_block``, ``scan_in`` and ``scan_out``: ``clk_rx``). With the lane's own single ``clk_scan`` on all four pins, ``write_timing_model`` related every arc to all four, and the top launched the lanes' outputs from the earliest pin and captured at the latest (top-route-18: 4,293 shift hold buffers on the lanes' writes into the ingress SRAMs).
The trees behind the muxes differ in depth: the ``clk_core`` tree reaches a lane's pin about 670 ps after ``clk_scan`` enters (SS), where the receive muxes reached theirs 220 to 260 ps earlier, and ``clk_ctl``'s registers came 360 ps before the register tree's (top-route-17's tree at placement estimates).
The early muxes therefore take ``clk_scan`` through chains of BUFx4 stages 2 um apart: 8 to 10 stages for the receive muxes, 5 for the transmit muxes and 15 for ``clk_ctl``.
The transmit and ``clk_ctl`` counts match the FF gaps in mid arrival on top-route-17's tree at placement estimates. A receive pin launches only the lane's ``scan_out`` into the top's scan flops and captures only ``pcs_rx_block``, ``pcs_rx_valid`` and ``scan_in`` from their ports; with 11 to 13 stages (top-route-19's tree) the first had +60.7 to +72.5 ps of shift hold at FF and the second -51.5 to -62.7 ps, and three stages fewer put both near the middle of that window (top-trial-v: 4,330 shift hold buffers instead of 6,742).
The functional clock paths through the muxes do not pass the chains.
The shift hold stage repairs against the lanes' ``scan_shift`` views, which hold the paths through the receive FIFO's read mux that the functional views lack.

Modes
-----

==============  =======================================================  ==========================================================
Mode            Clocks                                                   Case analysis
==============  =======================================================  ==========================================================
``func_50G``    ``clk_core``, ``clk_ctl``, ``clk_rx*`` at 1.28 ns,       ``test_mode`` 0, ``scan_en`` 0, every lane on ``clk_tx50``
                ``clk_tx50``, ``clk_tx25``
``func_25G``    ``clk_core``, ``clk_ctl``, ``clk_rx*`` at 2.56 ns,       ``test_mode`` 0, ``scan_en`` 0, every lane on ``clk_tx25``
                ``clk_tx50``, ``clk_tx25``
``scan_shift``  ``clk_scan``                                             ``test_mode`` 1, ``scan_en`` 1, every lane on ``clk_tx50``
==============  =======================================================  ==========================================================

Both transmit clocks exist in both functional modes, because each clocks one side of the lane muxes.
No path joins two lanes' line clocks, so lanes at mixed rates need no further mode.
Each functional mode of the lane holds the enable of the other side's clock gate at 0 by case analysis, so the lane's view of a mode has transmit arcs from the mode's clock pin only.
The top is timed in each mode with the lanes' views of that mode, and ``pcs_txL_*`` is constrained against that mode's transmit clock (``clk_tx50`` in ``func_50G``, ``clk_tx25`` in ``func_25G``), with no exception between the two transmit clocks.
``make flat-timing`` applies the same case analysis to every lane's mux and times the lanes flat.

In ``scan_shift`` the hold checks of paths from registers to the D pins of scan flops are cut.
``scan_en`` holds every SE pin at 1 while shifting, so a scan flop loads SI and never samples D, but the SDFH view keeps a hold check on D that no SE condition turns off.
Under ``clk_scan`` every functional crossing becomes a path of one clock, so these checks would otherwise ask for thousands of hold buffers on functional paths.
``make scan-enable-proof`` shows by the timer's case analysis that every SE pin of the flat design is at constant 1 in this mode (51,372 of 51,372 on top-route-11 with lane-route-3).
Paths from the input ports keep their check, as do the SI pins and the SRAMs' inputs.
The exception holds for shift only, and a capture cycle on ``clk_scan`` is not timed.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a two-flop synchronizer in that domain.
The logic behind it uses synchronous resets, because ASAP7 has no scan flop with an asynchronous reset.
What each reset clears is listed in the Interface page, section Resets.

Each side of a lane FIFO is cleared by the reset of its domain and, through a two-flop synchronizer, by the other side's.
A reset of either side therefore empties the FIFO and both pointers restart at zero.
After ``rst_txL_n`` the core side leaves reset a few core cycles before the transmit clock resumes, and blocks that it writes meanwhile are seen by the transmit side when it starts.
After ``rst_rxL_n`` the core side is out of reset before the gearbox can complete its first word.

The minimum length of 40 ns comes from the longest chain that a reset must clear, taken as four cycles of the slowest clock behind it plus the synchronizer into the neighbouring domain.

==============  ============================================================  =======
Reset           Longest chain                                                 Length
==============  ============================================================  =======
``rst_core_n``  four ``clk_core`` cycles, then three ``clk_ctl`` edges for    16 ns
                the counter read handshake
``rst_ctl_n``   four ``clk_ctl`` cycles                                       16 ns
``rst_rxL_n``   four ``clk_rx`` cycles at 25G, then three ``clk_core`` edges  13.2 ns
``rst_txL_n``   two falling edges of ``clk_tx25`` at the mux, one rising      13.2 ns
                edge, then three ``clk_core`` edges
==============  ============================================================  =======

40 ns is two and a half times the longest chain.
The clocks behind a reset must run while it is held, because the logic clears on clock edges.

FIFO depth
----------

``LANE_FIFO_DEPTH`` sets both lane FIFOs, in blocks, a multiple of four from 8 to 24 (planned 16).
Throughput must not depend on it, so the least accepted depth must carry full rate on both sides.

Transmit refill loop at 50G.
A block read frees a place, and the next block can be read from that place only after the loop below has run.

=====================================================================  ========
Step                                                                   Time
=====================================================================  ========
read pointer into ``clk_core`` (up to one core cycle to align, two     3.3 ns
synchronizer cycles, launch and wire)
one write from the realignment register                                1.0 ns
write pointer into the transmit clock (two transmit cycles)            2.56 ns
total                                                                  6.86 ns
=====================================================================  ========

At one block per 1.28 ns the transmit side reads 5.4 blocks in that time, so a depth of 8 carries full rate with 2.6 blocks to spare.
The writer is faster than the reader (one block a core cycle against 0.78), and the two-word prefetch buffer covers the top's playout read, which waits at most one cycle behind an egress write.
At 25G the loop is 9.4 ns, or 3.7 blocks of 2.56 ns.

Receive FIFO at 50G.
A word is written every 5.12 ns.
Its write pointer reaches ``clk_core`` and the word is read about 4 ns after the write, so at most two words (8 blocks) are in the FIFO.
The read pointer then takes about 3.8 ns (three receive cycles) to reach the writer, so a place freed by a read is seen free 7.8 ns after its word was written, before the word after next arrives at 10.24 ns.
A depth of 8 therefore does not overflow while ``clk_core`` runs.

Depth 8 is the least that carries full rate on both sides.
The testbench checks throughput at depths 8, 16 and 24 (``make depths``).

Latency
-------

A cell's beat 0 must be on ``fab_ingP_data`` at most 11 core cycles after its last word is read from the receive FIFO, with a credit in hand.

Each port cycle belongs to one of the port's four lanes in turn, so a lane sends at most one beat in four cycles and a complete cell waits at most three cycles (w below) for its lane's slot.
Beat 0 is decided two cycles before the slot from flops, and word 0 is read again from the buffer in time for that slot, so no arbiter and no SRAM wait stands on the path.

=====================================================================  ===========  ===========
Step                                                                   Lanes 0-3    Lanes 4-7
=====================================================================  ===========  ===========
last word read from the receive FIFO                                   0            0
``ing_valid``, the writer registers the cell's end, descriptor, HEC    1            1
far register at the port end                                           none         2
beat 0 decided and its credit taken                                    2 + w        3 + w
output register loads word 0 and the header                            3 + w        4 + w
beat 0 on ``fab_ingP_data``                                            4 + w        5 + w
=====================================================================  ===========  ===========

The worst case is 7 cycles for lanes 0 to 3 and 8 for lanes 4 to 7, against the limit of 11.
The ingress unit's own testbench measured exactly these figures, with all eight lanes ending cells in one cycle and with a lane whose previous cell was still sending.
Cells of one lane end at least 20 core cycles apart at 50G, because the gearbox makes a word at most every 5.12 ns, so the one-beat-in-four rule leaves a lane room to send each cell before the next.

The stage count rests on the route from each lane's SRAM pair to its port's logic.
The table is recounted from placed positions once the top is placed.

====  =====  ==========================  ==================  ============
Lane  Port   Planned route (estimate)    Pipeline registers  Placed route
====  =====  ==========================  ==================  ============
0     0      155 um                      0                   to be measured
1     0      157 um                      0                   to be measured
2     0      243 um                      0                   to be measured
3     0      329 um                      0                   to be measured
4     1      242 um                      1                   to be measured
5     1      328 um                      1                   to be measured
6     1      414 um                      1                   to be measured
7     1      500 um                      1                   to be measured
====  =====  ==========================  ==================  ============

Planned routes are Manhattan distances from the centre of the lane's SRAM pair to the centre of its port's region.
The route from lane 7 runs west under the notch and then north, and can reach 650 um once placed.
Buffered M6 and M7 wire costs about 0.4 ps/um at SS, and the SRAM model is typical-only (218 ps clock to output), so the far lanes get one pipeline register in the channel above the SRAM band.
A port's read bus starts at its last lane's buffer and passes the other three in turn, and each ORs its word in when the port reads it, so one 256-bit read bus crosses each lane of the band instead of one for each lane beyond it.
The chain's wires carry a keep attribute, since flat synthesis otherwise merged the last two stages into one five-input gate (``AO221``), which the placer put beside the second buffer, so that the nearest buffer's read word crossed that buffer and came back as the bus (the first global route of top-route-15 overflowed there: 2,558 of its 8,304 units lay in the band over lane 5, against 614 of 4,736 in top-route-16, which keeps the chain).
The latency is measured by ``FIGURE cell_latency_cycles`` in ``test=workload``, which reported 9 on the RTL. The testbench counts from the ``clk_core`` edge after the capture of a cell's last block and takes off the shortest receive path of 3 cycles, so its figure is an upper bound.

Floorplan
---------

The outline is an L with a bounding box of 707.24 by 306.72 um (2.31 to 1, 216,925 um\ :sup:`2`).
Its north-east quarter (353.86 by 151.20 um, from x = 353.38 um and y = 155.52 um) is cut out for the chip's timing and synchronization unit, with a hard placement blockage, a routing obstruction on every layer, no pins and no grid.

==================================  ==========================  ===========================================================
Region                              y (um)                      Contents
==================================  ==========================  ===========================================================
south margin                        0 to 4.32                   ``clk_core``, transmit and ``clk_scan`` trunk buffers, test muxes of the transmit clocks
south row                           4.32 to 83.97               lanes 0 to 7 from the west, 76.52 by 79.65 um, 11.61 um channels
channel above the lanes             83.97 to 97.20 (13.23)      transmit clock trunk at its foot, the lanes' buses into the band
band above each lane                97.20 to 144.00 (46.80)     the lane's ingress and egress 64x256 SRAMs, pins facing a shared 19.47 um pin channel that holds the ingress writer's flops on its ingress side
channel above the SRAM band         144.00 to 155.52 (11.52)    each port's shared 256-bit read and write buses, north and west under the notch
north-west quarter, west half       155.52 to 306.72            fabric port 0 logic (lanes 0 to 3), under the ``fab_*0`` pins
north-west quarter, east half       155.52 to 306.72            fabric port 1 logic (lanes 4 to 7), under the ``fab_*1`` pins
north-west quarter, middle          about 210 to 252            128x64 and 256x64 descriptor SRAMs, back to back
west edge                           above 163.5                 AHB-Lite slave, registers, ``clk_ctl`` and reset pins
==================================  ==========================  ===========================================================

The 2.3 to 1 box leaves 24.75 um of height for the two channels beside the SRAM band, against 40 um in top-route-6 to top-route-11.
Global route of those runs overflowed only in the lower channel, mostly over lane 2 (109 of 162 overflowed tracks in top-route-11), where the ingress writers' logic, 3,411 hold buffers and the read and write buses of port 0 met, and not in the upper channel.
The lower channel therefore gets 13.23 um and the upper one 11.52 um.
Rows within 2.16 um of an SRAM's top or bottom edge take no cells, because the core grid stops at the SRAMs' 2 um halo and leaves those rails without straps over the SRAM's 33 um length (see Power grid).

The registers that a fabric pin reaches directly or through one buffer or inverter (629 a port) are held in 16 rows under the north edge, in the order of their pins, through global placement, so that each port's logic gathers under its own pins.
The ingress writers' flops are held in their pair's pin channel beside the ingress SRAM's pins in the same way, and the egress playout stays free, because it exchanges requests with the egress writer and the descriptor SRAMs in the north-west quarter every cycle.
About 1,040 signal nets join the north-west quarter to lanes 4 to 7 and cross below the notch's west edge, where the channels and M6 over the band offer about 1,900 horizontal tracks.
They turn at the notch's inner corner, so soft placement blockages keep cells out of a 25 um strip west of the notch from the band's top to 20 um above the notch's floor and out of the upper channel for 40 um east of the corner.

Sizes
~~~~~

The lane size follows from its cell count.
Taking one cell in six as a scan flop (``SDFHx1``, 0.365 um\ :sup:`2`) and the rest at about 0.085 um\ :sup:`2`, the mean cell is about 0.132 um\ :sup:`2`, and 25,000 cells take 3,300 um\ :sup:`2`.
At 58% utilization the lane needs 5,700 um\ :sup:`2`, which is 74 by 77 um.
These figures are estimates and are derived again from the first synthesis.

The width follows from the lane row: eight lanes of 76.52 um on a pitch of 88.128 um (a multiple of the 0.432 um grid that the site width and the M5 pitch share) and 6.91 um to each side edge make 707.24 um.
The south part is 155.52 um high: the 79.65 um lane row 4.32 um above the edge, the 13.23 um lower channel, the 46.8 um SRAM band and the 11.52 um upper channel.
With the notch at half the height, 151.2 um remain for the north-west quarter.
A 64x256 SRAM is 33.25 by 46.8 um with its pins on one side on M4.
A pair, one mirrored, is 66.5 um wide with a 19.5 um pin channel between them over the lane's north pins, and pairs stand 2.16 um apart.
The SRAMs obstruct M1 to M4 only, so buses cross the band over them on M5 to M7.

================================  ==========  ==========================================
Item                              Count       Area (um\ :sup:`2`)
================================  ==========  ==========================================
lane partitions                   8           45,600
64x256 SRAMs                      16          24,900
128x64 and 256x64 SRAMs           2           1,060
top cells (planned)               60,000      8,800
outline (L, without the notch)                163,420
================================  ==========  ==========================================

The top's area follows from its synthesis, whose 65,060 cells take 8,550 um\ :sup:`2`, or 9,510 um\ :sup:`2` once its flops are scan flops.
That is 0.146 um\ :sup:`2` a cell, and 60,000 cells take 8,800 um\ :sup:`2`.
The top's cells fill little of its area.
Its size is set by the lane row and by the 1,298 fabric pins on the north edge west of the notch, about 0.53 um apart on each of M5 and M7.

Top cells
~~~~~~~~~

The flow synthesizes the top flat, with the lanes as black boxes.
The plan of 60,000 cells rests on its netlist, which has 65,060 cells of the top's own, 13,154 of them flops, and 59,882 without buffers and tie cells.
Most of them hold or count wide data: the 256-bit words of the ingress writers and the egress writer, the 320-bit beats of the ports and parsers, and 86 event counters of 32 bits.

The flat netlist keeps hierarchical names only on its registers, so the cells are attributed to units by a second synthesis that keeps the hierarchy (``make unit-cells``, which writes ``build/checks/unit_cells/unit_cells.rst``).
It reads the same RTL with the flow's libraries, cells to avoid, passes and mapping, but does not flatten.
A unit is an instance two levels below the top, and copies of one unit share a row.
The rows of ``sicuani_sar``, ``u_ctl``, ``u_ingress`` and ``u_egress`` count only the logic outside their units, and the top's row includes its test clock muxes and reset synchronizers.
Logic cells leave out buffers and tie cells.

=========================================  =====================  ======  ======  ===========  =========
Unit                                       Module                 Copies   Flops  Logic cells  All cells
=========================================  =====================  ======  ======  ===========  =========
``sicuani_sar``                            ``sicuani_sar``             1       4           34        101
``u_ctl``                                  ``sar_ctl``                 1       0            0          1
``u_ctl.u_ahb``                            ``sar_ctl_ahb``             1      59          864        979
``u_ctl.u_config``                         ``sar_ctl_config``          1     315        1,314      1,670
``u_ctl.u_counters``                       ``sar_ctl_counters``        1   3,075       13,447     14,460
``u_ctl.u_ctl_reset_core_sync``            ``sar_reset_sync``          1       2            5          6
``u_ctl.u_regs``                           ``sar_ctl_regs``            1     322        1,348      1,713
``u_egress``                               ``sar_egress``              1       0          128      1,670
``u_egress.g_lane[*].u_credit``            ``sar_egr_credit``          8      48          504        552
``u_egress.g_lane[*].u_playout``           ``sar_egr_playout``         8     920        7,912      8,552
``u_egress.g_port[*].u_parser``            ``sar_egr_parser``          2   1,558        4,952      5,141
``u_egress.u_far_route``                   ``sar_egr_far_route``       1     265          530        530
``u_egress.u_writer``                      ``sar_egr_writer``          1   1,486        7,045      7,903
``u_ingress``                              ``sar_ingress``             1       0           12         12
``u_ingress.g_gather[*].u_gather``         ``sar_ing_gather``          2       8        1,050      1,786
``u_ingress.g_lane[*].u_writer``           ``sar_ing_writer``          8   2,808       15,306     16,494
``u_ingress.g_port[*].u_port``             ``sar_ing_port``            2   1,478        6,457      6,909
``u_ingress.g_port[1].g_far.u_far_route``  ``sar_ing_far_route``       1     448          896        896
``u_ingress.u_desc``                       ``sar_ing_desc``            1      75          719        810
``u_ingress.u_far_route``                  ``sar_ing_far_route``       1     285          570        570
total                                                                     13,156       63,093     70,755
=========================================  =====================  ======  ======  ===========  =========

The second synthesis has 70,755 cells, 5,695 more than the flow's, because it cannot optimize across module ports.
Yosys places a buffer wherever a module connects two of its ports directly, 2,374 in all and 1,536 of them in ``u_egress``, and the logic cells grow by 3,211 (63,093 against 59,882).
Its flop counts agree with the register names of the flow's netlist in every unit but ``u_ingress.g_port[1].u_port``, which keeps two flops that the flat synthesis removes.
The table therefore gives each unit's share, while the flow's netlist gives the size of the top.

Lane pins
~~~~~~~~~

The lane's clocks, resets, PCS ports and scan ports are on its south edge, except ``clk_tx50`` and ``clk_tx25``, which enter at the middle of its north edge under the trunk.
The north edge also carries ``ing_*``, ``egr_*``, ``cfg_*`` and ``sts_*``, 555 pins over 74 um on M5.
The transmit launch flops and receive capture flops are placed near the south edge.

Top pins and macros
~~~~~~~~~~~~~~~~~~~

Every signal pin of the top lies on an edge of the L, in the group and span that the data flow gives it.
A fabric port has 322 ingress pins (320 data, valid and credit) and 327 egress pins (320 data, valid, two lane bits and four credits).

=======================================================  ===================  =====  ==================================================
Pins                                                     Edge                 Count  Span
=======================================================  ===================  =====  ==================================================
lane L: ``pcs_rxL_*``, ``pcs_txL_*``, ``clk_rxL``,       south                185    lane L's width
``rst_rxL_n``, ``rst_txL_n``, bits 24 L to 24 L + 23
of ``scan_in`` and ``scan_out``
``clk_tx50``, ``clk_tx25``                               south                2      the channel between lanes 3 and 4
fabric port 0 (``fab_ing0_*``, ``fab_egr0_*``)           north                649    west half of the north edge
fabric port 1 (``fab_ing1_*``, ``fab_egr1_*``)           north                649    east half of the north edge, up to the notch
``clk_core``                                             notch's west edge    1
AHB-Lite, ``clk_ctl``, ``rst_core_n``, ``rst_ctl_n``     west                 96     above the notch's floor
``clk_scan``, ``test_mode``, ``scan_en``, bits 192 to    west                 131    below the notch's floor
255 of ``scan_in`` and ``scan_out``
=======================================================  ===================  =====  ==================================================

Each macro is turned so that its pins face the logic that uses them.
The SRAMs have their pins on the west side in R0.

==============================  ==========================  ===========  ==========================================
Macro                           Instances                   Orientation  Pins
==============================  ==========================  ===========  ==========================================
``sar_lane``                    ``u_lane0`` to ``u_lane7``  R0           PCS, clocks, resets and scan south
``fakeram7_64x256``             ``g_buf[L].u_egr_buf``      MY           east, into the pair's pin channel
``fakeram7_64x256``             ``g_buf[L].u_ing_buf``      R0           west, into the pair's pin channel
``fakeram7_128x64``             ``u_ing_desc``              R0           west, toward port 0
``fakeram_256x64``              ``u_egr_desc``              MY           east, toward port 1
==============================  ==========================  ===========  ==========================================

Power grid
----------

The lane has M1 and M2 rails and M5 and M6 straps, with its supply pins on M6.
The top has M1 and M2 rails under every row, M5 straps 0.12 um wide at a 5.4 um pitch and M6 straps 0.288 um wide at 10.8 um, joined to the rails by stacked vias at every crossing.
Its M7 straps (0.544 um at 10.8 um) join the lanes' M6 pins and the top's M6 straps, and are the block's supply pins, fed from the chip grid above.
SRAMs get a macro grid on M5 and M6 over their M4 supply pins: for the 64x256 SRAMs M5 straps 0.12 um wide every 5.4 um and M6 straps every 10.8 um, and for the two descriptor SRAMs 0.216 um M5 straps every 2.7 um and M6 straps every 5.4 um.
A descriptor SRAM draws 4.3 mW on 16.7 um, and under the data SRAMs' pitches only three M5 and two M6 straps of each rail crossed it, which dropped 15.2 mV there (top-route-16, sign-off), against 5.1 mV with its own pitches in the same analysis of the grid (top-grid-d).
The notch has no grid.

The core grid stops at each SRAM's 2 um halo.
The rails along an SRAM's top and bottom edge then have no strap over the SRAM's 33 um length, and at 70 ohm a micron of M1 rail the cells there dropped 64.5 mV in top-route-11.
Rows within 2.16 um of those edges therefore take no cells.
The pin channels (15.5 um between halos) and the channels between lanes (11.6 um) each hold two or three strap pairs of the core grid.

The static drop limit of 2.5% per rail is shared between the levels, because a lane cell sees the top's drop at the lane's pins plus the drop inside the lane.

=======  =======  =================  ==============================================================
Level    Share    At 0.7 V           Carries
=======  =======  =================  ==============================================================
lane     0.5%     3.5 mV             lane cells, from M6 pins through M5 straps to M1 and M2 rails
top      2.0%     14.0 mV            SRAMs, top cells and the current of all eight lanes
=======  =======  =================  ==============================================================

The top takes the larger share because it carries the current of all lanes and the SRAM load.
The SRAMs are taken at 2.5 mW per 64x256 and 1.5 mW per descriptor SRAM, 43 mW in all, of which 40 mW sits in the SRAM band along the south half.
Logic power is the sign-off power of the workload run, to be measured.

Clock budgets
-------------

==================  ==================================================  ==================================================
Tree                Target                                              Budget
==================  ==================================================  ==================================================
``clk_core``        insertion at most 600 ps to every flop and SRAM,    top to lane pins 350 ps, lane 200 ps,
                    skew at most 100 ps across top and lanes            50 ps reserve, skew 40 ps in the lane
                                                                        and 60 ps between lanes and top
lane transmit       insertion at most 350 ps from the lane pin, mux     150 ps to the ``pcs_tx`` launch flops
                    included, skew at most 80 ps at both rates
transmit trunk      within the output budget                            300 ps from the pins to the lane pins,
                                                                        output buffer included
lane receive        none beyond the port budget                         capture flops near the south edge
==================  ==================================================  ==================================================

The ``clk_core`` root is at the inner corner of the L, where the test mux is placed beside the pin.
From there the farthest sinks (the lane pins at both ends of the row, and the north-west corner) are about 500 um away.
The mux drives two BUFx24 buffers beside it.
One is the root of the register tree, which the tree builder makes with buffers 80 um apart and clusters of at most 24 sinks within 50 um, and each SRAM's clock pin gets a BUFx8 of its own on the net that drives its nearest leaf of its own tree, so that the SRAM is clocked ahead of the registers that write it and its 50 ps input hold needs no buffers.
The tree builder leaves some of its branches whole (up to 166 um in top-route-13), so a BUFx12f is put every 90 um on the register tree's branches once the tree is built.
The tree's lowest buffers sit north of the SRAM band, though, and the leaves in the band and in the channel below it hung one or two repeaters deeper than the rest, up to 665.8 ps at SS with the egress SRAMs at the band's ends at 678.3 ps (top-route-21, placement estimate).
A leaf more than 60 um from its driver therefore moves to a BUFx12f feed beside the nearest writer root, which drives its net at about 460 ps, when the register tree reaches the inputs of its last branch buffers, and a leaf net wider than 60 um gets a BUFx12f.
On top-route-21's placement this gives 582.0 ps of insertion and 66.8 ps of skew at SS and 378.5 ps and 72.1 ps at FF at the placement estimate (top-trial-y), not yet measured on a routed tree.
Each lane's ingress writer sits over its lane, up to 360 um from that root, so it is clocked from the lane trunk instead: a BUFx12f at the writer's flops hangs on a feed BUFx12f at the top of the channel between its pair's lanes, which the BUFx12f of the lane pair drives, and the tree builder makes only the writer's local subtree.
Without the feed, the writers' branches were the longest wires of the pair's net, and the writers of lanes 4 to 7 were clocked up to 138 ps after the lane flops that feed them (top-route-16); with it, the lane pins are clocked within 0.8 ps of each other and the writers within 10.4 ps (top-trial-k, placement estimates).
An ingress SRAM is written only by its writer, so it hangs on that writer's tree, where on the register tree it was clocked about 130 ps after its writer.
The other drives a hand-built trunk to the lanes, down the channel between lanes 3 and 4 with a repeater halfway, into the south margin, and then as an H: a repeater and a buffer toward the middle of each half of the row, and a BUFx12f between each pair of lanes, 44 um from each of its two pins.
Every lane pin is then the same number of buffers and the same length of wire from the root.
The register tree starts five BUFx4 later than the lane trunk, because a lane's own insertion from its pin is about 195 ps at SS in the flat netlist, against the 120 to 160 ps of its view.
With placement-estimated parasitics this brings the lanes' flops to 543 to 582 ps and 12,778 of the top's 12,789 sinks to 500 to 600 ps (run top-cts-7).
The skew left, 138 ps, is set by ten outliers (lane 7's egress SRAM and two groups of far-route registers) and the register tree's own spread of about 100 ps, so the register tree must be balanced tighter than the tree builder's clusters give.
With the writers' flops held in the pin channels, the same tree gives 470 to 642 ps at the top and 559 to 606 ps in the lanes, 171 ps of skew (top-trial-bw), so it must be balanced again for that placement.
With the fabric port registers also held under their pins and the repeaters, it gives 498.5 to 705.8 ps at the top and 516.4 to 607.6 ps in the lanes, 207.4 ps of skew (top-route-15), so the register tree is not yet balanced to the target.
The transmit trunk runs from the pins between lanes 3 and 4 to the middle of each lane's north edge, about 380 um to lanes 0 and 7. For each clock the test mux stands by its pin, and a riser, a root above the lane row, a buffer in the middle of each half of the row and one over each lane's pin follow, at places mirrored between the clocks.
Routed by a global route that does not weigh resistance, the trunk took 337.9 ps to the lane pin (top-route-16, sign-off at SS), because the root net ran 75 um on M2 and 109 um on M4 although clock nets are given M4 to M7.
The global route is therefore resistance-aware, which took the trunk's runs to M4 to M7 and ``pcs_tx*`` from -144.0 ps to -72.1 ps at that stage with the old lane (top-trial-r).
The two mux inputs get equal delay from the lane pins, so one tree meets skew at both rates.
Inside the lane the ``pcs_tx`` launch flops sit on branches of at most 16 flops straight off the mux, so the output path does not pay for the depth of the transmit tree.
The mux's AND gates take their clock straight from the pins, without the tree builder's buffers, and its AND and OR gates, the branch buffers and the launch flops are the strongest of their kind (AND2x6, OR2x6, BUFx12, SDFHx4), since the OR drives about 50 um down to the launch branches.
That took the lane's part from its ``clk_tx50`` pin to ``pcs_tx_block[44]`` from 453.2 ps to 265.3 ps at SS, 126 ps of it to the launch flops (lane trial lane-tx-1).
Insertion and skew of both trees are measured by ``make clock-targets``.

Two edits of the routed trees are made by the ECO stage.
A ``clk_core`` register on a port path that is more than 40 ps off the mean arrival of the top's registers moves to the leaf whose registers within 50 um are nearest the mean, because sign-off holds those registers within 50 ps of it.
Under ``clk_scan`` the two transmit trunks are separate below their test muxes, so their early and late derates apart reach the lanes' transmit clock mux flops, which run from ``clk_tx25`` flops into ``clk_tx50`` flops. Each lane's ``clk_tx25`` pin therefore gets BUFx4 stages until it is clocked about 30 ps after its ``clk_tx50`` pin at FF, which the lane tolerates because it clocks its ``clk_tx50`` flops about 78 ps after its ``clk_tx25`` flops.

Port budgets
------------

Budgets are at SS, 0.63 V, 100 C, with setup uncertainty of 3% of the period and hold uncertainty of 8 ps.
Input and output delays count from the mean clock arrival at the port registers, except the transmit outputs.

=================  =========  ==============  ===========  ======================
Interface          Period     External delay  Uncertainty  Left for the block
=================  =========  ==============  ===========  ======================
PCS receive, 50G   1,280 ps   576 ps          38 ps        666 ps
PCS receive, 25G   2,560 ps   1,152 ps        77 ps        1,331 ps
PCS transmit, 50G  1,280 ps   576 ps          38 ps        666 ps from the pin
fabric             1,000 ps   400 ps          30 ps        570 ps
AHB-Lite           4,000 ps   2,000 ps        120 ps       1,880 ps
=================  =========  ==============  ===========  ======================

The transmit outputs are referenced to the clock at the top's pin, so the top's trunk, the lane's mux and tree, clock to output and the wire to the pin share 666 ps.
The lane's constraints add the top's share to the output delay, so that the lane's own sign-off checks the lane's share.

======================================================  ========  ====================================
Part                                                    Budget    Measured at SS
======================================================  ========  ====================================
top trunk, test mux included, and output buffer         300 ps    357.9 ps (top-route-16)
lane, from its pin to its ``pcs_tx`` port               366 ps    265.3 ps (lane-tx-1)
======================================================  ========  ====================================

At 25G the same tree has 1,331 ps.
The fabric and AHB budgets do not include ``clk_core`` or ``clk_ctl`` insertion, and the sign-off port skew rule keeps the port registers near the mean arrival.
Paths through an SRAM rest on its typical-only model and carry a 10% derate, so their slack is an estimate.

Threshold voltage
-----------------

Flops and clock buffers are LVT.
Logic uses LVT, RVT and SLVT, with SLVT at most 35% of the cells of each level.
SLVT is left to timing repair, on the paths that need it.
The share is counted from cell names (``_SL``) in each level's final netlist, to be measured.

Scan
----

Every flop but the reset synchronizers and the transmit clock mux flops is a scan flop.
Each chain holds flops of one clock domain and one partition, at most 250.
The lane has 24 chains.
The top's first synthesis gave 13,150 flops of its own, more than 32 chains of 250 can hold, so the top has 64 chains and the design 256 in all.
Scan is inserted by the project's odb scripts, swapping flops after floorplan and stitching by location after global placement.
Scan ports are in the RTL with outputs tied low, so the lane's LEF and RTL agree.
In ``scan_shift`` the reset synchronizers are held released by ``test_mode``.

Verification
------------

The cell link (per-lane credits and the sideband, beat spacing and interleaving, order on a port, loss, duplicates, the window and its drain, ``rst_core_n`` alone) is model-checked in Murphi at the smallest size at which requests collide.
A second model follows the egress pipeline cycle by cycle, with the descriptor RAM, the pending descriptors, the arrived masks, the free lists and playout, and only the stalls and bypasses given above.
``make model`` runs both, outside CI.
Each counterexample becomes a testbench case, and what the models leave out is recorded with their results.

The top-level testbench is written from this specification and the Interface page.
Its runs are selected by plusarg.

==========================  ====================================================================================
Run                         Checks
==========================  ====================================================================================
``test=workload``           eight lanes at 50G, ``FIGURE lane_gbps`` and ``FIGURE cell_latency_cycles``
``test=rate25``             eight lanes at 25G
``test=mixed``              lanes at both rates at once
``test=rate_switch``        ``TX25`` changed under traffic, ``clk_core`` stopped thirteen times (see below)
``test=resets``             each reset alone in mid-traffic, an access in the first cycle after each, transfers
                            whose address phase is taken in ``rst_ctl_n``
``test=reset_min``          resets at 40 ns, alone and together, from a random state, in each cycle of a crossing
``test=fabric_faults``      lost, duplicated, corrupted and misrouted cells, window moves
``test=credits``            credit conservation at both ports, full ingress buffer, a window drain right after reset on every lane,
                            ``PLAY_START`` 65 to 127, a pending descriptor write that meets the lane's next cell after a
                            ``clk_core`` stop
``test=bursts``             back-to-back cells of one lane, eight cells ending together, pending descriptor writes ahead of a
                            lane's next cell at the minimum spacing (lanes 2, 3, 6 and 7)
``test=rx_errors``          bad sync headers and block types, error counts
``test=registers``          register map, error responses, counter reads, ``ING_FLOW`` rewritten under traffic
``test=ppm``                plus and minus 100 ppm between receive and transmit clocks, idle insertion forced,
                            packets that begin with a 0x66 block
``make depths``             ``test=workload`` and ``test=ppm`` at depths 8, 16 and 24
==========================  ====================================================================================

Two more runs stand in the sign-off configurations as extra benches.
The sign-off command counts them for coverage and mutants, but not at a release.

=========================================  ==========================================================================
Run                                        Checks
=========================================  ==========================================================================
``sar_lane_tb``, lane configuration        the lane partition alone: every received word against the blocks sent,
                                           and ``ing_data``, ``ing_ctrl`` and ``ing_errors`` held while
                                           ``ing_valid`` is low
``test=workload`` at Verilator seed 2      the workload with other values for undefined bits, so that an SRAM's
                                           read data in a cycle with no read is not all zeros
=========================================  ==========================================================================

The testbench's AHB-Lite bus has a second slave, which inserts wait states, and ``ahb_hready`` follows the slave in the data phase and is high while there is none, as a bus multiplexor drives it.
``test=resets`` asserts ``rst_ctl_n`` in that slave's wait states, so the next transfer's address phase is taken while the control side is in reset, and checks that a write, a register read and a counter read taken so are carried out.
A read of an unlisted address taken so must get an ERROR response with one wait state after the release.
Every transfer of every run also fails if ``ahb_hresp`` is high in more than one cycle with ``ahb_hready`` low.

Every run of the top-level testbench also checks each rise of ``rst_core_n``.
Lanes that run from one transmit clock must send their first idle block after it on the same edge (Interface page, section Resets).

The fill loop is also checked where it must edit, not only where it may.
After ``rst_core_n``, with no cell sent, the lane is between packets at level 0, below ``FILL_LOW``, so every error word played gets one inserted idle block and ``IDLE_INSERTED`` must grow by at least one in every ten transmit periods (half the rate of five-block words).
With ``FILL_LOW`` at 127, a gap of n blocks between packets must carry at least (n + 4) / 4 inserted idle blocks, one for each word that holds a position of the gap.
The same holds when every packet begins with a 0x66 block, an ordered set followed by a start in lane 4, and no idle block may then appear between that block and the packet's terminate block.
``test=rate_switch`` also stops ``clk_core`` with traffic running.
The receive sources pause 20 to 25 ns before each stop, three words into a cell, so every lane still has cells to play when its transmit FIFO runs dry, and the port reads each lane in every one of its slots while the held words arrive.
The stops of each case start in different cycles of the port's four-slot rotation.

=================  =====  ==================================================  ============================================================
Case               Stops  Length of the stop                                  Words sent while ``clk_core`` is stopped
=================  =====  ==================================================  ============================================================
``core_stop``      4      until 40 ns after the last word                     four, which the receive FIFO holds
``core_restart``   4      100 to 300 ns, the sources resuming 4 to 7 ns       four, and the next word completes as the held words leave,
                          before the restart                                  so five or more are ready in the receive FIFO together
``core_overflow``  3      until 40 ns after the last word                     one, two and three more than the receive FIFO holds
=================  =====  ==================================================  ============================================================

After every stop ``RX_OVERFLOW`` must have advanced by exactly the words sent beyond the receive FIFO's depth.
``TX_UNDERRUNS`` must have advanced by exactly the error blocks seen on ``pcs_txL_block`` from the stop until 30 ns after the restart, and by at least one.
Ingress is checked strictly after ``core_stop`` and ``core_restart``, with every cell matching the received blocks in order.
After ``core_overflow`` the cell that the discarded words break is not matched for 1.5 us, but every word must follow the one before it in the received stream, and the blocks on either side of the error blocks must follow the cells sent, with none lost or repeated.

Two more stops check register writes made while ``clk_core`` is stopped (Interface page, section Registers).
In ``flow_stop`` (150 to 300 ns) ``LANE_CTRL`` of every lane is written twice with a new ``ING_FLOW``.
In ``flow_stop_pending`` (100 ns) lane 5's ``LANE_CTRL`` is written three times back to back, and ``clk_core`` stops after it has copied the first write and before ``clk_ctl`` can have seen that copy acknowledged.
The sources pause 40 ns before each of these stops and send four words during it, and from the eighth rising edge of ``clk_core`` after the restart every beat must carry the last ``ING_FLOW`` written.

``test=credits`` stops ``clk_core`` once, for 100 to 300 ns, while the fabric returns no ingress credit, so that every lane has cells waiting in its ingress buffer.
The sources pause 12 blocks into a cell, lane 2 a cell later, so lane 2 writes the last descriptor before the stop.
During the stop each lane receives the last word of that cell, the whole next cell and one word more, so after the restart the eight lanes complete the two cells eight cycles apart and the round-robin grant takes lane 2's pending descriptor write last, in the cycle in which its next cell completes.
The credits return 100 ns after the restart, and every lane's cells must leave in sequence order with their own type maps and HEC.

One mutant of the lane, the ingress output register loaded in every cycle rather than only on a receive FIFO read, is seen only at the lane's own ports.
It changes ``ing_data``, ``ing_ctrl`` and ``ing_errors`` while ``ing_valid`` is low, which the Interface page, section Lane partition ports, rules out, and the top qualifies every use of them by ``ing_valid``.
``sar_lane_tb`` catches it, but a release run leaves that bench out and still lists the mutant as a survivor.

The top's release run on top-route-26 left five survivors, and three of them are now caught.
``u_lane0.u_core_reset_sync.stage1`` never reset lets lane 0 leave ``rst_core_n`` one cycle sooner than the other lanes, and the check of each rise of ``rst_core_n`` sees it on ``pcs_tx0``.
``u_ctl.u_config.toggle_last`` stuck at 1 lets every other register write reach ``clk_core`` two cycles sooner, before its toggle has passed the synchronizer, and ``test=registers`` sees the new ``ING_FLOW`` in a beat too soon (Interface page, section Registers).
``u_ingress.g_gather[1].u_gather.enable[3]`` stuck at 1 gates lane 7's SRAM output onto port 1's read bus in cycles where it was not read, where the SRAM model's output is undefined.
Verilator's default seed fills that output with zeros, so only the workload run at seed 2 catches it, and a release run, which leaves that run out, still lists it.
It depends on what the SRAM model gives while a RAM is not read, so it stays listed as a weakness of the tests and the model.

Two more weaknesses of the bench are known.
The ``ING_FLOW`` check of ``flow_writes`` catches a new value that reaches a beat too soon, but it accepts the previous values for 2 us after a write, so a copy that arrives late passes there, and the bound of 8 ``clk_core`` cycles is checked only by ``flow_stop`` and ``flow_stop_pending``.
The fabric model drops a beat whose flow matches no lane of its port without ending the cell or returning its credit, so after such a failure ingress stalls and later checks fail only as a consequence of it.

Five survivors of the top's draw are caught by no run, because none changes anything at the top's ports.

======================================================================  ==============================================================================================================
Mutant                                                                  Why no run catches it
======================================================================  ==============================================================================================================
``u_ctl.u_regs.resend`` stuck at 1 in ``update``                        ``config_toggle`` flips in every ``clk_ctl`` cycle, so ``clk_core`` takes a copy about 3 ns after every ``clk_ctl`` edge instead of after each write; every copy still comes after the write that it carries and no sooner, and a register holds its value between writes, so the copies carry the same values at the same times
``resend | write_credits`` inverted in ``update``                       the same, except that in the cycle of an ``ING_CREDITS`` write the toggle does not flip; it flips in the next cycle, whose copy carries the write about 4 ns later, within the bound of 8 ``clk_core`` cycles
``u_ingress.u_desc.u_write_arbiter.request[1]`` stuck at 1 in a reduce  the arbiter starts again from lane 0 after a cycle with no request, but a lane has at most one descriptor write pending and every pending write still ends within eight cycles, ahead of its read and of the lane's next cell, so only the order of internal descriptor writes changes
``u_lane1.u_core_rx_reset_sync.stage1`` stuck at 1                      the read side of lane 1's receive FIFO leaves ``rst_rx1_n`` one cycle sooner, while the FIFO is still empty (Interface page, section Resets)
``u_lane4.u_rx_fifo.u_rd_pointer.advance`` inverted as the load enable  lane 4's ingress output register is loaded on every edge without a receive FIFO read instead of on a read. Outside reset a read always comes one edge after an edge without one, when the read address was the same and the entry was already written, so the register holds the same word while ``ing_valid`` is high, and the top uses ``ing_data``, ``ing_ctrl`` and ``ing_errors`` only then
======================================================================  ==============================================================================================================

In ``make ci`` at commit 5c8bac1 the mutants check catches 28 of 30 and 17 of 20 at the top and 30 of 30 and 20 of 20 in the lane.

Scripts of the project cover what the sign-off command does not measure.

==================================  ========================================================================
Make target                         Checks
==================================  ========================================================================
``flat-timing``                     flat timing across the hierarchy, every mode at both corners
``clock-targets``                   ``clk_core`` and lane transmit insertion and skew at both rates
``cell-targets``                    SLVT share, lane utilization, placed cells and die area
``scan-shift-lane``, ``-top``       shift through every chain of the scan-inserted netlists
``four-state-rtl``, ``-netlist``    no control output unknown after reset (Icarus), a cell loss just after,
                                    on the RTL and on the final netlists
``rate-switch-netlist``             zero-delay final netlists, each lane switched from 50G to 25G and back
                                    under traffic while the others carry traffic
``scan-enable-proof``               every scan flop's SE pin at constant 1 in ``scan_shift``, flat
``sar_lane-check-floorplan``        the placed lane: utilization and its settings, keep-outs, pin sides and
                                    layers, chains and routing layers
``sicuani_sar-check-floorplan``     the top's pin stage: macro orientations, and the edge, span and count
                                    of every pin group (Floorplan, Top pins and macros)
==================================  ========================================================================

Each has a companion target ending in ``-fails`` that runs it on a broken input and passes only if the check fails.
In the netlist run of the four-state simulation, the flops that synthesis built without a reset (4,521 in a lane, 8,476 in the top) hold two-state values, random at the start and whenever their input is unknown, because their gates otherwise spread unknowns that the logic does not produce (the ingress writer's HEC gates pass ``hec_sum`` on at word 0 although the result does not depend on it).
A register that needs a reset and lacks one is therefore found only by the RTL run.

CI runs both floorplan checks.
CI does not route the lane, so the top's check runs on the top's floorplan, macro and pin stages built again in a folder of their own, on an abstract written from the placed lane and without the lane's timing views, which those stages do not use.
Routing changes neither the lane's outline nor its pins, and the placed lane's abstract has the routed lane's size and pin shapes line for line (run record Top floorplan stages).
The top's utilization, keep-outs, scan chains and routing layers are held by no script in CI, because CI does not place the top.

The sign-off command runs at each level, with the configurations ``signoff/sar_lane.toml`` and ``signoff/sicuani_sar.toml``, and its crossings, timing, sdc and clocks checks cover the budgets above.
The lane's sign-off run with ``--record`` passes on its routed layout (lane-route-7). The top's last sign-off runs, on top-route-25 and top-route-26, and ``make flat-timing`` and ``make clock-targets``, which pass on top-route-26 with lane-route-5, are of RTL older than this page's, without the mends made since to the top's RTL; no top of this RTL has been signed off. The run records give the figures.
The design review and the tests that cover each of its findings are listed in the Design review page.
