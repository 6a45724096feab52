.. ===========================================================================
.. route_03.rst -- full build of the changed RTL and its sign-off
.. ===========================================================================

===============================================
Run record: full build and sign-off of record
===============================================

1 Run
=====

``make gds`` in a fresh clone, started at commit 41c38ee, the first with
the RTL change after the freeze, the fixed outline, the port registers
under their pins, the new clock plan and the repair stage on the routed
block. Later commits changed only the bench, documents and the routed
repair stage, so synthesis, floorplan, placement, clock tree, global and
detailed route ran once, at eight threads, and the repair stage, fill and
GDS ran again as that stage changed (section 4). ``make signoff
SIGNOFF_ARGS=--record`` followed at commit 70ae2ee.

2 Stages
========

The stage summaries are given in the following table, with timing at
SS for setup and at FF for hold, from each stage's own parasitics.

==========================  ================================  ==========  ==========
Stage                       Figures                           Setup       Hold
==========================  ================================  ==========  ==========
Synthesis                   54,492 cells, 7,419.1 um2,        --          --
                            SLVT 10.3%
Placement                   61,432 cells with taps            +30.6 ps    --
Clock tree                  core_clk 390.3 ps, reg_clk        --          --
                            352.3 ps mean (estimate)
Repair with the tree        559 port buffers, 2,511 hold      -4.3 ps     +8.4 ps
                            buffers
Global route                no overflow, 881,554 um, 314      +5.1 ps     +9.5 ps
                            hold buffers
Detailed route              771,825 um, 642,913 vias, 0       --          --
                            violations, 49 minutes
Repair on the routed block  19 gates swapped faster, 1        +10.1 ps    +2.6 ps
                            slower (extracted)
==========================  ================================  ==========  ==========

