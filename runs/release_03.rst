.. ===========================================================================
.. release_03.rst -- third release build of both revisions
.. ===========================================================================

================================================================
Run record: third release build of both revisions and sign-off
================================================================

1 Run
=====

A fresh clone was made at commit b9fad71 with an empty build folder, and
``make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`` was started in it,
with each detailed route taking a lock (``ROUTE_LOCK``). It was started
twice:

- The first start, at 10:42, built synthesis, floorplan, placement, the
  clock tree, the repair with the tree, global route, detailed route, the
  routed repair, finish and GDS of the base, and the ECO's edit. The
  routed repair left 51 hold misses at FF, down to -10.2 ps (section 5),
  so sign-off would have failed, and the run was stopped at 14:07 in the
  ECO's detailed route.
- Commit 1793bd1 added clock buffer swaps to the routed repair. The clone
  was brought to it with ``git pull``, and the second start, at 14:09,
  redid the routed repair, finish and GDS of the base, and ran the ECO,
  the views of both revisions, both sign-off runs and the own checks to
  the end, at 17:39.

Stages are redone when the content of their inputs changes, so the
second start kept synthesis, placement, the tree and both routes of the
first. These stages' results follow from their inputs at a fixed thread
count (section 2 and release_02 section 1), so an uninterrupted run from
commit 1793bd1 is expected to give the same databases up to detailed
route; no such run was made.

The run differs from release_02 in four ways: synthesis names the
buffers that it adds on connections after the nets they drive (section
2), the clock tree gives every macro a clock path of its own (section 3),
the routed repair swaps clock buffers where no data-side swap is left
(section 5), and the ECO and view stages are redone when the content of
their inputs changes, as the base stages already were.

2 Synthesis repeatability
=========================

The netlists of release_02 and of later trial syntheses from the same
RTL and scripts differed from each other, though every run reported the
same cell count and area. The differences lay only in the names and the
order of the 594 BUFx2 cells that Yosys's ``insbuf`` puts on connections
between nets (most of them between the queue table's ``count_down`` and
``count_up`` bits). ``insbuf`` numbers the cells in the order of the
module's connection list, which changed from run to run, and the netlist
is written sorted by name, so the instances came in a different order,
and the placer, which reads them in that order, gave a different
placement. The placement of release_02 and release_01 was the same only
because their two netlists happened to agree.

Commit b9fad71 names each of these buffers after the net that it drives
(``autoname`` on the ``insbuf`` cells, flow/synth.tcl). Two syntheses
side by side in scratch folders and the synthesis of this run gave the
same netlist (MD5 1ef08b11b1e92e2a96f1870685992d61), with 54,492 cells as
before; two trial syntheses with the same change on another machine
before this run had given the same checksum. Five equal runs show the
netlist repeatable; they do not prove it. Placement, the tree and the
routes repeat at a fixed thread count from an equal netlist (release_02
section 1).

Because the names changed, this run's placement differs from that of
release_02, and figures that depend on placement (the selector loop, the
hold buffers) are not directly comparable with release_02's.

3 Clock tree: the macro clock paths
===================================

The clock report of release_02 put the clock pin of overflow slice 1
68.6 ps after its planned arrival at FF, against a window of 53.3 ps
(release_02 section 7). Two more attempts were judged at the tree on
release_02's placement, with the tree stage's own placement estimates,
before this run.

Its clock path at the tree's estimate in release_02 was, from the
register root to the pin, in ps at SS and FF:

===============================================  ========  ========
Part                                             SS        FF
===============================================  ========  ========
Register root net, wire to the repeater          60.5      59.3
Repeater and its 127 um link                     66.6      44.5
Macro clock buffer                               48.2      26.1
Wire from the buffer, 44 um away, to the pin     35.8      33.3
===============================================  ========  ========

The repeaters of all macros stood on far pins of the register root's
net, which so spanned 170 um with eleven pins. Its wire delay hardly
falls from SS to FF, while the registers' latency falls by about 40%, so
a macro whose path has much wire comes out later at FF than at SS
against targets taken from the registers.

