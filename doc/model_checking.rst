.. ===========================================================================
.. model_checking.rst -- Murphi models of the queue and link protocol
.. ===========================================================================

=====================================
Efate-PBUF model checking
=====================================

1 Models
========

The queue and link protocol of the block is checked by two Murphi models
with the explicit-state checker Rumur. The message model
(model/pbuf_message.m) lets every unit act in any order that the rules of
the specification allow. The pipeline model (model/pbuf_pipeline.m)
advances the whole block one core cycle per step, so that it holds exactly
the stalls and bypasses of the specification and nothing else. Both run at
the smallest size at which requests meet on one resource, which is given
in the following table.

=========================  ================  =================
Item                       Message model     Pipeline model
=========================  ================  =================
Ports, one queue each      2                 2
Cells per half             2                 2
Overflow cells             1                 2
Link entries per word      --                2 (one word per half)
Egress credits per port    1                 1
Cells of one queue         up to 5           up to 6
=========================  ================  =================

Cells are freed and given out again many times in every run, and each half
holds its two cells in one link word, so every link read can meet a write
to the other entry of its word.

2 Message model
===============

The units exchange the events of the protocol: a cell sent by the
crossbar, its arrival in A1 with allocation, queue table update and link
write, the data write, the pick, the link and data read of R1, the head
write of R2, the free, and the egress credit. Each event other than the
arrival is a rule of its own and can be delayed for any number of steps,
within the orders below that the hardware fixes:

- The crossbar sends a cell only while the space of interface section 4.1
  is not zero, and one cell at most is between the crossbar and A1.
- The link write of the old tail is part of the arrival, because the
  queue table and the link entry are updated on the same A1 edge.
- At most two stored cells wait for their data write (A2 and hold).
- A pick needs the head's data written and an egress credit, and its queue
  is not picked again until its R2 head write.
- A free is delivered before the next R1, because the count of a pick is
  raised at P+2, no later than the R1 of the next pick.
- An arrival to a queue emptied by a pick that has not reached R1 may write
  the picked cell's entry, which stands for the arrival in the pick's own
  A1 cycle.

Every event checks the state of the unit that receives it, and an event in
a state that does not expect it is an error. Examples are a link write to
an entry already written, a link read of an entry never written when the
queue still holds the successor, a free of a free cell, and a head write
to an empty queue. Cell data carries its queue and its position among the
queue's unread cells, which keeps the state independent of how many cells
have passed.

3 Pipeline model
================

The pipeline model holds every table and stage of specification sections
4.1 to 4.4: the input register (A1), the A2 and hold registers, the turn
and phase bits, the three free maps with bitmap, registered count and
registered first-free index, the queue table with head, successor, tail,
count and one bit of pick history, the last port and round-robin pointer,
the link entries and cell data of every cell, the read stages R1 and R2,
and the egress credit counters with their registered pulses. Its rule is one core
cycle, chosen by the environment's inputs of that cycle: no cell or a cell
of either queue, and an egress pulse for each port.

The following timing is taken from the specification without change. A
cell is allocated in A1 from the registered count and index, written in A2
or, outside its half's write phase, in A3 from the hold register. The pick
reads registered state only, with the eligibility rules of the interface
document, section 5.1, so a queue picked in P can be picked again in P+2.
R1 of a pick that left cells moves the successor into the head, and reads
the link entry of the new head when the count is at least two, with the
bits outside a write mask of the same edge returned as stored. R2 writes
that entry into the successor. An arrival to a queue that holds one cell,
and is not picked in that cycle, writes its cell into the successor on
the A1 edge. The successor is left undefined wherever the specification
calls it unused, so a use of it fails. The bitmap bit is set at the end
of R1 and the count raised at the end of R2.
The write credit follows the owed-against-space rule of interface section
4.1, and the crossbar may use a credit in the cycle it is returned or
later.

4 Properties
============

The properties are listed in the following table. A cover names a case of
the collision table that the run must reach, and Rumur fails a run in which
a cover is never reached.

===========  ===============================================================
Property     Check
===========  ===============================================================
Ownership    A cell is free, in one queue or in flight. The bitmap holds
             exactly the free cells, each queue's count equals the cells it
             holds, an allocated cell is free and a picked cell belongs to
             its queue.
Data         The cell read in R1 holds the data written for the picked
             queue, and was written before it was read.
Order        Each list, walked from the head (the successor in R1 of a pick
             that left cells), holds its queue's cells in arrival order and
             ends at the tail. The cell read is its queue's oldest unread
             cell.
Successor    Outside R1 and R2 of a pick that left cells, a queue of two
             cells or more has the entry of its head as its successor. The
             head move never finds the successor empty, a refill never
             reads an entry that was not written, and a refill and a bypass
             never write one queue's successor in one cycle.
