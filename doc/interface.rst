Interface
=========

sicuani-sar carries eight 64b/66b client streams between the PCS on its south edge and two switch fabric ports on its north edge.
This page gives what is seen at the ports and registers of the top (``sicuani_sar``) and of the lane partition (``sar_lane``).
It is complete enough to verify the block from its ports.
L is a lane (0 to 7), P a fabric port (0 or 1), and lane L is served by port L/4 as its port lane L mod 4.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_core``
     - in
     -
     - core clock, 1.0 GHz
   * - ``clk_ctl``
     - in
     -
     - control clock, 250 MHz
   * - ``clk_rxL``
     - in
     -
     - receive clock of lane L, 781.25 MHz (50G) or 390.625 MHz (25G)
   * - ``clk_tx50``, ``clk_tx25``
     - in
     -
     - transmit clocks, 781.25 and 390.625 MHz, related 2:1
   * - ``clk_scan``
     - in
     -
     - scan shift clock, 100 MHz
   * - ``rst_core_n``, ``rst_ctl_n``, ``rst_rxL_n``, ``rst_txL_n``
     - in
     - asynchronous
     - active-low resets, one for each domain (see Resets)
   * - ``pcs_rxL_block[65:0]``, ``pcs_rxL_valid``
     - in
     - ``clk_rxL``
     - one received block a cycle while valid is high
   * - ``pcs_txL_block[65:0]``, ``pcs_txL_valid``
     - out
     - lane L transmit clock
     - one transmitted block a cycle while valid is high
   * - ``fab_ingP_data[319:0]``, ``fab_ingP_valid``
     - out
     - ``clk_core``
     - ingress beats to the fabric
   * - ``fab_ingP_credit``
     - in
     - ``clk_core``
     - one-cycle pulse returning one cell of fabric buffer
   * - ``fab_egrP_data[319:0]``, ``fab_egrP_valid``, ``fab_egrP_lane[1:0]``
     - in
     - ``clk_core``
     - egress beats from the fabric, with the port lane that the fabric spent a credit of
   * - ``fab_egrP_credit[3:0]``
     - out
     - ``clk_core``
     - one-cycle pulse per bit returning one cell credit of port lane 0 to 3
   * - ``ahb_*``
     - in and out
     - ``clk_ctl``
     - AHB-Lite slave (see Registers)
   * - ``test_mode``, ``scan_en``
     - in
     - static or ``clk_scan``
     - 0 in functional modes
   * - ``scan_in[N-1:0]``, ``scan_out[N-1:0]``
     - in, out
     - ``clk_scan``
     - scan chains, N = 8 K + T; bits 24 L to 24 L + 23 belong to lane L, the top's chains follow

The transmit clock of lane L is ``clk_tx50`` when bit ``TX25`` of ``LANE_CTRL`` is 0 and ``clk_tx25`` when it is 1.

Blocks
------

A block is 66 bits.
``block[1:0]`` is the sync header, 2'b01 for a data block and 2'b10 for a control block, and ``block[65:2]`` is the 64-bit payload.
For a control block the block type is ``block[9:2]``.
Inside the block, and in cells, a block is carried as its 64-bit payload and one type bit, 1 for a control block.

The receive checks accept the control block types 0x1E, 0x2D, 0x33, 0x4B, 0x55, 0x66, 0x78, 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 and 0xFF.
A block with a sync header of 2'b00 or 2'b11, or a control block of another type, is replaced by the error block and counted.
The error block is a control block with payload 64'h3C78_F1E3_C78F_1E1E (type 0x1E and eight /E/ characters).
The idle block is a control block with payload 64'h0000_0000_0000_001E (type 0x1E and eight /I/ characters).

A start block has type 0x78, 0x33 or 0x66 and a terminate block has type 0x87, 0x99, 0xAA, 0xB4, 0xCC, 0xD2, 0xE1 or 0xFF.
A stream is between packets after a terminate block and until the next start block, and after ``rst_core_n`` or ``rst_txL_n``.

Receive path
------------

