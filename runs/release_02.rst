.. ===========================================================================
.. release_02.rst -- second release build of both revisions
.. ===========================================================================

=================================================================
Run record: second release build of both revisions and sign-off
=================================================================

1 Run
=====

A fresh clone was made at commit d34dfd6 with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` was started in it,
with each detailed route taking a lock (``ROUTE_LOCK``), so that only one
ran at a time. It was started four times, each time from the stages
whose inputs had changed:

- The first start built synthesis, floorplan, placement and the clock
  tree, and stopped in the repair with the tree: OpenROAD crashed in
  ``set_load`` at the ``VSS`` port, because the constraints were now read
  after the wire estimate, when the timing graph already exists (section
  2). Commit d55c906 applies the constraints' port loads to the signal
  ports only in those stages (flow/sdc_loads.tcl).
- The second start ran the repair with the tree and global route. Its
  tree came from a changed flow/cts.tcl (section 4), which made every
  register 44 ps later on placement estimates. It was stopped as detailed
  route began, and commit 88f0d62 restored the tree script of release_01.
- The third start rebuilt the tree and ran the repair with it, global
  route, detailed route, the routed repair, finish and GDS of the base,
  and began the ECO's detailed route. The routed repair left one hold
  miss that it had no move for (section 3). It was stopped in the ECO's
  detailed route, and commit a42c5f3 added the delay cell swap to the
  routed repair.
- The fourth start redid the routed repair, finish and GDS of the base,
  and ran the ECO, the views of both revisions, both sign-off runs and
  the own checks to the end.

The clone was brought to each commit with ``git pull`` between starts.
Stages are redone when the content of their inputs changes, so each start
kept the stages before the one that changed. The synthesized netlist, the
placed database and the tree's database are byte for byte those of
release_01 (same checksums), which placed and built the tree on eight
threads, so these stages repeat at eight and twelve threads. That also
means that the difference from route_03 does not come from the thread
count.

2 Port budgets counted from sign-off's register
===============================================

The port budgets count from the register nearest the mean clock arrival,
which ``at_mean_arrival`` chooses as the constraints are read, with the
wires known at that moment. The repair stages read the constraints
before estimating any wire, while sign-off reads them after its
extraction. In release_01 the routed repair stage's constraints took a
``core_clk`` register that arrives 187.1 ps after the edge at FF, and
sign-off one at 178.8 ps, so the launch of every ``core_clk`` input was
8.3 ps later in the flow than in sign-off, and the hold of the input paths
looked 8.3 ps better. That is the difference between the +2.0 ps that the
stage read and the -0.4 ps that sign-off read on ``scan_in[15]``. Read
after the extraction, the stage's constraints take a register at 177.7 ps
and read -1.5 ps on that path.

From commit d34dfd6 the repair with the tree, the repair at global route,
the routed repair and the ECO read the constraints after their wire
estimate or extraction. The register is then chosen with wires, as
sign-off's is, though at both corners at once where sign-off loads one.
The repair with the tree placed 3,005 hold buffers against 2,502, and
global route ended with +9.0 ps of hold against +2.2 ps.

3 Base revision
===============

The stage figures are given in the following table, with timing at SS for
setup and at FF for hold, from each stage's own parasitics.

==========================  ================================  ==========  ==========
Stage                       Figures                           Setup       Hold
==========================  ================================  ==========  ==========
Synthesis                   54,492 cells, SLVT 10.3%          --          --
Placement                   61,514 cells with taps            +23.5 ps    --
Repair with the tree        3,005 hold buffers                +10.0 ps    +10.0 ps
Global route                no overflow, 881,895 um, 378      +5.3 ps     +9.0 ps
                            hold buffers
Detailed route              777,319 um, 649,755 vias, 0       --          --
                            violations, 31 minutes
Repair on the routed block  one delay cell swap (extracted)   +8.6 ps     +1.0 ps
==========================  ================================  ==========  ==========

Detailed route converged in five passes, with 17,866, 2,402, 1,424, 40
and 0 violations, at a peak of 30.8 GB. The routed repair read one hold
miss and no setup miss::

    Routed, before the repair
    worst slack max 8.6
    worst slack min -1.4
    Hold: 1 endpoints below zero at FF

The miss is the path of release_01, from ``scan_in[15]`` through two
BUFx2 hold buffers, the port buffer and a third BUFx2 to the SI pin of
``register_reset.pin_reset_reg``, a ``reg_clk`` register, with 28 ps of
uncertainty between the clocks. Global route had read at least +9.0 ps
on it, so about 10 ps were lost on this path between the global route
estimate and the extraction; where on the path or on the two clock trees
was not traced. Every cell on it has the
regular threshold, so no threshold swap is left. The routed repair now
gives a BUFx2 on such a path the HB2xp67 delay cell of the same
threshold, which has the same size, where every M1 via that the router
put on the cell's pins stands on a pin shape that both cells have. Of the
three BUFx2 on the path, two have a via on a part of the output pin that
the delay cell lacks and were refused; the third, ``hold14655``, was
swapped::

    Hold: round 0 gave 1 buffers the delay cell, 0 undone for setup
    Hold: 1 buffers became delay cells, 2 refused for their vias
    Hold: delay cell hold14655 BUFx2_ASAP7_75t_R HB2xp67_ASAP7_75t_R
    Routed, after the repair
    worst slack max 8.6
    worst slack min 1.0

4 Clock report miss: trace and one attempt
==========================================

The clock report of release_01 put the clock pin of overflow slice 1
60.7 ps after its planned arrival at FF, against a window of 53.3 ps.
Its clock path on the routed base of release_01, from the stage's own
extraction, is::

    corner  from the root buffer  repeater  macro clock buffer  wire to the pin
    SS      153.7 ps              94.8 ps   67.6 ps             39.7 ps (98.6 ps slew)
    FF       86.4 ps              74.3 ps   45.5 ps             36.7 ps (84.9 ps slew)

The overflow macros' clock pins face the corridors beside them, whose
rows the floorplan cuts, because they are too narrow for rows with taps.
flow/cts.tcl sets each macro's clock buffer 2.5 um from its pin, and the
legalizer then moves the buffers of both overflow macros 44 um away, to
the nearest row past the next macro column; the buffers of the other
macros stay beside their pins. The script estimates each macro's latency
before that legalization, so it never sees the 44 um wire, whose delay
is nearly the same at both corners while the registers' latency falls
by 42% from SS to FF. The repeater of overflow slice 1 was already at the
register tree's root (five levels up), so the script could not take it
earlier.

The attempt in this run legalized each buffer before the estimate and
let the repeater climb further, into the delay chain above the root. The
overflow and link macros then took their clock from the chain's nets,
whose buffers each drive one load, and their added loads made every
register 44 ps later at SS on placement estimates (404.1 ps mean against
374.5 ps), while the macros kept targets taken before that. The
attempt was judged at the tree and reverted, so this run's tree is that
of release_01, and the miss stays (section 7). Ways not yet tried are
rows with a tap at the pin end of each corridor, so that the buffer can
stand beside the pin, a wider wire rule on the two overflow macros'
clock nets, or an estimate after legalization with the repeater held at
the register root.

5 ECO revision
==============

``flow/eco.tcl`` ran on the base's final database as in release_01, and
gave the same edit: the room at (138.19, 55.35) to (148.28, 60.75) um,
59 cells added, 34 of them inside the room, none moved, 24 loads moved to
new nets and 127 nets left without wires. The new register went onto
``clknet_leaf_293_core_clk_regs`` and into the scan chain after
``pair_selector.pointer[1]``. The selector loop read 128.9 ps before and
after the edit on placement estimates.

The detailed route ran on twelve threads. Its first attempt stopped in
its third pass, after 313 and 179 violations, with DRT-1231 on a pin of an
untouched net::

    [ERROR DRT-1231] Pin write_port.g_slice\[1\].a2_bits\[113\]_reg/SE does not have access point

The make rule ran it again with that pin's net unrouted as well, and the
second attempt converged in six passes, with 321, 184, 174, 1, 1 and 0
violations, at a peak of 31.5 GB. The attempts took 19 and 25 minutes.
The routed ECO has 778,191 um of wire and 650,843 vias.

6 Sign-off
==========

Both runs took about 35 minutes side by side (the ``drc`` checks ended at
2,032 and 2,065 s), with the limits compared with the lock in both, and
ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The limiting lines of the base's run are::

    slack setup/func/SS 0.008565 ns (at least 0), regs.threshold[204]_reg/QN to link_store.g_half[0].links.macro/wen_in
    slack hold/func/FF 0.001756 ns (at least 0), scan_in[14] to free_half1.g_spaced.group_any[21]_reg/SI
    slack setup/shift/SS 5.5426 ns (at least 0), wr_valid to write_port.g_slice[1].input_gate.gate/ENA
    clocks slew/func/TT 37.713 ps (at most 60), write_port.g_slice[1].hold_bits[64]_reg/CLK; 0 of 9243 pins over
    clocks port_skew/func/SS/core_clk 0.036265 ns (at most 0.053335)
    ir drop/VDD 2.074 % (at most 3), 14.5 mV at link_store.g_half[0].links.macro
    ir drop/VSS 1.9821 % (at most 3), 13.9 mV at link_store.g_half[0].links.macro
    power total 178.5 mW on the run test=workload, mode func, corner TT

The path of release_01's miss, from ``scan_in[15]``, no longer limits
hold; the worst hold path is now the scan input beside it, at +1.8 ps.
The ECO's lines are within 0.6 ps of these (setup +8.0 ps, hold +1.6 ps
on the same endpoints). Its ``frozen`` check found the clock tree, pins,
pin order and outline unchanged, with 59 cells added and none moved,
resized or removed, and ``goals`` read 59 cells changed against 300.

The figures of both revisions are given in the following table.

=================================  ==============  ==============
Figure                             ``pbuf``        ``pbuf_eco``
=================================  ==============  ==============
Setup slack, func, SS              +8.6 ps         +8.0 ps
Hold slack, FF                     +1.8 ps         +1.6 ps
Setup slack, shift, SS             +5.54 ns        +5.54 ns
Cells (sign-off, routed)           61,280          61,339
Cell area                          8,114.8 um2     8,121.6 um2
Wire length                        777,320 um      778,192 um
Vias                               649,755         650,843
Power at TT                        178.5 mW        178.5 mW
One-class cells per cycle          0.8662          0.8609
=================================  ==============  ==============

The runs were recorded in runs/signoff.csv, with rows for both names.
``signoff run --release`` was not run, because two of the project's own
checks miss (section 7).

7 Own checks
============

The own checks of both revisions gave the following lines. ``make
signoff`` ended with exit status 2, because three of them failed (the
clock report of both revisions and the base's selector loop); both
sign-off statuses were 0.

==========================  ==========================================  ==========================================
Check                       ``pbuf``                                    ``pbuf_eco``
==========================  ==========================================  ==========================================
Four-state reset            RESET X PASS (443 core cycles)              RESET X PASS (443 core cycles)
Scan shift                  SCAN SHIFT PASS (16 chains, 9243 flops,     SCAN SHIFT PASS (16 chains, 9244 flops,
                            longest 594)                                longest 594)
Cells                       SLVT share 5.8%                             SLVT share 5.9%
Clock report                CLOCK REPORT FAIL (1 misses)                CLOCK REPORT FAIL (1 misses)
Selector loop               FAIL, 105.3 ps against a reserve of 150 ps  PASS, 105.2 ps against 0 ps
Floorplan and scan          21 passed, 0 failed                         19 passed, 0 failed, room items left out
Views                       41 passed, 0 failed                         41 passed, 0 failed
==========================  ==========================================  ==========================================

The clock report of the base, on sign-off's parasitics::

    corner   clock      sinks             count       min       max      mean      skew
    ss       core_clk   macros               12     282.7     341.8     302.8      59.2
    ss       core_clk   registers          8902     263.2     367.9     330.3     104.8
    ss       reg_clk    registers           341     335.6     343.0     339.7       7.4
    ff       core_clk   macros               12     169.5     236.7     195.3      67.2
    ff       core_clk   registers          8902     157.4     219.0     193.1      61.6
    ff       reg_clk    registers           341     193.2     200.6     196.7       7.5
    Miss: a macro clock pin at 236.7 ps against 168.1 ps, the register mean 193.1 ps less the lead, at ff

The late pin is again that of overflow slice 1 (section 4), 36.5 ps late
at SS and 68.6 ps at FF, against 28.9 and 60.7 ps in release_01 with the
same tree; the clock nets were routed again, and the difference was not
traced. The selector loop's worst path is again the count to a
successor::

    105.3 ps  queue_table.count[2][28]_reg/QN -> queue_table.successor[2][30]_reg/D

Placement read 145.9 ps for the loop in both release builds, so the loss
comes after placement. The stages after it (the repair with the tree,
here with 3,005 hold buffers against 2,502, and the repairs at global
route and after routing) do not hold the loop to its reserve, and which
of them lost it was not traced.

8 Not checked
=============

The run was not one uninterrupted ``make signoff``: it was started four
times in the same clone, each from the stages whose inputs had changed
(section 1). The selector loop reserve and the clock report's macro pin
stay open (signoff/pending). The ECO's detailed route needed its second
attempt after DRT-1231 in both release builds. Why the overflow slice 1
macro lost 7.9 ps more at FF than in release_01 was not traced. The delay cell swap checks the vias on the cell's
pins against the pin shapes of both cells; sign-off's ``drc`` and ``lvs``
passed on the result, and no other check of the swap was made.
``tests/bad_inputs.sh`` was not run in this build; CI of commit 88f0d62,
which has the constraint and tree changes but not the delay cell swap,
passed in a fresh clone (8 passed, 0 failed, 1,188 s, with placement on
three threads beside the release build), and CI of commit a3889e2, which
has the swap and this record, passed too (8 passed, 0 failed, 1,176 s).