Attempt 2 (commit 4f8a12c) changed only the two overflow macros, whose
buffers are legalized 44 um from their pins: their repeater stood at the
source net's driver, a second repeater halfway, and the climb was judged
on the mean of the SS and FF offsets. Overflow slice 1 came to +3.1 and
+30.4 ps at SS and FF (from +28.3 and +63.7 ps), but the four left cell
macros, whose repeaters stayed on the root net, came out 25 to 35 ps
later, up to +60.4 and +81.7 ps for the first of them, and six macro pins
missed. Moving the overflow repeater back to its old place made the
left repeaters 25 ps earlier again: removing one far pin changed the
Steiner tree that the estimate draws for the eleven-pin net, and so the
wire to every other pin. The attempt was reverted (commit 664e7eb).

Attempt 3 (commit 5df9c74, used in this run) gives every macro a clock
path of its own. The buffer beside the macro's clock pins is legalized
first, the repeater stands at the driver of its source net, a second
repeater (BUFx12f) halfway between them, and the path climbs the tree
while the mean of the SS and FF offsets is over 12 ps, never onto the
delay chain that the tree builder puts above the register root. On
release_02's placement every macro pin came inside the window at both
corners on the tree's estimate (-13.2 to +13.7 ps at SS, +2.6 to +38.0 ps
at FF, overflow slice 1 +10.4 and +35.5 ps), the register root's net
carried 1.4 fF of wire instead of 51.0 fF, and the register mean fell
from 374.5 to 354.5 ps at SS. Carried on to global route on three
threads, the repair with the tree placed 1,961 hold buffers against
3,005, global route 128 against 378, with setup +6.2 ps and hold
+10.0 ps against +5.3 and +9.0 ps. The committed script gave a tree
database byte for byte equal to that of the trial script (same MD5),
so the trial's figures are those of the script that this run uses.

4 Base revision
===============

The stage figures are given in the following table, with timing at SS for
setup and at FF for hold, from each stage's own parasitics.

==========================  ================================  ==========  ==========
Stage                       Figures                           Setup       Hold
==========================  ================================  ==========  ==========
Synthesis                   54,492 cells, SLVT 10.3%          --          --
Placement                   61,540 cells with taps, 54%       +41.8 ps    --
Repair with the tree        1,903 hold buffers                -2.0 ps     +8.7 ps
Global route                no overflow, 877,723 um, 142      +5.9 ps     +10.0 ps
                            hold buffers
Detailed route              767,491 um, 638,711 vias, 0       --          --
                            violations, 59 minutes
Repair on the routed block  2 threshold swaps and 21 clock    +29.9 ps    +2.3 ps
                            buffer swaps (extracted)
==========================  ================================  ==========  ==========

The tree stage put every macro clock pin inside the window on its own
estimate, from -10.1 to +14.4 ps at SS and from +7.1 to +44.7 ps at FF.
The two overflow macros, whose buffers stand 44.5 and 44.9 um from their
pins, took their clock from the register root (five levels up) and still
came out +23.8 and +23.5 ps at SS and +44.7 and +44.3 ps at FF; the path
cannot start earlier. The register mean was 358.7 ps at SS after the
tree, against 374.5 ps in release_02, and the repair with the tree placed
1,903 hold buffers against 3,005.

Detailed route converged in eight passes, with 17,662, 2,585, 1,408, 29,
7, 4, 4 and 0 violations, at a peak of 30.6 GB, in 59 minutes against 31
in release_02, most of them in the first two passes.

5 Hold repair on the routed block
=================================

The first start of this run (section 1) read 52 hold misses at FF on the
routed block from the stage's own extraction, down to -10.2 ps, where
global route had read +10.0 ps. The data-side swaps of the routed repair
took one of them, and the run was stopped in the ECO's detailed route.
The misses were of two kinds:

- 42 inputs of one cell macro, ``cell_store.g_half[0].g_bank[1].g_slice[0]``,
  down to -7.1 ps. Their data comes from the write port's hold registers
  through two gates. The macro's clock, on its path of its own with
  244 um of wire from the register root (repeater, 94 um, midway
  repeater, 145 um, buffer, 2.5 um, pin), arrived 22 to 25 ps after the
  launch register's at FF, with 72.6 ps in the last buffer, which drives
  25.3 fF. The tree's estimate had put the macro +25.6 ps late at FF. The
  midway repeater does not stand halfway, as the tree script means it to;
  why was not traced.
- 9 scan hops from the write port's gated hold registers
  (``write_port.g_slice[*].hold_bits``) to registers of the read port, the
  cell store and the free map, down to -10.2 ps, with no cell between the
  two flops or one regular-threshold buffer. The gated branch reaches its
  registers 35 to 54 ps before the capture registers at FF, while at SS
  it is 62 to 70 ps after the free registers (tree stage: 403.5 and
  411.1 ps against 341.6 ps); its clock gate drives its first buffer with
  a 63.5 ps slew at FF, and that delay changes more between the corners
  than the buffers' do.

