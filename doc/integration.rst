.. ===========================================================================
.. integration.rst -- chip integration notes for the pbuf hard block
.. ===========================================================================

=====================================
Efate-PBUF integration notes
=====================================

1 Block
=======

``pbuf`` is one flat hard block in ASAP7, placed once in each of the 32
switch tiles. It is delivered in two revisions, ``pbuf`` and ``pbuf_eco``,
which share the outline, the pins, the macros and the clock tree (section
9). Every signal pin lies on the south edge, which abuts the crossbar
channel. The north, east and west edges face sibling tiles and carry no
pins. The block's main physical figures are given in the following table.

=========================  ==========================================
Item                       Value
=========================  ==========================================
Die                        277.29 x 233.28 um
Core                       272.97 x 228.96 um, 2.16 um inside the die
Signal pins                1,190, on M3, south edge only
Supply pins                ``VDD`` and ``VSS`` straps on M7
Layers used by the block   M1 to M7
Layers left to the chip    M8 and M9
Clocks                     ``core_clk`` 937.5 MHz, ``reg_clk`` 468.75 MHz
Macros                     10 SRAM and 2 register-file macros
=========================  ==========================================

Figures in sections 2 to 4 and 6 are read from the views that ``make views``
wrote in run release_09, the build of record of release 1.0, and the
sign-off figures of sections 4 and 7 come from the same run.

2 Pins
======

The signal pins are 0.018 um wide and 0.108 um deep on M3, and they touch
the die's south edge. Their centres are spaced by 0.216 um (six M3 tracks)
from x = 10.233 um to x = 267.057 um. They follow the crossbar's order from
west to east, as *Efate-PBUF interface*, section 2, specifies, for the
block placed in orientation R0. A mirrored placement reverses the order,
so the block is never mirrored about its vertical axis. Every signal port
meets a single buffer at its pin, so a neighbour sees one known load or
driver.

The edge is divided into three groups, given in the following table.

======================  =====  ===========  ===========  ================================
Group                   Pins   First x, um  Last x, um   Order within the group
======================  =====  ===========  ===========  ================================
Byte lanes 0 to 31      512    10.233       120.609      ``wr_data[8i+7:8i]``, then
                                                         ``rd_data[8i+7:8i]``, per lane
Control group           166    120.825      156.465      table below
Byte lanes 32 to 63     512    156.681      267.057      as lanes 0 to 31
======================  =====  ===========  ===========  ================================

Within the control group the ports follow each other as listed in the
next table, down the left column and then down the right. Bus bits ascend
from west to east, and the x position is that of the lowest bit.

====================  =====  ========  ====================  =====  ========
Port                  Width  x, um     Port                  Width  x, um
====================  =====  ========  ====================  =====  ========
``wr_valid``          1      120.825   ``s_axil_awready``    1      126.873
``wr_port``           2      121.041   ``s_axil_awaddr``     12     127.089
``wr_class``          4      121.473   ``s_axil_wvalid``     1      129.681
``wr_sop``            1      122.337   ``s_axil_wready``     1      129.897
``wr_eop``            1      122.553   ``s_axil_wdata``      32     130.113
``wr_credit``         1      122.769   ``s_axil_wstrb``      4      137.025
``rd_valid``          1      122.985   ``s_axil_bvalid``     1      137.889
``rd_port``           2      123.201   ``s_axil_bready``     1      138.105
``rd_class``          4      123.633   ``s_axil_bresp``      2      138.321
``rd_sop``            1      124.497   ``s_axil_arvalid``    1      138.753
``rd_eop``            1      124.713   ``s_axil_arready``    1      138.969
``eg_credit``         4      124.929   ``s_axil_araddr``     12     139.185
``core_clk``          1      125.793   ``s_axil_rvalid``     1      141.777
``reg_clk``           1      126.009   ``s_axil_rready``     1      141.993
``core_rst_n``        1      126.225   ``s_axil_rdata``      32     142.209
``reg_rst_n``         1      126.441   ``s_axil_rresp``      2      149.121
``s_axil_awvalid``    1      126.657   ``scan_en``           1      149.553
                                       ``scan_in``           16     149.769
                                       ``scan_out``          16     153.225
====================  =====  ========  ====================  =====  ========

3 Abutment
==========

The south edge abuts the crossbar channel, and the chip reaches the pins
from the south on M3. The other three edges abut sibling tiles directly.
The block's rows, straps and cells stay inside the core, 2.16 um from
every die edge, so two abutted tiles keep 4.32 um between their rows. The
abstract view obstructs M1 to M7 from x = 2.16 um to 275.13 um and from
the south edge to y = 231.52 um. M8 and M9 are free over the whole block.

