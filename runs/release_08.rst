.. ===========================================================================
.. release_08.rst -- run record of the builds of 7204035 and 1773b61 (hold
.. repair with delay cells, delay cells on the routed block, routed hold
.. aim of 4 ps), and of the release sign-off of 1773b61
.. ===========================================================================

=====================================================================
Run record: builds of 7204035 and 1773b61, release sign-off
=====================================================================

1 Runs
======

Two flow changes follow from release_07 section 4:

- Commit 7204035: the hold repairs of the tree stage and of global route
  may use the kit's HB delay cells, which the platform otherwise keeps
  from the flow, and the routed repair puts a delay cell before an
  endpoint that no threshold swap lifts to its aim, placed with every
  other cell locked and routed incrementally (flow/hold_eco.tcl,
  flow/hold_apply.tcl).
- Commit 1773b61: the routed repair aims at 4 ps of hold at FF instead of
  3 ps (section 4).

The changes of 7204035 were tried first from release_07's databases in
scratch clones at 12 threads (section 3). Then three fresh clones with empty build folders
ran on this machine:

- Build A, commit 7204035, from 00:00: ``make signoff
  SIGNOFF_ARGS=--record FLOW_THREADS=12``. It reached the routed repair,
  fill, GDS and the views of the base, and was stopped at 02:22 in the
  ECO's route.
- Build B, commit 7204035, from 00:01: ``make route``, then ``make
  hold``, both with ``FLOW_THREADS=12``. It reached the routed repair.
- Build C, commit 1773b61, from 01:26: ``make signoff
  SIGNOFF_ARGS=--record FLOW_THREADS=12``, which built both revisions to
  GDS with their views, ran sign-off and the own checks of both, and
  ended at 04:35; then ``signoff run --release`` on both revisions.

Each detailed route took a lock (``ROUTE_LOCK="flock ..."``), so that no
two ran at once. Build A was stopped once its routed repair had left
its worst hold endpoint at exactly the 3 ps aim, which sign-off's reading
could put below the margin (section 4), before its sign-off runs, which could not share the memory with build C's detailed
route. Build C is the build of record.

2 Repeatability
===============

The three builds give the same stage outputs through global route, and
builds A and B through detailed route and the routed repair. Build C's
flow differs from A's and B's only in the routed repair, so its outputs
through detailed route are comparable with theirs.

============================  ==================================  ==========  ==========
Stage output                  MD5 (build A)                       Build B     Build C
============================  ==================================  ==========  ==========
1_synth.v                     5035c5f79e08a9e37e8da0c4931f01f9    equal       equal
2_floorplan.odb               141802529edfd773a539b4d349cfcff2    equal       equal
3_1_place_gp.odb              0a968fb06e401d998b2a0e02bba4375b    equal       equal
3_2_place.odb                 368b691eafa8c9458e8e4053a6e4a6ed    equal       equal
4_1_cts.odb                   c6df71572fa26197cb7f35af23aa41dd    equal       equal
4_2_cts.odb                   b8e4f404474e0ea6265520a6f9a6a0a1    equal       equal
5_1_grt_first.odb             45593a9aec54979ccb7d4f9fd6329a84    equal       equal
5_1_grt.odb                   9bae21b787991a640f6950b28b29bfc6    equal       equal
route.guide                   ebd967a43f505bf593c1ba321188e2c8    equal       equal
5_2_route.odb                 f8dcd5698c5a6810487aa2eebdb07029    equal       equal
5_3_swaps.tcl                 ed32ac3c53fa5b193a1da88051966294    equal       other aim
5_3_hold.odb                  5bfe0f58ad095ad5f950c761271079bc    equal       other aim
============================  ==================================  ==========  ==========

Synthesis, floorplan, placement and ``4_1_cts.odb`` also equal
release_07's (flow/cts.tcl did not change). Build B's stages through global route ran beside A's
at a lower priority (nice 19), and its detailed route after A's, so the two detailed
routes ran at different times under different loads and still gave the
same database.

3 Trials from release_07's databases
====================================

- Hold cells (from release_07's ``4_1_cts.odb``, flow/cts_repair.tcl and
  flow/route.tcl with the delay cells freed for the hold repair alone):
  the tree's repair inserted 988 HB4xp67 cells (regular threshold) where
  release_07 inserted 2,091 BUFx2, and global route's 54 where it
  inserted 142. The databases of this trial are byte-equal with builds
  A, B and C (``4_2_cts.odb``, ``5_1_grt.odb``).
- Inserted delay cell (from release_07's ``5_2_route.odb``, the new
  flow/hold_eco.tcl and flow/hold_apply.tcl at a 3 ps aim): the swaps
  left ``regs.write_address[6]_reg/SI`` at +0.7 ps, as in release_07; the
  stage put ``hold_delay_16290`` (HB1xp67) before it, and the incremental
  detailed route ended with 0 violations (22 min, peak 31.3 GB). A fresh
  extraction of the result read hold +4.34 ps at FF (the cell macro's
  ``wd_in[102]``), +13.29 ps on that pin, and setup +33.95 ps at SS.