Neither kind has a data-side cell to slow. The routed repair now swaps
clock buffers instead, which keep their footprint and pins, so no wire
moves (flow/hold_eco.tcl, commit 1793bd1): for each miss, the lowest
clock buffer of the capture branch that the launch branch does not share
takes its faster threshold twin, and the lowest of the launch branch its
slower twin. A round is kept only while the worst setup slack stays above
10 ps at SS and the misses fall. Run on this run's routed block::

    Hold: round 0 swapped 19 clock buffers, 3 misses left, setup 29.9 ps
    Hold: round 1 swapped 2 clock buffers, 0 misses left, setup 29.9 ps
    Routed, after the repair
    worst slack max 29.9
    worst slack min 2.3

The 21 swaps are the last buffer of the macro's clock path (to the
super-low threshold), five leaves of the register tree and one buffer
above them (to the super-low threshold), and thirteen leaves and one
buffer of the two gated hold branches (to the regular threshold).

6 ECO revision
==============

``flow/eco.tcl`` ran on the base's final database and found the room at
(136.67, 55.35) to (146.77, 60.75) um, 0.5 um from the selector's
registers. It added 59 cells, 34 of them inside the room, and moved none;
24 loads of 24 registers moved to new nets, and 127 nets lost their
wires. The new register ``pair_selector.overflow_crowded_reg`` went onto
``clknet_leaf_303_core_clk_regs`` and into the scan chain between
``pair_selector.pointer[2]`` and ``pair_selector.pointer[3]``. The
selector loop read 83.4 ps before and after the edit on the final
database with estimated wires, on the path
``queue_table.count[2][17]`` to ``queue_table.ready_overflow[17]``.

The detailed route's first attempt stopped in its third pass, after 357
and 166 violations, with DRT-1231 on a pin of an untouched net::

    [ERROR DRT-1231] Pin queue_table.single_last\[9\]_reg/SI does not have access point

as in both earlier release builds. The make rule ran it again with that
pin's net unrouted as well, and the second attempt
converged in six passes, with 357, 166, 154, 3, 1 and 0 violations, at a
peak of 31.3 GB. The attempts took about 40 and 35 minutes, against 19 and
25 in release_02; a CI run on three threads ran beside part of the first
and was stopped. The
routed ECO has 768,448 um of wire and 639,838 vias.

7 Sign-off
==========

Both runs took about 64 minutes side by side, from 16:16, against 35 in
release_02: a CI run on three threads and two report scripts ran beside
them, and the ``ir`` check of the base alone ended at 3,035 s. The limits
were compared with the lock in both, and the runs ended::

    SIGNOFF PASS pbuf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS pbuf_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The limiting lines of the base's run are::

    slack setup/func/SS 0.029868 ns (at least 0), regs.threshold[255]_reg/QN to free_overflow.free_count[5]_reg/D
    slack hold/func/FF 0.002325 ns (at least 0), read_port.g_slice[0].r3_bits[39]_reg/QN to queue_table.picked_count[14]_reg/SI
    slack setup/shift/SS 5.5622 ns (at least 0), wr_valid to write_port.g_slice[1].input_gate.gate/ENA
    clocks slew/func/TT 32.411 ps (at most 60), read_port.g_slice[1].r3_bits[20]_reg/CLK; 0 of 9243 pins over
    clocks port_skew/func/SS/core_clk 0.033485 ns (at most 0.053335)
    ir drop/VDD 2.0751 % (at most 3), 14.5 mV at link_store.g_half[0].links.macro
    ir drop/VSS 1.9831 % (at most 3), 13.9 mV at link_store.g_half[0].links.macro
    power total 178.2 mW on the run test=workload, mode func, corner TT

The ECO's worst setup and hold lie on the same endpoints, at +27.4 ps
and +0.8 ps. Its ``frozen`` check found the clock tree, pins, pin order
and outline unchanged, with 59 cells added and none moved, resized or
removed (209 nets rerouted), and ``goals`` read 59 cells changed against
300. The hold slack of the routed repair, +2.3 ps from the stage's own
extraction, equals sign-off's.

The figures of both revisions are given in the following table.