Hold buffers fell from 5,169 in route_02 to 2,825, because the macro
clock now leads the flops (doc/spec.rst section 8). The tree put the
fourteen macro clock pins 1 to 3 levels higher than in route_02, and the
macros came out at 305.9 to 340.0 ps against a target of 317.3 ps (the
free flops' 342.3 ps less the 25 ps lead). No flop was left on a branch
net more than 40 um from its driver in this placement.

The selector loop kept 97.0 ps at placement. Its worst path is the
admission compare (``queue_table.count`` to ``queue_table.ready_half``),
not the pick.

Detailed route converged in seven passes, with 18,341, 2,270, 1,347, 36,
1, 1 and 0 violations, at a peak of 29.3 GB::

    Total wire length = 771825 um.
    Total number of vias = 642913.
    [INFO DRT-0267] cpu time = 05:53:37, elapsed time = 00:49:10, memory = 25287.01 (MB), peak = 29300.69 (MB)

The repair stage extracted the routed block and found one path from
``reg_clk`` into the counters' read data 6.1 ps short of setup, and one
overflow macro input 0.8 ps short of hold::

    Routed, before the repair
    worst slack max -6.1
    worst slack min -0.8
    Setup: 19 cells swapped to a faster threshold, 0 endpoints below zero at SS
    Hold: swapped place12616 BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R
    Routed, after the repair
    worst slack max 10.1
    worst slack min 2.6

3 Sign-off
==========

The whole run took 31 minutes at eight jobs and ended::

    SIGNOFF PASS pbuf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    figures: bench_cells_per_cycle=1 bench_one_class_cells_per_cycle=0.8662 bench_read_latency_cycles=4
             synth_cells=54492 die_area_um2=64686 cell_area_um2=8041.4 wire_length_um=7.7183e+05
             power_mw=178.32 setup_slack_ns=0.01009 hold_slack_ns=0.002629 timed_endpoints=43944

Its main lines::

    slack setup/func/SS 0.01009 ns (at least 0), counters.pending_queue[0][5]_reg/QN to counters.read_data[29]_reg/D
    slack hold/func/FF 0.002629 ns (at least 0), counters.queue_count[0][390]_reg/QN to read_port.g_slice[0].r3_bits[173]_reg/SI
    clocks slew/func/TT 34.513 ps (at most 60), read_port.g_slice[1].r3_bits[20]_reg/CLK; 0 of 9243 pins over
    ir drop/VDD 2.0739 % (at most 3), 14.5 mV at link_store.g_half[0].links.macro
    ir drop/VSS 1.9829 % (at most 3), 13.9 mV at link_store.g_half[0].links.macro
    power total 178.3 mW on the run test=workload, mode func, corner TT

The figures are given in the following table, beside those of route_02.

==========================  ==============  ==============
Figure                      route_02        route_03
==========================  ==============  ==============
Setup slack, func, SS       +10.9 ps        +10.1 ps
Hold slack, func, FF        -8.0 ps         +2.6 ps
Hold buffers                5,169           2,825
Clock pin slew, TT          91.0 ps         34.5 ps
reg_clk less core_clk, SS   +29.9 ps        -2.7 ps
Selector loop, SS           78.4 ps         92.7 ps
One-class cells per cycle   0.8467          0.8662
Drop, VDD and VSS           2.08%, 1.99%    2.07%, 1.98%
Power                       178.0 mW        178.3 mW
Wire length                 766,189 um      771,826 um
Cell area (sign-off)        7,924.3 um2     8,041.4 um2
Sign-off                    FAIL            PASS
==========================  ==============  ==============

The project's own checks on this build::

    RESET X PASS (443 core cycles checked, 48 cells sent and received)
    SCAN SHIFT PASS (16 chains, 9243 flops, longest 594)
    SLVT share 6.1% (60,181 cells without fillers and taps)
    CLOCK REPORT PASS
    SELECTOR LOOP FAIL (92.7 ps against a reserve of 150 ps)
    check_floorplan: 21 passed, 0 failed
    check_views: 41 passed, 0 failed

The clock report at SS with extracted parasitics::

    corner   clock      sinks             count       min       max      mean      skew
    ss       core_clk   macros               12     271.5     334.5     301.6      63.0
    ss       core_clk   registers          8902     304.1     396.2     343.3      92.2
    ss       reg_clk    registers           341     336.9     345.2     340.6       8.3

In ``make signoff`` the clock report first failed four macros, since it
still held every macro within 53.3 ps of the register mean, the plan of
route_02. The macros lead by 41.7 ps on average, against the 25 ps of
the new plan. The report now centres its window on the planned lead, and
the clock report, the selector loop report and the floorplan check were
run by hand on the same database, since make stops own-checks at the
first failing line.

4 Stages run again
==================

The first sign-off run (commit f96bd07) judged a GDS that had lost metal.
The repair stage had written its database after extracting it, and the
extraction had rewritten the wires. KLayout joined short path ends while
streaming the DEF of that database::

    Warning: Joining path (or parts of it) because of short-edged begin or end segments (layer M2 (20/0), first point 857556,130068)

and the run found::

    fail gds/wires: 8 wires, vias or pins of the database are missing from the GDS: on M2 at 214.314 32.517 um, ...
    fail rule/V1.M2.EN.2: 24664 of 'enclosure of V1 by M2 on one side : 5nm' ...
    fail rule/M3.S.6: 2083 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
    fail rule/M2.S.6: 312 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...

The first point is the end of the M2 stub at a scan flop's SI pin, which
the database holds. The stage now computes the swaps on an extracted copy
and writes them as commands, and ``flow/hold_apply.tcl`` applies them to
the routed database as detailed route left it (commit 180f667). The
stream of that database gave no such warning and a GDS of the size of
route_02's (141.4 MB against 135.1 MB). The first run was stopped after
its timing checks, so only its timing figures are used here. Hold and
clock pin slew passed in it, and one data pin missed its slew limit::

    fail slew/func/SS: 1 pins over; worst read_port.g_slice[0].r3_bits[238]_reg/D 0.3328 ns (at most 0.32)

The stage now also swaps the driver of such a pin to its faster twin
(commit da6d143), here a BUFx2 from LVT to SLVT. The repair, fill and GDS
then ran again, and the whole sign-off run of section 3 followed.


5 Not checked
=============

The ECO revision was not routed on this base (run eco_01). The selector
loop figure comes from the project's own report on the sign-off run's
extracted parasitics. The incremental detailed route of inserted buffers
was not tried again on this base.
