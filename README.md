# Efate-PBUF

Efate-PBUF (`pbuf`) is the shared cell buffer of one tile of a 12.8 Tb/s
switch. It stores 64-byte cells from the crossbar in two half-buffers of 512
cells, built from single-port SRAM macros that are written and read on
alternate cycles, and a 64-cell overflow store, keeps a linked list per
queue, and returns one cell per cycle to the egress pipeline of four 100GbE
ports. It is one flat level in ASAP7 at 937.5 MHz, with twelve SRAM macros.

![Routed pbuf](runs/release_09.png)

The build of record is [release_09](runs/release_09.rst). In
a fresh clone of commit 3d4d236 with an empty build folder, one
uninterrupted `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12` built
the base revision to GDS, made the ECO revision from its routed database,
built the views of both, ran the sign-off command on both and the own
checks of both, and recorded the figures in runs/signoff.csv; then
`signoff run signoff/pbuf.toml --release` and
`signoff run signoff/pbuf_eco.toml --release` ran on that build.

The sign-off command passes both revisions with the release bars:
**SIGNOFF PASS** for `pbuf` and for `pbuf_eco` under `--release`, and
every own check passes in both. Release 1.0 is signed off with the
release bars in this build, and every condition set for it is met: the
base keeps +5.12 ps of hold at FF against its 3 ps margin and the ECO
revision +4.82 ps after its own repair, the selector loop keeps 210.4 ps
against its 150 ps reserve, setup (+37.9 ps) and cell area
(7,951.9 um2) are better than release_04's (+27.4 ps, 7,992.4 um2), and
two builds of one commit gave byte-equal databases through global
route, detailed route and the routed repair (release_08 section 2).
Power and static drop are signed off at SS, 0.63 V: the block's drop is
16.1 mV on VDD and 15.4 mV on VSS (2.56% and 2.45% against 3%), which
leaves the chip's grid 2.8 and 3.5 mV of the 18.9 mV limit
(doc/integration.rst section 7). The build of record equals release_08's
build C through detailed route, and every recorded figure but the power
is the same.

Commits after 3d4d236 change records and documents only.

## Targets and results

The figures below come from release_09. Slack is from sign-off's
extracted parasitics. Paths that touch a macro rest on the macros'
typical-only views and are estimates.

| Target | Specification | `pbuf` | `pbuf_eco` | Measured by |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0667 ns, setup slack >= 0 | +37.9 ps | +37.9 ps | sign-off `slack` |
| Hold at FF | >= 0; the base keeps 3 ps for the ECO (doc/spec.rst section 8) | +5.12 ps | +4.82 ps | sign-off `slack` |
| Selector loop at SS | >= 150 ps in the base for the ECO, >= 0 after it | 210.4 ps | 145.1 ps | `scripts/loop_report.tcl` |
| Throughput, sustained workload | >= 0.95 cells per cycle | 1.000 | 1.000 | bench `test=workload` |
| Read latency from the pick | <= 5 cycles | 4 | 4 | bench `test=latency` |
| One active class per port | >= 0.834 cells per cycle (400 Gb/s) | 0.8662 | 0.8609 | bench `test=one_class` (lowest of random and port-order arrivals at both crossbar delays) |
| Incast priority | overflow head wins over equal-class half heads only above 48 cells | -- | pass | bench `test=overflow` of the patched bench |
| Cells | about 54,000 as placed (planned at 49,000, corrected at RTL freeze) | 54,389 synthesized | 54,472 synthesized | sign-off `size`, `placement` |
| Cell area | no more than release_04's 7,992.4 um2 (a condition of release 1.0) | 7,951.9 um2 | 7,958.7 um2 | sign-off figure `cell_area_um2` |
| ECO size | <= 300 cells added or moved, macros and clock tree frozen | -- | 59 added, 0 moved, frozen items unchanged | sign-off `frozen`, `goals` |
| SLVT share | <= 32% of cells | 6.2% | 6.3% | `scripts/cell_report.py` on the routed netlist |
| Outline and utilization | 64,700 um2 at most, near 1.2:1, 53 +/- 1% at the start of placement | 277.29 x 233.28 um die (64,686 um2), core 1.192:1, 53.5% | same outline | `scripts/check_floorplan.py` (21 of 21, and 19 of 19 without the room items) |
| Pins | all on the south edge, crossbar order | pass | pass, pins and order frozen | `scripts/check_floorplan.py`, `scripts/check_views.py`, sign-off `frozen` |
| Signal layers | M1 to M7 | M2 to M7, 0 routing violations | M2 to M7, 0 routing violations | sign-off `routing` |
| Scan | 16 chains, one clock each, full scan | 593 to 594 flops on core_clk, 341 on reg_clk, shift passes | chain 8 grows to 594, shift passes | `scripts/scan_shift.py` |
| Clock trees | macros 25 ps ahead of the flops (window 53.3 ps), reg_clk within 15 ps of core_clk | pass; core_clk registers 283.5 to 357.6 ps at SS (mean 318.5 ps, skew 74.1 ps), macros mean 295.0 ps, reg_clk registers mean 316.9 ps | pass | `scripts/clock_report.tcl` |
| Clock pin slew | <= 60 ps at TT | 30.6 ps | 30.6 ps | sign-off `clocks` |
| Static IR drop at SS | <= 3% of 0.63 V (18.9 mV) per rail, bump to cell, block and chip together | 16.1 mV (2.56%) VDD, 15.4 mV (2.45%) VSS; the chip's grid keeps 2.8 mV (0.44%) and 3.5 mV (0.55%) | 16.1 mV (2.56%) VDD, 15.4 mV (2.45%) VSS | sign-off `ir` |
| Power at SS | recorded | 172.59 mW on the sustained workload, 149.8 mW of it in the macros, an estimate from their Liberty views and the specification's figures | 172.61 mW | sign-off `power` |
| DRC, LVS | clean | pass, pass | pass, pass | sign-off `drc`, `lvs` |
| Four-state reset | no control output unknown after reset | pass, 443 cycles | pass, 443 cycles | `scripts/reset_sim.sh` |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC | built, 41 of 41 read back | built, 41 of 41 read back | `make views` |
| Sign-off | SIGNOFF PASS with the release bars | **SIGNOFF PASS** (`--release`) | **SIGNOFF PASS** (`--release`) | `signoff run --release` after `make signoff` |

