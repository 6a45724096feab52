.. ===========================================================================
.. route_02.rst -- full build from a clean checkout and its sign-off
.. ===========================================================================

================================================
Run record: full build and sign-off of record
================================================

1 Run
=====

``make gds`` in a fresh clone, started at commit 3b59eb9 and continued
at each later commit up to 68ccb3e as the stage scripts changed, so that
every stage ran from the scripts of 68ccb3e. Synthesis, floorplan and
placement ran once, since no later commit touched their inputs. The clock
tree, repair, global and detailed route, fill and GDS then ran on eight
threads. ``signoff run signoff/pbuf.toml --record`` followed on the
result, with twelve cores.

Two stages were stopped and run again on the way, and the reasons are
given in section 4.

2 Stages
========

The stage summaries are given in the following table, with timing at
SS for setup and at FF for hold, from each stage's own parasitics.

==========================  ================================  ==========  ==========
Stage                       Figures                           Setup       Hold
==========================  ================================  ==========  ==========
Synthesis                   52,791 cells, 7,106.9 um2         --          --
Placement                   59,679 cells with taps            +44.1 ps    --
Clock tree                  core_clk 374.6 ps, reg_clk        --          --
                            376.8 ps mean at SS
Repair with the tree        559 port buffers, 3,936 hold      +11.0 ps    +9.7 ps
                            buffers
Global route                no overflow, 869,243 um, 1,233    +5.8 ps     -0.8 ps
                            hold buffers
Detailed route              766,188 um, 638,495 vias, 0       --          --
                            violations, 52 minutes
==========================  ================================  ==========  ==========

The selector loop kept 135.7 ps at placement, against 53.5 ps with the
inverted-D flop mapping of the first routed run. The macro clock pins came
out at 355.8 to 375.3 ps against a free-flop mean of 357.0 ps at SS.

Detailed route converged in six passes, with 17,936, 2,413, 1,492, 57,
15 and then 0 violations, at a peak of 29.0 GB::

    Total wire length = 766188 um.
    Total number of vias = 638495.
    [INFO DRT-0267] cpu time = 06:24:18, elapsed time = 00:52:28, memory = 26034.27 (MB), peak = 28959.98 (MB)

Fill placed 845,767 fillers. The first GDS write stopped, because
KLayout takes the format from the file name and the temporary name ended
in .tmp; it is now written as 6_final.tmp.gds and renamed.

Global route::

    M2             1028800        249632           24.26%             0 /  0 /  0
    M3             1332766        510708           38.32%             0 /  0 /  0
    M4             1026393        145074           14.13%             0 /  0 /  0
    M5             1262044        244930           19.41%             0 /  0 /  0
    Total          6762406       1317048           19.48%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 869243 um

3 Sign-off
==========

The whole run took 28 minutes and ended::

    SIGNOFF FAIL pbuf (not signed off): 25 passed; failed: ir, slack, clocks;
    not applicable: frozen, antenna, rebuilt, levels, faults, record

The check against the RTL, electrical rules, port buffers, routing, DRC,
LVS, the grid, power, placement, macros, gate simulation, equivalence,
crossings, mutants, coverage, goals and the constraint checks passed.
The misses were::

    fail hold/func/FF: -0.008 ns (at least 0), write_port.g_slice[0].a2_bits[178]_reg/QN to
         cell_store.g_overflow_slice[0].cells.macro/wd_in[178]; 6 of 20772 endpoints miss, by 0.01671 ns in all
    fail slew/func/TT: 90.962 ps (at most 60), read_port.g_slice[0].r3_bits[229]_reg/CLK; 2 of 8925 pins over
    error drop/VDD: power.sources: ['M7', 275.184, 7.56] lies on no wire of VDD

The same hold and slew misses appear in ``shift``. The committed supply
sources had been written from the floorplan of the earlier synthesis,
whose core was 1.78 um wider, so one VDD source lay beyond the last strap.
VSS was judged at 1.99%. Written again from this floorplan (commit
9472c7a), the sources gave 2.08% for VDD in a run of ``--only ir``, which
passed::

    Worstcase IR drop: 1.45e-02 V
    Percentage drop  : 2.08 %
    PASS  ir           2 of 2 items passed, 968 s

The figures are given in the following table, with those of the first
routed run.

==========================  ==============  ==============
Figure                      route_01        route_02
==========================  ==============  ==============
Setup slack, func, SS       +14.3 ps        +10.9 ps
Hold slack, func, FF        -7.0 ps         -8.0 ps
Hold endpoints missed       12              6
Clock pin slew, TT          61.8 ps         91.0 ps
Port buffers                20 missing      pass
Check against the RTL       fail            pass
Selector loop, SS           48.2 ps         78.4 ps
Power                       177.3 mW        178.0 mW
Wire length                 761,412 um      766,189 um
Cell area (sign-off)        7,840.9 um2     7,924.3 um2
==========================  ==============  ==============

The project's own checks on this build::

    RESET X PASS (443 core cycles checked, 48 cells sent and received)
    SCAN SHIFT PASS (16 chains, 8925 flops, longest 573)
    SELECTOR LOOP FAIL (78.4 ps against a reserve of 150 ps)
    CLOCK REPORT FAIL (1 misses)
        Miss: reg_clk mean 363.6 ps against core_clk mean 333.7 ps at ss
    SLVT share 5.7% (61,026 cells without fillers and taps)
    check_floorplan: 21 passed, 0 failed

The clock report at SS with extracted parasitics::

    corner   clock      sinks             count       min       max      mean      skew
    ss       core_clk   macros               12     320.1     375.4     345.9      55.3
    ss       core_clk   port_registers     1100     299.2     365.5     312.7      66.2
    ss       core_clk   registers          8584     267.8     390.1     333.7     122.3
    ss       reg_clk    registers           341     357.7     367.5     363.6       9.8

Every miss stands in signoff/pending with its figure.

4 Stopped stages
================

Hold repair on global-route parasitics with a 20 ps margin found 3,888
endpoints short of hold and had not finished after 30 minutes::

    [INFO RSZ-0046] Found 3888 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -34.204 | -2476.012 | cell_store.g_overflow_slice[1].cells.macro/wd_in[197]

The clock wires of the global route move hold by about 40 ps from the
placement estimate. Moving the margin to the repair after the tree, which
is quick on placement estimates, took 14,141 buffers at 35 ps and left
setup at -14.9 ps::

    final |      18 |   14141 |            0 |    +3.1% | -25.679 | -556.778 | write_port.g_slice[1].a2_bits[249]_reg/SI
    worst slack max -14.9

Both margins went back to 10 ps, which the first routed run had nearly
met with 8 ps at global route.

5 Not checked
=============

The drop of VDD was not judged in the whole run, because one supply
source of the committed file lay off the moved strap; it was judged in a
run of its own with the sources written from this floorplan (section 3).
No hold ECO was made on the routed database. The selector loop and
clock figures come from the project's own reports on the sign-off run's
extracted parasitics.
