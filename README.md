# Efate-PBUF

Efate-PBUF (`pbuf`) is the shared cell buffer of one tile of a 12.8 Tb/s
switch. It stores 64-byte cells from the crossbar in two half-buffers of 512
cells, built from single-port SRAM macros that are written and read on
alternate cycles, and a 64-cell overflow store, keeps a linked list per
queue, and returns one cell per cycle to the egress pipeline of four 100GbE
ports. It is one flat level in ASAP7 at 937.5 MHz, with twelve SRAM macros.

![Routed pbuf](runs/release_04.png)

Release 1.0 is the build of record [release_04](runs/release_04.rst). In a
fresh clone of commit 57f7b9a with an empty build folder, one
uninterrupted `make signoff SIGNOFF_ARGS=--record FLOW_THREADS=12`
(5 hours 8 minutes) built the base revision to GDS, made the ECO revision
from its routed database, built the views of both and ran the sign-off
command and the own checks on each. Later commits change documents and
records only.

The sign-off command passes both revisions: **SIGNOFF PASS** for `pbuf`
(28 checks passed) and for `pbuf_eco` (29 checks passed). One of the
project's own targets, which the command does not measure, is missed, so
the design is not signed off as a release and `signoff run --release`
was not run:

- Selector loop reserve of the base: 102.3 ps of setup slack at SS
  against 150 ps.

Hold at FF passes with almost no margin (+0.04 ps in `pbuf`, +0.02 ps in
`pbuf_eco`), so the chip's timing has to confirm it (open items below).

## Targets and results

The figures below come from release_04. Slack is from sign-off's
extracted parasitics. Paths that touch a macro rest on the macros'
typical-only views and are estimates.

| Target | Specification | `pbuf` | `pbuf_eco` | Measured by |
|---|---|---|---|---|
| Core clock at SS 0.63 V 100 C | 1.0667 ns, setup slack >= 0 | +27.4 ps in func, +5.56 ns in shift | +24.3 ps in func, +5.56 ns in shift | sign-off `slack` |
| Hold at FF | >= 0 | +0.04 ps | +0.02 ps | sign-off `slack` |
| Selector loop at SS | >= 150 ps in the base for the ECO, >= 0 after it | **102.3 ps** | 102.6 ps | `scripts/loop_report.tcl`, pending |
| Throughput, sustained workload | >= 0.95 cells per cycle | 1.000 | 1.000 | bench `test=workload` |
| Read latency from the pick | <= 5 cycles | 4 | 4 | bench `test=latency` |
| One active class per port | >= 0.834 cells per cycle (400 Gb/s) | 0.8662 | 0.8609 | bench `test=one_class` (lowest of random and port-order arrivals at both crossbar delays) |
| Incast priority | overflow head wins over equal-class half heads only above 48 cells | -- | pass | bench `test=overflow` of the patched bench |
| Cells | about 54,000 as placed (planned at 49,000, corrected at RTL freeze) | 54,492 synthesized, 61,540 placed with taps, 59,504 in sign-off's routed count | 54,552 synthesized, 59,563 in sign-off's routed count | sign-off `size`, `placement` |
| ECO size | <= 300 cells added or moved, macros and clock tree frozen | -- | 59 added, 0 moved, frozen items unchanged | sign-off `frozen`, `goals` |
| SLVT share | <= 32% of cells | 6.0% | 6.1% | `scripts/cell_report.py` on the routed netlist |
| Outline and utilization | 64,700 um2 at most, near 1.2:1, 53 +/- 1% at the start of placement | 277.29 x 233.28 um die (64,686 um2), core 1.192:1, 53.5% | same outline | `scripts/check_floorplan.py` (21 of 21, and 19 of 19 without the room items) |
| Pins | all on the south edge, crossbar order | pass | pass, pins and order frozen | `scripts/check_floorplan.py`, `scripts/check_views.py`, sign-off `frozen` |
| Signal layers | M1 to M7 | M2 to M7, 0 routing violations | M2 to M7, 0 routing violations | sign-off `routing` |
| Scan | 16 chains, one clock each, full scan | 593 to 594 flops on core_clk, 341 on reg_clk, shift passes | chain 8 grows to 594, shift passes | `scripts/scan_shift.py` |
| Clock trees | macros 25 ps ahead of the flops (window 53.3 ps), reg_clk within 15 ps of core_clk | pass: macro pins -12.5 to +16.2 ps from their target at SS, -0.9 to +41.2 ps at FF; reg_clk 314.3 ps against core_clk 323.0 ps at SS | pass: -11.4 to +17.1 ps at SS, +0.3 to +41.8 ps at FF | `scripts/clock_report.tcl` |
| Clock pin slew | <= 60 ps at TT | 31.9 ps | 31.9 ps | sign-off `clocks` |
| Static IR drop | <= 3% per rail | VDD 2.08%, VSS 1.98% | VDD 2.08%, VSS 1.98% | sign-off `ir` |
| Power | recorded | 178.2 mW at TT on the sustained workload, of which sign-off puts 149.8 mW in the macros, an estimate from their Liberty views and the specification's figures | 178.2 mW | sign-off `power` |
| DRC, LVS | clean | pass, pass | pass, pass | sign-off `drc`, `lvs` |
| Four-state reset | no control output unknown after reset | pass, 443 cycles | pass, 443 cycles | `scripts/reset_sim.sh` |
| Hand-off views | GDS, LEF, Liberty SS/TT/FF, netlist, SPEF, SDC | built, 41 of 41 read back | built, 41 of 41 read back | `make views` |
| Sign-off | SIGNOFF PASS | **SIGNOFF PASS** | **SIGNOFF PASS** | `make signoff` |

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
- The base revision from `make gds`: synthesis with scan flops, a fixed
  outline, pins, power grid, placement with the port registers under
  their pins and 16 stitched scan chains, clock trees with the macro
  clock leading the flops, timing repair with the trees and at global
  route, detailed route, the repair stage on the routed block, fill and
  GDS.
