.. ===========================================================================
.. index.rst -- table of flow runs
.. ===========================================================================

=====================
Efate-PBUF flow runs
=====================

The following table lists every flow run that decided something, failed
ones included. Slack is at SS in ps, with ideal clocks and estimated
parasitics until the clock tree and routing exist. A dash means that the
stage was not reached or the figure was not measured, and a blank cell
that the record does not give the figure. Area is the standard-cell area,
except after placement, where it is OpenROAD's design area, which includes
the 26,018 um2 of the macros. Cells are standard cells, with taps after
placement and without taps and fillers after routing.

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
     - Cells
   * - `synth_classes <synth_classes.rst>`_
     - 36b2ecd, ab7a423
     - synthesis
     - --
     - --
     - --
     - --
     - --
     - 7,005
     - 48,989
   * - `place_stall <place_stall.rst>`_
     - before c031e74
     - global placement, repair stalled
     - --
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
     - 33,977
     - 59,358
   * - `place_02 <place_02.rst>`_
     - f215c6d
     - detailed placement
     - -112.7
     - -123.9
     - --
     - --
     - --
     -
     - 58,952
   * - `synth_flops <synth_flops.rst>`_
     - 3b59eb9
     - synthesis, check against the RTL
     - --
     - --
     - --
     - --
     - --
     - 7,107
     - 52,791
   * - `cts_01 <cts_01.rst>`_
     - ce7dc00, 68d8fed
     - clock tree and repair
     - +4.7
     - 0
     - +6.5
     - --
     - --
     -
     -
   * - `route_01 <route_01.rst>`_
     - ce7dc00, 68d8fed
     - detailed route, fill, GDS, whole sign-off
     - +14.3
     - 0
     - -7.0
     - 0
     - 0
     - 7,841
     -
   * - `route_02 <route_02.rst>`_
     - 3b59eb9 to 68ccb3e
     - detailed route, fill, GDS, whole sign-off
     - +10.9
     - 0
     - -8.0
     - 0
     - 0
     - 7,924
     - 61,026
   * - `place_03 <place_03.rst>`_
     - 64daaf4
     - detailed placement, scratch global route
     - +40.2
     - 0
     - --
     - 0
     - --
     - 33,497
     - 59,959
   * - `hold_01 <hold_01.rst>`_
     - 64daaf4 on route_02
     - threshold swap on the routed block
     - +10.9
     - 0
     - -3.8
     - --
     - --
     - --
     - --
   * - `place_04 <place_04.rst>`_
     - f273669 with the restructured selector
     - detailed placement, two RTL versions
     - +27.2
     - 0
     - --
     - --
     - --
     - 33,501
     - 52,642 synthesized
   * - `place_05 <place_05.rst>`_
     - f273669 with the successor prefetch
     - detailed placement, two RTL versions
     - +25.5
     - 0
     - --
     - --
     - --
     - 33,773
     - 54,163 synthesized
   * - `eco_01 <eco_01.rst>`_
     - cb05b5a with the eco/ patches
     - ECO placed and globally routed on the routed base, detailed route stopped (out of memory)
     - +10.5 (global route)
     - 0
     - +9.5
     - --
     - --
     - --
     - 59 cells added
   * - `route_03 <route_03.rst>`_
     - 41c38ee to 70ae2ee
     - detailed route, routed repair, fill, GDS, whole sign-off (PASS)
     - +10.1
     - 0
     - +2.6
     - 0
     - 0
     - 8,041
     - 60,181
   * - `eco_02 <eco_02.rst>`_
     - 2c3186e
     - ECO edit of the final route_03 database, detailed route stopped in its second pass (328 violations after the first)
     - +22.6 (placement estimate)
     - 0
     - --
     - --
     - 328
     - --
     - 59 cells added
   * - `release_01 <release_01.rst>`_
     - 2c3186e to 565d076
     - both revisions to GDS, views, both sign-off runs (FAIL on one hold endpoint), own checks
     - +12.4 (pbuf), +12.2 (pbuf_eco)
     - 0
     - -0.4 (pbuf), -0.5 (pbuf_eco)
     - 0
     - 0
     - 8,040 (pbuf), 8,047 (pbuf_eco)
     - 60,252 (pbuf), 60,311 (pbuf_eco)
   * - `release_02 <release_02.rst>`_
     - d34dfd6 to a42c5f3
     - both revisions to GDS, views, both sign-off runs (PASS), own checks
     - +8.6 (pbuf), +8.0 (pbuf_eco)
     - 0
     - +1.8 (pbuf), +1.6 (pbuf_eco)
     - 0
     - 0
     - 8,115 (pbuf), 8,122 (pbuf_eco)
     - 61,280 (pbuf), 61,339 (pbuf_eco)
   * - `release_03 <release_03.rst>`_
     - b9fad71, 1793bd1
     - both revisions to GDS, views, both sign-off runs (PASS), own checks
     - +29.9 (pbuf), +27.4 (pbuf_eco)
     - 0
     - +2.3 (pbuf), +0.8 (pbuf_eco)
     - 0
     - 0
     - 7,992 (pbuf), 7,999 (pbuf_eco)
     - 59,506 (pbuf), 59,565 (pbuf_eco), sign-off's count
   * - `release_04 <release_04.rst>`_
     - 57f7b9a
     - both revisions to GDS, views, both sign-off runs (PASS), own checks, in one make signoff
     - +27.4 (pbuf), +24.3 (pbuf_eco)
     - 0
     - +0.04 (pbuf), +0.02 (pbuf_eco)
     - 0
     - 0
     - 7,992 (pbuf), 7,999 (pbuf_eco)
     - 59,504 (pbuf), 59,563 (pbuf_eco), sign-off's count
   * - `release_05 <release_05.rst>`_
     - 193b394
     - both revisions to GDS, views, both sign-off runs (PASS), own checks, in one make signoff; a second build equal through global route
     - +12.6 (pbuf), +12.7 (pbuf_eco)
     - 0
     - +4.39 (pbuf), +4.30 (pbuf_eco)
     - 0
     - 0
     - 8,051 (pbuf), 8,058 (pbuf_eco)
     - 54,389 (pbuf), 54,472 (pbuf_eco), synthesized
   * - `release_06 <release_06.rst>`_
     - 4d40c5d
     - both revisions to GDS, views, make signoff, then signoff run --release on both (PASS), own checks; figures equal release_05's
     - +12.6 (pbuf), +12.7 (pbuf_eco)
     - 0
     - +4.39 (pbuf), +4.30 (pbuf_eco)
     - 0
     - 0
     - 8,051 (pbuf), 8,058 (pbuf_eco)
     - 54,389 (pbuf), 54,472 (pbuf_eco), synthesized
   * - `release_07 <release_07.rst>`_
     - 792ca0d
     - both revisions to GDS, views, both sign-off runs (PASS, --record), own checks, in one make signoff; base hold +1.24 ps misses the 3 ps margin
     - +33.9 (pbuf), +33.8 (pbuf_eco)
     - 0
     - +1.24 (pbuf), +4.30 (pbuf_eco)
     - 0
     - 0
     - 8,008 (pbuf), 8,015 (pbuf_eco)
     - 54,389 (pbuf), 54,472 (pbuf_eco), synthesized
   * - `release_08 <release_08.rst>`_
     - 7204035 (builds A, B), 1773b61 (build C)
     - build C: both revisions to GDS, views, both sign-off runs (--record), own checks, in one make signoff, then signoff run --release on both; builds A and B equal through the routed repair
     - +37.9 (pbuf), +37.9 (pbuf_eco)
     - 0
     - +5.12 (pbuf), +4.82 (pbuf_eco)
     - 0
     - 0
     - 7,952 (pbuf), 7,959 (pbuf_eco)
     - 54,389 (pbuf), 54,472 (pbuf_eco), synthesized
   * - `release_09 <release_09.rst>`_
     - 3d4d236
     - both revisions to GDS, views, both sign-off runs (--record) with power and static drop at SS, own checks, in one make signoff, then signoff run --release on both; equal with release_08 through detailed route
     - +37.9 (pbuf), +37.9 (pbuf_eco)
     - 0
     - +5.12 (pbuf), +4.82 (pbuf_eco)
     - 0
     - 0
     - 7,952 (pbuf), 7,959 (pbuf_eco)
     - 54,389 (pbuf), 54,472 (pbuf_eco), synthesized
