# Efate-PBUF

Efate-PBUF (`pbuf`) is the shared cell buffer of one tile of a 12.8 Tb/s
switch. It stores 64-byte cells from the crossbar in two half-buffers of 512
cells, built from single-port SRAM macros that are written and read on
alternate cycles, and a 64-cell overflow store, keeps a linked list per
queue, and returns one cell per cycle to the egress pipeline of four 100GbE
ports. It is one flat level in ASAP7 at 937.5 MHz, with twelve SRAM macros.

![Placed pbuf](runs/place_01.png)

The design is **not signed off**. It is placed, not yet routed: the clock
trees, routing, GDS and the whole sign-off run are the next work.

## Targets and results

The figures below come from commit `c031e74`, as built and checked by
its CI run (the RTL and flow of the current commit are the same), and from the runs named in the last column. Timing after
placement uses estimated parasitics and ideal clocks, and is an estimate.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0667 ns, WNS >= 0 at sign-off | WNS +20.6 ps, TNS 0 (placed, estimate) | [place_01](runs/place_01.rst) |
| Selector loop reserve for the ECO | >= 150 ps setup slack | 33.1 ps (placed, estimate) | [place_01](runs/place_01.rst) |
| Hold at FF | >= 0 | not run (no clock tree yet) | |
| Throughput, sustained workload | >= 0.95 cells per cycle | 0.998 (lower of both crossbar delay parities) | bench `test=workload` |
| Read latency from the pick | <= 5 cycles | 4 | bench `test=latency` |
| One active class per port | recorded, no target | 0.837 cells per cycle | bench `test=one_class` |
| Cells | about 49,000 as placed | 48,989 synthesized, 53,804 placed (without 5,542 taps) | [synth_classes](runs/synth_classes.rst), [place_01](runs/place_01.rst) |
| SLVT share | <= 32% of cells | 9.6% placed | [place_01](runs/place_01.rst) |
| Outline and utilization | near 1.2:1, 53% at the start of placement | 1.211, 53.0% | `make check-floorplan` |
| Pins | all on the south edge, crossbar order | pass | `make check-floorplan` |
| Scan | 16 chains, one clock each | 15 on core_clk (572 to 573 flops), 1 on reg_clk (341) | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 set in the flow; not routed yet | `make check-floorplan` |
| Static IR drop | <= 3% per rail | not run | |
| Sign-off | SIGNOFF PASS at every level | not run whole; lock, design, bench and mutants pass, and `--early` on the placed database passes lock, placement, sdc, constrained and exceptions | `make ci` |

## What is closed and what is open

Closed: the specification (doc/spec.rst), the interface (doc/interface.rst),
the review table (doc/design_review.rst), two Murphi models of the queue and
link protocol (doc/model_checking.rst), a cycle-exact reference model with a
trace compare of the RTL over the sustained workload, the RTL, the
self-checking bench with twelve runs, its mutants, synthesis with scan flops,
the floorplan, pins, power grid and placement with stitched scan chains.

Open:

- The selector loop keeps 33.1 ps of setup slack after placement against
  the 150 ps that the ECO needs. An RTL change that raised it to 53.6 ps
  was reverted, because detailed placement then lost 133 ps on a
  macro-enable path ([place_02](runs/place_02.rst)); the flow needs a
  setup repair after detailed placement first.
- The outer byte lanes' registers sit away from their pins, 8 slew
  violations remain after detailed placement, and no global route has run.
- The bench does not compile under Icarus, which the four-state reset
  simulation will need.
- Clock trees, routing, GDS, hold repair, the whole `signoff run`, IR drop,
  the scan shift simulation and the four-state reset simulation.
- Coverage joins CI at RTL freeze (it passes now: 100% of lines and
  branches).

## Use

The tools must be installed: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, Verilator, Python 3, KLayout for the
layout picture, and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run` calls it). |
| `make bench` | `signoff run signoff/pbuf.toml --only lock,design,bench` |
| `make trace` | Trace compare of the RTL with the reference model |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make synth`, `make floorplan`, `make place` | Flow stages into build/pbuf/ |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | The whole sign-off run |

`build/` is a scratch folder and may be a link to a cache outside the
checkout. Each stage is redone when the content of its inputs changes.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking bench, macro and clock-gate models |
| model/ | reference model and Murphi models |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | synthesis, floorplan, pins, power grid, scan and placement scripts |
| signoff/ | sign-off configuration and locked limits |
| scripts/ | own checks and build utilities |
| tests/ | inputs written for the project's own checks |
| doc/ | specification, interface, review, model checking |
| runs/ | run table and records |
