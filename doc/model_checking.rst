Model checking
==============

The egress cell link and the egress pipeline are checked with two Murphi models in ``model/``.
``make model`` generates each verifier with Rumur, compiles it with ``cc -O2 -mcx16`` and runs it on two threads.
It runs outside CI.
Both models treat a message that a state does not expect as an error, keep unused fields undefined, and check ownership, data, order, credit conservation and freedom from lock-up.
Lock-up is checked as a Rumur liveness property, so every reachable state must be able to reach a state in which the fabric holds all its credits again.

Cell link model
---------------

``model/cell_link.m`` follows one lane from the ingress sequence counter through the fabric to the egress parser, window and playout.
The fabric spends a credit at beat 0 of a cell, sends the beats of a cell in order and never sends two beats of the lane in consecutive cycles.
Each beat can have a bad HEC, and each cell can carry a flow that matches no lane, which is what a flow register reset by ``rst_ctl_n`` alone looks like at egress.
The fabric can lose a cell, send a copy of the last cell that it sent, and leave a port cycle idle or give it to another lane.
``rst_core_n`` clears the block and both credit ends together, and the sending side then restarts at sequence 0 or carries on, as a sender in another block does.
The model asserts that no beat 0 arrives in mid-cell, that a cell with a credit always finds a free slot, that no credit returns which the fabric did not spend, that a slot has exactly one owner, that held cells lie inside the window, and that a played cell is the one stored for its sequence number and follows the previous played cell by 1 to 4 numbers.

Egress pipeline model
---------------------

``model/egress_pipeline.m`` advances the egress unit one ``clk_core`` cycle a rule.
Lane 0 is modelled in full on port 1, with both parser stages, the write register and the extra register of the lanes 4 to 7 route, the free list, the arrived mask, the pending descriptor, the descriptor RAM contents, the window state, the head descriptor register, playout and the credit queue.
Lane 1 ends a cell at most once in four cycles and then loads the descriptor RAM with its pending write and one head read, which is all that it shares with lane 0.
The descriptor RAM is granted to one command a cycle, pending writes first and then head reads, each in round-robin order.
The command is registered and reaches the RAM in the next cycle, and read data is loaded into the head register one cycle after that.
A cell's arrived bit is set by its descriptor write, and playout starts a cell only from the head register.
The model asserts that the head descriptor and every word played belong to the expected sequence number, that a pending descriptor is never overwritten, that a slot has exactly one owner and that credits are conserved.

Results
-------

Both models pass.
Figures are from ``make model`` with two threads.

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``cell_link``
     - 1 lane, 2 credits, window of 4 in 8 sequence numbers, 2 beats a cell
     - 1,894,160
     - 9,344,480
     - 33 s
   * - ``egress_pipeline``
     - 1 full lane and 1 loading lane, 2 slots, window of 2 in 4 sequence numbers, 2 words a cell
     - 1,187,520
     - 9,500,160
     - 126 s

A copy of the pipeline model without the window offset correction fails the invariant that held cells lie inside the window, which shows that the model reaches that race.

Decisions
---------

Cell boundaries are counted from the sideband, four beats of a port lane to a cell.
Beat index, sequence number, flow and HEC only decide whether the cell is accepted, so every cell returns exactly one credit to the lane named by ``fab_egrP_lane``, whatever its header says.

A cell lost in the fabric must be lost before the fabric spends the egress credit, or the fabric must take the credit back itself.
The block cannot return a credit for a cell that it never sees.

Only accepted cells take part in the two-in-a-row rule for a window move.
A cell dropped for its HEC or flow neither starts nor breaks a pair, and an accepted cell inside the window, a duplicate included, clears the first cell of a pair.

When the window moves, playout starts at once if it had not started, whatever the level.
Without this the lane locks up (case 1 below).
Cells that are held below ``PLAY_START`` when the fabric stops sending stay held, with their credits, until more cells arrive.

A cell is a duplicate when its arrived bit is set or when its lane's pending descriptor has the same index.
A pending descriptor is cleared in the cycle in which its write reaches the RAM, together with setting its arrived bit, so a duplicate check never misses a cell in between.
A cell that ends while its lane's pending descriptor is still waiting, which the spacing rule prevents, is dropped.

