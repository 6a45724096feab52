.. ===========================================================================
.. place_01.rst -- first complete placement at 937.5 MHz
.. ===========================================================================

=========================================
Run record: first complete placement
=========================================

1 Run
=====

``make place`` at commit c031e74, CLASSES = 6, run by CI in a fresh clone
with eight threads: synthesis, floorplan with pins and grid,
routability-driven global placement, scan stitching and the scan-enable
tree, electrical repair, setup repair with a 20 ps margin, and detailed
placement. Timing is at SS with the functional constraints, 5% derates,
32 ps uncertainty, estimated placement parasitics and ideal clocks, so
every slack here is an estimate. A run of the same scripts outside CI gave
the same figures.

2 Figures
=========

The tools' summary lines were::

    Scan: core_clk    8584      15       572      573
    Scan: reg_clk      341       1       341      341
    Scan enable: 8939 loads, 512 leaf and 32 branch buffers
    [INFO RSZ-0038] Inserted 4271 buffers in 1582 nets.
       0* | ... | -334.791 | ... |     67 | cell_store.g_overflow_slice\[1\].cells.macro/ce_in
    final | ... |   20.990 | ... |      0 | cell_store.g_overflow_slice\[1\].cells.macro/ce_in
    worst slack max 20.6
    tns max 0.0
    Design area 33977 um^2 55% utilization.

The worst paths after detailed placement were::

    20.6 ps  16 cells  queue_table.count[2][71]_reg/QN -> link_store.g_half[1].links.macro/wen_in
    26.0 ps  15 cells  read_port.r2_id[0]_reg/QN -> queue_table.ready_half[4]_reg/D
    29.6 ps  20 cells  counters.pending[0][1]_reg/QN -> counters.read_data[30]_reg/D
    30.3 ps  10 cells  regs.core_read_addr[4]_reg/QN -> counters.read_data[7]_reg/D
    33.1 ps  17 cells  queue_table.count[2][71]_reg/QN -> pair_selector.overflow_free[0]_reg/D

The figures before and after repair are given in the following table.

===============================  ================  ================
Figure                           Before repair     After placement
===============================  ================  ================
WNS at SS                        -334.8 ps         +20.6 ps
TNS at SS                        -10,529 ps        0
Failing endpoints                67                0
Selector loop slack              not measured      33.1 ps
Standard cells (taps aside)      48,989 (synth)    53,804
Taps                             --                5,542
SLVT share of cells              10.0% (synth)     9.6%
Design area, utilization         33,185 um2, 53%   33,977 um2, 55%
Slew violations                  1,582 nets        8 pins
===============================  ================  ================

3 Reading
=========

Placed timing at SS is met with 20.6 ps to spare, inside the 53 ps that
this stage allows. The selector loop, counted as the paths among the
selector and queue-table registers, keeps 33.1 ps against the 150 ps that
the ECO needs, so that reserve is not met. Its worst path runs from a
queue count through the overflow-conflict term into the registered
per-port overflow enable, 17 cells deep. The next RTL step moves that term
a cycle earlier or splits the count compare, and the placement step keeps
the selector and queue table together.

The picture shows the logic packed into the control column and the middle
of the port strip, while the west and east ends of the strip, under the
outer byte lanes, hold few cells. The registers of those lanes therefore
sit away from their pins, which the placement of the next run should
correct with a lower density or regions for the lane registers. The eight slew
violations left after detailed placement are on the R3 data of slice 1,
where the read multiplexer fans out across the control column. Global
routing was not run, so overflow is not known; global placement reported
a weighted congestion of 1.115.

4 Not checked
=============

Hold, clock trees, routing, parasitics from extraction and power were not
run at this stage. The macro views are typical only.