While ``pcs_rxL_valid`` is high, the lane takes one block on each rising edge of ``clk_rxL``.
Every four valid blocks form a word, the first block in the low 64 bits.
The word crosses to ``clk_core`` and is sent to the top's ingress buffer.
The PCS is never stalled.
If the receive FIFO has no room for a completed word, the word is discarded and ``RX_OVERFLOW`` counts it.
This cannot happen while ``clk_core`` runs and the lane is not in reset.

Cells
-----

Ingress groups each lane's words into cells of four words (16 blocks).
The first word after ``rst_core_n`` starts a cell.
Each cell is sent as four beats on fabric port L/4.

.. list-table::
   :header-rows: 1

   * - Beat bits
     - Content
   * - ``[255:0]``
     - blocks 4k to 4k+3 of the cell in beat k, block 4k in bits 63:0
   * - ``[319:256]``
     - the cell header

.. list-table::
   :header-rows: 1

   * - Header bits
     - Field
   * - ``[63:56]``
     - flow, from ``ING_FLOW`` of the lane
   * - ``[55:40]``
     - sequence number of the cell in its lane, 0 for the first cell after ``rst_core_n``
   * - ``[39:24]``
     - block-type map, bit i for block i of the cell, 1 for a control block
   * - ``[23:10]``
     - reserved, sent as 0
   * - ``[9:8]``
     - beat index k
   * - ``[7:0]``
     - HEC

The HEC is a CRC-8 with polynomial x^8 + x^2 + x + 1, initial value 0, no reflection and no final inversion.
It is computed over header bits 63 down to 8, bit 63 first.

Ingress drives the reserved header bits from a constant 0, so ``fab_ingP_data[279:266]`` never toggle.
Egress does not require them to be 0, but they are covered by its HEC check.

Ingress flow control
--------------------

Each port has a cell credit counter, loaded from ``ING_CREDITS`` while ``rst_core_n`` is asserted.
A cell starts only with a credit in hand, and its beat 0 takes one credit.
Each pulse on ``fab_ingP_credit`` adds one credit.
A credit pulse and a cell start in the same cycle leave the count unchanged.
A pulse while the block is in reset is ignored.

Beats of different cells on a port are interleaved, one beat a cycle.
Two beats of one lane are never sent in consecutive cycles.
The beats of one cell are sent in order 0 to 3, and the cells of one lane in sequence order.
A complete cell whose lane has a credit waits for at most three beats of the other lanes of its port before its beat 0 is sent.
A returned credit goes to the next lane in the rotation whose cell is complete, so while credits are short the lanes of a port need not share them evenly, and one lane can take every credit.

Each lane has 16 cells of ingress buffer.
If no cell of buffer is free when the first word of a cell arrives, the whole cell is discarded.
Its sequence number is used anyway, so the far end sees a gap, and ``ING_DROPS`` counts it.
The ingress latency, from the cycle in which a cell's last word is read from the lane's receive FIFO to the cycle in which its beat 0 is on ``fab_ingP_data``, is at most 11 ``clk_core`` cycles with a credit in hand and no older cell of the lane waiting.

Egress
------

A beat is taken in every cycle in which ``fab_egrP_valid`` is high.
Its lane is 4P + ``fab_egrP_lane``.
The fabric sends the four beats of a cell in order, may interleave cells of different lanes, and never sends two beats of one lane in consecutive cycles.
A beat of one lane in the cycle after another beat of the same lane is still taken, and ``SPACING_ERRORS`` counts it.
The fabric keeps the cells of one lane in order.

A cell is accepted when all four beats have a good HEC, carry the flow in ``EGR_FLOW`` of their lane, carry beat indices 0 to 3 in order and carry the same sequence number.
Otherwise it is dropped, and ``HEC_ERRORS`` of its port counts it if any beat failed its HEC, and ``FLOW_ERRORS`` otherwise.
The sequence window of a lane is the 32 sequence numbers from the next one to play, E.
An accepted cell inside the window is stored, unless a cell of that sequence number is already held, in which case it is a duplicate and is dropped.
An accepted cell outside the window is dropped.
A cell that finds no free cell of egress buffer (16 a lane) is dropped.
``EGR_DROPS`` counts every dropped cell of the lane.

