.. ===========================================================================
.. release_07.rst -- run record of the build of 792ca0d (tree aim, stray
.. flops and global route's setup margin from the closure reports)
.. ===========================================================================

=====================================================================
Run record: build of 792ca0d, the first attempt at setup and area
=====================================================================

1 Run
=====

A fresh clone of commit 792ca0d, with an empty build folder, was started
at 20:03 with ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` and
a lock on each detailed route (``ROUTE_LOCK``). Its detailed route waited
on that lock until 21:03, while release_06's release runs used the
memory. Commit 792ca0d changes two things against release_06
(release_06 sections 4 and 7):

- flow/cts.tcl aims the flops behind the eight clock gates other than
  the write port's hold gates at the free flops' mean instead of 23 ps
  after it, and gives a leaf buffer to a flop on a branch net that comes
  more than 25 ps before its branch's mean;
- flow/route.tcl aims global route's setup repair at 40 ps instead of 5.

This build is not the build of record: release_06 is (section 6).

2 Base revision by stage
========================

Synthesis, floorplan and placement equal release_06's (same checksums).
``4_2_cts.odb`` equals the tree trial's of release_06 section 7 (MD5
5ed2bee6e8a2b546061eda53fc208282), made in another clone.

==========================  ====================================  ==========  ==========  ==========
Stage                       Figures                               Setup       Hold        Loop
==========================  ====================================  ==========  ==========  ==========
Placement                   as release_06                         +45.7 ps    --          200.9 ps
Tree                        14 stray flops given a leaf buffer    --          --          --
Repair with the tree        2,091 hold buffers (2,699),           +14.0 ps    +9.0 ps     190.8 ps
                            34,175 um2 (34,219)
Global route                142 hold buffers (126), 77 resizes,   +42.5 ps    +10.0 ps    220.7 ps
                            34,187 um2 (34,229), no overflow
Detailed route              28 min at 12 threads, peak 30.7 GB    --          --          --
Routed, before its repair   extracted                             +33.9 ps    -6.70 ps    --
Routed repair               14 threshold swaps, 2 delay cells,    +33.9 ps    +0.7 ps     --
                            7 clock buffer swaps
Sign-off (extracted)                                              +33.9 ps    +1.24 ps    216.0 ps
==========================  ====================================  ==========  ==========  ==========

Figures in brackets are release_06's. Areas are OpenROAD's design area
with the macros, rounded to 1 um2.

The routed repair read 21 endpoints below its 3 ps hold target at FF on
its own extraction and left one: +0.7 ps. Eleven hold buffers were
refused the delay cell for their vias. Before the repair, the worst hold
paths were the hold registers of write port slice 1 into the cell
macro ``cell_store.g_half[0].g_bank[1].g_slice[1]`` (``wd_in[92]`` to
``wd_in[109]``, -4.9 to -6.7 ps), and ``write_port.g_slice[0].a2_bits``
into the overflow macro (-3.2 ps): the macro's clock pin came at
189.7 ps at FF against 182.3 ps in release_06, and the hold registers'
clock at 186.7 ps as before. The tree script built that macro's clock
path the same way in both builds (the same source net, repeater split
and estimate, 320.6 ps against its target of 314.1 ps at SS), so the
7.4 ps arise after the tree; where was not traced.

3 Sign-off and own checks
=========================

Both sign-off runs of ``make signoff`` (``--record``) ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check passed in both. ``signoff run --release`` was not
run on this build, since its base misses the 3 ps hold margin (below).
The runs wrote their figures to runs/signoff.csv, which this record
commits.

===============================  ==============================  ==============================
Figure                           ``pbuf``                        ``pbuf_eco``
===============================  ==============================  ==============================
Setup slack, SS                  +33.9 ps (release_06: +12.6)    +33.8 ps (+12.7)
Hold slack, FF                   +1.24 ps (+4.39)                +4.30 ps (+4.30)
Cell area                        8,008.4 um2 (8,050.9)           8,015.2 um2 (8,057.7)
Wire length                      764,540 um (767,100)            765,450 um (768,000)
Power at TT                      178.22 mW (178.35)              178.24 mW (178.37)
Four-state reset                 RESET X PASS (443 cycles)       RESET X PASS (443 cycles)
Scan shift                       SCAN SHIFT PASS (9,243 flops)   SCAN SHIFT PASS (9,244 flops)
SLVT share                       6.1%                            6.2%
Clock report                     CLOCK REPORT PASS               CLOCK REPORT PASS
Selector loop                    PASS, 216.0 ps against 150 ps   PASS, 126.7 ps against 0 ps
Floorplan and scan               21 passed, 0 failed             19 passed, 0 failed
Views                            41 passed, 0 failed             41 passed, 0 failed
===============================  ==============================  ==============================

The base's worst hold path at FF is ``scan_in[15]`` to
``regs.write_address[6]`` (SI), +1.24 ps in both modes: the one endpoint
that the routed repair left below its target. The ECO's own repair
(flow/eco_repair.tcl) ran its delay-cell branch in a full build for the
first time: it put ``eco_hold_16290`` (HB1xp67, regular threshold) before
that pin, legalized it with all else locked and routed it incrementally
(13.7 min, peak 31.8 GB), which took the path from +1.28 to +12.74 ps
on its extraction; the ECO counts 60 cells added, none moved. Its mode
check (``reports/eco_repair_check.txt``) read func setup +33.79 ps at SS
and hold +4.30 ps at FF, shift hold +8.99 ps at FF.

The clock report on sign-off's extraction gives the core_clk registers
270.4 to 349.5 ps at SS (79.1 ps of skew, against 120.3 ps in release_06
and 88.2 ps in release_04) and 159.9 to 212.4 ps at FF (52.5 ps, against
76.8 ps). ``hold_bits[88]``, now behind its own leaf buffer, is still the
earliest sink at 270.4 ps, with the slice-1 hold gate's branch at a mean
of 295.7 ps. The latest are free registers on
``clknet_leaf_155_core_clk_regs`` (349.5 ps). As release_06 section 9
expected, the eight smaller gates' flops come out early on extraction:
means of 292.4 to 307.1 ps against 324.0 ps for the free flops.

4 Outcome of the attempt
========================

Against the conditions of the selector loop item (release_04: setup
+27.4 ps, cell area 7,992.4 um2):

- Setup: +33.9 ps, met.
- Cell area: 8,008.4 um2, 16.0 um2 over release_04 (42.5 um2 less than
  release_06), not met.
- The loop: 216.0 ps extracted at SS, met.
- Hold at FF in the base: +1.24 ps against the 3 ps margin of the
  specification's section 8, not met; the ECO's own repair still brought
  the ECO revision to +4.30 ps.

This attempt therefore does not replace release_06 as the build of
record. What limits it, from this record and release_06 section 4: the
one hold miss is a port-to-scan-input path of the register block whose
delay cell the routed repair could not place for its vias; the eight
smaller gates' flops are aimed at a free mean taken before the macro
clock paths load the tree, 18.7 ps below the final one, and land 17 to
32 ps early on extraction; the slice-1 hold gate's branch (ICGx4) lands
about 28 ps early; and 1,448 hold buffers still serve the crossbar's
inputs into the input gates' flops. The next attempt's changes follow
from these: the gates' aim taken from the free mean after the macro clock
paths, each gate's offset from its own measured estimate-to-extraction
step, and a hold repair at global route that reaches the register
block's scan input.
