.. ===========================================================================
.. place_05.rst -- placement with the successor prefetch
.. ===========================================================================

=================================================
Run record: placement with the successor prefetch
=================================================

1 Run
=====

``make synth place`` with four threads on the RTL of place_04 (version b)
with the successor prefetch added, on top of commit f273669. Each queue
keeps its head's successor and that cell's start flag. The head takes the
successor at the end of R1, the link entry of the new head is read in R1
when the queue keeps two cells, and R2 writes it into the successor. A
stored arrival to a queue of one cell is bypassed into the successor. The
pick still drives no head, successor or count bit.

The same RTL also keeps the threshold compare in four-bit groups, and the
incremented and decremented counts as nets, so that the late arrival only
selects a count (run c). Run (d) also keeps the two credit-error sums as
nets, so that the pick only selects a sum. Synthesized without the
groups and the kept nets, the prefetch gave 53,759 cells and
7,315.3 um2.

2 Function
==========

The RTL was compared with the reference model of the prefetch, cycle by
cycle at the pins, on the bench's runs. The bench's own prediction of the
pick still excludes a queue in P+2, so the runs were made with that one
line of the prediction changed, outside the repository.

=====================  ==========================  ======================
Run                    Trace compare               Bench with the change
=====================  ==========================  ======================
workload               pass, 4,744 cycles          pass
one_class              pass, 42,976 cycles         pass
core_reset             pass, 6,660 cycles          pass
reg_reset              pass, 2,028 cycles          pass
overflow               pass, 21,328 cycles         fail, see below
threshold              pass, 3,184 cycles          pass
protocol               pass, 4,664 cycles          pass
axi                    pass, 4,842 cycles          pass
one_port               pass, 3,466 cycles          pass
hazards                pass, 2,658 cycles          pass
random, seed 7         pass, 6,732 cycles          pass
latency                too short (932 cycles)      pass
=====================  ==========================  ======================

The one-class run printed::

    one class per port: credit-to-cell delay 2, 0.8720 cells per cycle over 20000 cycles
    one class per port: credit-to-cell delay 3, 0.8692 cells per cycle over 20000 cycles
    FIGURE one_class_cells_per_cycle 0.8692

against 0.8467 before the prefetch. The overflow run fails in the bench's
own plan of that run, which expects queue 23 not to be picked in P+2::

    ERROR cycle 12091: bench: queue 23 picked in cycle 12091, planned the full half's second filler

3 Figures
=========

Timing is at SS with ideal clocks and placement parasitics. The selector
loop is the figure of ``flow/place.tcl``, and the paths through the pick
were timed on the same database through the selector's ``winner`` nets.
Run (c) was also synthesized with the mapping's delay target at 600 ps
instead of the core period, by a copy of the synthesis script outside the
repository, and placed with the same scripts (column ABC 600).

===============================  ===============  ===============  ===============
Figure                           Run (c)          Run (d)          Run (c), ABC 600
===============================  ===============  ===============  ===============
Cells after synthesis            54,246           54,163           54,599
Flops                            9,243            9,243            9,243
Standard-cell area, synthesis    7,387.5 um2      7,384.9 um2      7,427.4 um2
WNS before setup repair          -117.6 ps        -159.8 ps        -118.9 ps
WNS after detailed placement     +22.9 ps         +25.5 ps         +65.2 ps
Selector loop                    136.0 ps         134.6 ps         155.6 ps
Worst path through the pick      116.4 ps         93.3 ps          190.8 ps
Cells with taps                  61,513           61,197           61,839
===============================  ===============  ===============  ===============

The tool's lines for run (d) were::

    worst slack max 25.5
        25.5 ps  18 cells  counters.pending_queue[0][8]_reg/QN -> counters.read_data[28]_reg/D
        41.0 ps  20 cells  regs.threshold[178]_reg/QN -> link_store.g_half[1].links.macro/wen_in
    Selector loop, 1374 registers, reserve 150 ps
       134.6 ps  14 cells  queue_table.count[2][58]_reg/QN -> queue_table.count[2][62]_reg/D

and the worst paths through the pick::

     93.3 ps  write_port.turn_copy_reg/QN -> counters.error_pending[3][2]_reg/D
    144.7 ps  write_port.turn_copy_reg/QN -> pair_selector.pointer[0]_reg/D
    161.8 ps  write_port.turn_copy_reg/QN -> read_port.picked_last[3]_reg/D
    216.2 ps  write_port.turn_copy_reg/QN -> queue_table.ready_half[18]_reg/D

4 Reading
=========

The prefetch adds no logic between the ready bits and the pick, and the
pick drives the same registers as in place_04. The selector loop figure
is still set by the admission path, a count through the threshold compare
and the arrival decision into the same queue's count or successor, which
does not pass through the pick. In run (d) the arrival of a queue drove
fanouts of 10 and 12 through single-drive gates at about 100 ps each,
which setup repair left alone because the path met its 20 ps margin.

The worst path through the pick ends in the credit-error register of the
counters, five cells after the pick. On that path the pick itself was
valid 738 ps after the clock edge in run (d), against 640 ps in version
(b) of place_04, with the same selector logic, so most of the spread
between these runs comes from placement.

The mapping's delay target moved every figure of run (c) by 20 to 74 ps
for 0.7% more cells. None of the runs reaches the 210 ps aimed at for the
selector loop at this stage.

5 Not checked
=============

Clock trees, routing, extraction and hold were not run. Mutants and
coverage were not run on the prefetch, because the bench's prediction of
the pick in the repository does not yet follow it.