=================================  ==============  ==============
Figure                             ``pbuf``        ``pbuf_eco``
=================================  ==============  ==============
Setup slack, func, SS              +29.9 ps        +27.4 ps
Hold slack, FF                     +2.3 ps         +0.8 ps
Setup slack, shift, SS             +5.56 ns        +5.56 ns
Cells (sign-off's placed count)    59,506          59,565
Cell area                          7,992.5 um2     7,999.3 um2
Wire length                        767,491 um      768,449 um
Vias                               638,711         639,838
Power at TT                        178.2 mW        178.2 mW
One-class cells per cycle          0.8662          0.8609
=================================  ==============  ==============

The runs were recorded in runs/signoff.csv, with rows for both names.
``signoff run --release`` was not run, because one of the project's own
checks misses (section 8).

8 Own checks
============

The own checks of both revisions gave the following lines. Both sign-off
statuses were 0; ``make signoff`` ended with exit status 2, because one
of them failed (the base's selector loop).

==========================  ==========================================  ==========================================
Check                       ``pbuf``                                    ``pbuf_eco``
==========================  ==========================================  ==========================================
Four-state reset            RESET X PASS (443 core cycles)              RESET X PASS (443 core cycles)
Scan shift                  SCAN SHIFT PASS (16 chains, 9243 flops,     SCAN SHIFT PASS (16 chains, 9244 flops,
                            longest 594)                                longest 594)
Cells                       SLVT share 6.0%                             SLVT share 6.1%
Clock report                CLOCK REPORT PASS                           CLOCK REPORT PASS
Selector loop               FAIL, 102.4 ps against a reserve of 150 ps  PASS, 102.7 ps against 0 ps
Floorplan and scan          21 passed, 0 failed                         19 passed, 0 failed, room items left out
Views                       41 passed, 0 failed                         41 passed, 0 failed
==========================  ==========================================  ==========================================

The clock report of the base, on sign-off's parasitics::

    corner   clock      sinks             count       min       max      mean      skew
    ss       core_clk   macros               12     286.5     318.6     298.1      32.1
    ss       core_clk   registers          8902     289.7     379.8     323.2      90.1
    ss       reg_clk    registers           341     307.8     318.5     314.9      10.7
    ff       core_clk   macros               12     166.5     201.2     183.3      34.7
    ff       core_clk   registers          8902     169.2     231.8     191.8      62.7
    ff       reg_clk    registers           341     177.0     186.1     182.4       9.1
    CLOCK REPORT PASS

Against the planned arrival, the register mean less 25 ps, the macro
pins lie from -11.7 to +20.4 ps at SS and from -0.3 to +34.4 ps at FF,
inside the 53.3 ps window; in release_02 overflow slice 1 was 68.6 ps
late at FF. The macro skew fell from 59.2 and 67.2 ps to 32.1 and 34.7 ps.
The register skew also fell, from 104.8 to 90.1 ps at SS.

The selector loop's worst path is now the count to the ready flags::

    102.4 ps  queue_table.count[2][17]_reg/QN -> queue_table.ready_half[17]_reg/D

It read 105.4 ps at placement with ideal clocks, against 145.9 ps in
release_02, and 83.4 ps on the final database with estimated wires (the
ECO's report, section 6). The logic is the same as in release_02; only
the names of the synthesis buffers, and so the placement, differ
(section 2). The loop therefore lost its margin at placement in this
run, not in the later stages as in release_02.

9 Not checked
=============

The run was started twice in the same clone (section 1); no
uninterrupted ``make signoff`` of commit 1793bd1 or later was made. The
selector loop reserve stays open (signoff/pending). The ECO's detailed
route needed its second attempt after DRT-1231 in all three release
builds. The clock buffer swaps of the routed repair were judged by the
stage's own timing and then by sign-off's ``clocks``, ``slack``,
``drc`` and ``lvs`` checks, which passed; no other check of them was made.
Why the midway repeater of a macro's clock path stands 94 um from its
repeater and 145 um from its buffer (section 5), and why global route's
estimate read the 51 paths of section 5 20 ps better than the
extraction, were not traced. ``tests/bad_inputs.sh`` was not run in this
build; CI of commit b9fad71 (synthesis change) passed in a fresh clone
beside the run (8 passed, 0 failed, 2,125 s, placement on three
threads), and CI of commit 930e92a, which has the routed repair change,
passed too (8 passed, 0 failed, 2,495 s).