The first accepted cell after ``rst_core_n`` sets E to its sequence number.
Two accepted cells in a row outside the window, the second one number above the first, move the window, whether they lie ahead of it or behind it.
A far end that restarts its sequence numbers is therefore followed after two cells.
The lane then drops new arrivals until it has played every cell that it holds, and the next accepted cell sets E as after reset.

Egress credits are per lane, 16 for each lane after ``rst_core_n``.
Every cell that the fabric sends costs it one credit of the lane named by ``fab_egrP_lane``.
The block returns that credit on ``fab_egrP_credit`` when the cell's buffer is freed after playout, or when the cell is dropped, for any reason.
Each bit pulses at most once a cycle, and credits that fall due together are returned in later cycles.
After ``rst_core_n`` the fabric must send no beat for 16 ``clk_core`` cycles after its own end is released, which covers the block's reset synchronizers and pipelines.

Playout
-------

Playout walks the sequence numbers of a lane from E.
A held cell is played as its four words and its buffer is freed.
A cell that has not arrived when a later one has is lost, and four words of error blocks are played in its place, counted in ``EGR_LOST``.
When a lane has no cell to play, it plays words of error blocks, and E stays where it is.
After reset or a window move, the lane plays error blocks until its first cell has arrived and its level has reached ``PLAY_START``.

The level of a lane is the number of words held in its egress buffer that are not yet played, 0 to 64.
A cell counts in the level from the cycle in which its descriptor is written, after its last beat.

Lane transmit and the fill loop
-------------------------------

The lane pulls words from playout into a two-word prefetch buffer and receives the level with each word.
When the level is above ``FILL_HIGH`` the lane deletes one idle block, and when it is below ``FILL_LOW`` it inserts one idle block.
Where both hold (``FILL_LOW`` above ``FILL_HIGH``), the lane deletes.
Edits are made only between packets, at most one in a word.
``IDLE_DELETED`` and ``IDLE_INSERTED`` count them.
The transmit side starts once its FIFO holds half its depth, and from then on sends one block on every transmit clock with ``pcs_txL_valid`` high.
If its FIFO is empty, it sends an error block and ``TX_UNDERRUNS`` counts it.

Requests that meet
------------------

Every shared memory is single-port, so each unit that shares one arbitrates.
The outcome of each meeting is fixed, except where the table says the order is free.

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - a lane word and a port read on one ingress buffer in one cycle
     - the read is done and the word waits in the lane's one-word hold register, which is written to the buffer in the next cycle; reads of one lane are at least four cycles apart and a lane delivers at most one word every other cycle, also after a ``clk_core`` stop, so no word is lost
   * - reads of two lanes of one port
     - never in one cycle: each port cycle belongs to one of its four lanes in turn, and a lane sends at most one beat in four cycles
   * - ingress descriptor write and read
     - pending writes go first, round robin over the eight lanes, so each is written within eight cycles, and a read waits for a cycle with no write. Each write carries the descriptor and slot taken when its cell completed, even when the lane's next cell completes in the cycle of the grant
   * - a credit pulse and a cell start on one port
     - the credit count is unchanged
   * - an egress beat write and a playout read on one egress buffer
     - the write is done and the read follows in the next cycle, which the beat spacing rule leaves free
   * - egress descriptor write and read
     - pending writes go first, in the order in which their cells completed (port 0 first within a cycle), and a read waits for a cycle with no write
   * - two credits of one lane due in one cycle (a drop and a freed slot)
     - one pulse is sent in the next cycle and the other in a later one, at most one pulse a cycle for each bit
   * - a cell ending while its lane's window moves
     - the cell is dropped and credited, as is every cell until the held cells have been played
   * - ``rst_core_n`` in mid-cell
     - the partial cell, held cells, owed credits and requested words are lost, and both credit ends restart together
   * - a register write followed by a read of it in the next transfer
     - the read returns the new value, and a read followed by a write returns the old one
   * - two writes of one register in consecutive transfers
     - both reach ``clk_core`` in order and the copy settles on the last
   * - a counter event in the cycle in which a counter read is taken
     - the read returns one count taken in a single ``clk_core`` cycle between the address phase and the end of the data phase, and no event is lost or counted twice
   * - ``rst_core_n`` during a counter read
     - the read completes with OKAY, with data 0, or with the count if it was taken before the reset reached ``clk_ctl``; the order is free
   * - ``rst_ctl_n`` while a write is on its way to ``clk_core``
     - the ``clk_core`` copies take the register reset values on the first ``clk_core`` edge after ``rst_ctl_n`` falls and keep them until a later write reaches ``clk_core``