The window offset of a cell is computed in the first parser stage and used in the second.
When playout advanced E in between, the offset is taken as one less.

A head descriptor request is a register that playout computes from its next state.
The arbiter ignores the request of a lane that it granted in the previous cycle, and playout accepts read data only for a read that it was granted (case 2 below).

The slot of a dropped cell is freed when the drop is decided, although the cell's last beat is still on its way to the buffer.
This is harmless because the writes to one lane buffer stay in order, so the next owner's beats always land after it (case 3 below).

Collision outcomes
------------------

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - beat write and playout read on one lane buffer
     - the write is done, and the read follows in the next cycle, when the spacing rule leaves the buffer free
   * - descriptor write and head read
     - the write is done, and the read waits for a cycle with no pending write
   * - two credits of one lane due in one cycle (a drop and a freed slot)
     - one pulse is sent in the next cycle and the other in a later cycle, at most one pulse a cycle for each bit
   * - a cell ending while its window moves
     - the cell is dropped and credited, as is every cell until the held cells have been played, and the next accepted cell sets E
   * - ``rst_core_n`` in mid-cell
     - the partial cell, held cells, owed credits and requested words are lost, both credit ends restart at 16, and the next cell starts at beat 0
   * - a word that starts a cell whose descriptor is not yet in playout
     - the word is answered with error blocks and E stays, so every answer comes 2 to 4 cycles after its request while the fabric keeps the spacing rule
   * - descriptor write at the fetch index of a lane with room in its queue
     - the descriptor is taken into the queue from the write, and no read follows

Counterexamples as testbench cases
----------------------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Found by
     - Stimulus
     - Expected
   * - 1
     - cell link, liveness
     - After ``rst_core_n``, one cell of lane L arrives (level 4, below ``PLAY_START``), then two accepted cells of lane L at 40 and 41 beyond it
     - the held cell is played, the next accepted cell sets E, and all 16 credits of the lane return
   * - 2
     - egress pipeline, head descriptor check
     - Lane L plays error words with an empty mask, then cells E and E+1 arrive eight cycles apart while lanes of both ports end cells
     - each cell is played once with its own data and type bits
   * - 3
     - egress pipeline, slot ownership
     - A cell of lane 5 with a bad HEC on beat 3, then a good cell of lane 5 at the minimum spacing
     - the good cell plays with its own data, ``HEC_ERRORS`` and ``EGR_DROPS`` count 1, credits return to 16
   * - 4
     - egress pipeline, offset race
     - Cell E of lane L is held, and the last beat of a duplicate of E reaches the decision in the cycle after playout starts E
     - the duplicate is dropped and credited, and no cell is played as E+32

What the models leave out
-------------------------

The cell link model has one lane, because lanes share only port cycles and another lane's beat is an idle cycle to this one.
It plays a cell in one step, applies ``rst_core_n`` at most once in a trace (a reset would otherwise satisfy every liveness goal and hide a lock-up), and leaves out the ingress credit loop on ``fab_ingP_credit``.
A run with two full lanes did not finish within five minutes.

The egress pipeline model has one head register and loads it only from the descriptor RAM.
The RTL holds the descriptors of E and E+1 in a two-entry queue per lane, fetched in sequence order from a fetch index, and takes a descriptor straight from its write when the write is at the fetch index.
Both keep the rules that the model checks, because an entry enters the queue only under its arrived bit or with the write that sets it, and leaves it only when its cell starts.
The model grants the pending writes of its two lanes round robin, where the RTL grants them in the order in which their cells completed.
With two lanes the two orders differ only for cells that complete in the same cycle.
The egress pipeline model has no HEC or flow faults and no reset, which the cell link model covers.
Stale descriptor entries still arise in it, because played entries are never cleared.
The sender is kept less than a whole sequence space ahead of E, because numbers that alias in 4 would not alias in the 65,536 of the block.
Playout requests a word every cycle, so the lane handshake latency, ``egr_level`` and a ``PLAY_START`` above one cell are not modelled.
It checks the one liveness goal that all credits can return, which implies that every held cell is played.
