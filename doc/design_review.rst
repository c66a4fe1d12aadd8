Design review
=============

The plan of sicuani-sar was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan.
They worked concrete cases through it (area and pin counts against the floorplan, budgets across boundaries and corners, the clock and power plans, and the hazards of the design) and reported only faults that they could show.
Cases 1 to 13 are their findings, and cases 14 to 19 came from a later reading of the plan.
Each was settled in the plan as stated, and no requirement was eased.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - 1
     - The fabric loses 32 or more consecutive cells of one lane (655 ns at 50G), or ``rst_core_n`` alone restarts the expected sequence while the far end is near 40,000. Each later cell lies beyond the window and is dropped, no gap is declared lost, and the lane stays dead until the sequence wraps (1.34 ms).
     - serious
     - The first accepted cell after reset sets the expected sequence number, two accepted cells in a row outside the window move it, and a lane with no cell plays error blocks.
     - ``test=fabric_faults`` (31, 32, 40 and 1,000 cells lost), ``test=resets`` (``rst_core_n`` alone in traffic), ``test=credits`` case ``window_after_reset``, cell link model
     - testbench passes on the RTL, cell link model passes
   * - 2
     - The ingress counter is at 0 with 16 cells in the fabric when ``rst_core_n`` alone is pulsed. Reset reloads 16 and the fabric returns 16 more, so 32 cells go into 16 places. On egress the slots are freed without credits, and the fabric loses them for good.
     - serious
     - The fabric ends of both ports are reset by ``rst_core_n``, as an integration requirement. After reset the ingress counter loads ``ING_CREDITS`` and the fabric holds 16 credits a lane.
     - ``test=credits`` (``rst_core_n`` alone at minimum length from random points, credits and buffer occupancy checked by the fabric model), ``test=resets``, ``test=reset_min``, cell link model
     - testbench passes on the RTL, cell link model passes
   * - 3
     - The rate select is a ``clk_ctl`` scan flop. Shifting 0101 through its chain starts a mux handover every cycle and holds the mux output low for 2 to 4 ``clk_scan`` edges, so the transmit chains miss shift pulses. A low ``rst_txL_n`` stops them altogether.
     - serious
     - ``test_mode`` forces the select to the ``clk_tx50`` side ahead of the synchronizers, and the mux takes no reset. ``scan_shift`` sets case analysis on the forced select.
     - ``make scan-shift-lane`` and ``make scan-shift-top`` with alternating patterns, signoff crossings in ``scan_shift``
     - all 24 lane chains pass on the routed lane (lane-route-3) and all 256 chains on the top after its clock tree (top-cts-3) with routed lanes, with every reset held low
   * - 4
     - A transmit refill loop that fetches a word on demand takes about 11.8 ns (9.2 blocks), and a receive FIFO written by block and read by word holds 8 to 10 blocks. At depth 8 the transmit FIFO runs dry inside packets, so throughput depends on depth.
     - serious
     - The receive FIFO is written in whole words by a gearbox (at most two words in flight). The lane prefetches two egress words and writes the transmit FIFO one block a core cycle (loop 6.9 ns, 5.4 blocks). Both loops are derived in the Specification, section FIFO depth.
     - ``make depths`` (8, 16 and 24), ``test=ppm``, with FIFO overflow and underrun assertions
     - ``make depths`` passes on the RTL
   * - 5
     - Fabric beats cannot wait, so six back-to-back cells of lane 0 (24 beats) take every cycle of its single-port egress buffer. The transmit side drains 18.75 blocks meanwhile and runs dry inside a packet.
     - serious
     - Two beats of one lane are not sent in consecutive cycles, on egress and ingress, so a playout read waits at most one cycle. The lane prefetches two words.
     - ``test=bursts`` (runs of 1 to 16 back-to-back cells on lanes 1 and 6, with the run of 16 checked), spacing assertion at the ports, egress pipeline model
     - testbench passes on the RTL, egress pipeline model passes
   * - 6
     - With credits per port, idle lanes 1 to 3 hold 48 credits, and the fabric sends 10 queued lane-0 cells into 8 free lane-0 slots. Two are dropped and 32 error blocks reach the client although the fabric lost nothing.
     - serious
     - Egress credits are per lane (``fab_egrP_credit[3:0]``), 16 a lane after reset.
     - ``test=credits``, ``test=bursts`` with ``EGR_DROPS`` expected at 0
     - testbench passes on the RTL
   * - 7
     - Cell 500 of lane 2 is held in slot 3. A duplicate takes slot 7 and overwrites descriptor 20, so slot 3 and its credit never return, and after 16 duplicates the lane drops everything.
     - serious
     - A 32-bit arrived mask a lane in flops. A cell whose bit is set is a duplicate and is dropped, counted and credited.
     - ``test=fabric_faults`` case ``repeat_20`` (one cell followed by 20 copies, ``EGR_DROPS`` up by 20, credits back at 16) and case ``offset_race`` (a copy decided 8 to 27 cycles after its cell), cell link model
     - testbench passes on the RTL, cell link model passes
   * - 8
     - After ``rst_core_n`` in traffic, descriptor entry 5 still holds sequence 37. With cells 5 and 37 lost, playout plays a reused slot and frees it twice. In a four-state run an unwritten entry is unknown.
     - serious
     - Validity is kept in flops that reset clears (arrived masks, ready flags), and a descriptor is read only under a set bit.
     - ``make four-state-rtl`` and ``four-state-netlist`` with a loss just after reset, ``test=resets`` case ``stale_descriptor`` (cells 5 and 37 of lane 4 lost after ``rst_core_n`` in traffic, 16 error blocks for each and ``EGR_LOST`` at 2)
     - testbench passes on the RTL, four-state simulation passes
   * - 9
     - Lane 7 is 450 to 650 um from port 1. Ready, grant and read each cross that route, and two reads can yield to lane writes in one round, giving 12 to 14 cycles against 11.
     - serious
     - Word 0 is copied into a beat-0 register at the port while the cell fills and type bits go ahead, so beat 0 needs no SRAM read. Lanes 4 to 7 get one pipeline register. The worst case is 9 cycles.
     - ``test=workload`` with every lane in one receive clock phase, so the four lanes of each port complete cells in the same cycle (``FIGURE cell_latency_cycles`` at most 11), ``make flat-timing``
     - testbench passes on the RTL (9 cycles); flat timing has not run, because the top is not routed
   * - 10
     - With the lane transmit tree at its 350 ps target, 75 ps clock to output and 5% derate, the top's trunk must stay under 194 ps. A trunk from the south pins to lanes 0 and 7 on the platform's clock-wire RC costs 265 to 315 ps.
     - serious
     - The 666 ps are split as 160 ps for the trunk on M6 and M7 with equal branches, 250 ps for the lane mux and tree to the launch flops and 100 ps for the launch. The lane's transmit clock pins sit at the middle of its north edge.
     - signoff timing at the top (``func_50G`` slow-corner slack on ``pcs_tx0`` and ``pcs_tx7``), ``make clock-targets``
     - not run, because the top is not routed (its global route did not converge in run top-cts-3)
   * - 11
     - 100 consecutive bad blocks at 50G arrive in 25 words, and a one-bit pulse per word counts 25.
     - minor
     - Each word carries a three-bit count of failed blocks (``ing_errors[2:0]``).
     - ``test=rx_errors`` (a 100-block burst read back as 100)
     - testbench passes on the RTL
   * - 12
     - Four ports of 320 data bits, valid and credit are 1,288 pins, not the 1,292 stated.
     - minor
     - Recounted as 1,294 with per-lane egress credits, and 1,298 with the lane sideband of case 14.
     - ``make sicuani_sar-check-floorplan`` (pins per group and edge)
     - the top's pin stage places 649 pins of each fabric port on its half of the north edge, counted by the check in CI
   * - 13
     - Taken from the ``clk_core`` pin, 1,000 - 30 - 400 ps leaves about 450 ps of insertion at the fabric registers, under the 600 ps allowed.
     - not a fault
     - The fabric budget counts from the mean clock arrival at the port registers, so insertion does not come off it. Registers far from the mean arrival are held by the sign-off port skew rule.
     - signoff clocks and sdc at the top
     - not run, because the top is not routed (its global route did not converge in run top-cts-3)
   * - 14
     - An egress cell whose header matches no lane (after ``rst_ctl_n`` alone resets the flow registers, for instance) or fails its HEC loses its credit for good, and after 16 such cells the lane hangs.
     - serious
     - The sideband ``fab_egrP_lane[1:0]`` names the port lane whose credit the fabric spent. Each cell returns one credit to that lane, at playout or at once when it is dropped for any reason.
     - ``test=resets`` case ``flow_after_ctl_reset`` (8 cells each on lanes 2 and 5 with the flow written before ``rst_ctl_n``, ``FLOW_ERRORS`` and ``EGR_DROPS`` up by 8, all credits back), ``test=fabric_faults`` (unknown flow on lane 6, bad HEC on lane 1, case ``hec_beat3``), cell link model
     - testbench passes on the RTL, cell link model passes
   * - 15
     - ``rst_txL_n`` cleared the transmit mux flops asynchronously. That could cut a clock pulse and stop the clock before the synchronous transmit reset acted, leaving ``pcs_txL_valid`` high and the FIFO pointer stale.
     - serious
     - The mux flops have no asynchronous reset, and the mux takes no reset at all, so the selected clock runs while ``rst_txL_n`` is low and the transmit logic is reset on its edges. A first fix that cleared the enables through the select flops stopped the clock for the whole reset when all four mux flops powered up clear, or when the reset came inside a switch handover. The gate-level simulation found the first case from a random start (lane-route-2).
     - ``test=resets`` and ``test=reset_min`` (``rst_txL_n`` at 50G with the transmit clocks running, ``pcs_txL_valid`` checked low from one transmit period after assertion), ``test=rate_switch`` cases ``tx_reset_25g`` and ``tx_reset_switch`` (``rst_txL_n`` at 144 offsets across the handover in both directions, which fail on the first fix), ``make rate-switch-netlist``, signoff gate-level simulation from random starts
     - testbench passes on the RTL
   * - 16
     - Moving the sequence window left old arrived bits set, so old cells were played as new.
     - serious
     - On a window move the lane plays out the cells it holds and drops and credits new arrivals. Once it holds none, the next accepted cell sets the window as after reset.
     - ``test=fabric_faults`` case ``window_held`` (a jump of 100 sequence numbers with three cells held, each played once), ``test=credits`` case ``window_after_reset``, cell link and egress pipeline models
     - testbench passes on the RTL, both models pass
   * - 17
     - A full ingress buffer had no rule, so cells could vanish without a sequence gap.
     - serious
     - When no cell of buffer is free at a cell's first word, the whole cell is discarded. Its sequence number is still used, and ``ING_DROPS`` counts it.
     - ``test=credits`` case ``ingress_full`` (port 1 without ingress credits for 500 ns, about 7 cells dropped a lane, 16 error blocks for each at the far end)
     - testbench passes on the RTL
   * - 18
     - Eight egress cells can complete in four cycles, but they share one single-port descriptor RAM with playout.
     - serious
     - One pending descriptor a lane is held in flops, and writes go first in the order in which their cells completed, so each pending register is free seven cycles after its cell (Specification, Egress, top). Playout sees a cell's arrived bit only after its descriptor is written.
     - ``test=bursts`` cases ``eight_cells`` (every lane released at once with the beats of both ports in strict rotation, so both ports end four cells in the same four cycles), ``pending_writes`` (a cell of lane 3 at the minimum spacing after its last, while the descriptors of the other seven lanes fall due in the same six cycles), ``pending_lane6`` and ``pending_rotate2``, ``3`` and ``7`` (a lane's next cell at the minimum spacing, with the other seven lanes ending cells in the order that a round-robin grant would serve ahead of it), ``test=fabric_faults`` case ``descriptor_read``, egress pipeline model
     - testbench passes on the RTL, egress pipeline model passes
   * - 19
     - The fabric could send into an egress port while the block was still in reset.
     - serious
     - No beat is accepted in reset, and the fabric sends no egress beat for 16 ``clk_core`` cycles after the release of its end, as an integration requirement.
     - ``test=credits`` case ``first_send`` (queued cells sent in the first cycle allowed after ``rst_core_n``), ``test=resets`` case ``beats_in_reset`` (beats and credit pulses while ``rst_core_n`` is asserted)
     - testbench passes on the RTL

``make depths`` runs ``test=workload``, ``test=ppm`` and ``test=bursts`` at depths 8, 16 and 24, as case 5 asks.

Floorplan at the 2.3 to 1 outline
---------------------------------

The floorplan was changed to the 2.3 to 1 bounding box of the requirements (707.24 by 306.72 um), with 13.23 um below the SRAM band and 11.52 um above it, where runs top-route-6 to top-route-11 had 20 um on each side.
Before any routed run on it, two reviewers who had no part in it read only the requirements and the new Floorplan, Power grid and Clock budgets sections of the Specification, and worked pin counts, channel capacity, tree lengths and grid current through them.
Cases F1 to F10 are their findings, merged where both found the same fault.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 18 6

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Status
   * - F1
     - The requirements' port list gives 1,288 fabric pins (two ports each way, 320 data bits, valid and credit), where the section counts 1,298.
     - note
     - Each egress port also has ``fab_egrP_lane[1:0]`` and one credit bit a lane (``fab_egrP_credit[3:0]``), as the Interface page gives, so 2 x 322 + 2 x 327 = 1,298. At 353.4 um of edge the pins are 0.55 um apart on each of M5 and M7.
     - pin placement of every top run (``2_3_pins``)
     - settled
   * - F2
     - A bus from each lane of port 1 to the port logic must pass under the notch, where only the upper channel and M6 over the SRAM band carry horizontal wires: about 2,090 nets against 420 tracks in the channel.
     - blocking
     - The ports already share one 256-bit read bus and one 256-bit write bus, which start at the last lane's SRAM pair and pass the other three, each lane ORing its word in when read (top-cts-4), so about 550 nets cross under the notch, in the upper channel and on M6 over the band. The section now says so.
     - first global route of top-route-12 (no rip-up), congestion report by region
     - the upper channel holds 1,274 of the 24,738 overflow units that the report locates; its route did not converge, so the case stays open. With the fabric port registers under their pins (top-route-13), 1,036 nets cross below the notch's west edge against about 1,900 horizontal tracks there, but 7,554 units of the first route's 18,110 lay at the corner where they turn; with the corner kept free of cells (top-trial-f), 1,407 units stay there, and the overflow moves onto M6 over the egress SRAMs of lanes 4 to 7, which the read chain and the write bus of port 1 cross; open
   * - F3
     - The lower channel (13.23 um, 481 horizontal tracks on M4 and M6) held the writers' logic, 3,411 hold buffers and port 0's buses over lane 2 in top-route-11, where 109 of 162 tracks overflowed. With 6.8 um less height the same contents do not fit.
     - blocking
     - The hold buffers follow the clock skew between the lanes' flops and the top's registers (case F5), and the writers' flops stay held over their lane. Whether the channel routes is judged at global route.
     - first global route of top-route-12 (no rip-up), congestion report by region
     - fault confirmed: the lower channel holds 8,998 of the 24,738 located overflow units, over lanes 1, 2 and 4 to 6; 5,021 fewer shift hold buffers left the overflow unchanged (top-trial-s), so the wires and not the hold buffers fill it; with the writer flops held in the pin channels the lower channel's located overflow fell from 8,928 to 706 units (top-trial-bw), and the flow now does so; open until a route converges
   * - F4
     - The lower channel is 13.23 um, above the 12 um that the requirements allow for channels between partitions.
     - should fix
     - The 12 um limit is read as applying between partitions, that is between lanes (11.61 um). The lower channel lies between the lane row and the SRAM band, which are not partitions. This reading is stated here so that it can be challenged.
     - floorplan
     - open question
   * - F5
     - ``clk_core`` skew is 124 ps on the section's own figures (top registers 461 to 585 ps, lane flops 536 to 572 ps), against 100 ps, and the section budgets nothing for the register tree's own spread.
     - blocking
     - The register tree must be balanced to about 40 ps of its own, and its early leaves (lane 5's writer) and late ones (port 0's egress parser) moved toward the lane trunk's window.
     - flat estimates of top-route-12 and top-cts-7 (clock targets, placement parasitics)
     - open: lane 0's writer set 206 ps in top-route-12; with the writers on the lane trunk and the register tree five buffers later, 138 ps, of which ten outliers make 38 ps (top-cts-7)
   * - F6
     - The transmit trunk runs about 392 um to lanes 0 and 7, 157 ps at 0.4 ps/um against a 160 ps budget, and the measured trunk took 339 ps (top-route-8) and a detour of 744 um (top-route-11). Its entry on the lanes' north edge adds a riser and a run back down to the launch flops near the south edge.
     - blocking
     - Run the trunk along the south margin and bring ``clk_tx50`` and ``clk_tx25`` into each lane on its south edge beside the launch flops, and budget trunk, lane tree, clock-to-output and wire as one sum of 665.6 ps at 50G. This changes the lane's pins, so the lane is hardened and signed off again.
     - not built yet
     - open
   * - F7
     - The lane is drawn at 76.52 by 79.65 um, 54% utilization by the section's 3,300 um\ :sup:`2` estimate, not 58%.
     - should fix
     - The estimate in Sizes predates synthesis. The flow sizes the lane from its synthesized cells at 58% (lane-route-3 measured 58% at the floorplan). The section's estimate is to be replaced by the measured area.
     - floorplan of lane-route-3
     - text to update
   * - F8
     - Rows whose rails have no strap above them are unpowered or drop far: in the pin channels, in the channels between lanes and along the SRAMs' edges.
     - blocking
     - The core grid's M5 straps (5.4 um pitch) cross the pin channels and the channels between lanes, which the section did not say. Along each SRAM's top and bottom edge the core grid stops at the 2 um halo, and those rails dropped 64.5 mV in top-route-11, so rows within 2.16 um of those edges take no cells.
     - sign-off ``ir`` of top-route-11 and an own estimate of the grid sized for its current (runs, Power grid)
     - rows along the SRAMs' edges take no cells (top-route-12); the descriptor SRAM's 2.16% and the sign-off run on a new layout are open
   * - F9
     - Each SRAM pair's 1,046 signal pins face a 19.47 um pin channel with 945 vertical tracks on M3 and M5, fewer than one track a pin if each net needs a full-height track.
     - should fix
     - About half the pins leave toward the lane and half toward the buses, so about 523 wires cross any height of the channel. The routed runs top-route-9 to top-route-11 routed the pin channels, and their violations lay in the lower channel.
     - first global route of top-route-12 (no rip-up), congestion report by region
     - fault confirmed: the SRAM band's pin channels hold 11,234 of the 24,738 located overflow units; keeping cells out of them made the overflow three times worse (top-trial-p), so the channels lack wiring room, not placement room; open
   * - F10
     - The SRAM is clocked ahead of the registers that write it only by the difference between two buffers on one net, so its 50 ps input hold is not assured.
     - note
     - Hold at the SRAM inputs is checked by sign-off at both corners, and hold repair covers what the lead does not.
     - sign-off ``slack`` on a routed layout
     - the ingress SRAMs now hang on their own writers' trees, since on the register tree they were clocked about 130 ps after their writers and 1,254 write data pins missed hold by up to 128.6 ps before repair (top-trial-a2); open, since no layout on the new outline has been routed
