.. ===========================================================================
.. release_04.rst -- release build of both revisions in one make signoff
.. ===========================================================================

===================================================================
Run record: release build of both revisions in one ``make signoff``
===================================================================

1 Run
=====

A fresh clone was made at commit 57f7b9a with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` ran in it once,
from 18:20 to 23:29 (5 hours 8 minutes), with each detailed route taking a lock
(``ROUTE_LOCK``). Nothing in the clone was changed during the run, and no
stage was started by hand. Commit 57f7b9a has the same scripts, RTL and
constraints as commit 1793bd1, from which release_03 was finished; the
commits between them change documents, records and one comment.

Beside the run, OpenROAD sessions on one or two threads, which read the
databases of release_03 and of this run and wrote only to scratch
folders, traced questions of release_03 and tried two changes (sections
7 to 9): from 18:35 to 19:15, during synthesis and placement, and from
about 21:00 to 22:45, during finish, the ECO and the sign-off runs. No CI
run went beside it.

The run ended with exit status 2. The sign-off command passed both revisions, and every own check passed
but the base's selector loop, which misses its reserve as in release_03
(section 6).

2 Against release_03
====================

Synthesis gave the netlist of release_03 (MD5
1ef08b11b1e92e2a96f1870685992d61), the sixth synthesis with that
checksum. The global placement database was byte for byte that of
release_03. The placed database was not: after the mirroring step
(``optimize_mirroring``) three cells had another orientation, and the
placement reports (worst slack +41.8 ps, 26 cells resized, the selector
loop at 105.4 ps) were the same. From there the tree's legalized wire
length differed by 0.2 um, the macro clock paths and their offsets were
the same, and global route gave 876,976 um against 877,723 um. The
databases therefore repeat only up to small differences at twelve
threads, and the statement of release_03 section 2 that placement and
the routes repeat from an equal netlist no longer holds in full.

3 Base revision
===============

The stage figures are given in the following table, with timing at SS for
setup and at FF for hold, from each stage's own parasitics.

==========================  ================================  ==========  ==========
Stage                       Figures                           Setup       Hold
==========================  ================================  ==========  ==========
Synthesis                   54,492 cells, SLVT 10.3%          --          --
Placement                   61,540 cells with taps, 54%       +41.8 ps    --
Repair with the tree        1,903 hold buffers                -2.0 ps     +8.7 ps
Global route                no overflow, 876,976 um, 142      +6.5 ps     +10.0 ps
                            hold buffers
Detailed route              766,795 um, 637,939 vias, 0       --          --
                            violations, 63 minutes
Repair on the routed block  1 threshold swap, 1 delay cell    +22.3 ps    +0.04 ps
                            and 15 clock buffer swaps
                            (extracted)
==========================  ================================  ==========  ==========

Detailed route converged in five passes, with 17,609, 2,457, 1,425, 42
and 0 violations, at a peak of 30.7 GB, in 63 minutes.

The routed repair read 11 hold misses at FF on the stage's own extraction,
down to -9.4 ps, of the kinds that release_03 section 5 describes (scan
hops from the write port's gated hold registers and inputs of cell macro
``g_half[0].g_bank[1].g_slice[0]``). It swapped one buffer to the regular
threshold, gave one hold buffer the delay cell, and swapped 13 and then
2 clock buffers, which left no miss, with setup unchanged at +22.3 ps.
The worst hold path after it, at +0.04 ps, is a scan hop from
``write_port.g_slice[0].hold_bits[229]`` to
``link_store.overflow_link[14][7]``. The repair aims at zero, not at a
margin (section 9).

4 ECO revision
==============

``flow/eco.tcl`` ran on the base's final database and gave the edit of
release_03: the room at (136.67, 55.35) to (146.77, 60.75) um, 59 cells
added, 34 of them inside the room, none moved, 24 loads of 24 registers
moved to new nets, and 127 nets without their wires. The new register
``pair_selector.overflow_crowded_reg`` went onto
``clknet_leaf_303_core_clk_regs`` and into the scan chain between
``pair_selector.pointer[2]`` and ``pair_selector.pointer[3]``. The
selector loop read 83.4 ps before and after the edit on the final
database with estimated wires.

The ECO's detailed route converged in its first attempt, in five passes,
with 348, 155, 137, 1 and 0 violations, at a peak of 31.5 GB, in 35
minutes. DRT-1231, which had stopped the first attempt in all three
earlier release builds, did not occur. The routed ECO has 767,753 um of
wire and 639,107 vias.

5 Sign-off
==========

Both runs went side by side from about 22:21 and ended at 23:11 and
23:14 (``drc`` at 2,932 s and 2,980 s, ``ir`` at 1,728 s and 1,916 s). The
limits were compared with the lock in both, and the runs ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The limiting lines of the base's run are::

    slack setup/func/SS 0.027391 ns (at least 0), regs.threshold[255]_reg/QN to free_overflow.free_count[5]_reg/D
    slack hold/func/FF 4e-05 ns (at least 0), write_port.g_slice[0].hold_bits[229]_reg/QN to link_store.overflow_link[14][7]_reg/SI
    slack setup/shift/SS 5.5645 ns (at least 0), wr_valid to write_port.g_slice[1].input_gate.gate/ENA
    clocks slew/func/TT 31.858 ps (at most 60), read_port.g_slice[1].r3_bits[20]_reg/CLK; 0 of 9243 pins over
    clocks port_skew/func/SS/core_clk 0.034591 ns (at most 0.053335)
    ir drop/VDD 2.0751 % (at most 3), 14.5 mV at link_store.g_half[0].links.macro
    ir drop/VSS 1.9831 % (at most 3), 13.9 mV at link_store.g_half[0].links.macro
    power total 178.2 mW on the run test=workload, mode func, corner TT

The ECO's worst setup and hold lie on the same endpoints, at +24.3 ps and
+0.02 ps. Its ``frozen`` check found the clock tree, pins, pin order and
outline unchanged, with 59 cells added and none moved, resized or removed
(201 nets rerouted), and ``goals`` read 59 cells changed against 300.
The hold slack of the routed repair, +0.04 ps from the stage's own
extraction, equals sign-off's.

The figures of both revisions are given in the following table.

=================================  ==============  ==============
Figure                             ``pbuf``        ``pbuf_eco``
=================================  ==============  ==============
Setup slack, func, SS              +27.4 ps        +24.3 ps
Hold slack, FF                     +0.04 ps        +0.02 ps
Setup slack, shift, SS             +5.56 ns        +5.56 ns
Cells (sign-off's placed count)    59,504          59,563
Cell area                          7,992.4 um2     7,999.2 um2
Wire length                        766,795 um      767,753 um
Vias                               637,939         639,107
Power at TT                        178.2 mW        178.2 mW
Macro power (estimate)             149.8 mW        149.8 mW
One-class cells per cycle          0.8662          0.8609
=================================  ==============  ==============

Against release_03, setup is 2.5 and 3.1 ps lower, on the same
endpoint, and hold 2.3 and 0.8 ps lower, on another endpoint; the power, the drop and the macro
figures are the same to the digits shown. The runs were recorded in
runs/signoff.csv, with rows for both names. ``signoff run --release``
was not run, because one of the project's own checks misses (section 6).

6 Own checks
============

The own checks of both revisions gave the following lines. Both sign-off
statuses were 0; ``make signoff`` ended with exit status 2, because one
own check failed (the base's selector loop).

==========================  ==========================================  ==========================================
Check                       ``pbuf``                                    ``pbuf_eco``
==========================  ==========================================  ==========================================
Four-state reset            RESET X PASS (443 core cycles)              RESET X PASS (443 core cycles)
Scan shift                  SCAN SHIFT PASS (16 chains, 9243 flops,     SCAN SHIFT PASS (16 chains, 9244 flops,
                            longest 594)                                longest 594)
Cells                       SLVT share 6.0%                             SLVT share 6.1%
Clock report                CLOCK REPORT PASS                           CLOCK REPORT PASS
Selector loop               FAIL, 102.3 ps against a reserve of 150 ps  PASS, 102.6 ps against 0 ps
Floorplan and scan          21 passed, 0 failed                         19 passed, 0 failed, room items left out
Views                       41 passed, 0 failed                         41 passed, 0 failed
==========================  ==========================================  ==========================================

The clock report of the base, on sign-off's parasitics::

    corner   clock      sinks             count       min       max      mean      skew
    ss       core_clk   macros               12     285.5     314.2     298.1      28.7
    ss       core_clk   registers          8902     288.4     376.6     323.0      88.2
    ss       reg_clk    registers           341     307.6     318.0     314.3      10.3
    ff       core_clk   macros               12     166.1     208.2     183.6      42.1
    ff       core_clk   registers          8902     168.2     230.1     192.0      61.9
    ff       reg_clk    registers           341     176.8     185.7     182.1       8.9
    CLOCK REPORT PASS

Against the planned arrival, the register mean less 25 ps, the macro
pins lie from -12.5 to +16.2 ps at SS and from -0.9 to +41.2 ps at FF,
inside the 53.3 ps window. In the ECO revision they lie from -11.4 to
+17.1 ps at SS and from +0.3 to +41.8 ps at FF.

The selector loop's worst path is the one of release_03::

    102.3 ps  queue_table.count[2][17]_reg/QN -> queue_table.ready_overflow[17]_reg/D

7 The selector loop: why the repair leaves it short
===================================================

The loop's worst path on release_03's final database, at SS with the
extraction (``queue_table.count[2][17]`` to ``queue_table.ready_half[17]``,
102.4 ps, the same path as in this run at 102.3 ps), takes 887 ps from the register's clock pin to the flop's data
pin through the register and 16 cells. Two weak drivers take 223 ps of it:

====================================  ========  ======  ======  =======
Cell                                  Load      Loads   Slew    Delay
====================================  ========  ======  ======  =======
AND3x1 (regular threshold)            11.8 fF   4       186 ps  116 ps
BUFx2 (low threshold), placed by      26.3 fF   21      170 ps  107 ps
the placement's repair
====================================  ========  ======  ======  =======

The repair stages work only on paths whose slack is below their margins
(20 ps at placement, 10 ps with the tree, 5 ps at global route), so the
loop's paths, at +105.4 ps at placement, are never worked on, and the
150 ps reserve, which only the loop report reads, is not a target of any
stage. How far the loop comes out above zero therefore follows the
placement (145.9 ps in release_02, 105.4 ps in release_03 and this run).

A trial on this run's global placement database (``3_1_place_gp.odb``),
in a scratch folder with OpenROAD on two threads, ran the placement's
electrical and setup repair and legalization as ``flow/place.tcl`` does,
once as it stands and once with the loop's register-to-register paths
constrained 180 ps tighter than the clock period
(``set_max_delay`` of 886.7 ps from and to the selector's and the queue
table's registers) for the setup repair only, removed before the report:

=====================================  ==============  ==============
Placement, ideal clocks                As the flow     Loop tightened
=====================================  ==============  ==============
Selector loop, worst path              105.4 ps        201.6 ps
Worst setup slack                      +41.8 ps        +41.8 ps
Cells resized by the setup repair      26              33
Design area                            33,807 um2      33,807 um2
=====================================  ==============  ==============

The first column repeats the loop, the worst slack and the resize count
of the flow's own placement in this run; the flow's placement ends with
three more cells (61,540 against 61,537), from steps after the repair
that the trial leaves out, which were not traced. Seven more resizes take the loop past the
reserve at placement.

The trial was then carried through the tree and global route on two
threads, in a scratch copy of the flow in which a new
``flow/loop_reserve.tcl`` applies the same tightening around the setup
repair of placement, of the repair with the tree and of the repair at
global route, removes it before every report, and prints the loop's
worst path after each repair:

=====================================  ==============  ==============
Stage                                  This run        Trial
=====================================  ==============  ==============
Placement, loop                        105.4 ps        201.6 ps
Repair with the tree, loop             --              190.1 ps
Global route, loop                     --              187.1 ps
Global route, worst setup              +6.5 ps         +7.1 ps
Global route, worst hold               +10.0 ps        +10.0 ps
Global route, wire                     876,976 um      877,671 um
Global route, overflow                 none            none
Hold buffers, tree and global route    1,903 and 142   1,903 and 145
Design area at global route            34,171 um2      34,170 um2
=====================================  ==============  ==============

This run's flow prints no loop figure before sign-off; its extracted
loop is given in section 6. In release_03 the loop lost 3.0 ps from
placement to the extraction. The change was not carried through detailed
route and sign-off, and it is not in the flow of this release: the build
of record was already running, and a full build takes about five hours
here. It is the next attempt.

8 Two traces on release_03's databases
======================================

Two questions that release_03 left open were traced on its databases, with
OpenROAD on one thread, beside this run (section 1); neither changed a script.

The midway repeater. ``flow/cts.tcl`` sets the midway repeater of a macro's
clock path at the midpoint of the repeater and the macro clock buffer and
then legalizes it. For cell macro ``g_half[0].g_bank[1].g_slice[0]`` the
midpoint, (88.8, 161.6) um, lies inside the neighbouring macro
``g_half[1].g_bank[1].g_slice[0]`` (63.5 to 96.8 um by 146.9 to 230.9 um),
where there are no rows, and the legalizer put the repeater on the nearest
free site, (99.0, 146.3) um, at that macro's corner. The repeater stays
inside the box between its two neighbours, so the path's wire is the same
239 um; only its split is 94 and 145 um instead of two halves. The same
holds for the other paths whose midpoint falls on a macro (midway
repeaters 0, 2, 6 and 8 were moved by 10 to 15 um). The places were the
same after the tree, after global route and after detailed route. The
script does not choose a legal site for the midpoint itself; how much
delay the uneven split adds was not measured.

The hold gap between global route and extraction. Global route was redone
on release_03's global-route database (the congestion iterations of
``flow/route.tcl``, one thread), and the
three worst hold misses of its routed block were reported at FF on both
global route's estimate and the extraction of the routed block. One, a
scan hop into ``free_half1.bitmap[305]``, read +12.6 ps against -6.3 ps;
the other two were:

=====================================================  ============  ==========
Path at FF                                             Global route  Extracted
=====================================================  ============  ==========
write_port hold register to read_port select, scan in  +10.2 ps      -10.2 ps
Launch clock at that register                          225.9 ps      194.1 ps
Capture clock at that register                         238.7 ps      226.9 ps
write_port hold register to cell macro wd_in[49]       +6.9 ps       -7.1 ps
Launch clock at that register                          218.3 ps      192.2 ps
Capture clock at the macro pin                         224.1 ps      208.5 ps
=====================================================  ============  ==========

Global route's wire estimate puts 20 to 40% more load capacitance on these
clock nets than the extraction (the net above the hold clock gate 33.7
against 23.9 fF, the gate's own output 13.1 against 9.4 fF). Every branch
is later in the estimate, but the gated hold branch more than the others:
its clock gate is an ICGx1, whose output slew is 86.7 ps in the estimate
against 63.5 ps extracted, and its delay falls from 73.0 to 57.1 ps. The
launch clock of these paths therefore comes 26 to 32 ps earlier in the
extraction, the ungated capture clock only 12 to 16 ps, and hold loses 14
to 20 ps. Global route's hold is so optimistic for paths launched behind
the weak clock gates of the write port, and the repair at global route
does not see them; the routed repair takes them with clock buffer swaps.
A larger clock gate for these branches, or a hold margin at global route
for them, was not tried.

9 The routed repair's hold target
=================================

The routed repair repairs hold to zero, and this run's worst hold is
+0.04 ps in ``pbuf`` and +0.02 ps in ``pbuf_eco``. In release_03 the ECO took 1.5 ps
of hold from the base's worst endpoint (+2.3 ps in ``pbuf``, +0.8 ps in
``pbuf_eco``): read on both revisions' sign-off parasitics, the launch
clock of that path was the same, and the capture clock came 1.4 ps later
in the ECO revision, on the tree's upper buffers under
``clkbuf_0_core_clk_regs``, whose nets keep their wires but whose
neighbours the ECO rerouted. In this run the ECO took 0.02 ps from
the base's worst endpoint. The ECO stage has no hold repair of its
own, and the clock tree is frozen in it, so the base has to leave the
margin.

A trial on this run's routed database, in a scratch folder with the
committed ``flow/hold_eco.tcl`` changed only in its hold target, from 0 to
3 ps:

=====================================  ==============  ==============
Routed repair, extracted               Target 0 ps     Target 3 ps
                                       (this run)      (trial)
=====================================  ==============  ==============
Endpoints under the target before      11              17
Clock buffer swaps                     15              23
Threshold swaps, delay cells           1, 1            1, 1
Worst hold at FF after                 +0.04 ps        +3.4 ps
Worst setup at SS after                +22.3 ps        +22.3 ps
=====================================  ==============  ==============

The trial is not in the flow of this release.

10 Not checked
==============

The trials of sections 7 and 9 ran in scratch folders on this run's
databases; neither was carried to sign-off, and neither is in the flow.
The traces of section 8 read release_03's databases, and the uneven split
of the macro clock paths was not timed. ``tests/bad_inputs.sh`` was not
run in this build; CI of commit 57f7b9a passed when it landed. Why three
cells took another orientation in the mirroring step than in release_03
(section 2) was not traced.
