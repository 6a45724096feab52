.. ===========================================================================
.. place_02.rst -- placement with the two-turn overflow term
.. ===========================================================================

=====================================================
Run record: placement with the two-turn overflow term
=====================================================

1 Run
=====

``make place`` by CI in a fresh clone at commit f215c6d, which added one
RTL change to the placement of run place_01: the selector's registered
overflow term was computed for both outcomes of the turn bit and chosen by
the registered store flag, to take the admission compare out of the
selector loop. The bench (16 of 16) and the trace compare (4,762 cycles)
passed on the changed RTL in the same run.

2 Figures
=========

The figures are given in the following table, beside those of place_01.

===============================  ===============  ===============
Figure                           place_01         place_02
===============================  ===============  ===============
WNS at SS after setup repair     +21.0 ps         +20.4 ps
WNS at SS after detailed place   +20.6 ps         -112.7 ps
TNS at SS after detailed place   0                -123.9 ps
Selector loop slack              33.1 ps          53.6 ps
Cells (taps included)            59,358           58,952
Weighted congestion, placement   1.115            1.152
===============================  ===============  ===============

The tool's lines after detailed placement were::

    worst slack max -112.7
    tns max -123.9
    -112.7 ps  15 cells  queue_table.picked_last[22]_reg/QN -> cell_store.g_half[1].g_bank[1].g_slice[1].cells.macro/ce_in
     -11.2 ps  15 cells  queue_table.picked_last[22]_reg/QN -> cell_store.g_half[0].g_bank[1].g_slice[1].cells.macro/ce_in
    Selector loop, 1074 registers, reserve 150 ps
        53.6 ps  16 cells  queue_table.count[2][13]_reg/QN -> queue_table.head[2][11]_reg/D

3 Reading
=========

The change did what it was meant to do inside the loop: the 17-cell path
from a queue count into the overflow term is gone, and the worst loop
path is now the count-to-head update of the queue table, at 53.6 ps. It
is still 96 ps short of the 150 ps reserve.

Setup repair ended at +20.4 ps, and detailed placement then moved cells on
the path from the registered pick to the chip enable of a far cell macro
of slice 1, which lost 133 ps. The flow repairs timing only before
detailed placement, so nothing recovered it. The RTL change was reverted
to keep this stage within its -53 ps. The next flow change repairs setup
again after detailed placement and legalizes once more, and the enable
path of each bank gets its own registered pick copy near the macros of its
slice.

4 Not checked
=============

The early sign-off, the floorplan check and the bad-input test of this CI
run were stopped once the placement figure was read.
