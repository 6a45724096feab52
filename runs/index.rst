.. ===========================================================================
.. index.rst -- table of flow runs
.. ===========================================================================

=====================
Efate-PBUF flow runs
=====================

The following table lists every flow run that decided something, failed
ones included. Slack is at SS in ps, with ideal clocks and estimated
parasitics until the clock tree and routing exist. A dash means that the
stage was not reached or the figure was not measured.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - `synth_classes <synth_classes.rst>`_
     - 36b2ecd, ab7a423
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,005 cells
   * - `place_stall <place_stall.rst>`_
     - before c031e74
     - global placement, repair stalled
     - --
     - --
     - --
     - --
     - --
     - --
   * - `place_01 <place_01.rst>`_
     - c031e74
     - detailed placement
     - +20.6
     - 0
     - --
     - --
     - --
     - 33,977 design
   * - `place_02 <place_02.rst>`_
     - f215c6d
     - detailed placement
     - -112.7
     - -123.9
     - --
     - --
     - --
     - 33,955 design
   * - `synth_flops <synth_flops.rst>`_
     - 3b59eb9
     - synthesis, check against the RTL
     - --
     - --
     - --
     - --
     - --
     - 7,107 cells
   * - `cts_01 <cts_01.rst>`_
     - ce7dc00, 68d8fed
     - clock tree and repair
     - +4.7
     - 0
     - +6.5
     - --
     - --
     - 33,980 design
   * - `route_01 <route_01.rst>`_
     - ce7dc00, 68d8fed
     - detailed route, fill, GDS, whole sign-off
     - +14.3
     - 0
     - -7.0
     - 0
     - 0
     - 7,841 cells
   * - `route_02 <route_02.rst>`_
     - 3b59eb9 to 68ccb3e
     - detailed route, fill, GDS, whole sign-off
     - +10.9
     - 0
     - -8.0
     - 0
     - 0
     - 61,026 cells
