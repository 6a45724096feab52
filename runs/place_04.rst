.. ===========================================================================
.. place_04.rst -- placement of the restructured selector loop
.. ===========================================================================

===================================================
Run record: placement of the restructured selector
===================================================

1 Run
=====

``make synth place`` with four threads, twice, on RTL changes made on top
of commit f273669 to lengthen the selector loop's setup slack, with the
flow scripts of that commit. Both RTL versions passed ``make trace``
(4,762 cycles) and the bench (16 of 16 runs) before placement. Timing is
at SS with ideal clocks and placement parasitics, as ``flow/place.tcl``
reports it.

The worst routed loop path of route_02 ran from the registered overflow
term through the pick into the count of the picked queue, 16 cells. The
first version (a) changed three things:

- The pick is taken off the count one cycle later, through the registered
  pick. The count then still holds the picked cell for one cycle, so the
  admission compare allows one cell more in that cycle and the occupancy
  read subtracts the departure still pending in the counters.
- The overflow term is registered for both turn halves and chosen by the
  registered turn, so the admission of the cycle no longer reaches the
  selector's registers through the turn.
- A cell selected for an empty queue is written into the head whether or
  not it is admitted, which takes the threshold compare off the head
  registers.

The second version (b) added:

- the egress credit errors as a sum prepared without the pick, which the
  pick only corrects,
- departures registered one-hot in the counters, without an encoder after
  the pick,
- a copy of the turn register for the selector, and a copy of the
  registered pick for the count,
- a registered copy of the pick for each slice of cell macros, which
  selects the bank and store of the picked head for that slice's chip
  enables.

2 Figures
=========

The selector loop is the figure that ``flow/place.tcl`` prints, the paths
among the selector and queue-table registers. The paths through the pick
were timed on the same database by a separate report of the paths through
the selector's ``winner`` nets, because the ECO lengthens only those.

===============================  ===============  ===============  ===============
Figure                           route_02 build   Version (a)      Version (b)
===============================  ===============  ===============  ===============
Cells after synthesis            52,791           53,152           52,642
Flops                            8,925            8,929            8,959
Standard-cell area, synthesis    7,106.9 um2      7,160.7 um2      7,112.8 um2
WNS before setup repair          -105.1 ps        -117.0 ps        -202.4 ps
WNS after detailed placement     +44.1 ps         +33.1 ps         +27.2 ps
Selector loop                    135.7 ps         161.7 ps         143.2 ps
Worst path through the pick      143.7 ps         123.7 ps         200.0 ps
Cells with taps                  59,679           60,076           59,752
===============================  ===============  ===============  ===============

The tool's lines for version (b) were::

    worst slack max 27.2
        27.2 ps  19 cells  regs.threshold[10]_reg/QN -> link_store.g_half[1].links.macro/wen_in
    Selector loop, 1086 registers, reserve 150 ps
       143.2 ps  19 cells  queue_table.count[4][0]_reg/QN -> queue_table.count[4][5]_reg/D
       156.3 ps  16 cells  queue_table.count[2][21]_reg/QN -> queue_table.count[2][16]_reg/D
       156.7 ps  14 cells  queue_table.picked_count[10]_reg/QN -> queue_table.count[2][27]_reg/D

and the worst paths through the pick::

    200.0 ps  write_port.turn_copy_reg/QN -> counters.error_pending[3][1]_reg/D
    247.6 ps  write_port.turn_copy_reg/QN -> pair_selector.pointer[2]_reg/D
    269.7 ps  write_port.turn_copy_reg/QN -> pair_selector.port_ok[3]_reg/D
    294.1 ps  write_port.turn_copy_reg/QN -> queue_table.ready_half[6]_reg/D

3 Reading
=========

The pick no longer reaches a count bit. In version (a) the worst path
through the pick ran into the credit error sum and the departure encoder
of the counters (123.7 ps), and version (b) moved it to 200.0 ps. The
paths through the pick into the queue table's ready bits keep 294 ps.

The selector loop figure is now set by the admission path, from a count
through the threshold compare and the arrival decision back into the
same queue's count, which does not pass through the pick. It moved
between 143 and 162 ps with placement, against 210 ps aimed at for this
stage. Synthesis maps that 11-bit compare as a chain of about ten cells,
because it meets the clock without wires. The same path ends at the link
macro's write enable, which sets the design's WNS in version (b).

The chip enables of the cell macros were the worst endpoints before
setup repair in all three runs, and repair closed them in each.

4 Not checked
=============

Clock trees, routing, extraction and hold were not run. The selector loop
report of ``scripts/loop_report.tcl`` needs a database with clock trees,
and on the placed database it propagates clocks through unbuilt trees.

Mutants and coverage were run on version (b) only. Mutants passed with 29
of 30 and 20 of 20 caught, and coverage with 100% of lines and 176 of 177
branches. The survivor holds bit 6 of one queue's threshold at zero in
the compare of the cycle after a pick of that queue. The branch not
reached is a credit pulse into a full counter in the cycle that its port
is picked.
