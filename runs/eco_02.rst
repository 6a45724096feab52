.. ===========================================================================
.. eco_02.rst -- detailed route of the ECO on the routed base
.. ===========================================================================

=============================================
Run record: detailed route of the incast ECO
=============================================

1 Run
=====

``flow/eco.tcl`` and ``flow/eco_route.tcl`` were run at commit 2c3186e on
four threads, on copies of the route_03 build, with the patched netlist of
eco_01. The edit was made twice, first on a copy of the base's
``6_final.odb`` taken before the routed repair stage was changed, and then
on the final ``6_final.odb`` of route_03.

2 Cause of the earlier failures
===============================

On the first copy, the first pass of the detailed route jumped from no
violations to nearly a million at 30%, as it had in hold_01::

    Completing 20% with 0 violations.
    Completing 30% with 949095 violations.

That copy was written by a repair stage that had extracted parasitics in
the same session, and such a database streams to a GDS with M2 ends
missing (the reason for commit 180f667). Its wires no longer match the
routes that detailed route left. On the final ``6_final.odb``, which the
repair stage now writes from the unextracted database, the same edit and
route gave a normal first pass::

    Completing 30% with 78 violations.
    ...
    [INFO DRT-0199]   Number of violations = 328.

The hold_01 attempts also extracted in the session that inserted the
buffers, so the same cause is likely there. This was not tried again.

3 Edit
======

The edit of the final database gave the same figures as in eco_01, and
they are given in the following table.

===================================  ============================================
Figure                               Value
===================================  ============================================
ECO room                             (136.84, 55.62) to (146.93, 61.02) um
Cells added                          59, 35 of them inside the room
Loads moved to new nets              24, of 24 ``ready_half`` registers
Nets without wires after the edit    127
New register                         ``pair_selector.overflow_crowded_reg`` on
                                     ``clknet_leaf_298_core_clk_regs``, chain 8
                                     after ``pointer[3]``
Selector loop, placement estimate    +107.8 ps before and after
Worst setup slack, same              +22.6 ps before and after
===================================  ============================================

4 Detailed route
================

Pin access took 6.3 minutes. With the base's wires in place, the router
still visits every worker of the block in each of its first passes, so a
pass took about 28 minutes on four threads at a peak of 27.9 GB. The
figures are given in the following table.

======  ==========  ===================  =============
Pass    Time        Violations at end    Peak memory
======  ==========  ===================  =============
0       28.7 min    328                  27.9 GB
1       stopped     214 at 60%           27.3 GB
======  ==========  ===================  =============

The route was stopped in its second pass, so that the base of the release
build could take the machine's memory for its own detailed route, and the
ECO route of that build runs on twelve threads.

5 Not checked
=============

No routed database came from this run, so it gives no GDS, sign-off or
own check of the ECO revision. Whether the violations reach zero is shown
only by the release build.