Supplies enter through the M7 straps, which are the block's supply pins.
The straps are 0.544 um wide and run north to south over the core. Their
centres are given in the following table, together with the chip's M8
straps that the static drop of section 7 assumes.

=======  ==================================  =======================================
Net      Block M7 straps (x of centre)       Chip M8 straps (y of centre)
=======  ==================================  =======================================
VDD      5.184 + 10.8 k um, k = 0 to 24      7.56 + 21.6 k um, k = 0 to 10
VSS      4.16 + 10.8 k um, k = 0 to 25       18.36 + 21.6 k um, k = 0 to 9
=======  ==================================  =======================================

The chip's M8 straps must run east to west over the block at these
positions and connect to every M7 strap they cross. The drop figures hold
only for that arrangement.

4 Clocks
========

Both clock pins sit in the middle of the south edge, ``reg_clk`` 0.216 um
east of ``core_clk``. ``reg_clk`` must be the half-rate clock from the
same source as ``core_clk``, with its rising edges coinciding with every
other rising edge of ``core_clk`` at the pins. The two are timed as
related clocks, and no synchronizer stands between them.

The skew between the two clock pins must stay within 20 ps in either
direction at every corner, as *Efate-PBUF interface*, section 3, requires.
The block balances its two trees from the pins and cannot correct skew
that arrives at them. Its constraints add the 20 ps to the uncertainty of
every path between the two clocks.

The insertion delays from each clock pin to the block's sinks are given
in the following table, in ps, from the clock report of run release_09
(``scripts/clock_report.tcl``) on sign-off's extracted parasitics. They
are the shortest and longest clock paths to registers and macros.

=========  ===================  ===================
Corner     ``core_clk``         ``reg_clk``
=========  ===================  ===================
SS         276.1 to 357.6       310.0 to 322.3
FF         166.2 to 218.9       177.7 to 187.3
=========  ===================  ===================

At SS the mean ``core_clk`` register latency is 318.5 ps, the macros'
295.0 ps and the ``reg_clk`` registers' 316.9 ps. The macros are planned
25 ps ahead of the registers (*Efate-PBUF specification*, section 8).
The earliest ``core_clk`` registers are hold registers of write port
slice 1 (283.5 ps at SS), and the latest free registers on one leaf
(357.6 ps); the 74.1 ps between them are the block's own skew.
The routed repair swaps some clock buffers to another threshold of the
same footprint where a hold path has no data cell left to slow
(run release_08, section 4); the figures include those swaps.

5 Resets
========

Both resets are active low and synchronous to their own clocks. Each is
registered at its pin and fanned out inside the block, so the internal
reset follows the pin by a fixed latency. The requirements on the two
reset pins are given in the following table.

===============  ==========  ===========================  ========================
Reset            Clock       Minimum low time             Internal reset latency
===============  ==========  ===========================  ========================
``core_rst_n``   core_clk    3 ``core_clk`` cycles        2 ``core_clk`` cycles
``reg_rst_n``    reg_clk     3 ``reg_clk`` cycles         2 ``reg_clk`` cycles
===============  ==========  ===========================  ========================

The crossbar's credit count for the tile and the egress pipeline must
share ``core_rst_n``, and the AXI4-Lite master must share ``reg_rst_n``.
A neighbour on a shared reset must treat every cycle in which the pin is
low as a reset cycle, in which it ignores the block's outputs and starts
no transfer. With the pin low in cycles R to R+W-1, ``wr_credit``,
``rd_valid`` and the AXI4-Lite ready and valid outputs may still be high
in R+1 and R+2, and they are low from R+3 until after the internal reset
ends. A pulse shorter than three cycles is not allowed, because the
crossbar would then count a credit returned in R+1 or R+2 that the block's
reset clears from the credits it owes.

Each reset may be asserted alone, in traffic, and its outcome is given in
*Efate-PBUF interface*, section 7. At power-up both resets must be
applied. Because each reset alone has a defined outcome, they may be
released in either order. After ``core_rst_n`` is released, the block
returns one write credit per cycle until 576 are outstanding, and
``rd_data`` is unknown until the first cell leaves.

6 Port timing
=============

6.1 Budgets
-----------

The block is closed against the port budgets in the following table, which
constraints/func.sdc and constraints/shift.sdc set. Input delays are the
time after the clock edge at which the neighbour's data arrives, output
delays the time that the neighbour needs before the next edge. Both count
from the mean clock arrival at the block's registers. Every minimum delay
is 0.

========================================  ==========  ================  ===============
Ports                                     Clock       func (ps)         shift (ps)
========================================  ==========  ================  ===============
``wr_*`` inputs, ``core_rst_n``           core_clk    420 input         4,000 input
``eg_credit``                             core_clk    530 input         4,000 input
``rd_*`` outputs, ``wr_credit``           core_clk    450 output        4,000 output
``s_axil_*`` inputs, ``reg_rst_n``        reg_clk     960 input         4,000 input
``s_axil_*`` outputs                      reg_clk     960 output        4,000 output
``scan_en``, ``scan_in``                  core_clk    420 input         4,000 input
``scan_out``                              core_clk    450 output        4,000 output
========================================  ==========  ================  ===============