Registers
---------

Registers are 32 bits wide and are accessed by word-aligned AHB-Lite transfers of 32 bits (``ahb_hsize`` = 2).
A transfer of another size, or to an address not listed, gets an ERROR response and changes nothing.
Register reads and writes complete with no wait state.
Counter reads insert wait states while the value is fetched from ``clk_core``, at most 16 ``clk_ctl`` cycles while ``clk_core`` runs.
While ``clk_core`` is stopped, a counter read waits until it runs again.
Each beat of a burst is decoded from its own address and taken as a single transfer.
For that reason ``ahb_hburst`` is not read, and neither is ``ahb_htrans[0]``, so a SEQ transfer is taken as NONSEQ and BUSY as IDLE.
No register depends on the kind of access, and ``ahb_hprot`` is not read.
While the control side is in reset, which lasts two ``clk_ctl`` cycles beyond the rise of ``rst_ctl_n``, ``ahb_hreadyout`` is low.
A transfer whose address phase is taken then, on an ``ahb_hready`` that another slave drives high, waits and is carried out once the registers are out of reset.
It gets the response, read data and wait states that it would get outside the reset, counted from the first ``clk_ctl`` cycle out of reset, so a register access completes in that cycle.
A transfer whose data phase is under way when ``rst_ctl_n`` falls is abandoned.
It completes with OKAY once the registers are out of reset, a write in it is not performed and a read returns 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5341_5201
     - identification
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0: the core side is in reset
   * - 0x008
     - ``ING_CREDITS``
     - RW
     - 0x0000_1010
     - bits 7:0 port 0, bits 15:8 port 1, loaded into the credit counters while ``rst_core_n`` is asserted
   * - 0x040 + 4P
     - ``HEC_ERRORS``
     - RO counter
     - 0
     - dropped egress cells of port P with a beat whose HEC failed
   * - 0x048 + 4P
     - ``FLOW_ERRORS``
     - RO counter
     - 0
     - dropped egress cells of port P whose flow, beat index or sequence did not match
   * - 0x050 + 4P
     - ``SPACING_ERRORS``
     - RO counter
     - 0
     - egress beats of one lane in consecutive cycles on port P
   * - 0x100 + 0x40 L
     - ``LANE_CTRL``
     - RW
     - L in bits 15:8 and 23:16
     - bit 0 ``TX25``: transmit clock select; bits 15:8 ``ING_FLOW``; bits 23:16 ``EGR_FLOW``
   * - 0x104 + 0x40 L
     - ``LANE_FILL``
     - RW
     - 0x0010_1808
     - bits 6:0 ``FILL_LOW``; bits 14:8 ``FILL_HIGH``; bits 22:16 ``PLAY_START``, in words, where a value above 64 acts as 64
   * - 0x110 + 0x40 L
     - ``RX_ERRORS``
     - RO counter
     - 0
     - received blocks replaced by the error block
   * - 0x114 + 0x40 L
     - ``RX_OVERFLOW``
     - RO counter
     - 0
     - received words discarded for a full receive FIFO
   * - 0x118 + 0x40 L
     - ``ING_CELLS``
     - RO counter
     - 0
     - cells sent to the fabric
   * - 0x11C + 0x40 L
     - ``ING_DROPS``
     - RO counter
     - 0
     - cells discarded for a full ingress buffer
   * - 0x120 + 0x40 L
     - ``EGR_CELLS``
     - RO counter
     - 0
     - cells stored from the fabric
   * - 0x124 + 0x40 L
     - ``EGR_LOST``
     - RO counter
     - 0
     - cells replaced by error blocks at playout
   * - 0x128 + 0x40 L
     - ``EGR_DROPS``
     - RO counter
     - 0
     - egress cells dropped, for any reason
   * - 0x12C + 0x40 L
     - ``IDLE_INSERTED``
     - RO counter
     - 0
     - idle blocks inserted by the fill loop
   * - 0x130 + 0x40 L
     - ``IDLE_DELETED``
     - RO counter
     - 0
     - idle blocks deleted by the fill loop
   * - 0x134 + 0x40 L
     - ``TX_UNDERRUNS``
     - RO counter
     - 0
     - error blocks sent for an empty transmit FIFO

