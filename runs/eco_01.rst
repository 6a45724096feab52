.. ===========================================================================
.. eco_01.rst -- incast ECO on the changed base
.. ===========================================================================

=========================================
Run record: incast ECO, revision pbuf_eco
=========================================

1 Run
=====

The incast ECO was first built against the frozen RTL of f273669. There,
the detailed route of the edited database stopped in its third pass with
DRT-1231 on a net that the ECO had not touched. Its patches no longer
applied once the successor prefetch and the restructured selector loop
landed (41c38ee, cb05b5a), so they were made again against the RTL, model
and bench of cb05b5a with the same function. The function checks ran on
the patched sources, the base's own function checks on the unpatched
ones, and the patched RTL was synthesized by the base's synthesis script.
``flow/eco.tcl`` was run on four threads on copies of the base build of
record, first on its globally routed database (``5_1_grt.odb``, while the
base was still being routed) and then on its routed one
(``6_final.odb``).

2 Patches and function
======================

The selector hunk was written anew, because the overflow term is now
registered for both turns and chosen by the registered turn. The model
hunk moved with the new pick code, and the bench patch applied as it was.

The first function run on the new sources failed on one coverage point of
the incast sequence::

    ERROR cycle 33861: not reached: flag still set in the cycle after the count fell to 48

With the successor prefetch a queue can be picked every other cycle, so a
single burst port is picked in P and P+2, and the port rule keeps it out
of P+1 and P+3. The cycle after the count falls to 48 is P+3 for the pick
in P, so no overflow head was eligible in it. The sequence now sends its
burst from ports 0 and 2 and keeps half heads in ports 1 and 3. The
results on the final patches are given in the following table.

=====================================================  ==================================================
Check                                                  Result
=====================================================  ==================================================
``make eco-function`` (patched)                        lock, design, bench (12 runs), coverage (lines and
                                                       branches 100%), mutants (30 of 30 and 20 of 20) pass
Mutants of the new logic                               2 drawn (a ``heads`` bit stuck at 1, ``|heads``
                                                       stuck at 1), both caught
Incast coverage (patched ``overflow`` run)             28 crowded wins (1 at 49 cells), 6 half-head wins at
                                                       48 cells or fewer (1 at 48), 1 win after the count
                                                       fell to 48
``make eco-trace``                                     pass, 4,756 cycles of ``workload`` and 204,693 of
                                                       ``one_class``
``make eco-reset``                                     pass, 443 core cycles
Patched bench and model on the base RTL                fail in ``workload``, ``one_class``, ``overflow``
                                                       and ``protocol``
Base function checks (``--only lock,design,bench,``    5 passed, coverage 100%, mutants 30 of 30 and
``mutants,coverage``)                                  20 of 20
=====================================================  ==================================================

The patched RTL synthesized to 54,552 cells with 9,244 flops, against
54,492 and 9,243 for the base.

3 Selector loop
===============

The first patch for the new RTL formed each class's overflow term from
the four ``overflow_free`` copies, as the earlier one did. That put the
turn register's path through the class OR, the flag's AND and the mask in
front of eligibility. The ECO script's own loop figure did not show it,
since it times only paths between selector and queue table registers, but
on global route parasitics the block's worst path ran through the new
cells::

    573.8 v write_port.turn_copy_reg/QN (SDFHx1_ASAP7_75t_R)
    ...
    703.7 v eco_cell_6/Y (INVx13_ASAP7_75t_SL)
    734.3 v eco_cell_7/Y (OR2x6_ASAP7_75t_SL)
    788.1 ^ eco_cell_38/Y (OAI21x1_ASAP7_75t_SL)
    835.6 ^ eco_cell_75/Y (OA31x2_ASAP7_75t_SL)
    ...
    -35.0   slack (VIOLATED)

