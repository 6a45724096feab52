# Efate-PBUF

Efate-PBUF (`pbuf`) is the shared cell buffer of one tile of a 12.8 Tb/s
switch. It stores 64-byte cells from the crossbar in two half-buffers of 512
cells, built from single-port SRAM macros that are written and read on
alternate cycles, and a 64-cell overflow store, keeps a linked list per
queue, and returns one cell per cycle to the egress pipeline of four 100GbE
ports. It is one flat level in ASAP7 at 937.5 MHz, with twelve SRAM macros.

![Routed pbuf](runs/route_03.png)

The design is **not signed off**. The base revision, routed to a GDS from
a clean checkout, gives SIGNOFF PASS in the whole sign-off run, but the
project's own selector loop check misses its 150 ps reserve (pending).
The ECO revision `pbuf_eco` is built and checked up to its edited,
unrouted database, so release 1.0 is not made.

## Targets and results

The figures below come from the full build of record
([route_03](runs/route_03.rst)): `make gds` in a fresh clone from commit
41c38ee, with the routed repair stage of commit da6d143, and
`make signoff SIGNOFF_ARGS=--record` at commit 70ae2ee, with the own checks of route_03 run on the same database. Later commits
change documents and records only. Slack is from sign-off's extracted
parasitics. Paths that touch a macro rest on the macros' typical-only
views and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0667 ns, setup slack >= 0 | +10.1 ps in func, +5.51 ns in shift | [route_03](runs/route_03.rst), sign-off `slack` |
| Hold at FF | >= 0 | +2.6 ps (43,944 timed endpoints) | [route_03](runs/route_03.rst), sign-off `slack` |
| Selector loop reserve for the ECO | >= 150 ps setup slack at SS | 92.7 ps | [route_03](runs/route_03.rst), `scripts/loop_report.tcl`, pending |
| Throughput, sustained workload | >= 0.95 cells per cycle | 1.000 (lower of both crossbar delay parities) | bench `test=workload` |
| Read latency from the pick | <= 5 cycles | 4 | bench `test=latency` |
| One active class per port | >= 0.834 cells per cycle (400 Gb/s) | 0.8662 (lowest of random and port-order arrivals at both crossbar delays) | bench `test=one_class`, [design review](doc/design_review.rst) 18 |
| Cells | about 54,000 as placed (planned at 49,000, corrected at RTL freeze) | 54,492 synthesized, 61,432 placed with taps, 60,181 routed (without taps and fillers) | [route_03](runs/route_03.rst) |
| SLVT share | <= 32% of cells | 6.1% routed | `scripts/cell_report.py` on the routed netlist |
| Outline and utilization | 64,700 um2 at most, near 1.2:1, 53 +/- 1% at the start of placement | 277.29 x 233.28 um die (64,686 um2), core 272.97 x 228.96 um (1.192), 53.5% | `make check-floorplan` (21 of 21) |
| Pins | all on the south edge, crossbar order | pass | `make check-floorplan`, `scripts/check_views.py` |
| Signal layers | M1 to M7 | M2 to M7, routed with 0 violations | sign-off `routing`, `make check-floorplan` |
| Scan | 16 chains, one clock each, full scan | 15 on core_clk (593 to 594), 1 on reg_clk (341); shift simulation passes on the routed netlist | `scripts/scan_shift.py` |
| Clock trees | macros 25 ps ahead of the flops (within 53.3 ps), reg_clk within 15 ps of core_clk | core_clk registers 343.3 ps mean, macros 301.6 ps mean (271.5 to 334.5), reg_clk 340.6 ps at SS | `scripts/clock_report.tcl` |
| Clock pin slew | <= 60 ps at TT | 34.5 ps | sign-off `clocks` |
| Static IR drop | <= 3% per rail | VDD 2.07%, VSS 1.98% | sign-off `ir` |
| Power | recorded | 178.3 mW at TT on the sustained workload, of which 112 mW are the macro estimates | sign-off `power` |
| DRC, LVS | clean | pass, pass | sign-off `drc`, `lvs` |
| Four-state reset | no control output unknown after reset | pass, 443 cycles | `scripts/reset_sim.sh` |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC | built and read back, 41 of 41 | `make views` |
| Sign-off | SIGNOFF PASS | SIGNOFF PASS pbuf, 27 checks pass; the own selector loop check fails | [route_03](runs/route_03.rst) |

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst),
  the review table with three reviews (doc/design_review.rst, findings 1
  to 27), two Murphi models (doc/model_checking.rst), the cycle-exact
  reference model with its trace compare over the workload and one-class
  runs, the RTL and the self-checking bench with twelve runs. Coverage
  (100% of lines and branches) and mutants (30/30 and 20/20) meet their
  bars and run in CI.
