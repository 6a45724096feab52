.. ===========================================================================
.. synth_classes.rst -- first synthesis and the class count
.. ===========================================================================

=======================================
Run record: first synthesis and CLASSES
=======================================

1 Run
=====

The full RTL was synthesized flat by ``make synth`` (Yosys with the ASAP7
SS Liberty of LVT, RVT and SLVT, scan flops mapped from the start) at each
allowed class count, with the top parameter overridden in a scratch copy of
the script. The class count sets the queue table, the counters and the
register map, and nothing else.

2 Result
========

The cell counts at RTL commit 36b2ecd are given in the following table.
Each class adds about 3,700 cells.

=======  ======  ======  ================  ====================  =====
CLASSES  Cells   Flops   Buffers and ties  Cell area (um2)       SLVT
=======  ======  ======  ================  ====================  =====
6        51,079  8,871   4,507             7,159                 9.4%
8        58,064  10,087  4,932             8,204                 11.6%
10       65,359  11,308  5,438             9,281                 12.2%
12       72,776  12,524  6,070             10,293                11.3%
=======  ======  ======  ================  ====================  =====

The synthesis report of the committed default at commit ab7a423 reads::

    unit   cells  flops  buffers and ties  macros
    pbuf   48989   8925              3971      12
    Standard cell area 7005.2 um2
    SLVT share 10.0%

3 Decision
==========

Placement adds repair buffers and taps to every count, so only CLASSES = 6
can come near the planned 49,000 cells as placed. The top parameter's
default was set to 6, and the bench, the reference model and the register
map follow it. The placed count is in the placement record.

The counters take about a third of the cells at every class count (19,466
cells of 64,435 in a hierarchical run at CLASSES = 8), because each queue
has three 32-bit event counters.
