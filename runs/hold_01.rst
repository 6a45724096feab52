.. ===========================================================================
.. hold_01.rst -- hold repair on the routed block of route_02
.. ===========================================================================

==============================================
Run record: hold repair on the routed block
==============================================

1 Run
=====

``flow/hold_eco.tcl`` was run three ways on the detailed-routed database
of route_02 (``5_2_route.odb``, build of 68ccb3e), at four threads. It
extracts the routed wires with the kit's rules, reads them for each
corner on its own, and repairs the hold misses at FF. The extraction
agreed with the sign-off run of route_02 on both figures::

    Routed, before the hold repair
    worst slack max 10.9
    worst slack min -8.0
    Hold: 8 endpoints below zero at FF

2 Buffers and an incremental detailed route
===========================================

The first two attempts inserted buffers with ``repair_timing -hold``
(44 hold buffers, 114 nets changed), destroyed the wires of the changed
nets, ran ``global_route -end_incremental`` and then ``detailed_route``.
The router saw none of the existing wires (its region query held the same
shapes as a route from nothing) and reported nearly a million violations
in its first pass::

    [INFO DRT-0157] Number of guides:     648
        Completing 30% with 963534 violations.
        elapsed time = 00:09:42, memory = 32361.83 (MB).

The second attempt kept the guides of the changed nets only, and ended
the same way (963,528 violations at 30%). Both were stopped, since the
pass would have rerouted the block against its own wires and memory had
reached 32 GB.

3 Threshold swap
================

The third attempt leaves every wire in place. A low or super-low threshold
cell on a short path is swapped for its regular threshold twin, which has
the same footprint and pins. The wires are read again after the swaps,
and a swap is undone where the setup slack through the cell falls under
10 ps at SS. The figures before and after are given in the following
table, all from the stage's own extraction.

=============================  ============  ============
Figure                         Before        After
=============================  ============  ============
Setup WNS at SS                +10.9 ps      +10.9 ps
Hold WNS at FF                 -8.0 ps       -3.8 ps
Hold endpoints below zero      8             4
Cells swapped                  --            8 buffers, L to R
=============================  ============  ============

The four endpoints left are the overflow macros' write data inputs, whose
paths hold no low threshold cell after the swap. The stage now runs the
swap after detailed routing in every build (``make hold``), and the clock
plan of doc/spec.rst section 8 lets the macro clock lead the flops, which
takes the cause of these misses away before routing.

4 Not checked
=============

The swapped database was not taken through fill, GDS and sign-off. The
incremental route was not tried with the router's other options.