4 Base revision by stage
========================

Timing at SS for setup and at FF for hold, from each stage's own
parasitics; the loop is the selector loop's worst register-to-register
path, printed by flow/loop_reserve.tcl after each repair. Areas are
OpenROAD's design area with the macros. Figures in brackets are
release_07's; release_04 gave 1,903 and 142 hold buffers and 34,171 um2
at global route.

==========================  ====================================  ==========  ==========  ==========
Stage                       Figures                               Setup       Hold        Loop
==========================  ====================================  ==========  ==========  ==========
Placement                   as release_07, 33,809 um2             +45.7 ps    --          200.9 ps
Repair with the tree        988 HB4xp67 hold cells (2,091         +14.0 ps    +9.5 ps     190.8 ps
                            BUFx2), 34,124 um2 (34,175)
Global route                54 hold cells (142), 76 resizes,      +42.4 ps    +10.0 ps    221.0 ps
                            34,130 um2 (34,187), no overflow
Detailed route              24 min at 12 threads, peak 30.3 GB,   --          --          --
                            0 violations (build A)
Routed, before its repair   extracted                             +37.8 ps    -7.4 ps     --
Routed repair, 3 ps aim     1 threshold swap, 7 clock buffer      +37.8 ps    +3.0 ps     --
(build A)                   swaps
Routed repair, 4 ps aim     2 threshold swaps, 12 clock buffer    +37.8 ps    +5.1 ps     --
(build C)                   swaps
Sign-off (extracted)                                              +37.9 ps    +5.12 ps    210.4 ps
==========================  ====================================  ==========  ==========  ==========

Before its repair the routed block had 10 endpoints below 3 ps at FF,
against 21 in release_07. In build A the repair took them to exactly
its aim: the worst endpoint read +3.0 ps on the stage's own extraction,
with no endpoint below. That stage's extraction and sign-off's read the
same path up to 0.54 ps apart, in either direction (+0.7 against
+1.24 ps in release_07, +4.6 against +4.39 ps in release_06), so an aim
of 3 ps gives the 3 ps margin at sign-off only by chance. Commit 1773b61
aims 1 ps past the margin; build A was stopped and build C started from a
fresh clone of it.

In build C the same routed block had 20 endpoints below the 4 ps aim.
Two buffers took the regular threshold, and two rounds of clock buffer
swaps (10, then 2) took the rest: the super-low threshold on two macro
clock buffers, one macro clock path's midway repeater and one core_clk
leaf, and the regular threshold on eight leaves and one upper buffer of
the slice-1 hold gate's branch. The worst endpoint then read +5.1 ps,
and setup stayed at +37.8 ps. No endpoint needed an inserted delay cell,
so the block kept its wires; the delay-cell step has run only in the
trial of section 3.

5 ECO revision
==============

The ECO gave the same edit as release_07 (59 cells added, none moved).
Its first detailed route stopped with DRT-1231 on
``write_port.g_slice[0].a2_bits[151]_reg/SE`` (a pin of an untouched
scan-enable net without an access point), and the stage's retry, as
built in flow/eco.mk, removed that net's wires and routed again (16 min,
peak 30.9 GB). The ECO's timing repair (flow/eco_repair.tcl) read, on
its own extraction of the routed ECO with the scan enable free, setup
+36.66 ps at SS and hold +4.82 ps at FF, with no endpoint below its 3 ps
hold target or below 10 ps of setup, so it made no edit; its ECO count
stays at 59 cells added and none moved, against 300. Its mode-by-mode
check (``reports/eco_repair_check.txt``):

=====================  ============  ====================================================================
Mode, check, corner    Slack         Path
=====================  ============  ====================================================================
func, setup, SS        +37.87 ps     ``counters.pending[0][0]`` to ``counters.read_data[26]``
func, hold, FF         +4.82 ps      ``write_port.g_slice[0].hold_bits[2]`` to the cell macro's ``wd_in[2]``
func, hold, SS         +26.05 ps     ``scan_in[8]`` to ``read_port.credit_last[0][3]`` (SI)
shift, setup, SS       +5,549.1 ps   ``wr_valid`` to ``write_port.g_slice[1].input_gate.gate/ENA``
shift, hold, FF        +8.35 ps      ``link_store.overflow_entry[0]`` to ``queue_table.head[0][9]`` (SI)
shift, hold, SS        +30.71 ps     ``queue_table.count[2][2]`` to ``queue_table.count[2][0]`` (SI)
=====================  ============  ====================================================================

6 Sign-off and own checks
=========================

Both sign-off runs of ``make signoff`` (``--record``, 03:50 to 04:27)
ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote their figures to runs/signoff.csv, which this record commits.
``make signoff`` then ran the own checks of both revisions, which all
passed, and ended with status 0 at 04:35. The release runs
(``signoff run signoff/pbuf.toml --release`` and
``signoff run signoff/pbuf_eco.toml --release``, side by side at
``-j 6`` from 04:36, the ``record`` check comparing each build figure
with the rows just written) ended::

    SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

