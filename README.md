# Prion-AGG

Prion-AGG is the gradient aggregation engine of a training-fabric switch. It
takes sparse gradient blocks of 16 BF16 values, looks each one up in a
two-bank hash table of 512 slots, accumulates it in FP32 on eight lanes, and
returns exactly one 608-bit beat per block after a fixed latency of 10
cycles. It is hardened on ASAP7 as a flat macro with eight SRAM macros at
800 MHz, and the switch places 32 copies in two columns.

![Routed layout, run R05](runs/r05_route.png)

The design is **not signed off**. The first full pass (run R05) took it to
GDS and ran the whole sign-off in both modes: the verdict was SIGNOFF FAIL,
with setup 32.6 ps short at SS, hold 5.1 ps short at FF, slew misses and
clock skew over its limit. Run R06 reworked the clock tree and added an ECO
stage on the routed database: setup, slew and clock skew are met there, and
sign-off's timing groups leave one hold path at FF (-6.7 ps) and clock pin
slew at TT. Every miss is listed in `signoff/pending` with its figure.

## Targets and results

Figures are from run R05 (flow files of commit 91e7333, RTL frozen at
fbf6131), the last full sign-off run, unless the row names R06 (commit
18c1cac, sign-off's slack, clocks and electrical groups and our own
scripts). Timing is from `signoff` on the routed database with extracted
parasitics.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, SS | >= 0 | +0.8 ps (R05: -32.6 ps on 7 endpoints) | R06 |
| Hold, `func` and `shift` | >= 0 at every corner | FF -6.7 ps on 1 endpoint (R05: SS +14.1, TT +7.7, FF -5.1 ps on 6) | R06 |
| Setup, `shift` (200 MHz), SS | >= 0 | +2,591 ps | R05 |
| Throughput (bench workload) | >= 102.4 Gb/s | 102.40 Gb/s | R05 (bench) |
| Latency (bench workload) | <= 12 cycles | 10 | R05 (bench) |
| Clock insertion, SS / TT / FF (own script) | <= 350 ps | 318.8 / 257.1 / 224.7 ps (R05: 326.3 / 264.3 / 232.0) | R06 |
| Clock skew, SS / TT / FF (own script) | <= 80 ps | 77.3 / 60.9 / 55.4 ps (R05: 112.7 / 82.8 / 68.5) | R06 |
| Clock pin slew at TT | <= 60 ps | 75.7 ps on 10 flops (R05: 69.5 ps on 7) | R06 |
| Outline | 1.5:1, 53% starting utilization | 291.6 x 194.4 um, 53.1% with scan and taps | R04, R05 |
| Signal layers | M1 to M7 | M2 to M7 (M1 pin access), no router violation | R05 |
| SLVT share (own script) | <= 35% of cells | 27.3% (R05: 26.8%) | R06 |
| Static IR drop | <= 3% per rail | 0.58% (4.0 mV) | R05 |
| DRC, LVS | no class beyond a stock block's | no violation; LVS by tracing (no device deck) | R05 |
| Scan (own script) | 16 chains, every flop a scan flop | 16 of 16 chains shift, 11,621 flops | R05 |
| Four-state reset (own script) | no unknown control output | passes | R05 |
| Coverage | 90% lines and branches | 100% and 100% | R05 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | R05 |
| Liberty models vs. routed STA (own script) | within 10 ps | 7.1 / 5.3 / 5.5 ps at SS / TT / FF, estimates (R05: early outputs 32.6 ps off) | R06 |
| Cells | about 50,000 placed (estimate) | 76,805: 11,621 flops, 518 clock tree, 5,147 hold buffers, 59,502 logic | R05 |

The cell count is above the plan because of the job tags that the zero-write
flush needs (run R01). Every SRAM figure rests on the macros' typical-only
Liberty with a 10% derate, so it is an estimate.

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
| `make handoff RUN=R06` | the hand-off views of the final database (GDS, LEF, pin order, Liberty, netlist, SPEF, SDC of each mode) in `build/handoff/`, checked, with a manifest |

CI runs `.ci/run` on a clean checkout. After the packages it starts two
halves side by side, each with its own log in `build/ci/`. The function half
is `make -k test`. The flow half is `make ci-place`, then `make
check-floorplan` and `make early` together on the placed database. Both
halves always run to their end, and CI fails if either fails, printing the
last 60 lines of that half's log. Placement takes 8 threads and each
sign-off run 4, so at most 12 threads are busy at once.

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

- Specification, interface and review table, with the Python reference model
  (100 tests) and the two Murphi models (`make model`), whose one
  counterexample (OWN-4) is fixed in the RTL and is a bench case.
- Full RTL with all eight macros. All ten bench runs pass under
  `signoff run --only lock,design,bench`, and the bench catches 29 of 30
  drawn mutants and 15 of 20 in control logic (bars 26 and 14). Three
  survivors need the 24-bit age count to wrap, which takes about 20 minutes
  of bench time, and three are argued in `doc/spec.rst` to change no output.
- Coverage of 100% of lines and branches (bar 90%), in CI since commit
  f378139, with two unreachable state-machine defaults excluded.
- RTL freeze at commit fbf6131, the last change to `rtl/`. Since then an RTL
  change needs a reason from a report, a review finding or a failing test.
- The first full pass (R05): clock tree, global and detailed route with no
  router violation, fill, GDS, Liberty at SS, TT and FF, LEF and pin order,
  and the full sign-off run in both modes with our own target scripts. DRC,
  LVS, routing, IR drop, power, equivalence and gate-level simulation pass
  there, and the crossings apart from one configuration entry that matched
  nothing.
- Liberty models at SS, TT and FF whose outputs carry late arcs from the max
  analysis and early arcs from the min analysis. Every port path is within
  7.1 ps of the routed block's own STA on R06 (`runs/r06_liberty_models.rst`),
  read by OpenSTA only, and an estimate since the SRAM Liberty is typical only.
- Our own target scripts run in `make signoff`, each with a selftest that
  feeds it a bad input (`make own-selftests`).

Open, the sign-off items each listed in `signoff/pending`:

- Hold at FF: one path, -6.7 ps on `scan_in[4]` (R06). The ECO stage on
  the routed database (`flow/scripts/eco.tcl`) took setup at SS from
  -32.6 ps (R05) to +0.8 ps and cleared the slew misses and unbuffered
  ports. R06 has no full sign-off run yet.
- Clock pin slew at TT: 75.7 ps on 10 flops against 60 ps (R06). The
  reworked tree stage of R06 meets the insertion and skew limits on the
  routed block (77.3 ps of skew at SS), with 2.7 ps to spare.
- CI takes about 24 minutes on a clean clone (1,451 s for commit 636198d,
  with other jobs on the machine), against an aim of 20. Placement alone
  took 1,191 s of that, and the function half (317 s) now runs beside it.
- The hash pair covers only a quarter of the slot pairs of a job. It is
  kept, since a pair with every slot pair gave no measurable drop in
  evictions or forwards on random keys in the reference model (OWN-3 in
  `doc/design_review.rst`). Strided indices were not measured.
- Three mutants in the age wrap compares survive, since a bench run cannot
  reach 2^24 blocks in its time.
