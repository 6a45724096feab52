# Efate-PBUF

Efate-PBUF (`pbuf`) is the shared cell buffer of one tile of a 12.8 Tb/s
switch. It stores 64-byte cells from the crossbar in two half-buffers of 512
cells, built from single-port SRAM macros that are written and read on
alternate cycles, and a 64-cell overflow store, keeps a linked list per
queue, and returns one cell per cycle to the egress pipeline of four 100GbE
ports. It is one flat level in ASAP7 at 937.5 MHz, with twelve SRAM macros.

![Routed pbuf](runs/route_02.png)

The design is **not signed off**. It is routed to a GDS, and the whole
sign-off run has been made in both modes; the misses stand in
signoff/pending and below.

## Targets and results

The figures below come from the full build of commit 68ccb3e in a
fresh clone and its whole sign-off run ([route_02](runs/route_02.rst)),
with the supply sources of commit 9472c7a for the drop. Later commits
change the temporary name of the GDS write, the supply sources, the cell
report's treatment of fillers, documents and records, none of which
moves the layout. The outline, now fixed, equals that of this build.
The placement of the port registers under their pins
([place_03](runs/place_03.rst)) moves the layout and has been taken
through placement only, so the routed figures below are from before it.
Slack is from
sign-off's extracted parasitics. Paths that touch a macro rest on the
macros' typical-only views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0667 ns, setup slack >= 0 | +10.9 ps in func, +5.53 ns in shift | [route_02](runs/route_02.rst), sign-off `slack` |
| Hold at FF | >= 0 | -8.0 ps at 6 of 20,772 endpoints | [route_02](runs/route_02.rst), pending |
| Selector loop reserve for the ECO | >= 150 ps setup slack at SS | 78.4 ps | [route_02](runs/route_02.rst), `scripts/loop_report.tcl`, pending |
| Throughput, sustained workload | >= 0.95 cells per cycle | 0.998 (lower of both crossbar delay parities) | bench `test=workload` |
| Read latency from the pick | <= 5 cycles | 4 | bench `test=latency` |
| One active class per port | >= 0.834 cells per cycle (400 Gb/s) | 0.847 (random arrival ports; one ordered pattern gives 0.831 in the model) | bench `test=one_class`, [design review](doc/design_review.rst) 18 |
| Cells | about 54,000 as placed (planned at 49,000, corrected at RTL freeze) | 52,791 synthesized, 54,174 placed without taps, 61,026 routed (without taps and fillers) | [synth_flops](runs/synth_flops.rst), [place_03](runs/place_03.rst), [route_02](runs/route_02.rst) |
| SLVT share | <= 32% of cells | 5.7% routed | `scripts/cell_report.py` on the routed netlist |
| Outline and utilization | near 1.2:1, 53% at the start of placement | 272.97 x 228.96 um core (1.192), 53.0% | `make check-floorplan` (21 of 21) |
| Pins | all on the south edge, crossbar order | pass | `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7, routed with 0 violations | sign-off `routing`, `make check-floorplan` |
| Scan | 16 chains, one clock each, full scan | 15 on core_clk (572 to 573), 1 on reg_clk (341); shift simulation passes on the routed netlist | `scripts/scan_shift.py` |
| Clock trees | macros and flops at one insertion delay, reg_clk balanced | core_clk flops 333.7 ps mean, macros 345.9 ps mean, reg_clk 363.6 ps at SS | `scripts/clock_report.tcl`, pending |
| Clock pin slew | <= 60 ps at TT (sign-off) | 91.0 ps at 2 of 8,925 pins | sign-off `clocks`, pending |
| Static IR drop | <= 3% per rail | VDD 2.08%, VSS 1.99% (`ir` passes 2 of 2 with sources written from the build's floorplan) | sign-off `ir` |
| Power | recorded | 178.0 mW, of which 112 mW are the macro estimates | sign-off `power`, sustained workload |
| DRC, LVS | clean | pass, pass | sign-off `drc`, `lvs` |
| Four-state reset | no control output unknown after reset | pass, 443 cycles | `scripts/reset_sim.sh` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: 25 checks pass, `slack` (hold) and `clocks` (slew) fail, and `ir` stopped on a stale source (judged again alone) | [route_02](runs/route_02.rst) |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst), the
  review table with both reviews (doc/design_review.rst, findings 1 to 20),
  two Murphi models (doc/model_checking.rst), the cycle-exact reference
  model with its trace compare, the RTL and the self-checking bench with
  twelve runs. Coverage (100% of lines and branches) and mutants (30/30
  and 20/20) meet their bars and run in CI.
- Synthesis with scan flops, floorplan, pins, power grid, placement with
  16 stitched scan chains, clock trees with the macro clock pins hung on
  the register tree and reg_clk balanced to core_clk, timing repair with
  the trees, global and detailed route, fill and GDS, all from
  `make gds`.
- The whole `signoff run` in both modes (`func`, `shift`) at SS, TT and
  FF on a routed database ([route_01](runs/route_01.rst)): routing, DRC,
  LVS, grid, IR drop, power, placement, macros, gate simulation,
  equivalence, crossings, constraints and exceptions pass.
- Own checks: the four-state reset simulation in Icarus, the scan shift
  simulation through all 16 chains, the clock report (insertion delay and
  skew of registers, macro clock pins and port registers), the selector
  loop report, the cell and SLVT report and the floorplan and scan check.
  Each is seen to fail on a planted fault in `tests/bad_inputs.sh`.

Open:

- Hold at FF misses by up to 8.0 ps at six inputs of the overflow macros,
  in both modes. A hold ECO on the routed database is the next step.
- The selector loop has 78.4 ps of setup slack at SS against the 150 ps
  that the ECO needs. Timing-driven placement and the flop mapping raised
  it from 33 ps; the RTL restructuring of the overflow term
  ([place_02](runs/place_02.rst)) is the next attempt.
- Two clock pins of the read port's r3 registers have 91 ps of slew at TT
  against 60 ps, and the reg_clk tree comes out 29.9 ps after core_clk
  against the 15 ps of the clock plan, because its root buffers were
  counted on placement estimates.
- With one active class per port, some arrival orders give less than
  0.834 cells per cycle (0.831 in the model); a successor prefetch is
  not built.
- The first sign-off run of this build stopped its drop check on a
  supply source that the new outline had moved off its strap. The
  sources are now written into the build from its own floorplan, and
  the drop of this build passes with them.
- The picture shows the outer byte lanes' registers away from their
  pins. They are now placed under their pins
  ([place_03](runs/place_03.rst)), which has not yet been routed.
- A first cell dropped for lack of space leaves its packet open, so the
  rest of such a packet leaves without its first cell. This happens only
  when the crossbar sends without a credit, and is kept as the interface
  states.
- CI took 1,443 s on eight placement threads, over the 1,200 s aimed at.
  The checks of the placed design now run side by side (168 s against
  about 390 s) and placement takes 11 threads, which has not yet been
  timed. One run with placement on four threads took 1,424 s
  ([ci_01](runs/ci_01.rst)).


## RTL freeze

The RTL was frozen at commit `1bca2ff`. It has changed once since, in
commit `41c38ee`, and the RTL of every later commit is identical to that
one. The change has two parts, made together because both touch the
selector and the queue table:

- A successor prefetch. Each queue keeps its head's successor in the
  queue table, so that a picked queue can be picked again in P+2 instead
  of P+3. The reason is finding 18 of the design review: with one active
  class per port, arrivals in port order gave 0.831 cells per cycle in
  the reference model, below the 0.834 that 400 Gb/s needs. The
  specification, the interface, the reference model and the Murphi model
  were changed first, and a reading of the changed documents by concrete
  cases gave findings 21 to 27, all settled in the documents and the model
  cases before the RTL was written.
- A restructured selector loop (runs [place_04](runs/place_04.rst) and
  [place_05](runs/place_05.rst)). The selector loop report of route_02
  gave 78.4 ps of setup slack against the 150 ps that the ECO needs. The
  pick is now registered and taken off the count one cycle later, the
  overflow term is prepared for both turns, and the macro enables get
  registered pick copies of their own.

The trace compare against the reference model passes over the workload
and one-class runs (4,744 and 204,769 cycles), and the bench passes 12 of
12 runs with 100% line and branch coverage and every mutant killed.
A further RTL change needs a reason from a report, a review or a failing
test, and is recorded here with it.

## Use

The tools must be installed: `signoff` (the project's sign-off command),
Yosys with read_slang, OpenROAD, KLayout, Verilator, Icarus Verilog,
Python 3, and rumur for `make model`. The ASAP7 platform is read from
`$FLOW_HOME/platforms/asap7`.

| Command | What it does |
|---|---|
| `make ci` | The test command of every landing (`.ci/run` calls it) |
| `make bench` | `signoff run signoff/pbuf.toml --only lock,design,bench` |
| `make trace` | Trace compare of the RTL with the reference model |
| `make model` | Both Murphi models (outside CI, about three minutes) |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `droute`, `hold`, `gds` | Flow stages into build/pbuf/ |
| `make sources` | Sign-off supply sources from the floorplan database, into build/pbuf/ |
| `make check-floorplan` | Floorplan and scan targets on the placed database |
| `make signoff` | Rebuilds the block to GDS, runs the whole `signoff run` and the own checks |
| `make own-checks` | Four-state reset simulation, scan shift, cell and SLVT report, clock report, floorplan check |

`build/` is a scratch folder and may be a link to a cache outside the
checkout. Each stage is redone when the content of its inputs changes.

The block is one flat level, so timing across a hierarchy does not apply:
the sign-off run times the whole layout.

## Layout

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | self-checking bench, four-state reset bench, scan shift bench, macro and clock-gate models |
| model/ | reference model and Murphi models |
| constraints/ | SDC by mode (`func`, `shift`) |
| flow/ | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing and GDS scripts |
| signoff/ | sign-off configuration, locked limits and pending misses |
| scripts/ | own checks and build utilities |
| tests/ | inputs written for the project's own checks |
| doc/ | specification, interface, review, model checking |
| runs/ | run table and records |