- Release 1.0 built by one uninterrupted `make signoff` in a fresh
  clone (release_04 section 1), both revisions SIGNOFF PASS.
- Repeatable synthesis (release_03 section 2): the buffers that synthesis
  puts on connections are named after the nets they drive, so the
  netlist no longer changes from run to run; six syntheses gave the
  same netlist.
- The ECO revision `pbuf_eco` (doc/spec.rst section 11): patches in eco/
  applied to a copy of the sources, its function checks, and
  `flow/eco.tcl` and `flow/eco_route.tcl` on the base's routed database
  (59 cells added, none moved, detailed route to no violations).
- Hand-off views of both revisions, read back, and the integration notes.
- Hold at FF in both revisions (+0.04 ps in `pbuf`, +0.02 ps in `pbuf_eco`, release_04; see the open items): the repair stages
  read the constraints after their wire estimate, so the port budgets
  count from the same register as in sign-off; the routed repair gives a
  hold buffer without threshold moves the delay cell of the same size,
  and where no data-side cell is left, swaps clock buffers of the
  capture and launch branches to their faster and slower threshold twins
  (release_03 section 5).
- The clock report in both revisions (release_04): every macro clock
  pin lies inside the window at SS and FF, since each macro's clock now
  takes a path of its own from the tree (release_03 section 3).
- Every stage, the ECO and view stages included, is redone when the
  content of its inputs changes, not their dates.
- Own checks on both revisions: the four-state reset simulation, the scan
  shift simulation through all 16 chains, the clock report, the selector
  loop report, the cell and SLVT report, the floorplan and scan check and
  the views check. Each is seen to fail on a planted fault in
  `tests/bad_inputs.sh`.

Open:

- The selector loop keeps 102.3 ps of setup slack at SS in the base
  against the 150 ps reserve (pending). Seven attempts are recorded: the
  two-turn overflow term ([place_02](runs/place_02.rst)), the loop
  restructuring ([place_04](runs/place_04.rst)), the prefetch with ABC
  mapped at 600 ps ([place_05](runs/place_05.rst)),
  [route_03](runs/route_03.rst) (92.7 ps), release_01 (129.0 ps),
  release_02 (105.3 ps) and release_03 (102.4 ps); release_04 gave
  102.3 ps. The cause is in the flow (release_04 section 7): the repair
  stages work only on paths below their own margins of 5 to 20 ps, so
  the loop, at +105.4 ps at placement, is never worked on, and its
  worst path keeps an AND3x1 at 186 ps of slew and a BUFx2 driving 21
  loads. A trial that constrains the loop's register-to-register paths
  180 ps tighter for each setup repair gave 201.6 ps at placement and
  187.1 ps at global route, with worst setup +7.1 ps against +6.5 ps and
  the same area; it was not carried to sign-off and is not in the flow.
- Hold at FF has almost no margin: +0.04 ps in `pbuf` and +0.02 ps in
  `pbuf_eco` (release_04), against +2.3 and +0.8 ps in release_03. The
  routed repair aims at zero. The ECO cannot repair hold, since the
  clock tree is frozen in it, and in release_03 it took 1.5 ps from the
  base's worst endpoint. A trial with a 3 ps target in the routed repair
  gave +3.4 ps with setup unchanged (release_04 section 9); it is not in
  the flow. Timed flat inside the chip, with the chip's own parasitics
  around the block, hold can come out a few ps worse than for the block
  alone, so the chip's timing has to confirm it (doc/integration.rst
  section 10).
- Global route's estimate reads hold 14 to 20 ps better than the
  extraction on paths launched behind the write port's ICGx1 clock
  gates, whose delay grows with the 20 to 40% more load that the
  estimate gives (release_04 section 8). The routed repair takes these
  misses with clock buffer swaps; a larger gate or a margin at global
  route was not tried.
- The midway repeater of a macro's clock path is set at the midpoint and
  legalized; where the midpoint falls on a macro, it lands at that
  macro's corner (94 and 145 um instead of two halves for one cell
  macro, with the same total wire, release_04 section 8). The delay
  that the uneven split adds was not measured.
- The ECO's detailed route stopped with DRT-1231 on an untouched net in
  the first three release builds, and the make rule's second attempt
  converged; in release_04 the first attempt converged (35 minutes).
- Runs repeat only up to small differences at a fixed thread count:
  in release_04 three cells took another orientation in placement's
  mirroring step than in release_03, and the later stages differ
  slightly from there (release_04 section 2).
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
