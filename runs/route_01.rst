.. ===========================================================================
.. route_01.rst -- first routed block and its sign-off run
.. ===========================================================================

==============================================
Run record: first routed block and sign-off
==============================================

1 Run
=====

The placed database of commit ce7dc00 (synthesis with the inverted-D flop
mapping, 56,107 cells with taps) was taken through the clock tree and
repair of commit 68d8fed, global route, detailed route, fill and GDS, and
then through the whole ``signoff run`` in both modes with six cores. The
stages ran by hand on eight threads, since the stamps of that build
belonged to the earlier synthesis.

2 Routing
=========

Global route had no overflow on any layer::

    M2             1024099        245931           24.01%             0 /  0 /  0
    M3             1326457        496562           37.44%             0 /  0 /  0
    M4             1021221        140120           13.72%             0 /  0 /  0
    M5             1257367        259709           20.65%             0 /  0 /  0
    Total          6735368       1313978           19.51%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 865436 um

Repair on its parasitics took setup from -74.9 to +7.9 ps and hold from
-36.6 to +5.3 ps. Detailed route converged in five passes, with 17,517,
2,266, 1,326, 24, 1 and then 0 violations, and took 46 minutes and
28.3 GB at its peak::

    Total wire length = 761412 um.
    Total number of vias = 624074.
    [INFO DRT-0267] cpu time = 05:38:59, elapsed time = 00:46:07, memory = 24684.13 (MB), peak = 28282.47 (MB)

Fill first stopped on ``[ERROR DPL-0050] No fillers found for LVTN``,
because rows with LVT and SLVT cells need fillers of their own implant.
Fill now has a stage of its own with the fillers of all three flavours,
and placed 841,420 of them.

3 Sign-off
==========

The whole run took 36 minutes and ended::

    SIGNOFF FAIL pbuf (not signed off): 24 passed; failed: rtl, slack, clocks, electrical, record;
    not applicable: frozen, antenna, rebuilt, levels, faults

Routing, DRC, LVS, the grid, IR drop, power, placement, macros, gate
simulation, equivalence with the synthesized netlist, crossings, mutants,
coverage and the constraint checks passed. The misses were::

    fail rtl registers: 7975 of 8505 registers' next states differ from the RTL: core_reset.pin_reset, ...
    fail hold/func/FF: -0.006952 ns (at least 0), counters.read_data[19]_reg/QN to regs.s_axil_rdata[19]_reg/D;
         12 of 20772 endpoints miss, by 0.0326 ns in all
    fail slew/func/TT: 61.764 ps (at most 60), write_port.g_slice[0].a2_bits[142]_reg/CLK; 1 of 8925 pins over
    fail slew/func/SS: 1 pins over; worst place12640/A 0.3366 ns (at most 0.32)
    fail port_buffers: 20 ports meet logic with no buffer or pad between: eg_credit[0], ..., rd_valid and 15 more

``record`` had no runs/signoff.csv to compare with yet. The figures of
the run are given in the following table.

==========================  ================
Figure                      Value
==========================  ================
Setup slack, func, SS       +14.3 ps
Hold slack, func, FF        -7.0 ps
Power                       177.3 mW
Wire length                 761,412 um
Cell area                   7,840.9 um2
Selector loop, SS           48.2 ps
==========================  ================

The selector loop figure comes from ``scripts/loop_report.tcl`` on the
signoff run's SS parasitics.

4 Fixes that followed
=====================

- ``rtl``: synthesis now keeps each register's own value in its flop
  (runs/synth_flops.rst).
- ``port_buffers``: every port whose net reaches anything but one buffer
  gets a BUFx4 at its pin after the tree (586 ports).
- Hold and slew: repair at global route keeps 20 ps of hold, 15 ps of slew
  and 10% of capacitance margin.
- Clock pin slew: leaf clusters of 16 flops within 30 um in place of 24
  within 40 um.

Each of these is judged in the next full run; none was tried on this
database.