Counters are 32 bits, wrap, and are not cleared by a read.
A read returns the count of every event up to and including the ``clk_core`` cycle in which the request is taken, and events in later cycles are not lost.
A write of ``LANE_CTRL``, ``LANE_FILL`` or ``ING_CREDITS`` reaches ``clk_core`` within 8 ``clk_core`` cycles after its data phase.
A write made while ``clk_core`` is stopped reaches ``clk_core`` within 8 ``clk_core`` cycles after the restart, and after any number of such writes the copies hold the last value written.
It does not arrive before the third rising edge of ``clk_core`` after the data phase ends, because the copy waits for the write to pass a two-flop synchronizer, so a beat on ``fab_ingP_data`` carries a newly written ``ING_FLOW`` from the fourth edge at the soonest.
``ING_FLOW`` is taken for each beat, so a cell sent while it changes can carry both values.
Writes of ``TX25`` during a rate switch are followed in order, and the clock settles on the last value written.
The ``clk_core`` copies of the registers are not cleared by ``rst_core_n``, so a value written to ``ING_CREDITS`` is the one loaded during every later core reset.
Writes to ``ID``, ``STATUS`` and the counters are ignored with an OKAY response, and undefined bits read as 0 and are ignored when written.
No register has a field above bit 23, so ``ahb_hwdata[31:24]`` is not read.
A counter read never hangs while ``clk_core`` runs. If the core side is in reset when the read is taken, or enters reset during it, the read completes with data 0 and an OKAY response.

``RX_OVERFLOW`` counts every word that finds the receive FIFO full, and ``TX_UNDERRUNS`` every block that the transmit side sends as an error block because its FIFO is empty.
These events happen in the lane's receive and transmit clocks, and events while the lane's core side is in reset are not counted.
While ``clk_core`` runs, an event is in its count from the fifth rising edge of ``clk_core`` after the receive or transmit clock edge that discards the word or sends the error block, or from the sixth where a synchronizer resolves a cycle late.
Events that are not yet counted when ``clk_core`` stops, and those that happen while it is stopped, are kept in the lane and added one a ``clk_core`` cycle after the restart, so n such events are all counted by the (n + 5)th rising edge after it.
Every event is counted as long as n is at most 250 for each counter, which covers 300 ns of underruns after the transmit FIFO runs dry at 50G and 600 ns at 25G.
Beyond that the count can fall short by a multiple of 256.

Resets
------

Each reset is asserted asynchronously and released through a two-flop synchronizer in its domain.
No port accepts a transfer while the logic behind it is in reset.
The clocks of a domain must run while its reset is held.
Every reset must be held low for at least 40 ns, which covers four cycles of the slowest clock that it must clear and the synchronizers that carry it into the neighbouring domain.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - Seen at the ports
   * - ``rst_core_n``
     - the top's core logic, credit counters, arrived masks and sequence state, the core side of every lane
     - ``fab_ingP_valid`` and ``fab_egrP_credit`` low, egress beats ignored, counters cleared, words in flight lost, both lane FIFOs emptied, so the transmit side sends error blocks with ``pcs_txL_valid`` still high until words arrive again
   * - ``rst_ctl_n``
     - the AHB slave and the registers
     - registers return to their reset values, which then reach ``clk_core``
   * - ``rst_rxL_n``
     - lane L's receive side and its receive FIFO, whose core side is cleared through a synchronizer
     - blocks on ``pcs_rxL_block`` ignored, a word partly gathered is lost
   * - ``rst_txL_n``
     - lane L's transmit side and its transmit FIFO, whose core side is cleared through a synchronizer
     - ``pcs_txL_valid`` low from the next transmit clock edge, the transmit side restarts with an empty FIFO