Deadlock     Message model: from every state, all cells can become free
             again (a liveness property). Pipeline model: a queue that holds
             a cell and a credit waits at most 3 cycles for its pick.
Resources    A half is written only in its write phase, no store takes two
             writes or a read and a write in one cycle, and no link entry is
             read and written on one edge.
Credits      No arrival sent under a credit finds no space, credits owed
             equal the crossbar's credits plus the cells in A0 and A1, and
             no egress counter passes its reset value or goes below zero.
===========  ===============================================================

The pipeline model reaches every case of specification section 6 except
the two that belong to admission (a cell sent without a credit, a
threshold written during traffic). Its covers are an overflow head held
back for an arrival, arrivals 0, 1, 2 and 3 cycles after the pick of a
queue's only cell, a link read beside a masked write to the other entry of
its word, a freed cell given out again at P+3, two overflow allocations in
consecutive cycles, a cell in the hold stage, and an egress pulse counted
in the cycle of a pick of its port. The successor prefetch adds five
covers: an arrival linked in the cycle of its queue's pick and refilled in
R2, an arrival bypassed while the head moves in R1, an arrival bypassed in
R2, a pick of the other queue in R1 of a refill, and a pick of the same
queue in R2 of its refill. The longest wait of 3 cycles is itself a cover,
so the bound is reached.

5 Results
=========

``make model`` builds both verifiers in build/model/ with 4 threads and
fails on an error, a cover that is never reached, or a run longer than five
minutes. The following table gives the runs of the committed models. The
time is the range seen over repeated runs on the shared 15-core machine.

==============  ==========  ===========  ===========  ==========
Model           States      Rules fired  Time (s)     State bits
==============  ==========  ===========  ===========  ==========
pbuf_message    2,774,402   12,776,156   66 to 83     166
pbuf_pipeline   4,728,838   17,622,048   111 to 115   266
==============  ==========  ===========  ===========  ==========

Both models pass with the rules of the specification as written.

6 Findings and decisions
========================

The following points were decided while the models were written, or were
shown by a run of a changed model.

- The link write of the old tail must land before the pick that counts
  its successor reads it. With the link write as a separately delayed
  event, the message model fails in 7 steps: queue 1 holds cells 0 and 2,
  cell 0 is picked, and its R1 reads an entry whose write is still pending
  ("link read of an entry never written").
- The specification lets an arrival whose queue is emptied by the pick of
  its own A1 cycle write the picked cell's entry. The entry is read in R1
  and dropped, and the free at P+1 ends its use. A version without that
  write also passes, with the same number of states. The write costs the
  link pipeline its one cycle of slack. With the link write registered one
  cycle after A1, the pipeline model fails in cycle 5, because the write of
  the picked cell's entry lands on the edge of its R1 read ("entry read and
  written on one edge"). The same delay passes (4,793,606 states) when that
  arrival writes no link. The link write therefore stays on the A1 edge
  while the specification keeps the same-cycle write. With the successor
  prefetch the picked cell's entry is never read, but the refill in R1 =
  P+1 reads an entry requested in A1 = P, so a link write one cycle after
  A1 still needs a forward.
- The overflow read slot is withheld on the input register and the turn
  half's count alone. A cell in the hold stage is always bound for a half,
  so it never needs to be part of that rule.
- With one queue per port, the longest wait of a queue that holds a cell
  and a credit is 3 cycles with the successor prefetch, and was 4 cycles
  without it, when a picked queue waited until P+3. In the worst case the
  queue is blocked in P+1 by its port, then loses the round robin to the
  other port for a head in the same half, and waits for a read slot of its
  half. With the bound at 4, the run fails only because the cover of the
  longest wait is never reached.
- The successor bypass needs no term of the same cycle's pick. The model
  writes the successor only when the queue is not picked in A1, and a run
  with the bypass also on a pick that empties the queue, as the RTL may
  build it, passes with 5,423,462 states, because the next arrival is bypassed
  again before the successor is used.
- The overflow link flops are written one cycle after A1, and the link
  store forwards a pending entry to an R1 read of the same entry. The
  model writes every link entry on the A1 edge, which is what the forward
  makes visible to R1.
- The egress pipeline of the models returns a credit only after the pick
  that used it, in any later cycle. The real egress pipeline returns it no
  earlier than P+4, so the models cover more credit timings than the block
  meets.

