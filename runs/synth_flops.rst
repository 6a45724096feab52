.. ===========================================================================
.. synth_flops.rst -- flop polarity and the check against the RTL
.. ===========================================================================

===================================================
Run record: flop polarity and the check against RTL
===================================================

1 Run
=====

``signoff run signoff/pbuf.toml --only structure,size,crossings,equiv,rtl``
on a global-route database of commit 68d8fed (``-D build=`` pointing at a
scratch folder), then ``--only rtl,equiv`` on a synthesis of the same RTL
with the flop mapping changed. Both at CLASSES = 6.

2 Failure
=========

Synthesis fed every flop the inverted D, so that the flop's only output
QN carried the register's value and no inverter followed it. The check of
the netlist against the RTL failed, while equivalence of the final
netlist with the synthesized one passed::

    FAIL  rtl          3 of 6 items passed, 472 s
        fail registers: 7975 of 8505 registers' next states differ from the RTL:
             core_reset.pin_reset, counters.error_count[0][0], ...
    PASS  equiv        6 of 6 items passed, 36 s

``core_reset.pin_reset`` is a plain copy of its pin, so its next state
cannot differ unless the flop's stored value is compared with the
register. The check pairs each register with the flop's state, which the
mapping had inverted. The toggling phase bit failed too, because its
reset value was inverted with it.

3 Fix
=====

Each flop now takes D as it is and is followed by an inverter after QN,
which ABC folds into the logic where it can. The following table gives
the synthesis figures and the check before and after.

=========================  ==================  ==================
Figure                     Inverted D          Inverter after QN
=========================  ==================  ==================
Cells                      48,989              52,791
Cell area                  7,005.2 um2         7,106.9 um2
SLVT share                 10.0%               10.1%
``rtl``                    3 of 6              6 of 6
``equiv``                  6 of 6              6 of 6
=========================  ==================  ==================

The second ``rtl`` run took 445 s. The added cells are inverters where a
flop feeds another flop, a macro or a port directly, as on the 512-bit
data paths, so the cell count grows by 7.8% and the area by 1.5%.

4 Not checked here
==================

Timing of the new netlist is judged at placement and after routing, in
the run that follows.
