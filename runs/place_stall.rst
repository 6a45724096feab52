.. ===========================================================================
.. place_stall.rst -- placement runs that stalled in repair
.. ===========================================================================

=================================================
Run record: timing-driven placement stalls
=================================================

1 Runs
======

The first placements of the real netlist (CLASSES = 8, then 6) used
timing-driven global placement, with scan_en freed from its case analysis
so that repair could buffer it. The synthesized netlist ties the SI pin of
every scan flop to one TIELO cell until the chains are stitched. These
runs reached global placement, but repair never finished.

2 What the tools showed
=======================

The first placed database, repaired by hand afterwards, reported the tie
net among its slew violations::

    write_port.g_slice[0].hold_bits[175]_reg/SI  320.00 37884.92 -37564.92 (VIOLATED)

Timing-driven placement then stopped in its first virtual repair, at 63%
overflow, with nothing repaired after more than half an hour::

    [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     52288

A plain ``repair_design`` after routability-driven placement, with the
chains stitched, stopped in the same way at 37,000 of 52,000 nets::

    37000 |     +1.3% |     640 |    2859 |           816 |     15288

A stack sample of the stalled process showed it deep in
``sta::ReduceToPiElmore::reduceElmoreDfs``, the reduction of an estimated
RC tree. The largest signal net was scan_en, with 8,940 pins, and no
other signal net had more than 36.

3 Diagnosis and fix
===================

Two nets that the function never times made the placement estimate
unworkable: one tie net with 8,925 SI loads and the 8,940-pin scan enable.
The fix follows the plan's order of work. Placement is routability-driven
with scan_en held by case analysis. The chains are stitched by location
right after it (flow/scan.tcl), which removes the tie loads, and scan_en
is given a three-level tree by recursive halving of its loads
(flow/scan_enable.tcl, 512 leaf and 32 branch buffers). Repair and setup
repair follow.

The following table gives the effect on the electrical repair at
CLASSES = 6.

==========================================  ==============  ==============
Run                                         repair_design   Result
==========================================  ==============  ==============
Stitched chains, scan_en as one net         stalled         stopped after 5 min
Stitched chains, scan_en tree by location   76 s            4,271 buffers in 1,582 nets
==========================================  ==============  ==============

4 Not checked
=============

Whether timing-driven placement gives better slack than the routability
run followed by repair was not measured, since it cannot run before the
chains exist.
