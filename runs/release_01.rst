.. ===========================================================================
.. release_01.rst -- release build of both revisions
.. ===========================================================================

==========================================================
Run record: release build of both revisions and sign-off
==========================================================

1 Run
=====

A fresh clone was made at commit 2c3186e, with an empty build folder, and
``make gds sources views`` built the base revision on eight threads.
While the base was being placed, the clone was brought to commit 60a9910,
and ``make eco-synth`` synthesized the patched RTL beside it. The later
commits, up to 9a5c278 before ``make signoff``, change the ECO's make
rules, the own checks, the bench and documents, but no input of a base
stage, so no base stage ran again. ``make signoff SIGNOFF_ARGS=--record``
followed on twelve threads. It made the ECO revision from the base's
routed database, built the views of both revisions, ran ``signoff run``
on signoff/pbuf.toml and signoff/pbuf_eco.toml side by side at six jobs
each, and then every own check of both revisions. The limits were
compared with the lock in both runs.

The first ``make signoff`` was stopped five minutes into the two sign-off
runs. The parasitics of ``pbuf_eco`` had the byte count of the base's,
because the base's ``VIEWS_ODB`` was exported into the sub-make of the ECO
views, so the abstract, parasitics, models and constraints of
``pbuf_eco`` had been written from the base's database, and the views
check had compared them with that database too. Commit 565d076 names each
revision's database in the ``views`` rule. The four kinds of view of
``pbuf_eco`` were deleted, and ``make signoff`` was started again at that
commit. It wrote them from the ECO's database, and read them back against
it, and the rest of the run is from that second start.

2 Base revision
===============

The base was built by the same scripts as route_03, but it did not come
out the same. Placement gave 61,514 cells with taps against 61,432, and
the selector loop kept 145.9 ps at placement against 97.0 ps. The stage
figures are given in the following table, with timing at SS for setup and
at FF for hold, from each stage's own parasitics.

==========================  ================================  ==========  ==========
Stage                       Figures                           Setup       Hold
==========================  ================================  ==========  ==========
Synthesis                   54,492 cells, 7,419.1 um2,        --          --
                            SLVT 10.3%
Placement                   61,514 cells with taps            +23.5 ps    --
Repair with the tree        2,502 hold buffers                +11.4 ps    +10.0 ps
Global route                no overflow, 881,750 um, 342      +6.2 ps     +2.2 ps
                            hold buffers
Detailed route              769,808 um, 642,523 vias, 0       --          --
                            violations, 56 minutes
Repair on the routed block  11 cells swapped faster           +12.4 ps    +2.0 ps
                            (extracted)
==========================  ================================  ==========  ==========

Detailed route converged in eight passes, with 17,541, 2,456, 1,364, 51,
5, 1, 1 and 0 violations, at a peak of 29.4 GB. The repair stage found one
setup miss of 1.6 ps at SS and no hold miss::

    Routed, before the repair
    worst slack max -1.6
    worst slack min 2.0
    Routed, after the repair
    worst slack max 12.4
    worst slack min 2.0

3 ECO revision
==============

``flow/eco.tcl`` found the room at (138.19, 55.35) to (148.28, 60.75) um,
0.4 um from the selector's registers, added 59 cells and moved none. The
new register went onto ``clknet_leaf_293_core_clk_regs`` and into the
scan chain after ``pair_selector.pointer[1]``. Its figures are given in
the following table, on placement estimates.

===================================  ============================================
Figure                               Value
===================================  ============================================
Cells added                          59, 34 of them inside the room
Cells moved                          0
Loads moved to new nets              24, of 24 ``ready_half`` registers
Nets without wires after the edit    127
Selector loop                        +128.9 ps before and after
Worst setup slack                    +12.3 ps before and after
===================================  ============================================

The detailed route ran on twelve threads. Its first attempt stopped in its
third pass with DRT-1231 on a pin of an untouched net::

    [ERROR DRT-1231] Pin write_port.g_slice\[0\].hold_bits\[141\]_reg/SI does not have access point

The make rule ran it again with that pin's net unrouted as well, and the
second attempt converged in six passes, with 362, 185, 147, 1, 1 and 0
violations, at a peak of 31.0 GB. The two attempts took 22 and 27
minutes.

The ECO's figures from its own sign-off run are given beside the base's
in the following table.

=================================  ==============  ==============
Figure                             ``pbuf``        ``pbuf_eco``
=================================  ==============  ==============
Setup slack, func, SS              +12.4 ps        +12.2 ps
Hold slack, func, FF               -0.4 ps         -0.5 ps
Selector loop, SS (own report)     129.0 ps        128.9 ps
Cells (sign-off, routed)           60,252          60,311
Cell area                          8,040.2 um2     8,047.0 um2
Wire length                        769,809 um      770,695 um
Vias                               642,523         643,653
Power at TT                        178.1 mW        178.1 mW
One-class cells per cycle          0.8662          0.8609
=================================  ==============  ==============

