# Prion-AGG

Prion-AGG is the gradient aggregation engine of a training-fabric switch. It
takes sparse gradient blocks of 16 BF16 values, looks each one up in a
two-bank hash table of 512 slots, accumulates it in FP32 on eight lanes, and
returns exactly one 608-bit beat per block after a fixed latency of 10
cycles. It is hardened on ASAP7 as a flat macro with eight SRAM macros at
800 MHz, and the switch places 32 copies in two columns.

![Routed layout, run R12](runs/r12_final.png)

The design is **signed off**: release 1.0. Run R12, one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 6363832 with an empty
build folder (8 threads in every stage, RTL frozen at fbf6131), gives
SIGNOFF PASS on `prion_agg` in both modes: 28 checks pass, none fails and
none is pending (the record check is not applicable in a run that writes
the record). Every own target script passes on the same final database
(`runs/r12_release.rst`). The release run, `signoff run
signoff/prion_agg.toml --release` on R12's build at the release commit,
gives SIGNOFF PASS with 29 checks passed.

Release 1.0 is commit b3b063d (tag `v1.0`): commit 6363832, from which R12
was built, with the figures that R12 wrote to `runs/signoff.csv`. Later
commits change only run records, this README and the integration notes
(`git diff --stat b3b063d` lists them).

What stays open is listed under Status below: three mutants that a bench run
cannot reach, figures that rest on estimates (the SRAM macros' Liberty is
typical only, LVS traces metal without a device deck), and release 1.1,
which keeps a 6 ps hold margin at FF for the switch's flat analysis.

## Targets and results

Figures are from R12 (`runs/r12_release.rst`, commit 6363832) unless the
row names another run. Timing is from `signoff` on the routed database with
its own extraction; SRAM figures rest on the macros' typical-only Liberty
with a 10% derate and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, SS | >= 0 | +24.0 ps (TT +319.0, FF +433.1 ps) | R12 |
| Hold, `func` and `shift` | >= 0 at every corner | SS +22.4, TT +14.1, FF +2.9 ps | R12 |
| Setup, `shift` (200 MHz), SS | >= 0 | +2,519.9 ps | R12 |
| Slew, every corner | <= 320 ps | SS 272.5, TT 222.3, FF 218.8 ps | R12 |
| Throughput (bench workload) | >= 102.4 Gb/s | 102.40 Gb/s | R12 (bench) |
| Latency (bench workload) | <= 12 cycles | 10 | R12 (bench) |
| Clock insertion, SS / TT / FF (own script) | <= 350 ps | 324.1 / 264.5 / 232.5 ps | R12 |
| Clock skew, SS / TT / FF (own script) | <= 80 ps | 78.3 / 66.6 / 60.6 ps | R12 |
| Clock pin slew at TT | <= 60 ps | 44.9 ps (R11, before the ECO split slow leaves: 61.5 ps) | R12 |
| Outline | 1.5:1, 53% starting utilization, die at most 56,688 um2 | 291.6 x 194.4 um (56,687 um2), 54.2% as routed | R12 |
| Signal layers | M1 to M7 | M2 to M7 (M1 pin access), no router violation | R12 |
| SLVT share (own script) | <= 35% of cells | 26.7% | R12 |
| Static IR drop | <= 3% per rail | VDD 0.90%, VSS 0.49% | R12 |
| Power (workload, TT) | (reported) | 82.3 mW | R12 |
| DRC, LVS | no class beyond a stock block's | pass; LVS by tracing (no device deck) | R12 |
| Scan (own script) | 16 chains, every flop a scan flop | 16 of 16 chains shift, 11,621 flops | R12 |
| Four-state reset (own script) | no unknown control output | passes | R12 |
| Coverage | 90% lines and branches | 100% and 100% | R12 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | R12 |
| Liberty models vs. routed STA (own script) | within 10 ps | 6.7 / 5.0 / 5.7 ps at SS / TT / FF, estimates | R12 |
| Cells | about 50,000 placed (estimate) | 78,103: 11,621 flops, 599 clock tree, 5,860 hold buffers, 60,006 logic, 17 clock gates | R12 |

