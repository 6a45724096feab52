.. ===========================================================================
.. cts_01.rst -- clock trees and the macro clock pins
.. ===========================================================================

=============================================
Run record: clock trees and macro clock pins
=============================================

1 Run
=====

``flow/cts.tcl`` on the placed database of commit ce7dc00 (CLASSES = 6,
56,107 cells with taps), in three versions of the macro clock step, and
``flow/cts_repair.tcl`` on the last. Latencies are at SS from placement
estimates with the M5 wire values, from ``scripts/clock_report.tcl`` and
the stage's own lines. Every figure here is an estimate.

2 Tree
======

The tree builder found the register tree and the ten clock-gate branches
of the byte lanes::

    [INFO CTS-0011]  Clock net "core_clk_regs" for registers has 6024 sinks.
    [INFO CTS-0010]  Clock net "write_port.g_slice\[1\].input_clk" has 256 sinks.
    [INFO CTS-0010]  Clock net "reg_clk" has 341 sinks.

With ``-balance_levels`` the gated branches came out between 317.8 and
344.3 ps against 327.7 ps for the ungated flops, and four of the ten
gates took one balance buffer each.

3 Macro clock pins
==================

The macro clock pins were taken off ``core_clk`` before the tree, as
planned, and hung on the register tree afterwards. Three ways of hanging
them were tried, and the following table gives the macro latency each
gave against the flops.

=======================================  ==================  =======================
Version                                  Macro pins (SS)     Flop mean (SS)
=======================================  ==================  =======================
On the nearest ungated leaf net           up to 455 ps        326 ps
Own buffer on the net above that leaf     397 to 455 ps       329 ps
Own buffer, repeater, level chosen        344 to 404 ps       363 ps
=======================================  ==================  =======================

The nearest ungated leaf lies 27 to 136 um from a macro clock pin, since
the registers beside the macros are the byte lanes' gated port registers.
The long wire to the macro was the cause of the delay in the first two
versions. The timing report of one pin showed 238 ps in a single buffer
fed from the root over about 150 um::

     7   69.6   29.9   27.8  187.6 ^ clkbuf_regs_0_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1   32.7   75.5  238.4  425.9 ^ macro_clock_buffer_8/Y (BUFx8_ASAP7_75t_L)
               100.1   36.8  462.7 ^ cell_store.g_overflow_slice[0].cells.macro/clk (fakeram7_64x256)

The kept version gives each macro a BUFx8 beside its pins, so the pin
slew stays low, fed by a BUFx12f repeater at the nearest pin of a tree
net. It starts at the net above the nearest leaf and moves up one level
while the macro comes out more than 30 ps after the flops. The south row
hangs one or two levels up, and the north row and the link macros three.
Hooking the repeaters loads the upper tree nets, which raised the flop
mean from 327.7 to 362.8 ps, so the macros end 344 to 404 ps against
that mean, and four of them more than 30 ps late.

4 reg_clk
=========

The ``reg_clk`` tree came out at 121.3 ps against 362.8 ps. Ten BUFx4
buffers at its root brought it to 371.2 ps, 8.4 ps after ``core_clk``.

5 Repair with the tree
======================

After the constraints were read again with the tree built::

    Before repair
    worst slack max -75.6
    worst slack min -90.4
    tns max -453.8
    ...  final |  10 |  6340 |  0 |  +1.4% |  10.000 |  0.000 | cell_store.g_half[0].g_bank[0].g_slice[0].cells.macro/wd_in[235]
    After repair
    worst slack max 4.7
    worst slack min 6.5

The 6,340 hold buffers are mostly at the cell macros' data inputs, which
need 50 ps of hold, as the plan expected.

6 Not checked
=============

Clock-pin slew, port-register skew and latencies from extracted
parasitics are judged by the sign-off run on the routed database, not
here.