## Hand-off

The views of both revisions are built by `make views` (and by
`make signoff`) and read back by `scripts/check_views.py`. They are not
kept in the repository. The views and their targets are given in the
following table.

| View | `pbuf` | `pbuf_eco` | Make target |
|---|---|---|---|
| GDS | build/pbuf/views/pbuf.gds | build/eco/pbuf/views/pbuf_eco.gds | `make gds`, `make eco-gds`, `make views` |
| Netlist | build/pbuf/views/pbuf.v | build/eco/pbuf/views/pbuf_eco.v | `make views` |
| LEF abstract | build/pbuf/views/pbuf.lef | build/eco/pbuf/views/pbuf_eco.lef | `make views` |
| Liberty at SS, TT, FF | pbuf_ss.lib, pbuf_tt.lib, pbuf_ff.lib | pbuf_eco_ss.lib, pbuf_eco_tt.lib, pbuf_eco_ff.lib | `make views` |
| SPEF at SS, TT, FF | pbuf_ss.spef, pbuf_tt.spef, pbuf_ff.spef | pbuf_eco_ss.spef, pbuf_eco_tt.spef, pbuf_eco_ff.spef | `make views` |
| SDC of each mode | pbuf_func.sdc, pbuf_shift.sdc | pbuf_eco_func.sdc, pbuf_eco_shift.sdc | `make views` |
| ECO script | -- | flow/eco.tcl, flow/eco_route.tcl, flow/eco_repair*.tcl, eco/ | `make eco`, `make eco-gds` |

The integration notes (doc/integration.rst) give the pins, abutment,
clocks, resets, port budgets, power, drop and the views.

## What is closed and what is open

Closed:

- The specification (doc/spec.rst), the interface (doc/interface.rst),
  the review table with three reviews (doc/design_review.rst, findings 1
  to 27), two Murphi models (doc/model_checking.rst), the cycle-exact
  reference model with its trace compare over the workload and one-class
  runs, the RTL and the self-checking bench with twelve runs. Coverage
  (100% of lines and branches) and mutants meet their bars in both
  revisions and run in CI for the base.
- The one RTL change after the freeze (section below): the successor
  prefetch lifts the one-class figure from 0.7598 to 0.8662, and the
  restructured selector loop.
- The base revision from `make gds`, and both revisions SIGNOFF PASS
  under `signoff run --release`, with every own check passing, on one
  uninterrupted `make signoff` in a fresh clone of 3d4d236 (release_09),
  with power and static drop judged at SS; signoff/pending is empty.
