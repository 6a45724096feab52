.. ===========================================================================
.. design_review.rst -- review findings against the plan
.. ===========================================================================

=====================================
Efate-PBUF design review
=====================================

1 Result
========

The plan was reviewed before design work in four independent passes, which
were given only the requirements and the plan and worked concrete cases
through it: ordinary operation (twice, once with a small cycle model of the
plan's rules), limits and mode changes, and budgets. Only faults shown by a
failing case were reported, and the plan was then fixed. The following
table gives each failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Run names are those of the bench
(tb/pbuf_tb.sv, selected by ``+test=``), of the trace compare (``make
trace``), of the protocol models (``make model``) and of the flow records
in runs/.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A queue holds cells 8 and 9 in one link word. Cell 8 is picked, its
       word is read in the next cycle, and the same cycle writes cell 9's
       entry for a new arrival. A link model that returned unknown data for
       the whole word made the queue's head unknown.
     - serious
     - The link macro model returns the bits outside the write mask as
       stored, and the pipeline never reads an entry written on the same
       edge.
     - ``test=hazards`` (shared link word), ``make trace``, pipeline model
   * - 2
     - A queue's only cell is picked, freed and given to another queue,
       which links a successor to it. The first queue's next arrival wrote
       its stale tail entry, cutting the other queue's list. In a variant,
       the stale head write of the pick met an arrival that had set the
       head.
     - serious
     - An arrival to a queue that is empty after its cycle's pick becomes
       the head, and a pick that empties its queue suppresses its head
       write. A freed cell is given out no earlier than P+3.
     - ``test=hazards`` (arrivals 0 to 3 cycles after the pick), message
       and pipeline models
   * - 3
     - Egress credits cleared by the core reset left every queue
       ineligible, and a reset in mid-traffic lost or doubled credits.
     - serious
     - The counters reset to 16 and saturate, excess pulses are counted as
       errors, and the egress pipeline shares ``core_rst_n``.
     - ``test=core_reset``
   * - 4
     - Making overflow heads ineligible only when an arrival is admitted to
       the overflow store put admission inside the selector loop, about
       1,050 to 1,400 ps against a 1,067 ps period.
     - serious
     - Overflow heads are ineligible for the next slot whenever A1 holds a
       valid cell and the turn half's registered free count is zero.
     - ``test=overflow``, ``make trace``, selector-loop slack in the
       placement record
   * - 5
     - The functional ECO adds two or three gate levels to the selector
       loop with the macros and clock tree frozen, so a base revision
       closed with less margin fails setup after the ECO.
     - serious
     - The base revision closes the selector loop with at least 150 ps of
       setup slack at SS, and the arbitration takes one more key bit below
       the class at the cost of one level.
     - selector-loop slack in each flow record
   * - 6
     - Using an egress credit in the cycle of its pulse put 530 ps of input
       delay in front of the selector loop.
     - minor
     - ``eg_credit`` is registered at the pins and usable from the next
       cycle.
     - ``test=workload`` credit checks, port timing in sign-off
   * - 7
     - A reset pin with 420 ps of input delay could not reach some 8,000
       flops across the die in one cycle.
     - minor
     - Each reset is registered at its pin and fanned out by replicated
       registers, with a fixed latency of two cycles stated in the
       interface.
     - ``test=core_reset``, ``test=reg_reset``, reset paths in timing
   * - 8
     - A cell sent without credit into a full buffer overwrote a live cell,
       and a refused packet whose last cell had a bad class left its queue
       dropping the next packet.
     - minor
     - Such an arrival is dropped and counted, a first cell always starts a
       new packet, and a bad class changes no packet state.
     - ``test=protocol``
   * - 9
     - Read literally, "other than the previous pick's port" left a port
       starved after an idle cycle.
     - minor
     - Only the port picked in the immediately preceding cycle is
       excluded.
     - ``test=one_port``
   * - 10
     - A read accepted before ``reg_rst_n`` was forgotten, and a master that
       was not reset waited for ever.
     - minor
     - The AXI4-Lite master shares ``reg_rst_n``.
     - ``test=reg_reset``
   * - 11
     - Each macro input misses hold at FF by about 25 ps, about 3,000 pins.
     - note
     - The channels keep room for hold buffers.
     - fast-corner hold in sign-off
   * - 12
     - With each arrival's half chosen by the parity of its write cycle, an
       even credit loop sent every refill into the half just read, and a
       sustained run locked at 0.50 cells per cycle.
     - serious
     - Arrivals alternate between the halves by a turn bit, with a
       one-cycle hold stage, and credits follow that split.
     - ``test=workload`` at crossbar delays of both parities
   * - 13
     - With one active class per port, about one read slot in six finds no
       head in its half, 0.80 to 0.85 cells per cycle.
     - serious
     - None within the structure, because every read slot is tied to one
       half. The 0.95 target is measured on the sustained workload, and
       the one-class figure is recorded as a property of the structure.
     - ``test=one_class``
   * - 14
     - Nothing recorded whether a head starts a packet, so ``rd_sop`` had no
       source.
     - minor
     - The queue table keeps a start flag per queue, set from the end flag
       of the cell sent last or from the arrival that becomes the head.
     - bench packet checks in every run

2 Second review
===============

A second review worked six cases through the RTL, the interface and the
reference model as built. Each case was traced cycle by cycle with the
RTL's signal names. Four did not hold on the design, one led to a rule on
chip integration, and one restates finding 13. The following table gives
the outcome.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - A cell allocated to the overflow store in A1 waits in the hold stage
       for its turn half's write phase, and is written in the cycle of an
       overflow read picked while the turn half's count had risen to 1.
     - none
     - None needed. An overflow cell is written in A2 and never held
       (``hold_wait`` requires a half id), and its A1 cycle blocks overflow
       heads for exactly that slot. A freed cell reaches the count at the
       end of P+2, not P+1.
     - ``test=overflow``, ``overflow_conflict.case``, the model's check
       that no store is read and written in one cycle
   * - 16
     - A full half's count rises to 1 before its free index can supply the
       freed cell, so an arrival uses an invalid index or goes to the
       overflow store while the selector allows an overflow read.
     - none
     - None needed. A store whose count is zero takes the released cell as
       its index at the same edge as the count rises, and the destination
       and the overflow rule read the same registered zero flag.
     - ``overflow_conflict.case`` (refill of an empty half with an overflow
       head waiting), ``test=workload``
   * - 17
     - The skew between the ``core_clk`` and ``reg_clk`` pins had no limit.
     - minor
     - The interface limits it to 20 ps as a requirement on chip
       integration, and the constraints add it to the setup and hold
       uncertainty between the domains.
     - timing sign-off of the crossing paths
   * - 18
     - With one active class per port, the tile falls below 400 Gb/s
       (0.833 cells per cycle), since a picked queue waits until P+3 and a
       slot then has about two candidates.
     - serious, closed by the prefetch
     - A successor prefetch in the queue table makes a picked queue
       eligible again in P+2 (specification 4.4). It is built in the
       reference model and the pipeline model, not yet in the RTL. Over
       100,000 cycles (``scripts/model_throughput.py``, seed 1) the model
       gives 0.872 and 0.874 with random arrival ports at crossbar delays
       of 2 and 3, and 0.999 with arrivals in port order at a delay of 3,
       where it gave 0.851 (random ports) and 0.831 (port order, delay 3)
       without the prefetch. The prefetch is now in the RTL (commit
       41c38ee), and the bench's one-class run gives 0.8662 and 0.8672
       with random arrival ports at crossbar delays of 2 and 3, and 1.000
       with arrivals in port order at both, against 0.8541, 0.8516,
       0.8540 and 0.7598 on the RTL without it.
     - ``test=one_class`` (20 batches of 1,000 cycles at each crossbar
       delay), goal ``bench_one_class_cells_per_cycle``,
       ``scripts/model_throughput.py``
   * - 19
     - A continuation cell that reaches a queue with no open packet, after a
       core reset or after a first cell dropped for space, has no outcome.
     - none
     - None needed after a reset. Such a cell is dropped and counted in
       ``ERR_SEQUENCE``, and every valid cell in A1 returns its credit,
       whatever its outcome. A first cell dropped for space leaves its
       packet open, as the interface states, so the rest of that packet
       is stored and leaves without its first cell. This happens only when
       the crossbar sends without a credit, and is kept as stated.
     - ``test=core_reset`` (cut packets after two resets, 52 of 52 counted),
       ``test=protocol``, ``admission_errors.case``, ``reset_width.case``
   * - 20
     - A reset pulse of one cycle lets a neighbour restart while the block
       still returns credits or accepts an AXI4-Lite read.
     - none
     - None needed. Pulses shorter than three cycles are not allowed, and at
       three cycles every output is low from the neighbours' first cycle
       out of reset. The interface now gives the cycles and the rule that a
       neighbour treats every cycle with the pin low as reset.
     - ``reset_width.case``, ``test=core_reset``, ``test=reg_reset``

3 Third review
==============

A third review worked concrete cases through the successor prefetch as
the specification (sections 2, 4.3, 4.4, 5 and 6) and the interface
(sections 5.1, 5.2, 5.5 and 8) describe it, from those documents and the
requirements only. The cases were worked by hand, and no RTL, model or
bench was read or run for them. Each finding was then checked against
the reference model, and the model cases named below were run with
``make model-cases``. The following table gives each failing case, the
verdict (a fault of the design, a fault of the wording, or a misreading),
the fix and the coverage. The bench has no test of the prefetch yet.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - No.
     - Failing case
     - Verdict
     - Fix
     - Covered by
   * - 21
     - A queue's only cell is picked in P while its next cell is in A1.
       Read literally, R1 moved no head for c = 1, so the picked cell was
       sent twice and the arrival lost. Read as a move from the
       successor, a continuation cell stored behind an end flag (its
       packet's first cell dropped for space) left with ``rd_sop`` 1.
     - wording
     - The model already makes the arrival the head at the end of R1 with
       its own start flag. Specification 4.3, 4.4 and 6 now give the
       mechanism: the arrival's id and start flag are registered for one
       cycle, and the pick's head pending bit loads them into ``head``
       and ``head_sop`` in R1.
     - ``prefetch_emptied_arrival.case`` (single-cell packets, and the
       open packet behind an end flag), ``emptied_queue.case``, planted
       fault ``model_head_successor_sop.sed`` in ``tests/bad_inputs.sh``,
       and ``test=hazards`` (an arrival in the pick cycle of a queue's
       only cell, in three flag variants, and a continuation in that
       cycle whose first cell was dropped for space, which must leave
       with ``rd_sop`` low). That case fails on a copy of the RTL whose
       head pending bit loads ``head_sop`` from ``successor_sop``, which
       the three flag variants pass.
   * - 22
     - Interface 5.5 was read as lowering the 0.95 of the requirement to
       0.834, and the one-class figure of 0.872 as a miss of 0.95.
     - misreading
     - None to the design. The 0.95 applies to the sustained workload
       with every queue backlogged, which the bench measures at 0.998
       (``test=workload``, design without the prefetch). The 0.834 is the
       one-class bar, a property of the ping-pong structure (finding 13).
       Interface 5.5 now gives both workloads and both bars in one table.
     - ``test=workload``, ``test=one_class``,
       ``scripts/model_throughput.py``. With the prefetch the bench gives
       1.000 (``test=workload``) and 0.8662 (``test=one_class``).
   * - 23
     - A core reset whose first cycle is R2 of a pick with c >= 2. The
       specification said that the refill is never written, but R2 can
       still write it on that edge.
     - wording
     - Specification 4.4 and 6 now say that such a refill can be written
       and has no effect, because the count clears on the same edge, and
       that the free map's reset wins over the release of that R2.
     - ``prefetch_reset.case`` (resets starting in R1 and in R2) and
       ``test=core_reset`` (a reset in R1 and in R2 of a refill).
   * - 24
     - The hazard row "head being refilled" and the count column of the
       arrival table suggested a bypass while a refill is in flight, which
       never happens.
     - wording
     - The hazard row now names a count of one at the start of A1. The
       arrival table gives the count at the start of A1 and states that
       only an arrival in P or before, with a count of two at the start
       of P+1, is refilled.
     - ``prefetch_bypass.case`` (arrivals 0 to 3 cycles after the pick),
       the model's check that a refill and a bypass never meet, and
       ``test=hazards`` (arrivals 0 to 3 cycles after the pick of a
       two-cell queue).
   * - 25
     - Ready bits "computed at the end of every other cycle" can be read
       as alternate cycles.
     - wording
     - Now "every cycle except the pick cycle" (specification 4.3).
     - ``selector.case``, ``prefetch_lengths.case`` (picks again in P+2),
       and the 60 gap checks of ``test=hazards``.
   * - 26
     - The three-cell table shows ``successor`` B at P+2, so a queue of two
       cells is not the same from P+2 on, as the text said.
     - wording
     - The text now says that a queue of two cells gives the same work
       from P+2 and the same registers from P+3, since its successor
       already names its second cell at P+2.
     - ``prefetch_lengths.case`` (queues of three, two and one cells) and
       ``test=hazards`` (the same queues in each half).
   * - 27
     - The port-order figure at a crossbar delay of 2 comes from a run
       whose queues run empty, so it is not the backlogged workload of
       the bar.
     - wording
     - The throughput table of specification 4.4 marks that run as
       arrival-limited and gives its empty queue-cycles (46,538 of
       400,000). The other three runs with the prefetch have none.
     - ``scripts/model_throughput.py``, which prints the empty
       queue-cycles of each run