The ``frozen`` check found the clock tree, pins, pin order and outline
unchanged, with 59 cells added, none moved, resized or removed.

4 Sign-off
==========

Both runs took about 40 minutes side by side and ended::

    SIGNOFF FAIL pbuf (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL pbuf_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

The one failing check is hold at FF, on the same endpoint in both::

    fail hold/func/FF: -0.000414 ns (at least 0), scan_in[15] to register_reset.pin_reset_reg/SI; 1 of 21408 endpoints miss, by 0.000414 ns in all
    fail hold/func/FF: -0.00045 ns (at least 0), scan_in[15] to register_reset.pin_reset_reg/SI; 1 of 21410 endpoints miss, by 0.00045 ns in all

The path runs from the input port through two hold buffers, the port
buffer and a third hold buffer, all of the regular threshold, to a
``reg_clk`` register, with the 8 ps of hold uncertainty and the 20 ps of
pin skew between the clocks. The routed repair stage read +2.0 ps as the
block's worst hold on its own extraction, and it can only swap
thresholds, which gives no slower cell here. A larger hold margin at the
global route repair could add a buffer there, but needs a new route
of both revisions, which did not fit into this run.

Other lines of the base's run::

    slack setup/func/SS 0.012417 ns (at least 0), regs.core_read_addr[2]_reg/QN to counters.read_data[8]_reg/D
    clocks slew/func/TT 36.412 ps (at most 60), write_port.g_slice[1].hold_bits[64]_reg/CLK; 0 of 9243 pins over
    ir drop/VDD 2.074 % (at most 3), 14.5 mV at link_store.g_half[0].links.macro
    ir drop/VSS 1.9821 % (at most 3), 13.9 mV at link_store.g_half[0].links.macro

The runs were recorded in runs/signoff.csv, with rows for both names.

5 Own checks
============

The own checks of both revisions gave the following lines.

==========================  ==========================================  ==========================================
Check                       ``pbuf``                                    ``pbuf_eco``
==========================  ==========================================  ==========================================
Four-state reset            RESET X PASS (443 core cycles)              RESET X PASS (443 core cycles)
Scan shift                  SCAN SHIFT PASS (16 chains, 9243 flops,     SCAN SHIFT PASS (16 chains, 9244 flops,
                            longest 594)                                longest 594)
Cells                       SLVT share 5.9%                             SLVT share 6.0%
Clock report                CLOCK REPORT FAIL (1 misses)                CLOCK REPORT FAIL (1 misses)
Selector loop               FAIL, 129.0 ps against a reserve of 150 ps  PASS, 128.9 ps against 0 ps
Floorplan and scan          21 passed, 0 failed                         19 passed, 0 failed, room items left out
Views                       41 passed, 0 failed                         41 passed, 0 failed
==========================  ==========================================  ==========================================

The clock report's miss is the same macro clock pin in both::

    ff       core_clk   macros               12     168.3     227.9     193.3      59.6
    ff       core_clk   registers          8902     159.7     220.6     192.2      60.9
    Miss: a macro clock pin at 227.9 ps against 167.2 ps, the register mean 192.2 ps less the lead, at ff

At SS the macros lie between 281.3 and 333.3 ps against a plan of
304.4 ps, inside the window. The late pin is the clock of overflow slice
1, at 333.3 ps at SS and 227.9 ps at FF. Its FF latency is 68% of its SS
latency, against 58% for the registers, which points to a larger share
of wire in its clock path, whose delay is the same at both corners, since
one set of RC rules serves both. The path was not traced further. The selector loop's worst path moved from
the admission compare of route_03 to the count and successor update::

    129.0 ps  queue_table.count[2][6]_reg/QN -> queue_table.successor[2][2]_reg/D

The ECO revision is held to positive slack in the loop, since it has
spent the reserve that the base keeps for it. The floorplan check of the
ECO revision runs on its final database and leaves out the two items that
hold the ECO room free.

6 Not checked
=============

The base was not built by a single ``make signoff`` from an empty build
folder, because the run was split at the base's views and restarted once
(section 1). The base did not reproduce route_03, and the cause of the
difference was not looked for. The hold miss, the clock report's macro
pin and the selector loop reserve stay open (signoff/pending). The ECO's
detailed route needed a second attempt after DRT-1231, which the make
rule runs. ``tests/bad_inputs.sh`` was not run in this build, and CI ran
separately.
