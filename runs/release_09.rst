.. ===========================================================================
.. release_09.rst -- run record of the build of 3d4d236: power and static
.. drop judged at SS, and the release sign-off of that build
.. ===========================================================================

=====================================================================
Run record: power and static drop at SS, release sign-off
=====================================================================

1 Runs
======

Commit 3d4d236 takes the specification's limits with ``corner = "SS"``
under ``[power]``, so that the sign-off ``power`` and ``ir`` checks run
at SS, 0.63 V, 100 C, where every target holds. Until then neither
configuration named a power corner, and both checks ran at the command's
default, the typical corner (TT, 0.7 V). The configurations
signoff/pbuf.toml and signoff/pbuf_eco.toml name no power corner of
their own. Nothing in the RTL, the constraints, the flow or the grid
changed.

One fresh clone of 3d4d236 with an empty build folder ran on this
machine with no other build beside it:

- From 22:38: ``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12``,
  which built both revisions to GDS with their views, ran sign-off on
  both with ``--record`` (ending at 01:19 and 01:20) and the own checks
  of both,
  and ended with status 0 at 01:29.
- From 01:29: ``signoff run signoff/pbuf.toml --release`` and
  ``signoff run signoff/pbuf_eco.toml --release``, side by side at
  ``-j 6``, until 01:58.

Detailed route took 24 min (peak 30.1 GB); the ECO's first detailed route stopped with
DRT-1231 on ``write_port.g_slice[0].a2_bits[151]_reg/SE``, as in
release_08, and the stage's retry routed it.

2 Repeatability
===============

The stage outputs equal those of release_08 (builds A, B and C, whose
flow is the same):

============================  ==================================  ==========================
Stage output                  MD5 (this build)                    release_08
============================  ==================================  ==========================
1_synth.v                     5035c5f79e08a9e37e8da0c4931f01f9    equal
2_floorplan.odb               141802529edfd773a539b4d349cfcff2    equal
3_1_place_gp.odb              0a968fb06e401d998b2a0e02bba4375b    equal
3_2_place.odb                 368b691eafa8c9458e8e4053a6e4a6ed    equal
4_1_cts.odb                   c6df71572fa26197cb7f35af23aa41dd    equal
4_2_cts.odb                   b8e4f404474e0ea6265520a6f9a6a0a1    equal
5_1_grt_first.odb             45593a9aec54979ccb7d4f9fd6329a84    equal
5_1_grt.odb                   9bae21b787991a640f6950b28b29bfc6    equal
route.guide                   ebd967a43f505bf593c1ba321188e2c8    equal
5_2_route.odb                 f8dcd5698c5a6810487aa2eebdb07029    equal
5_3_swaps.tcl                 5d4f7a3aef92d513c00417dfda715126    not recorded for build C
5_3_hold.odb                  db5630f22818a7d12dd31b71a1266f95    not recorded for build C
6_final.odb                   127124dafda7ed134ae33bbd7b5a215c    not recorded
eco/pbuf/6_final.odb          e4e4c5d0b4fe3dbe67c9a12d1507b7c0    not recorded
============================  ==================================  ==========================

The routed repair made the same 14 swaps that release_08 section 4
describes for build C (two threshold swaps, twelve clock buffer swaps,
no inserted delay cell), the layout picture is byte-equal with
release_08's, and every figure that the sign-off runs record is equal
to build C's except the power, which moved with the corner (section 4).

3 Static drop, before and after
===============================

The ``ir`` check of the same layout, at the typical corner in release_08
build C and at SS in this build:

=======  ==================================  ==================================
Rail     TT, 0.7 V (release_08)              SS, 0.63 V (this build)
=======  ==================================  ==================================
VDD      2.0751%, 14.5 mV                    2.5592%, 16.1 mV
VSS      1.98%, 13.9 mV                      2.4465%, 15.4 mV
=======  ==================================  ==================================

