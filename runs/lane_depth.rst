Lane FIFO depth from the first synthesis
========================================

The lane was synthesized and placed first at the planned LANE_FIFO_DEPTH of 16 blocks, with the flow's ORFS synthesis settings and its own floorplan and placement stages (``make sar_lane-place``, then ``make sar_lane-timing``).
Both FIFOs store their entries in flops, so depth moves the lane's size most, as planned.
Throughput does not depend on depth within 8 to 24.

.. list-table::
   :header-rows: 1

   * - LANE_FIFO_DEPTH
     - Synthesized cells
     - Placed cells
     - Utilization
     - clk_core setup, func_50G slow
     - SLVT share
   * - 16
     - 18,757
     - 17,371
     - 59.5%
     - +82.2 ps
     - 18.9%
   * - 24
     - 24,744
     - 22,757
     - 59.6%
     - +39.1 ps
     - 24.6%

Depth 24 comes nearest the planned 25,000 cells a lane and was set in the package.
The die is derived again from the synthesized area at 58% utilization, and the placed utilization of 59.6% includes the taps.
The worst clk_core path at depth 16 ran from the ``egr_valid`` input, with its 500 ps budget, into the 258-bit prefetch register of the fill loop, five logic levels and a buffer.
Slack is before the clock tree, with ideal clocks, so hold (about -9 ps on a few hundred endpoints) is left to repair after the tree.

Timing lines from ``make sar_lane-timing`` at depth 24::

  lane func_50G   slow  clk_core  setup worst     39.1 ps  tns       0.0 ps  endpoints 5785
  lane func_25G   slow  clk_core  setup worst     39.1 ps  tns       0.0 ps  endpoints 5785
  lane func_50G   slow  clk_rx    setup worst    316.8 ps  tns       0.0 ps  endpoints 3846
  lane func_50G   slow  clk_tx50  setup worst    457.2 ps  tns       0.0 ps  endpoints 250
  lane func_50G   cells 22757 (taps aside), SLVT 5587 (24.6%), utilization 59.6%

Not run: the clock tree, routing and any sign-off timing of these databases.