``rst_core_n`` is released by the top's synchronizer in ``clk_core``, whose output drives the ``rst_core_n`` pin of every lane, and each lane releases it again through its own.
Counting the rising edges of ``clk_core`` after ``rst_core_n`` rises, the top's core logic leaves reset on the third and the core side of every lane on the fifth, all eight lanes on the same edge.
At the ports this is seen on ``pcs_txL_block``.
The first word that a lane plays after the reset carries an inserted idle block (see Lane transmit and the fill loop) while ``FILL_LOW`` is above 0, and lanes that run from one transmit clock send that idle block on the same transmit clock edge, unless a lane's transmit side is reset or switched meanwhile.
This holds in a zero-delay simulation for any relation between ``clk_core`` and the transmit clocks, which is how the testbench checks it; in silicon the lanes' synchronizers can resolve a cycle apart.

The read side of a lane's receive FIFO leaves ``rst_rxL_n`` on the third rising edge of ``clk_core`` after the rise.
The receive side needs two ``clk_rx`` edges to leave reset and four blocks to fill a word, so the FIFO is still empty then and the release is not seen at the ports.

Lane partition ports
--------------------

Each lane is a hardened partition (``sar_lane``, instances ``u_lane0`` to ``u_lane7``).
Its south edge carries the clock and reset pins and the PCS and scan ports, and its north edge the ports to the top's buffers.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Clock
     - Description
   * - ``clk_core``, ``clk_rx``
     - in
     -
     - core clock and the lane's receive clock (south)
   * - ``clk_tx50``, ``clk_tx25``
     - in
     -
     - both transmit clocks (middle of the north edge)
   * - ``rst_core_n``, ``rst_rx_n``, ``rst_tx_n``
     - in
     - asynchronous
     - core reset from the top's synchronizer, the lane's receive and transmit reset pins
   * - ``pcs_rx_block[65:0]``, ``pcs_rx_valid``, ``pcs_tx_block[65:0]``, ``pcs_tx_valid``
     - in, out
     - ``clk_rx``, transmit clock
     - as the top's ``pcs_rxL_*`` and ``pcs_txL_*``
   * - ``ing_data[255:0]``, ``ing_ctrl[3:0]``, ``ing_errors[2:0]``, ``ing_valid``
     - out
     - ``clk_core``
     - one received word a cycle while valid is high, and valid never high in two consecutive cycles: four payloads (block 0 in bits 63:0), their type bits, and the count of blocks replaced by the error block
   * - ``egr_ready``
     - out
     - ``clk_core``
     - one-cycle request for one egress word
   * - ``egr_data[255:0]``, ``egr_ctrl[3:0]``, ``egr_level[6:0]``, ``egr_valid``
     - in
     - ``clk_core``
     - the answer to a request: one word, its type bits and the lane's level
   * - ``cfg_tx25``
     - in
     - ``clk_ctl``
     - transmit clock select, synchronized inside the clock mux
   * - ``cfg_fill_low[6:0]``, ``cfg_fill_high[6:0]``
     - in
     - ``clk_core``, static
     - fill loop thresholds
   * - ``sts_rx_overflow``, ``sts_idle_insert``, ``sts_idle_delete``, ``sts_tx_underrun``
     - out
     - ``clk_core``
     - one-cycle event pulses, one a cycle for each event; the receive and transmit events arrive as given for their counters (see Registers)
   * - ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - ``clk_scan``
     - scan, 24 chains

The top answers every ``egr_ready`` request with exactly one ``egr_valid`` cycle, in request order, 2 to 5 ``clk_core`` cycles after the request.
The lane never has more than two words requested or held.
With continuous idle deletes a word carries only three blocks, and a longer answer would leave the transmit FIFO short of 0.78 blocks a cycle at 50G.

The receive path takes 2 ``clk_rx`` cycles plus 1 to 2 ``clk_core`` cycles from the edge that captures a word's fourth block to the receive FIFO read of that word (cycle 0 of the ingress latency), and one cycle more where the FIFO was read in the cycle before, which happens only after a ``clk_core`` stop.
``ing_valid`` is high in the next cycle.
``ing_data``, ``ing_ctrl`` and ``ing_errors`` change only on an edge that sets ``ing_valid`` high, so while ``ing_valid`` is low they hold the last word sent.
This holds whenever the core side and the receive FIFO are out of reset; during a reset of either they can change with ``ing_valid`` low.