- The selector loop reserve: flow/loop_reserve.tcl holds the selector's
  and queue table's register-to-register paths to the period less
  180 ps around each setup repair and releases them before every report
  (doc/spec.rst section 8); the loop reads 200.9, 190.8 and 221.0 ps
  after placement, the tree's repair and global route, and 210.4 ps
  extracted at sign-off (release_08; 102.3 ps in release_04).
- Setup and cell area no worse than release_04's with the loop reserve
  kept: +37.9 ps against +27.4 ps and 7,951.9 against 7,992.4 um2
  (release_08). Global route's setup repair aims at 40 ps to cover the
  useful skew that its estimate overstates, and hold repair uses delay
  cells (doc/spec.rst section 8).
- Hold margin for the ECO: the base keeps +5.12 ps at FF against its
  3 ps margin. The routed repair aims at 4 ps with threshold swaps and
  clock buffer swaps, and puts a delay cell before an endpoint that no
  swap lifts (flow/hold_eco.tcl, flow/hold_apply.tcl). The ECO stage
  extracts and repairs its own timing on data paths only
  (flow/eco_repair.tcl); in release_08 it found nothing below its
  targets, and the ECO revision keeps +4.82 ps. `make signoff` runs the
  ECO's mode-by-mode check (`reports/eco_repair_check.txt`).
- Hold repair with the kit's delay cells: the tree's repair and global
  route's pad short paths with HB delay cells, freed for the hold repair
  alone, 988 and 54 of them against 1,903 and 142 buffers in release_04
  and 2,091 and 142 in release_07 (release_08 section 4).
- Repeatable runs: placement's mirroring takes ties in net id order
  (flow/mirror.tcl) and global route's hold repair runs on one thread.
  Four builds in fresh clones, two of 7204035, one of 1773b61 (whose
  flow differs only in the routed repair) and one of 3d4d236 in a later
  session, gave byte-equal databases at every stage
  through detailed route, and the two of 7204035 through the routed
  repair too, with the four detailed routes run at different times under
  different loads (release_08 section 2, release_09 section 2).
- Synthesis removes cells that drive nothing: one-pin nets at global
  route 161 to 59.
- Clock gates sized by output slew (one ICGx1 became ICGx4), the midway
  repeater of each macro clock path at a free row site splitting the
  path within 2 um, global route's wire estimate scaled to the
  extraction, the flops behind the smaller clock gates aimed at the free
  flops' mean, and a leaf buffer for a flop hung early on a branch net
  (doc/spec.rst section 8).
- Hand-off views of both revisions, read back, and the integration notes
  (doc/integration.rst) from release_09.
- Closure reports (`make closure-reports`): the clock report's branch
  section, global route's estimate against the extraction on the worst
  paths, and the hold buffers by clock branch (release_06 section 4).
- Every stage, the ECO and view stages included, is redone when the
  content of its inputs changes, not their dates.
- Own checks on both revisions: the four-state reset simulation, the scan
  shift simulation through all 16 chains, the clock report, the selector
  loop report, the cell and SLVT report, the floorplan and scan check and
  the views check. Each is seen to fail on a planted fault in
  `tests/bad_inputs.sh`.

Open:

- The routed repair's delay-cell step has run only in a trial on
  release_07's routed block (release_08 section 3), where it took the
  one endpoint that no swap could lift from +0.7 to +13.3 ps and routed
  clean; no endpoint of the build of record needed it. The ECO's own
  delay-cell branch ran in the full build of release_07.
- The skew among the 8,902 core_clk registers is 74.1 ps at SS (88.2 ps
  in release_04). The eight smaller clock gates' flops land 20 to 32 ps
  before the free flops' mean, since their aim is taken before the macro
  clock paths are hung on the tree, and the slice-1 hold gate's branch
  spans 40 ps (release_08 section 7). The clock checks pass.
- Hold at FF is that of the block alone; timed flat inside the chip with
  the chip's own parasitics it can come out a few ps worse, so the
  chip's timing has to confirm it (doc/integration.rst section 10).
- The block's static drop at SS leaves the chip's grid only 2.8 mV
  (0.44% of 0.63 V) on VDD and 3.5 mV (0.55%) on VSS of the 18.9 mV limit
  (release_09 section 3); a denser grid over the first link-store
  macro, where both rails are worst, has not been tried.
- A first cell dropped for lack of space leaves its packet open, so the
  rest of such a packet leaves without its first cell. This happens only
  when the crossbar sends without a credit, and is kept as the interface
  states.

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
| `make closure-reports` | On a built base: the worst extracted paths read again on a fresh global route's estimate, and the hold buffers after the tree's repair and at global route by clock branch, into build/pbuf/reports/ (figures only) |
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
