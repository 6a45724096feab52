.. ===========================================================================
.. ci_01.rst -- time of the landing checks
.. ===========================================================================

======================================
Run record: time of the landing checks
======================================

1 Run
=====

The landing checks had taken 1,443 s against the 20 minutes aimed at.
Each part was timed on its own, and then ``.ci/run`` was run once from an
empty build folder with the changes below, with ``FLOW_THREADS=4`` and
other runs sharing the machine (load average 14 to 24).

2 Where the time goes
=====================

The flow is the long pole. The checks beside it end well before
placement does, and the checks of the placed design used to run one
after the other behind it. The part times are given in the following
table, from this run unless marked.

==============================================  ==========  =====================
Part                                            Time        Runs
==============================================  ==========  =====================
Synthesis                                       128 s       flow
Floorplan and supply sources                    120 s       flow
Placement, four threads                         975 s       flow
Function checks (lock to coverage, -j 4)        225 s       beside the flow
Model cases and trace compare                   439 s       beside the flow, alone
Four-state reset simulation                     2 s         beside the flow
Floorplan check                                 6 s         after the flow
Early sign-off                                  104 s       after the flow
Scan shift                                      165 s       after the flow
Bad inputs, cases in series                     220 s       alone
Bad inputs, slow cases in the background        168 s       after the flow
==============================================  ==========  =====================

The scan shift simulation (125 s in Icarus) dominates both the scan
shift run and the bad-input test, whose cut chain is simulated the same
way.

3 Changes
=========

The four checks of the placed design now start together. The bad-input
test writes its own netlist of the placed database for the cut chain,
so it no longer waits for the scan shift run, and it runs its scan,
reset and report cases in the background while the layout faults are
planted. Placement in CI takes 11 threads unless ``FLOW_THREADS`` is set,
because the function checks are done by the time it starts.

The figures are given in the following table.

==============================================  ==============  ==============
Figure                                          Before          After
==============================================  ==============  ==============
Checks of the placed design                     about 390 s     168 s
Whole run                                       1,443 s         1,424 s
Placement threads in that run                   8               4
==============================================  ==============  ==============

The run ended::

    ci: flow passed at 1256 s
    ci: early passed at 1360 s
    ci: scan_shift passed at 1421 s
    ci: bad_inputs passed at 1424 s
    ci: 8 passed, 0 failed in 1424 s

4 Not checked
=============

The run on eight threads before the change took 1,443 s, so its flow
took about 1,050 s, and the same flow with the new checks of the placed
design would take about 1,220 s, still above 1,200 s. Placement on 11
threads, which should close the rest, has not been timed, because these
runs were held to four threads. The next landing's CI run gives that
figure.