Every port's copy of ``overflow_free`` holds the same value, so the patch
now forms the class term from registers alone (port term, overflow head
ready, flag) and takes the queue's own ``overflow_free`` copy at the last
gate in front of eligibility. The cone mapping also gets the drive and
load of the synthesis, which took the INVx13 away, and ABC no longer may
use clock inverters (it had used a CKINVDCx10 on the flag's fan-out). The
figures on ``5_1_grt.odb`` at SS are given in the following table, with
global route parasitics read in a session of their own.

=================================  ============  ============  ============
Figure                             Base          First patch   Final patch
=================================  ============  ============  ============
Cells added                        --            100           59
Path from turn_copy to             +109.6 ps     -35.0 ps      +50.1 ps
``pointer[0]``
Worst setup slack of the block     +5.1 ps       -40.5 ps      +5.1 ps
Setup TNS                          0             -129.4 ps     0
Selector loop, placement estimate  +107.8 ps     +97.4 ps      +107.8 ps
Worst hold slack at FF             +9.5 ps       +9.5 ps       +9.5 ps
Hold slack at the new flop's D     --            +25.9 ps      +25.9 ps
=================================  ============  ============  ============

Sizing the first patch's cells with a setup margin of 60 ps on placement
estimates changed nothing on that path. The margin stays in the ECO
script.

4 Scan chain
============

The first edit on ``5_1_grt.odb`` broke chain 9::

    9  core_clk    593     347     none      35         0     none    228  FAIL  (chain passes through OA31x2_ASAP7_75t_SL eco_cell_52; order differs from the report)

Three ``ready_half`` registers reach their scan successor through strings
of hold buffers (``hold15695`` after ``ready_half[3]``), which the edit
had moved to the new logic with the functional loads. The ECO script now
follows buffers and inverters after each register to their ends, leaves
the strings that reach only scan inputs on the register, and moves the
other 24 loads. The check then passed::

    SCAN SHIFT PASS (16 chains, 9244 flops, longest 594)

The new register went into chain 8 after ``pair_selector.pointer[3]``,
which grew from 593 to 594 flops, as long as the longest chains of the
base.

5 Edit of the routed base
=========================

The edit of ``6_final.odb`` gave the same patch and placement as that of
``5_1_grt.odb``. Its figures and the checks run on it before detailed
routing are given in the following table, with ``0_base.odb`` (the base's
``6_final.odb``) as the [frozen] start.

===================================  ============================================
Figure                               Value
===================================  ============================================
Cells added                          59 (57 mapped gates, 1 buffer on a register
                                     output, the register)
Cells moved, removed or resized      0
Base nets rerouted (``frozen``)      68
Cells inside the ECO room            35, the rest beside the base cells they drive
Nets without wires after the edit    127
Selector loop, placement estimate    +107.8 ps before and after
Worst setup slack at SS, global      +10.5 ps before and after (turn_copy to
route parasitics                     ``pointer[0]`` +114.4 ps before, +60.9 ps
                                     after)
Worst hold slack at FF, same         +9.5 ps after
``frozen``, ``equiv``, ``rtl``,      pass (14 minutes on four threads)
``structure``, ``crossings``,
``size``, ``gatesim``
Scan shift check                     pass, longest chain 594
===================================  ============================================

6 Detailed route
================

``make build/eco/pbuf/6_final.odb`` ran ``flow/eco_route.tcl`` under the
route lock on four threads, starting at 36 GB available. A route that
stops with DRT-1231 is run again with the named pin's net unrouted as
well, up to three times. Pin access took 7.6 minutes over every
instance, and the first pass had reached 10% with no violations when the
kernel stopped the router at 27.0 GB, because other runs on the machine
had grown in the meantime::

    Completing 10% with 0 violations.
    elapsed time = 00:02:29, memory = 11785.48 (MB).
    Out of memory: Killed process 25584 (openroad.bin) total-vm:27537396kB, anon-rss:27023800kB, ...

The log held no DRT-1231, so no second attempt started. Less than 30 GB
was available afterwards, and the route was not started again.

7 Not checked
=============

No routed database of the ECO exists, so ``make eco-gds``,
``make eco-checks`` and ``signoff run signoff/pbuf_eco.toml`` on the
whole layout were not run. Slack on extracted parasitics, hold after
routing, DRC, LVS, antennas, drop and power of the ECO revision are not
known, and whether the retry clears DRT-1231 on this design is untried.
The slack figures of sections 3 and 5 rest on placement estimates and
global route parasitics. ``tests/bad_inputs.sh`` was not run as a whole.
Its ECO case was run alone and failed as it must::

    ECO CONE FAIL: register queue_table.ready_half[0]_reg for pair_selector.half_ready[0] is missing