Both rails are worst at ``link_store.g_half[0].links.macro``
(109.534, 165.984 um for VDD, 109.534, 165.6 um for VSS), in both
revisions, and both are within 3%, so the grid was not changed and the
design was not laid out again. The ECO revision reads VDD 2.5592% and
VSS 2.4467%.

The drop rises by 11% on VDD at SS although the power falls: 149.8 of
the 172.6 mW are the macros', which do not fall with the corner
(section 4), and the same power at 0.63 V is 11% more current than at
0.7 V. The specification's limit is
18.9 mV, 3% of 0.63 V, from the bump to the cell. The block's own drop
leaves the chip's grid 2.8 mV (0.44% of 0.63 V) on VDD and 3.5 mV
(0.55%) on VSS.

4 Power at SS
=============

The ``power`` check on the sustained workload (``test=workload``), mode
``func``, corner SS, with 100% of the pins annotated (211,810 in
``pbuf``, 212,042 in ``pbuf_eco``):

=================================  ==============  ==============
Part                               ``pbuf``        ``pbuf_eco``
=================================  ==============  ==============
Macros (estimate)                  149.8 mW        149.8 mW
Sequential cells                   8.6 mW          8.6 mW
Combinational cells                9.0 mW          9.0 mW
Clock network                      5.2 mW          5.2 mW
Total at SS                        172.59 mW       172.61 mW
Total at TT (release_08)           177.87 mW       177.89 mW
=================================  ==============  ==============

The macros have a typical Liberty view only, and the sign-off adds the
specification's 112 mW to what those views give, so their part does not
move with the corner. The standard cells' part falls from 28.1 mW at TT
to 22.8 mW at SS. The sign-off runs with ``--record`` wrote the new
power figures to runs/signoff.csv, which this record commits; every other
recorded figure is unchanged.

5 Sign-off and own checks
=========================

Both sign-off runs of ``make signoff`` (``--record``) ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and every own check of both revisions passed: the four-state reset
(443 cycles), the scan shift through 16 chains (9,243 and 9,244 flops),
the clock report, the selector loop (210.4 ps against 150 ps, and
145.1 ps against 0 ps), the SLVT share (6.2% and 6.3%), the floorplan
and scan check (21 and 19 passed) and the views check (41 of 41 each).
The release runs ended::

    SIGNOFF PASS pbuf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS pbuf_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the ``record`` check passing 18 and 19 items.

===============================  ==============================  ==============================
Figure                           ``pbuf``                        ``pbuf_eco``
===============================  ==============================  ==============================
Sign-off, release bars           SIGNOFF PASS                    SIGNOFF PASS
Setup slack, SS                  +37.9 ps                        +37.9 ps
Hold slack, FF                   +5.12 ps                        +4.82 ps
Cell area                        7,951.9 um2                     7,958.7 um2
Static drop at SS, VDD           2.56%, 16.1 mV                  2.56%, 16.1 mV
Static drop at SS, VSS           2.45%, 15.4 mV                  2.45%, 15.4 mV
Power at SS                      172.59 mW                       172.61 mW
Clock pin slew, TT               30.6 ps                         30.6 ps
===============================  ==============================  ==============================

The clock report puts the core_clk registers at 283.5 to 357.6 ps at SS
(mean 318.5 ps, skew 74.1 ps), the macros at a mean of 295.0 ps and the
reg_clk registers at 316.9 ps, as in release_08; the views' figures that
``scripts/view_figures.py`` reads equal those of release_08 in both
revisions. signoff/pending is empty.

6 Outcome
=========

- Power and static drop are signed off at SS in both revisions, with the
  release bars: VDD 2.56% and VSS 2.45% of 0.63 V against 3%.
- The chip's grid keeps 2.8 mV (0.44%) on VDD and 3.5 mV (0.55%) on VSS
  from the bumps to the block's M7 straps.
- No grid repair was needed, the layout is that of release_08, and no
  ECO script or patch was set aside.