Each rule that closes a hazard was removed once to confirm that the models
see it. The following table gives the failure and the shortest trace, with
pipeline cycles counted from the reset state.

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - Rule removed
     - Failure
     - Trace
   * - R2 head write suppression (message model)
     - order invariant, step 8
     - Queue 1 holds cell 0, whose pick empties it. Cell 2 arrives and
       becomes the head. After R1, the head write of the first pick
       replaces it with the entry of cell 0, which was never written.
   * - R2 head write suppression (pipeline)
     - order invariant, cycle 6
     - Cycle 3: queue 0 takes cell 0. Cycle 4: cell 0 is written and
       picked, and the queue is empty. Cycle 6: cell 2 becomes the head in
       A1, and the R2 head write of the same edge replaces it with the
       unwritten entry of cell 0.
   * - Masked link read (whole word unknown on a write)
     - order invariant, cycle 5
     - Queue 0 holds cells 0, 2 and 1, and cells 0 and 1 share word 0 of
       half 0. Cycle 4: cell 0 is picked. Cycle 5: R1 reads word 0 while
       the arrival of cell 3 writes the entry of cell 1, the tail, so the
       head written in R2 is unknown.
   * - Mask of the allocated cell in the first-free index
     - allocated cell not free, cycle 10
     - Both halves are full. Cycles 9 and 10: arrivals on consecutive
       cycles go to the overflow store, and the second takes cell 4 again.
   * - Overflow read slot rule
     - store read and written in one cycle, cycle 10
     - Cycle 9: an arrival finds its turn half full and goes to the
       overflow store while the overflow head of the other queue is
       picked. Cycle 10: A2 writes cell 5 while R1 reads cell 4.
   * - Successor bypass (pipeline)
     - successor invariant, cycle 4
     - Cycle 3: queue 0 takes cell 0 as its head. Cycle 4: cell 2 arrives
       and its link is written, but the successor stays empty with two
       cells in the queue.
   * - Refill from the new head's entry (pipeline, R1 reads the picked
       cell's entry instead)
     - successor invariant, cycle 8
     - Cycle 5: queue 1 takes cell 1 behind cell 2, bypassed. Cycle 6:
       cell 2 is picked while cell 3 arrives. Cycle 7: the head takes cell
       1, and R1 reads the entry of cell 2. Cycle 8: R2 writes cell 1, the
       head itself, into the successor instead of cell 3.
   * - Refill only with two cells at R1 (pipeline, refill with one)
     - refill reads an entry never written, cycle 6
     - Cycles 3 and 4: queue 0 takes cells 0 and 2. Cycle 5: cell 0 is
       picked. Cycle 6: R1 reads the entry of cell 2, the only cell left,
       which no arrival has written.

7 Bench cases
=============

The cases that the models reach, and the failures of section 6, turn into
the directed stimuli of the following table for the testbench.

=============================================  ==============================================
Case                                           Stimulus
=============================================  ==============================================
Arrival after the pick of a queue's only cell  One cell in a queue, arrivals to that queue 0,
                                               1, 2 and 3 cycles after its pick
Shared link word                               Cells of one queue, and of two queues, that
                                               share a link word, one picked while an
                                               arrival writes the other's entry
Overflow read slot                             Both halves full for the turn, an overflow head
                                               eligible, an arrival in the pick cycle
Back-to-back overflow allocations              Both halves full, arrivals on consecutive
                                               cycles until the overflow store is full
Freed cell given out at P+3                    A full half whose cell is picked, an arrival to
                                               that half 3 cycles after the pick
Egress pulse in the pick cycle                 A port at zero credits, a pulse that makes it
                                               eligible in the cycle of its pick
Arrival to the head being refilled             A queue of two cells whose head is picked, an
                                               arrival to it 0, 1, 2 and 3 cycles after the
                                               pick, in a half and in the overflow store
Pick in each cycle of a refill                 A pick of another port in R1 and of the same
                                               queue in R2 of a refill
=============================================  ==============================================

8 What the models leave out
===========================

The message model checks the link list with the head written from the
link entry of the picked cell in R2, and was not extended to the
successor prefetch. The prefetch is checked by the pipeline model alone.
The pipeline model makes an arrival to a queue emptied by the pick of its
own A1 cycle the head on the A1 edge, one edge before the queue table
does, which changes no pick because the queue is excluded in P+1.

The models leave out packet flags and packet state (start and end flags,
admission against thresholds, dropped and refused cells), classes and
their priority, the egress stages after R2, resets, registers and counters.
The end flag travels in the link entry written by the same A1 step as the
successor, so it shares the ordering that the models check. The message
model reduces the write credit to one cell between the crossbar and A1,
and the pipeline model carries the full rule. Cell data is
reduced to its queue and its place in the queue. The deadlock bound of the
pipeline model holds for one queue per port and is not a property of the
full block, where strict priority can hold a lower class back for as long
as a higher class has cells. Neither model was cut down to meet the time
limit.
