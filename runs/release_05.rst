.. ===========================================================================
.. release_05.rst -- run record of two builds of commit 193b394
.. ===========================================================================

=================================================================
Run record: release build of 193b394 and a second build beside it
=================================================================

1 Run
=====

Two fresh clones of commit 193b394 were made, each with an empty build
folder, and started at 14:12 side by side on the same machine:

- the build of record, ``make signoff SIGNOFF_ARGS=--record
  FLOW_THREADS=12`` with a lock on each detailed route (``ROUTE_LOCK``),
  which ended at about 17:00 with both sign-off statuses 0 and every own
  check passing (sections 3 to 6);
- a second build, ``make route FLOW_THREADS=12``, through global route
  (section 2).

A CI run of the same commit (``.ci/run`` in a third clone, empty HOME,
at lower priority) ran beside them and passed, 8 of 8 in 1,457 s.
``signoff run --release`` was not run on this build (section 7).

2 Repeatability
===============

Two causes made earlier builds of one commit differ, both fixed in the
flow at commit 2965673:

- Placement's mirroring step (``optimize_mirroring``) takes nets of equal
  length in the order of their memory addresses, so it flipped three
  cells differently between release_03 and release_04. flow/mirror.tcl
  makes the same greedy pass with ties taken in net id order.
- Global route's hold repair gave 141 against 142 hold buffers in a
  rerun of release_04's commit; it now runs on one thread, and the flow
  returns to ``FLOW_THREADS`` after it.

The MD5 checksums of each stage's output in the two builds of this run:

============================  ==================================  =========
Stage output                  MD5 (both builds)                   Equal
============================  ==================================  =========
1_synth.v                     5035c5f79e08a9e37e8da0c4931f01f9    yes
2_floorplan.odb               141802529edfd773a539b4d349cfcff2    yes
3_1_place_gp.odb              0a968fb06e401d998b2a0e02bba4375b    yes
3_2_place.odb                 368b691eafa8c9458e8e4053a6e4a6ed    yes
4_1_cts.odb                   7ce8a8f5e900ba10e10320dbd83c55bf    yes
4_2_cts.odb                   ff936645f1017cd7fcc1227d8b399cbe    yes
5_1_grt_first.odb             9d17e9854dffe3ca1942c2b7a08cf569    yes
5_1_grt.odb                   ac6ac285364d7ce93d3bcade8281f7fb    yes
route.guide                   5e08a6090be75d20a9533fa4fd8e8a8d    yes
============================  ==================================  =========

The second build was not carried through detailed route and the routed
repair, so the repeat of those stages is not shown.

3 Base revision by stage
========================

Timing at SS for setup and at FF for hold, from each stage's own
parasitics; the loop is the selector loop's worst register-to-register
path, printed by flow/loop_reserve.tcl after each repair.

==========================  ====================================  =========  =========  ==========
Stage                       Figures                               Setup      Hold       Loop
==========================  ====================================  =========  =========  ==========
Synthesis                   54,389 cells                          --         --         --
Placement                   61,415 cells with taps                +45.7 ps   --         200.9 ps
Repair with the tree        2,699 hold buffers                    +10.8 ps   +8.5 ps    190.8 ps
Global route                126 hold buffers, no overflow         +21.8 ps   +10.0 ps   185.6 ps
Detailed route              22 min at 12 threads, peak 30.3 GB    --         --         --
Routed repair (extracted)   5 clock buffer swaps                  +12.6 ps   +4.6 ps    --
Sign-off (extracted)                                              +12.6 ps   +4.39 ps   169.3 ps
==========================  ====================================  =========  =========  ==========

Against release_04 (1,903 hold buffers after the tree and 142 at global
route) the tree's repair inserted 2,699 and global route 126. The
extracted loop keeps 169.3 ps against the 150 ps reserve, from 102.3 ps
in release_04. Setup at sign-off is +12.6 ps against +27.4 ps in
release_04, on ``regs.core_read_addr[3]`` to ``counters.read_data[24]``,
a path outside the loop; why it lost 14.8 ps was not traced. Setup fell
from +21.8 ps at global route to +12.7 ps on the routed block's
extraction. Cell area is 8,050.9 um2 against 7,992.4 um2.

