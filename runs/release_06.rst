.. ===========================================================================
.. release_06.rst -- run record of a rebuild of release_05's flow at 4d40c5d,
.. its release sign-off, and the closure reports and trials on its databases
.. ===========================================================================

=====================================================================
Run record: release build of 4d40c5d, release sign-off and closure
=====================================================================

1 Run
=====

Commit 4d40c5d has the flow of release_05 (193b394) and one change to
the Makefile: ``make signoff`` now makes the ECO's mode-by-mode repair
check (``build/eco/pbuf/reports/eco_repair_check.txt``) before sign-off.
A fresh clone of it, with an empty build folder, was started at 17:56
with ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` and a lock on
each detailed route (``ROUTE_LOCK``). A second clone, ``make hold
FLOW_THREADS=12``, ran beside it and was stopped after placement, at
18:28, to free the cores for the trials of section 7.

The build reached GDS, views and the ECO revision at 20:28. The sign-off
runs with ``--record`` that ``make signoff`` then started were stopped a
minute in, because detailed routing of the next build (section 8) needs
31 GB and could not run beside them; in their place, ``signoff run
signoff/pbuf.toml --release`` and ``signoff run signoff/pbuf_eco.toml
--release`` ran on this build (section 6), followed by ``make -k
own-checks eco-checks``. ``--release`` cannot be combined with
``--record`` (the command answers "CI and releases compare figures with
the record; write it in a run of your own"); it compares this build's
figures with the last recorded ones, those of release_05.

2 Repeatability
===============

Every stage output that release_05 gave a checksum for has the same MD5
in this build, made in another session on a fresh checkout and an empty
build folder, and the second clone of this run gave the same checksums
through placement:

============================  ==================================  ==============
Stage output                  MD5 (this build)                    Release_05
============================  ==================================  ==============
1_synth.v                     5035c5f79e08a9e37e8da0c4931f01f9    equal
2_floorplan.odb               141802529edfd773a539b4d349cfcff2    equal
3_1_place_gp.odb              0a968fb06e401d998b2a0e02bba4375b    equal
3_2_place.odb                 368b691eafa8c9458e8e4053a6e4a6ed    equal
4_1_cts.odb                   7ce8a8f5e900ba10e10320dbd83c55bf    equal
4_2_cts.odb                   ff936645f1017cd7fcc1227d8b399cbe    equal
5_1_grt_first.odb             9d17e9854dffe3ca1942c2b7a08cf569    equal
5_1_grt.odb                   ac6ac285364d7ce93d3bcade8281f7fb    equal
route.guide                   5e08a6090be75d20a9533fa4fd8e8a8d    equal
5_2_route.odb                 7f0322ad46f7fe8dc962b40f5a3e038e    not recorded
5_3_hold.odb                  bb189b9c5570859b7989b26a7bd16a24    not recorded
6_final.odb                   84b4e2d9bfce5ff414ade94f26ebc028    not recorded
6_final.gds                   e60ca15aa906bcae8424109f66ca3ad7    not recorded
============================  ==================================  ==============

Release_05 recorded no checksum after global route. Past it, this build
repeats every figure that release_05 recorded: the routed repair read
6 endpoints below 3 ps of hold at FF and swapped the same five clock
buffers (``macro_clock_buffer_0`` and ``_3`` and the ``reg_clk`` leaf
``clkbuf_leaf_20_reg_clk`` to the super-low threshold, the hold-gate
leaves ``clkbuf_leaf_7`` of slice 1 and ``clkbuf_leaf_16`` of slice 0 to
the regular one), and the ECO's own extraction read setup +12.74 ps and
hold +4.30 ps as before. The repeat of detailed route is therefore shown
by equal figures only, not by checksums; the checksums above are the
reference for the next build of this flow.

3 Base revision by stage
========================

The stage figures are those of release_05 section 3, to the digit:
placement +45.7 ps and a loop of 200.9 ps; the tree's repair 2,699 hold
buffers, +10.8 ps, +8.5 ps and 190.8 ps; global route 126 hold buffers,
+21.8 ps, +10.0 ps and 185.6 ps; the routed repair +12.6 ps and +4.6 ps
on its own extraction. Detailed route took 31 min at 12 threads
(peak 30.7 GB), beside the trials of section 7.

4 Traces on this build's databases
==================================

The reports below come from the scripts added in commit 17a11a8 and
``make closure-reports``; they judge nothing.

Skew
----

The clock report's branch section (``scripts/clock_report.tcl``) on the
tree's database, by the placement estimate at SS, puts the 6,342 free
core_clk registers at 327.6 to 385.6 ps (mean 357.8 ps) and the 256
flops behind each of the ten clock gates at means of 355.9 to 370.1 ps.
The earliest sink is ``write_port.g_slice[1].hold_bits[88]`` at
295.8 ps: the tree builder hung it on
``clknet_1_1__leaf_write_port.g_slice[1].hold_clk``, the level above its
gate's leaf buffers, 1.8 um from that net's driver, so it skips one
buffer and comes 60 ps before its branch's mean. The tree script's
stray rule gives a leaf buffer only to a flop more than 40 um from its
net's driver, so it passed this one. The next earliest sinks are two
more hold registers of the same branch (326.0 ps) and
``cell_store.g_half[1].read_bank[6]`` (327.6 ps). The latest are five
free registers on ``clknet_leaf_155_core_clk_regs`` (384.6 to 385.6 ps),
``read_port.select_half0/1`` and ``cell_store.g_half[0].read_bank[6]``
among them. Skew by the estimate: 89.8 ps at SS and 65.6 ps at FF.

The same report on sign-off's extraction (the committed script run on
this build's ``6_final.odb`` and sign-off's SS and FF parasitics):

==============================================  ============  ============
Sinks at SS, extracted                          Range (ps)    Mean (ps)
==============================================  ============  ============
6,342 free core_clk registers                   294.4-359.1   323.6
Hold gate of write port slice 1 (ICGx4), 256    238.8-312.0   294.0
Hold gate of write port slice 0, 256            303.8-330.1   315.5
The other eight gates, 256 each                 312.5-331.4   317.2-326.8
==============================================  ============  ============

``hold_bits[88]`` is again the earliest sink (238.8 ps at SS, 143.5 ps
at FF), and the next four are hold registers of the same branch (269.4
to 276.5 ps). The latest are free registers on
``clknet_leaf_69_core_clk_regs`` and ``clknet_leaf_70_core_clk_regs``
(358.0 to 359.1 ps), ``read_port.select_half0/1`` and
``cell_store.g_half[0/1].read_bank[2]`` among them. The eight gates that
drive 2.4 to 3.2 fF, aimed 23 ps late by the estimate, land within 7 ps
of the free mean, as the aim intended. The slice-1 hold gate's branch,
whose gate the tree script sized to ICGx4 for its 11.4 fF, came out
62 ps before its estimate against 34 ps for the free flops, and 30 ps
before the free mean; with ``hold_bits[88]`` it gives the 120.3 ps of
skew. Without that one register the skew would be 89.7 ps.

Hold buffers of the tree's repair
---------------------------------

``scripts/hold_buffers.tcl`` puts each of the 2,699 hold buffers that the
repair with the tree inserted on the worst hold path through it, at FF
on the placement estimate, and counts them by the clock branch of that
path's start and end:

==================================================  ========
Start, end                                          Buffers
==================================================  ========
crossbar inputs (ports), write port input gates     1,986
flops behind one gate, flops behind a gate          239
hold gates' flops, cell macros' write data          163
free flops, flops behind the gates                  129
flops behind the gates, free flops                  97
free flops, free flops (either clock)               43
other ports, free flops and read port gates         42
Total                                               2,699
==================================================  ========

Almost three quarters serve the crossbar's inputs into the flops behind
the write port's two input gates. Those flops capture from ports whose
budgets count from the register nearest the mean clock latency, and the
tree script aims every gated branch 23 ps after the free flops' mean as
it stands when the gates are balanced (339.1 ps), so the input gates'
flops came out at 363.8 and 370.1 ps, after the register mean: each
input path needed that much more hold, at 1,024 and 962 buffers. The
tree trial of section 7, which aims those flops at the free mean, took
the count from 2,699 to 2,091 and the area by 44 um2, so this aim
accounts for about 600 of the 796 hold buffers and most of the 58 um2
of cell area that this flow has more than release_04 after the tree.

Setup from global route to extraction
-------------------------------------

``scripts/gap_report.tcl`` read the worst setup endpoints at SS (20 of
each path group) of the
routed block's extraction before the routed repair
(``5_3_extracted.spef`` on ``5_2_route.odb``) and the same paths on a
fresh global route of ``5_1_grt.odb`` with the flow's settings:

==============================================  ============  ==========
``regs.core_read_addr[3]`` to                   Global route  Extracted
==============================================  ============  ==========
``counters.read_data[24]``, slack               +29.2 ps      +12.7 ps
``counters.read_data[23]``, slack               +24.8 ps      +14.9 ps
Launch clock at ``regs.core_read_addr[3]``      327.8 ps      316.8 ps
Capture clock at ``counters.read_data[23]``     362.8 ps      331.7 ps
==============================================  ============  ==========

The worst path's data delay was 3 to 10 ps shorter extracted than
estimated, but its capture clock came 31 ps earlier and its launch clock
11 ps earlier, so the 35 ps of skew that favoured it on global route's
estimate shrank to 14 ps. The launch clock came 23.8 ps and the capture
clock 20.1 ps earlier extracted on average over the 40 setup paths of
the report; the paths whose capture is far later than their launch lose
most. Global route's repair aims at 5 ps and found nothing to repair on
these paths at +21.8 ps, and sign-off kept +12.6 ps. On release_04's
routed block the unscaled estimate read the worst setup at +8.7 ps
against +22.3 ps extracted (commit b6415eb), so global route's repair
worked these paths there; the scaled estimate removed that pessimism
and with it the repair. This is the cause of the lower setup slack at
sign-off that these reports show.

Hold from global route to extraction on the gated paths
-------------------------------------------------------

The 20 worst hold paths at FF launched by flops behind a clock gate, on
the same two parasitics: global route +12.1 to +31.0 ps, extraction
+0.7 to +7.0 ps before the routed repair, a loss of 14.4 ps on average
(6.1 to 25.9 ps). The launch clock came 21.2 ps earlier extracted and
the capture clock 6.7 ps. The worst were the hold registers of write
port slice 1 (behind the ICGx4) into the cell macro's ``wd_in``:
+24.6 ps on global route, +0.7 ps extracted, launch 209.1 against
186.5 ps. In release_04 (section 8) two such paths went from +10.2 and
+6.9 ps on global route to -10.2 and -7.1 ps extracted, a loss of 14 to
20 ps. Sizing the gate for its load did not narrow the gap; the 23 ps
later aim of the gated branches is what keeps these paths above zero
before the routed repair.

5 ECO revision
==============

The ECO gave release_04's edit (59 cells added, none moved). Its first
detailed route stopped with DRT-1231 on
``read_port.g_slice[1].r3_bits[42]_reg/SE`` (a pin of an untouched
scan-enable net without an access point); the stage's retry, as built
in flow/eco.mk, removed that net's wires and routed again (15 min,
peak 31.3 GB). The ECO's timing repair read setup +12.74 ps and hold
+4.30 ps on its own extraction, no endpoint below its targets, and made
no edit. ``make signoff`` made the mode-by-mode check of the repaired
ECO for the first time (``reports/eco_repair_check.txt``):

=====================  ============  ====================================================================
Mode, check, corner    Slack         Path
=====================  ============  ====================================================================
func, setup, SS        +12.74 ps     ``regs.core_read_addr[3]`` to ``counters.read_data[24]``
func, hold, FF         +4.30 ps      ``write_port.g_slice[1].hold_bits[64]`` to ``read_port.select_half1[3]`` (SI)
func, hold, SS         +20.56 ps     ``scan_in[14]`` to ``free_half1.bitmap[449]`` (SI)
shift, setup, SS       +5,561.9 ps   ``wr_valid`` to ``write_port.in_queue[23]``
shift, hold, FF        +5.28 ps      ``scan_in[15]`` to ``regs.write_address[6]`` (SI)
shift, hold, SS        +21.99 ps     ``scan_in[14]`` to ``free_half1.bitmap[449]`` (SI)
=====================  ============  ====================================================================

The ECO's delay-cell branch did not run: no endpoint needed it.

6 Release sign-off and own checks
=================================

Both release runs (``signoff run signoff/pbuf.toml --release`` and
``signoff run signoff/pbuf_eco.toml --release``, side by side at
``-j 6``, 20:32 to about 21:03) ended::

    SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``record`` check, which a release run adds, compared 18 figures of
``pbuf`` and 19 of ``pbuf_eco`` with the rows that release_05 recorded in
runs/signoff.csv and passed; this build wrote no rows of its own. The
tool's limiting lines were: ``slack`` setup +12.6 ps at SS on
``regs.core_read_addr[3]`` to ``counters.read_data[24]``, hold +4.39 ps
at FF; ``ir`` 2.08% on VDD and 1.98% on VSS (at most 3%), both at
``link_store.g_half[0].links.macro``; ``power`` 178.4 mW at TT, 100% of
215,366 pins annotated. ``make -k own-checks eco-checks`` then passed
every own check (status 0):

===============================  ==============================  ==============================
Figure                           ``pbuf``                        ``pbuf_eco``
===============================  ==============================  ==============================
Sign-off, release bars           SIGNOFF PASS                    SIGNOFF PASS
Setup slack, SS                  +12.6 ps                        +12.7 ps
Hold slack, FF                   +4.39 ps                        +4.30 ps
Synthesized cells                54,389                          54,472
Cell area                        8,050.9 um2                     8,057.7 um2
Wire length                      767,100 um                      768,000 um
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

The figures equal release_05's. This build's own 6_final.png is
byte-equal to runs/release_05.png, which therefore stands as its picture.
signoff/pending is empty.

7 Trials on this build's databases
==================================

Two changes were tried from this build's databases in scratch clones,
each carried to global route with the flow's scripts at 12 threads:

- Tree (from ``3_2_place.odb``): the flops behind the clock gates other
  than the write port's hold gates aimed at the free flops' mean instead
  of 23 ps after it, and the stray rule extended to any flop on a branch
  net that comes more than 25 ps before its branch's mean (14 flops:
  ``cell_store.g_half[1].read_bank[6]``, ``hold_bits[88]`` at 60.1 ps
  and twelve more hold registers of slice 1 at 25.0 to 29.9 ps). A
  first form of the rule, without any bound, gave 561 flops a leaf
  buffer and was dropped.
- Global route (from ``4_2_cts.odb``): setup repair aimed at 40 ps
  instead of 5.

================================  ==============  ==============  ==============
Figure                            This build      Tree trial      Global route
                                                                  trial
================================  ==============  ==============  ==============
Hold buffers, repair with tree    2,699           2,091           (2,699)
Setup, hold after that repair     +10.8, +8.5 ps  +14.0, +9.0 ps  --
Skew by estimate at SS            89.8 ps         50.8 ps         --
Earliest, latest sink at SS       295.8, 385.6    326.4, 377.2    --
Area after the tree's repair      34,219 um2      34,175 um2      --
Hold buffers at global route      126             141             127
Setup, hold at global route       +21.8, +10.0    +15.8, +10.0    +44.5, +10.0
Selector loop at global route     185.6 ps        185.4 ps        220.4 ps
Area at global route              34,229 um2      34,186 um2      34,229 um2
================================  ==============  ==============  ==============

Areas are the design area that OpenROAD reports, macros included,
rounded to 1 um2. Port to input-gate hold buffers fell from 1,986 to
1,448 in the tree trial. The global-route trial resized 83 cells
(74 to a faster threshold, 9 larger) with no area change at 1 um2. In
the tree trial, the free flops' mean at the moment the gates are
balanced (339.1 ps) lies 18.7 ps below the free flops' mean after the
tree (357.8 ps), so the gates' flops other than the hold gates' came
out 12 to 26 ps before the free flops by the estimate (332.1 to
345.4 ps), and by release_04's offsets they will come out earlier still
on extraction; paths they launch lose hold there. Neither trial was
carried through detailed route.

Both changes are in commit 792ca0d, which was built next (section 8).

8 Next build
============

A fresh clone of 792ca0d, which carries both trials, was started at
20:03 with ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12``. Its
tree and global route repeat the trials' figures: 14 strays given a leaf
buffer, 2,091 hold buffers with the tree (+14.0 ps, +9.0 ps, area
34,175 um2), and at global route +42.5 ps of setup, +10.0 ps of hold,
142 hold buffers, 77 resizes, a loop of 220.7 ps and 34,187 um2. Its
results after global route are in release_07.

9 Not done
==========

- The loop item's condition that setup and cell area be no worse than
  release_04's is not met in this build (+12.6 ps against +27.4 ps,
  8,050.9 um2 against 7,992.4 um2). The causes are traced (section 4)
  and the changes are in 792ca0d, which has not yet passed sign-off.
- The tree change of 792ca0d aims the eight smaller gates' flops at the
  free mean as measured before the macro clock paths are hung on the
  tree, 18.7 ps before the free mean after it, so those flops will come
  out early on extraction and the skew among core_clk registers will not
  fall as far as the estimate's 50.8 ps. The slice-1 hold gate's branch
  (ICGx4) comes out 30 ps early on extraction, which no change here
  addresses.
- Detailed route and the routed repair are repeated here by equal
  figures, not by checksums of two builds side by side; the second
  clone of this run stopped after placement.
- The ECO's delay-cell branch has not run in a full build.
- ``make closure-reports`` was written after this build's commit; its
  reports here were run from the scripts of commit 17a11a8 on this
  build's databases, by hand in the order of the Makefile target, with
  the extraction before the routed repair (``5_3_extracted.spef`` on
  ``5_2_route.odb``) in place of sign-off's.