The periods are 1,066.7 ps for ``core_clk`` and 2,133.4 ps for ``reg_clk``
in ``func``, and 10,000 ps for both in ``shift``. The uncertainty is 32 ps
for setup and 8 ps for hold, plus the 20 ps of pin skew between the two
clocks. The constraints drive each input with a BUFx4 and load each output
with 4 fF.

6.2 Timing models
-----------------

The timing models give the block's requirements at its pins, measured from
the clock edge at the clock pin, so the block's own insertion delay is
included. The worst values per interface are given in the following table,
in ps, with output delays at a 4 fF load, as ``scripts/view_figures.py``
reads them from the models of ``pbuf``. Those of ``pbuf_eco`` differ by
0.4 ps at most (``reg_rst_n`` setup, -107.0 ps at SS). Hold times at the inputs are
positive because the clock reaches the port registers through the block's
tree.

===========================  ===============  ========  ========  ========
Ports                        Figure           SS        TT        FF
===========================  ===============  ========  ========  ========
``wr_*`` inputs              setup            71.8      26.7      6.9
                             hold             174.5     142.0     125.1
``eg_credit``                setup            -83.4     -81.6     -79.0
                             hold             206.5     166.3     140.8
``core_rst_n``               setup            -88.9     -94.0     -91.4
                             hold             189.3     154.0     134.0
``s_axil_*`` inputs          setup            15.0      -16.4     -30.4
                             hold             220.3     168.2     136.2
``reg_rst_n``                setup            -106.6    -98.6     -87.8
                             hold             196.0     152.5     124.6
``rd_*`` outputs             clock to output  542.2     385.8     296.9
``wr_credit``                clock to output  574.3     404.5     309.3
``s_axil_*`` outputs         clock to output  540.4     379.2     286.7
===========================  ===============  ========  ========  ========

The models describe the ``func`` mode. Scan ports are timed at the chip
from the ``shift`` constraints.

7 Power
=======

Power and static drop are judged at SS, 0.63 V, 100 C, where every
target holds. Power at the sustained workload, with the bench's activity
on the routed block, is given in the following table from the sign-off
``power`` check of run release_09 (``pbuf``; ``pbuf_eco`` 172.6 mW). The
macros have typical views only, and their figures are estimates:
sign-off adds the specification's 112 mW (12 mW per 256x256, 5 mW per
64x256 and 3 mW per 128x64 macro) to what their Liberty views give, at
every corner.

=================================  ==========
Part                               Power
=================================  ==========
Macros (estimate)                  149.8 mW
Sequential cells                   8.6 mW
Combinational cells                9.0 mW
Clock network                      5.2 mW
Total                              172.6 mW
=================================  ==========

The static drop limit is 3% of 0.63 V, 18.9 mV, per rail from the bump
to the cell, and it holds for the sum of the chip's drop and the block's.
The block's own drop, from the crossings of section 3 to its cells, is
given in the following table from the sign-off ``ir`` check of run
release_09 at SS, the same in both revisions to 0.1 mV, with its worst
point at ``link_store.g_half[0].links.macro`` on both rails. What
remains of the 18.9 mV is the limit for the chip's grid from the bumps to
those crossings.

=======  ==================  ==================  ==========================
Rail     Block drop          Block drop          Left to the chip's grid
         (mV)                (% of 0.63 V)       (mV, % of 0.63 V)
=======  ==================  ==================  ==========================
VDD      16.1                2.56%               2.8 mV, 0.44%
VSS      15.4                2.45%               3.5 mV, 0.55%
=======  ==================  ==================  ==========================

8 Views
=======

``make views`` writes the hand-off views of both revisions, those of
``pbuf`` into build/pbuf/views and those of ``pbuf_eco`` into
build/eco/pbuf/views, where every file name begins with ``pbuf_eco``. Each
view and the way it is made are given in the following table, with the
file names of ``pbuf``. The views are built, not kept
in the repository.

==========================  =====================================================
View                        How it is made
==========================  =====================================================
``pbuf.gds``                The flow's stream of the routed database, merged with
                            the kit's cell GDS by KLayout. The macro cells are
                            empty, because the kit has abstracts only for them.
``pbuf.lef``                ``write_abstract_lef -bloat_occupied_layers`` on the
                            final database (flow/views_abstract.tcl).
``pbuf.v``                  The final database's netlist, written by the flow.
                            It includes the fill and tap cells and has no
                            supply ports.