at 05:09, with the ``record`` check passing 18 and 19 figures.

The tool's limiting lines in the base: ``slack`` setup +37.9 ps at SS on
``counters.pending[0][0]`` to ``counters.read_data[26]``, hold +5.12 ps
at FF on ``write_port.g_slice[0].hold_bits[2]`` to the cell macro
``cell_store.g_half[0].g_bank[1].g_slice[0]`` (``wd_in[2]``), in both
modes; ``clocks`` port skew 23.4 ps at SS against 53.3 ps, clock pin slew
30.6 ps at TT; ``ir`` 2.08% on VDD and 1.98% on VSS (at most 3%), both at
``link_store.g_half[0].links.macro``; ``power`` 177.9 mW at TT, 100% of
211,810 pins annotated.

===============================  ==============================  ==============================
Figure                           ``pbuf``                        ``pbuf_eco``
===============================  ==============================  ==============================
Sign-off, release bars           SIGNOFF PASS                    SIGNOFF PASS
Setup slack, SS                  +37.9 ps (release_07: +33.9)    +37.9 ps (+33.8)
Hold slack, FF                   +5.12 ps (+1.24)                +4.82 ps (+4.30)
Cell area                        7,951.9 um2 (8,008.4)           7,958.7 um2 (8,015.2)
Wire length                      761,491 um (764,540)            762,398 um (765,450)
Power at TT                      177.87 mW (178.22)              177.89 mW (178.24)
Four-state reset                 RESET X PASS (443 cycles)       RESET X PASS (443 cycles)
Scan shift                       SCAN SHIFT PASS (9,243 flops)   SCAN SHIFT PASS (9,244 flops)
SLVT share                       6.2%                            6.3%
Clock report                     CLOCK REPORT PASS               CLOCK REPORT PASS
Selector loop                    PASS, 210.4 ps against 150 ps   PASS, 145.1 ps against 0 ps
Floorplan and scan               21 passed, 0 failed             19 passed, 0 failed
Views                            41 passed, 0 failed             41 passed, 0 failed
===============================  ==============================  ==============================

The clock report on sign-off's extraction puts the 8,902 core_clk
registers at 283.5 to 357.6 ps at SS (74.1 ps of skew, mean 318.5 ps;
release_07 79.1 ps, release_04 88.2 ps) and 167.7 to 218.9 ps at FF
(51.3 ps). The earliest are hold registers of write port slice 1 on
the first leaf of their gate's branch (branch mean 307.2 ps), the latest
free registers on ``clknet_leaf_69_core_clk_regs``, among them
``read_port.select_half0[2]`` and ``cell_store.g_half[0/1].read_bank[2]``;
the free flops' mean is 325.1 ps and the other gates' branch means
292.8 to 319.7 ps. The macros' mean is 295.0 ps at SS, 23.5 ps ahead of
the registers'. The ``pbuf`` views' parasitics at SS and FF are
identical to sign-off's apart from the date line, and so are
``pbuf_eco``'s. signoff/pending is empty.

7 Outcome
=========

Against the conditions set for release 1.0:

- Repeat: builds A and B of one commit, in fresh clones on this machine,
  gave byte-equal databases at every stage through global route, and
  through detailed route and the routed repair as well; build C, of the
  next commit, equals them through detailed route (section 2).
- Sign-off: both revisions SIGNOFF PASS in ``make signoff`` and
  ``signoff run --release`` (SIGNOFF PASS, 29 and 30 checks); every own check of both passes; signoff/pending is empty.
- Hold at FF: +5.12 ps in the base against its 3 ps margin, and +4.82 ps
  in the ECO revision after its own repair (which found nothing below its
  targets).
- The selector loop: 210.4 ps extracted at SS in the base against the
  150 ps reserve, with setup +37.9 ps against release_04's +27.4 ps and
  cell area 7,951.9 um2 against its 7,992.4 um2.
- Hold buffers: 988 delay cells after the tree and 54 at global route,
  against release_04's 1,903 and 142 buffers.

What stays as it is, and is not a condition of the release:

- The routed repair's delay-cell step has run only in the trial of
  section 3; no endpoint of build C needed it.
- The core_clk skew is 74.1 ps at SS. The slice-1 hold gate's branch
  (ICGx4) spans 283.5 to 323.4 ps, and the eight smaller gates' flops
  land 20 to 32 ps before the free flops' mean, since their aim is taken
  from the free mean before the macro clock paths are hung on the tree
  (release_07 section 4). The clock report and sign-off's clock checks
  pass.
- Hold at FF is that of the block alone; timed flat in the chip it can
  come out a few ps worse (doc/integration.rst section 10).
- Build A was stopped before sign-off, so its base's hold at the 3 ps
  aim was not read by sign-off.