The cell count is above the plan because of the job tags that the zero-write
flush needs (run R01).

## Hand-off views

`make handoff RUN=R12` builds the views from the final database (running
the flow first where the build is not complete), checks them, and collects
them in `build/handoff/` with a manifest naming the run, the commit and the
sha256 of every file. None of them is committed. `doc/integration.rst`
describes each file and what the copies need at the switch. To rebuild the
release: `make signoff` on a clean clone of `v1.0` (R12 took 14,370 s at 8
threads; detailed routing and the ECO's reroute peak at about 37 GB), then
`make handoff RUN=<name>`.

| File | Contents |
|---|---|
| `prion_agg.gds` | layout (the fakeram macros are abstracts in the kit and stay empty cells) |
| `prion_agg.lef` | abstract: outline, signal pins, M9 supply pins on the 10.8 um grid, obstructions |
| `prion_agg.pin_order` | every signal port by edge, in order |
| `prion_agg_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, one corner each (estimates, see above) |
| `prion_agg.v` | final netlist with the scan chains |
| `prion_agg_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics (one extraction under three names, ASAP7 has one rule set) |
| `prion_agg_func.sdc`, `prion_agg_shift.sdc` | the block's constraints in each mode |
| `MANIFEST`, `checks/` | run, commit, checksums; logs of the four view checks |

## Using it

Tools the project needs, all on the build machine: the `signoff` command
(the project's sign-off), Yosys, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Icarus Verilog, KLayout, Python 3 with pytest and
numpy, and rumur for `make model`.

| Command | What it does |
|---|---|
| `make test` | the test command: sign-off's lock, design, bench, coverage and mutant checks, then the unit tests and the four-state reset check |
| `make model` | the two Murphi models (outside CI) |
| `make place` | synthesis and our own stages through detailed placement |
| `make check-floorplan` | holds the placed design to the floorplan and scan targets |
| `make early` | sign-off's early checks on the placed database |
| `make scan-sim` | shifts a pattern through all 16 chains of the placed netlist |
| `make signoff` | the whole flow to GDS and views, the full sign-off run and our own target scripts with their selftests (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`) |
| `make own-selftests` | each own target script on a bad input, which it must fail |
| `make handoff RUN=R12` | the hand-off views of the final database (GDS, LEF, pin order, Liberty, netlist, SPEF, SDC of each mode) in `build/handoff/`, checked, with a manifest |

CI runs `.ci/run` on a clean checkout. After the packages it starts two
halves side by side, each with its own log in `build/ci/`. The function half
is `make -k test`. The flow half is `make ci-place`, then `make
check-floorplan` and `make early` together on the placed database, all with
`PLACE_TIMING_DRIVEN=0`: CI's global placement leaves out the timing-driven
mode, which `make place` and `make signoff` use, since the checks that follow
judge constraints, taps, macros, supplies and scan chains and not slack. Both
halves always run to their end, and CI fails if either fails, printing the
last 60 lines of that half's log. Placement takes 8 threads and each
sign-off run 4, so at most 12 threads are busy at once. A clean clone of
commit 971b776 with no HOME passed in 338 s on an otherwise idle machine
(function half 237 s, flow half 334 s); one of 6363832 passed in 563 s
beside a running detailed route.

Each stage reruns only when the content of its inputs changes. `build/`
holds every result and is never committed.

## Files

| Path | Contents |
|---|---|
| `rtl/` | the design, one module per file |
| `tb/` | the top-level testbench, unit tests, scan and four-state benches, SRAM models |
| `model/` | the Python reference model and its tests |
| `formal/` | the Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | synthesis settings and our own Tcl stages |
| `scripts/` | the floorplan check, scan netlist tracer and target scripts |
| `signoff/` | sign-off configuration, locked limits and the pending list |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Status

Closed:

- SIGNOFF PASS on the routed block in both modes from one clean `make
  signoff` (R12, commit 6363832), with every own target script passing on
  the same database, and release 1.0 (see the top of this file).
- Specification, interface and review table, with the Python reference model
  (100 tests) and the two Murphi models (`make model`), whose one
  counterexample (OWN-4) is fixed in the RTL and is a bench case.
- Full RTL with all eight macros. All ten bench runs pass under
  `signoff run --only lock,design,bench`, and the bench catches 29 of 30
  drawn mutants and 15 of 20 in control logic (bars 26 and 14).
- Coverage of 100% of lines and branches (bar 90%), in CI since commit
  f378139, with two unreachable state-machine defaults excluded.
- RTL freeze at commit fbf6131, the last change to `rtl/`. Since then an RTL
  change needs a reason from a report, a review finding or a failing test.
- Closure, each class fixed where it arises (records R07 to R12):
  setup at SS with a 30 ps margin at global route and a second slew repair
  after its fanout split (R12: +34.0 ps at global route, +23.1 ps routed
  before the ECO, +24.0 ps at sign-off; R07 to R10 lost 29 to 33 ps in
  detailed routing); hold on input ports by a second repair with the
  minimum input delays 20 ps earlier, and a 15 ps hold margin at global
  route (R12: +2.9 ps at FF); clock pin slew at TT by splitting slow clock
  leaves at global route and, on the routed wires, in the ECO (R12: 44.9 ps
  against 60; R11 missed by 1.5 ps without the ECO's split). Placement and
  the clock tree repeat byte for byte from a clean clone (R10, R11, R12).
- Liberty models at SS, TT and FF whose outputs carry late arcs from the max
  analysis and early arcs from the min analysis, within 6.7 / 5.0 / 5.7 ps
  of the routed block's own STA on R12 (the method is described in
  `runs/r06_liberty_models.rst`), read by OpenSTA only, and estimates since
  the SRAM Liberty is typical only.
- Hand-off views from `make handoff RUN=R12` with their four checks (LEF
  against GDS, pin order, timestamp link, routed gap) passing, and the
  integration notes in `doc/integration.rst` with every figure from R12.
- CI in 338 s on a clean clone of commit 971b776 with no HOME (563 s for
  6363832 beside a running detailed route): the function half (`make -k
  test`) beside the flow half through placement without its timing-driven
  mode.
- OWN-3: the hash pair is kept. A pair that reaches every slot pair moved
  evictions by -2% to +4% and forwards by -8% to +17% on the reference model,
  within the spread between seeds (`doc/design_review.rst`).
- Our own target scripts, each with a selftest that feeds it a bad input
  (`make own-selftests`).

Open:

- Three mutants in the age wrap compares survive, since a bench run cannot
  reach 2^24 blocks in its time, and three more are argued in
  `doc/spec.rst` to change no output. The mutant bars pass.
- Estimates, not measurements: every figure that involves the SRAM macros
  (their Liberty is typical only, derated by 10%), including the Liberty
  models, power and IR drop; LVS traces the GDS's metal to the cells' pins,
  since ASAP7 has no device deck here; the fakeram macros have no layout.
- Release 1.1 (issue 17), in progress: hold at FF is +2.9 ps on the block
  alone in release 1.0, under the 6 ps margin that the specification now
  asks the block to keep (`doc/spec.rst`, Hold margin). The flat timing of
  two copies in a column (`make flat-column`, run by `make signoff`) read
  0.0 ps of change from the block alone on release 1.0's netlist (run T12,
  `doc/integration.rst`). The ECO now repairs hold at FF to 12 ps whenever
  the routed database is under 6 ps; run R13, a clean `make signoff` of
  commit 9413b5c, builds release 1.1 with it. Of the 109 endpoints under
  12 ps at FF on the routed database of release 1.0, 99 are launched and
  captured on different clock leaves and 85 are scan inputs.
- The earlier runs and why they failed are in `runs/runs.rst`: R07 on the
  slew of one net at SS after the ECO's reroute, R08 and R09 stopped in the
  ECO's reroute on DRT-1231, R10 on setup at SS (-3.4 ps), R11 on clock pin
  slew at TT (61.5 ps on one leaf).