- The one RTL change after the freeze (section below): the successor
  prefetch lifts the one-class figure from 0.7598 to 0.8662, and the
  restructured selector loop.
- Synthesis with scan flops, a fixed outline, pins, power grid, placement
  with the port registers under their pins and 16 stitched scan chains,
  clock trees with the macro clock leading the flops, timing repair with
  the trees and at global route, detailed route, the repair stage on the
  routed block, fill and GDS, all from `make gds`.
- Hold: 2,825 hold buffers against 5,169 in route_02, and no hold miss in
  sign-off. Clock pin slew passes. The drop is judged from sources
  written from the build's own floorplan.
- Hand-off views (`make views`): GDS, netlist, LEF abstract, SPEF and
  Liberty at SS, TT and FF (one session a corner, from an SDC without
  driving cells) and the SDC of each mode, read back by
  `scripts/check_views.py`. The integration notes are in
  doc/integration.rst.
- Own checks: the four-state reset simulation in Icarus, the scan shift
  simulation through all 16 chains, the clock report, the selector loop
  report, the cell and SLVT report, the floorplan and scan check and the
  views check. Each is seen to fail on a planted fault in
  `tests/bad_inputs.sh`.
- The ECO revision `pbuf_eco` (doc/spec.rst section 11): patches in eco/
  applied to a copy, its function checks (bench, coverage, mutants, trace
  compare, reset simulation) pass on the patched sources, and
  `flow/eco.tcl` edits the base's routed database with 59 added cells and
  none moved ([eco_01](runs/eco_01.rst)).

Open:

- The selector loop keeps 92.7 ps of setup slack at SS on the routed
  block against the 150 ps that the ECO needs (own check, pending). Its
  worst path is now the queue table's admission compare, not the pick.
  Four attempts are recorded: the two-turn overflow term
  ([place_02](runs/place_02.rst)), the loop restructuring
  ([place_04](runs/place_04.rst)), the prefetch with ABC mapped at
  600 ps ([place_05](runs/place_05.rst)) and the build of record.
- The ECO revision is not routed. Its detailed route stopped twice, once
  with DRT-1231 on an untouched net (on the earlier base) and once for
  lack of memory, so it has no GDS, no own checks on a routed database
  and no `signoff run signoff/pbuf_eco.toml`, and release 1.0 is not
  made ([eco_01](runs/eco_01.rst)).
- The routed repair stage changes thresholds only. Buffers inserted into
  the routed block could not be routed incrementally: the detailed router
  reported nearly a million violations in its first pass
  ([hold_01](runs/hold_01.rst)).
- A first cell dropped for lack of space leaves its packet open, so the
  rest of such a packet leaves without its first cell. This happens only
  when the crossbar sends without a credit, and is kept as the interface
  states.
- CI took 1,398 s with placement on six threads beside other runs, over
  the 1,200 s aimed at ([ci_01](runs/ci_01.rst)).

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

The tools must be installed: `signoff` (the project's sign-off command, which this project needs),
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
| `make views` | Hand-off views of both revisions into build/pbuf/views/ and build/eco/pbuf/views/, each read back by `scripts/check_views.py` |
| `make signoff` | Rebuilds both revisions to GDS, builds their views, runs `signoff run` on signoff/pbuf.toml and signoff/pbuf_eco.toml and the own checks of both (`SIGNOFF_ARGS=--record` records the figures) |
| `make own-checks`, `make eco-checks` | Own checks of a routed revision: four-state reset simulation, scan shift, cell and SLVT report, clock report, selector loop report, floorplan check |
| `make eco-rtl`, `eco-function`, `eco-trace`, `eco-reset` | ECO revision: patched copy of the sources in build/eco/src and its function checks |
| `make eco-synth`, `eco`, `eco-gds`, `eco-checks`, `eco-signoff` | ECO revision: synthesis of the patched RTL, edit and route of the base's routed database, GDS, own checks and `signoff run signoff/pbuf_eco.toml` |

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
| flow/ | synthesis, floorplan, pins, power grid, scan, placement, clock tree, routing, routed repair, GDS, views and ECO scripts |
| eco/ | patches of the ECO revision to the RTL, the reference model and the bench |
| signoff/ | sign-off configurations of both revisions, locked limits and pending misses |
| scripts/ | own checks and build utilities |
| tests/ | inputs written for the project's own checks |
| doc/ | specification, interface, review, model checking, integration notes |
| runs/ | run table and records |