``pbuf_ss.spef``,           ``extract_parasitics`` with the kit's rules file and
``pbuf_tt.spef``,           the platform's via resistances. The kit has one set
``pbuf_ff.spef``            of rules, so the three files are identical.
``pbuf_ss.lib``,            ``write_timing_model`` in one OpenROAD session per
``pbuf_tt.lib``,            corner, with only that corner's cell libraries,
``pbuf_ff.lib``             the extracted parasitics, propagated clocks and the
                            ``func`` constraints without ``set_driving_cell``
                            (flow/views_timing.tcl).
``pbuf_func.sdc``,          ``write_sdc`` after each mode's constraints are read
``pbuf_shift.sdc``          on the final database with extracted parasitics
                            (flow/views_sdc.tcl).
==========================  =====================================================

Note the following about the views.

- Each timing model is written in a session of its own, because with
  several corners loaded the fast model takes the slow corner's clock to
  output, which hides hold misses at the chip.
- The driving cell is left out of the models' constraints, because
  ``write_timing_model`` counts the clock port's driver into every arc and
  would make hold at the chip look better than it is.
- The macros have a typical Liberty view only, which serves every corner.
  Every figure that rests on a macro path is an estimate.
- The models list ``VDD`` and ``VSS`` as plain input pins without timing.
- In the written constraints, every port delay refers to the register
  clock pin nearest the mean clock arrival (``-reference_pin``), so the
  budgets of section 6.1 keep their meaning on the chip.
- For the build of record, the extracted parasitics of each revision
  were identical to those of its sign-off run apart from the date line.

``make check-views`` (scripts/check_views.py) reads every view back and
compares it with the final database. It checks that every view is present
and readable, that the pins, their directions, shapes and labels agree
with the layout, that the pins run west to east in the crossbar's order
in the layout, the abstract and the GDS, that each model's nominal voltage
and temperature are those of its corner's cell libraries and that its
clock to output falls from SS to TT to FF, and that each mode's constraints
name only objects of the layout, define both clocks, give every port a
delay and hold ``scan_en`` at the mode's value. On the views of the build
of record all 41 checks pass for each revision. ``make views`` runs the
check after writing the views, and ``make signoff`` builds the views.

9 Revisions
===========

The base revision ``pbuf`` is built from the RTL, the constraints and the
flow scripts. The ECO revision ``pbuf_eco`` adds a flop that is set while
the overflow store holds more than 48 cells, and while it is set an
overflow head wins the read slot over heads of the same class in either
half. The ECO is applied to the base revision's routed database with the
macros, the clock tree, the pins and the outline frozen, and with at most
300 cells added or moved. The abstract, the pin order, the abutment and
the clock pins are therefore the same in both revisions, and the chip can
take either without a change to its floorplan. The netlist, GDS,
parasitics, timing models and written constraints differ. The files and
targets of each revision are given in the following table.

============  ======================================  =================================  ============================
Revision      Sources                                 Make targets                       Sign-off configuration
============  ======================================  =================================  ============================
``pbuf``      rtl/, constraints/, flow/               ``make gds``                       signoff/pbuf.toml
``pbuf_eco``  the routed ``pbuf`` database, eco/      ``make eco-synth``, ``make eco``,  signoff/pbuf_eco.toml
              patches, flow/eco.tcl                   ``make eco-gds``
============  ======================================  =================================  ============================

``make views`` writes the views of both revisions, those of ``pbuf`` into
build/pbuf/views and those of ``pbuf_eco`` into build/eco/pbuf/views, with
file names that begin with the revision's name. The cell inside every view
is ``pbuf`` in both revisions. ``make signoff`` builds both revisions and
their views, and runs the sign-off command and the own checks on each.

10 Open items
=============

In its build of record, run release_09, the sign-off command
passes both revisions with the release bars (``signoff run --release``:
SIGNOFF PASS), every own check passes in both, and the views of both
revisions were built and read back. The following items stay open.

- The hold slack at FF is +5.12 ps in ``pbuf`` and +4.82 ps in
  ``pbuf_eco``. The chip's timing reads the block with the chip's
  parasitics and clock around it, and hold can come out a few ps worse
  there than for the block alone; the chip's timing has to confirm it
  with the views of section 8 or flat.
- The block's static drop at SS leaves the chip's grid 2.8 mV (0.44% of
  0.63 V) on VDD and 3.5 mV on VSS from the bumps to the block's M7
  straps (section 7). Both rails are worst at the first link-store macro
  (``link_store.g_half[0].links.macro``). If the chip's grid cannot keep
  to that, the block's straps near that macro have to be made denser; the
  block's grid has not been tried that way.
- A first cell dropped for lack of space leaves its packet open, so the
  rest of the packet leaves without its first cell. This happens only
  when the crossbar sends without a credit.