The routed repair read 6 endpoints below its 3 ps hold target at FF on
its own extraction and took all of them by swapping five clock buffers
(two macro clock buffers and one reg_clk leaf to the super-low threshold,
two leaves of the write port's hold gates to the regular one); it gave
no buffer the delay cell (six refused for their vias).

Global route reported 59 nets with one pin (RSZ-0104), against 161 in
release_04, after synthesis removed the cells that drive nothing.

4 Clock tree
============

The tree script sized each clock gate until its output slew at SS was
within 60 ps. One gate changed, ``write_port.g_slice[1].hold_gate``,
from ICGx1 to ICGx4: at 11.4 fF of load its delay went from 101.0 to
41.0 ps at SS and from 43.2 to 18.6 ps at FF, and its output slew from
178.4 to 51.7 ps. The other nine gates drive 2.4 to 3.2 fF at 40 to
52 ps of slew and stayed ICGx1. The midway repeaters of the macro clock
paths split each path within 2 um (for example 112.9 and 112.5 um for
``cell_store.g_overflow_slice[0]``). The clock report passes in both
revisions. The clock report on sign-off's extraction puts the 8,902
core_clk registers at 238.8 to 359.1 ps at SS (120.3 ps of skew, mean
322.3 ps) and at 143.5 to 220.2 ps at FF (76.8 ps), against 288.4 to
376.6 ps (88.2 ps) at SS in release_04: the skew grew, although the
tree's estimate in a trial from release_04's placement had given 35.2 ps.
Which sinks are earliest and latest, and why, was not traced. The gap
between global route and extraction on the gated hold paths was not
measured in this build.

5 ECO revision
==============

The ECO gave the edit of release_04 (59 cells added, none moved). Its
timing repair (flow/eco_repair.tcl) read, on its own extraction of the
routed ECO, setup +12.74 ps at SS and hold +4.30 ps at FF, with no
endpoint below the 3 ps hold target or below 10 ps of setup, so it made
no edit, and the repaired database is the routed one with the same
wires. Sign-off's ``frozen`` and ``goals`` checks passed with 59 cells
changed.

``make signoff`` does not build ``reports/eco_repair_check.txt``, the
mode-by-mode check of the repaired ECO: the rule hangs on ``make eco``
only, so in this build the check did not run. Sign-off's ``slack`` check
times both modes of the ECO revision.

6 Sign-off and own checks
=========================

Both sign-off runs ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

===============================  ==============================  ==============================
Figure                           ``pbuf``                        ``pbuf_eco``
===============================  ==============================  ==============================
Setup slack, SS                  +12.6 ps                        +12.7 ps
Hold slack, FF                   +4.39 ps                        +4.30 ps
Synthesized cells                54,389                          54,472
Cell area                        8,050.9 um2                     8,057.7 um2
Wire length                      767,101 um                      768,004 um
Power at TT                      178.35 mW                       178.37 mW
One-class cells per cycle        0.8662                          0.8609
Four-state reset                 RESET X PASS (443 cycles)       RESET X PASS (443 cycles)
Scan shift                       SCAN SHIFT PASS (9,243 flops)   SCAN SHIFT PASS (9,244 flops)
SLVT share                       6.0%                            6.0%
Clock report                     CLOCK REPORT PASS               CLOCK REPORT PASS
Selector loop                    PASS, 169.3 ps against 150 ps   PASS, 157.5 ps against 0 ps
Floorplan and scan               21 passed, 0 failed             19 passed, 0 failed
Views                            41 passed, 0 failed             41 passed, 0 failed
===============================  ==============================  ==============================

The runs were recorded in runs/signoff.csv. The picture is
runs/release_05.png, from the build's own 6_final.png.

7 Not done
==========

- ``signoff run --release`` was not run on either revision; release 1.0
  is therefore not signed off with the release bars.
- Setup at sign-off (+12.6 ps) and cell area (8,050.9 um2) are worse than
  release_04's (+27.4 ps, 7,992.4 um2); the cause was not traced.
- The ECO's delay-cell branch and its incremental route did not run in
  this build (no endpoint needed them); the mode check of the repaired
  ECO is not reached by ``make signoff`` (section 5).
- The second build stopped at global route; the repeat of detailed route
  and the routed repair is not shown.
- The skew among core_clk registers grew from 88.2 to 120.3 ps at SS
  (section 4), cause not traced; the estimate-to-extraction gap on the
  gated hold paths was not measured on this build.
