.. ===========================================================================
.. place_03.rst -- port registers placed under their pins
.. ===========================================================================

==================================================
Run record: port registers placed under their pins
==================================================

1 Run
=====

The routed build of record (route_02) left the registers of the outer
byte lanes far from their pins, up to 178.5 um in lane 62, because
global placement drew them towards the write fan-out and the read
multiplexer in the channels. The fix places each lane's eight input
registers in a column under its write pins and its eight output
registers under its read pins, on every other row from the south edge of
the core. ``flow/port_lanes.tcl`` finds each register by following the
port net through buffers and inverters to its first flop, and
``flow/place.tcl`` holds the registers there through both global
placements and releases them to repair and legalization.

Both placements below ran on four threads from one synthesis (52,791
cells) and one floorplan with the fixed outline. The one before the
change used the placement script of the previous commit. Its figures
equal those of the route_02 placement on eight threads. Congestion at the
pin edge was read from a global route of each placed database in a
separate session, which the flow does not keep.

2 Figures
=========

The figures are given in the following table. The pin edge strip runs
from the south edge of the die to 5.4 um above the core edge, over the
whole width, and its use is the length of the route guides in each
layer's direction against the length of its tracks, M2 to M7.

========================================  ==============  ==============
Figure                                    Before          After
========================================  ==============  ==============
Pin to register, mean                     38.6 um         4.5 um
Pin to register, worst lane               178.5 um (62)   7.4 um (2)
WNS at SS after detailed placement        +44.1 ps        +40.2 ps
Worst write bus input path                +378.6 ps       +559.3 ps
Worst read bus output path                +246.4 ps       +424.9 ps
TNS at SS after detailed placement        0               0
Selector loop slack                       135.7 ps        112.2 ps
HPWL after detailed placement             661,778 um      656,027 um
Cells (taps included)                     59,679          59,959
Weighted congestion, placement            1.129           1.213
Global route wire length                  834,682 um      828,933 um
Global route overflow                     0               0
Pin edge strip, tracks used               12.7%           15.1%
Pin edge strip, M3 tracks used            22.3%           27.7%
Pin edge strip, cell area                 26.0%           54.8%
========================================  ==============  ==============

The tool's lines after the change were::

    Port registers: 1024 held under the pins of 64 lanes
    [INFO DPL-0022] HPWL after           656027.2 u
    worst slack max 40.2
    Selector loop, 1070 registers, reserve 150 ps
       112.2 ps  16 cells  queue_table.count[2][78]_reg/QN -> pair_selector.overflow_free[3]_reg/D
    Port registers: 1024, mean 4.5 um from their pins, worst lane 2 at 7.4 um

3 Reading
=========

Every register now lies within 7.4 um of its pin. The port paths gained
181 ps on the write bus and 178 ps on the read bus, and wire length fell
by 0.9% at placement and 0.7% at global route. Setup slack lost 3.9 ps and
stays positive with no failing endpoint. The strip under the pins is
fuller, with twice the cell area and a fifth more of its M3 tracks used,
and global route still has no overflow there or anywhere else. The
placer's own congestion estimate for the whole core rose from 1.129 to
1.213.

The selector loop lost 23.5 ps, although none of its registers moved by
rule. Global placement of the control column came out differently, and
the loop's worst path is the same count-to-overflow path as before. This
placement has not been taken through the clock tree and routing, so the
routed effect on the loop, which misses its 150 ps reserve in route_02
too, is not known.

4 Not checked
=============

The clock tree, routing and sign-off were not run on this placement. The
port path slack was read in a separate session with ideal clocks and
placement parasitics. The per-lane distances are in
build/pbuf/reports/port_distance.txt of each placement.
