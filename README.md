# Prion-AGG

Prion-AGG is the gradient aggregation engine of a training-fabric switch. It
takes sparse gradient blocks of 16 BF16 values, looks each one up in a
two-bank hash table of 512 slots, accumulates it in FP32 on eight lanes, and
returns exactly one 608-bit beat per block after a fixed latency of 10
cycles. It is hardened on ASAP7 as a flat macro with eight SRAM macros at
800 MHz, and the switch places 32 copies in two columns.

![Routed layout, run R11](runs/r11_final.png)

The design is **not signed off**. Run R11, one `make signoff` from a clean
clone of commit 89a4d95 with an empty build folder (8 threads throughout,
RTL frozen at fbf6131; the clone took c0178e0, which changes only the
pending list and a record, before the sign-off command started), passes 27
of sign-off's checks in both modes and fails one: clock pin slew at TT,
61.5 ps against 60 ps on 7 of 11,621 clock pins, all on one clock leaf
(`clknet_leaf_3_u_acc_b1/buffer_clk`). Setup (+22.3 ps at SS), hold
(+2.8 ps at FF), slew and capacitance at every corner, DRC, LVS, routing,
IR drop, power, equivalence and gate-level simulation pass on it
(`runs/r11_clean_run.rst`). No run has yet given SIGNOFF PASS.

## Targets and results

Figures are from R11 (`runs/r11_clean_run.rst`, commit 89a4d95) unless
the row names another run. Timing is from `signoff` on the routed database
with its own extraction; SRAM figures rest on the macros' typical-only
Liberty with a 10% derate and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, SS | >= 0 | +22.3 ps (TT +315.7, FF +432.9 ps) | R11 |
| Hold, `func` and `shift` | >= 0 at every corner | SS +22.4, TT +14.1, FF +2.8 ps | R11 |
| Setup, `shift` (200 MHz), SS | >= 0 | +2,519.9 ps | R11 |
| Slew, every corner | <= 320 ps | SS 272.8, TT 222.1, FF 220.0 ps | R11 |
| Throughput (bench workload) | >= 102.4 Gb/s | 102.40 Gb/s | R11 (bench) |
| Latency (bench workload) | <= 12 cycles | 10 | R11 (bench) |
| Clock insertion, SS / TT / FF (own script) | <= 350 ps | 324.2 / 264.6 / 232.6 ps | R11 |
| Clock skew, SS / TT / FF (own script) | <= 80 ps | 78.6 / 66.8 / 60.8 ps | R11 |
| Clock pin slew at TT | <= 60 ps | **61.5 ps on 7 pins of one leaf** (R10 59.56, R07 58.85 ps) | R11 |
| Outline | 1.5:1, 53% starting utilization, die at most 56,688 um2 | 291.6 x 194.4 um (56,687 um2), 54.2% as routed | R11 |
| Signal layers | M1 to M7 | M2 to M7 (M1 pin access), no router violation | R11 |
| SLVT share (own script) | <= 35% of cells | 26.7% | R11 |
| Static IR drop | <= 3% per rail | VDD 0.90%, VSS 0.49% | R11 |
| Power (workload, TT) | (reported) | 82.3 mW | R11 |
| DRC, LVS | no class beyond a stock block's | pass; LVS by tracing (no device deck) | R11 |
| Scan (own script) | 16 chains, every flop a scan flop | 16 of 16 chains shift, 11,621 flops | R11 |
| Four-state reset (own script) | no unknown control output | passes | R11 |
| Coverage | 90% lines and branches | 100% and 100% | R11 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | R11 |
| Liberty models vs. routed STA (own script) | within 10 ps | 6.7 / 5.0 / 5.7 ps at SS / TT / FF, estimates | R11 |
| Cells | about 50,000 placed (estimate) | 78,102: 11,621 flops, 598 clock tree, 5,860 hold buffers, 60,006 logic | R11 |

The cell count is above the plan because of the job tags that the zero-write
flush needs (run R01).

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
| `make handoff RUN=R07` | the hand-off views of the final database (GDS, LEF, pin order, Liberty, netlist, SPEF, SDC of each mode) in `build/handoff/`, checked, with a manifest |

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
commit 028bcb5 with no HOME passed in 584 s.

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
- The closure rebuild (R07, `runs/r07_closure.rst`): one `make signoff`
  from a clean clone, every stage at 8 threads, to GDS, views and the full
  sign-off in both modes. Setup at SS (+1.6 ps), hold at every corner
  (+3.9 ps at FF), the clock checks (pin slew 58.85 ps at TT, skew and
  insertion), DRC, LVS, routing, IR drop, power, equivalence, gate-level
  simulation, crossings, coverage and mutants pass. Its fixes: a 30 ps
  setup margin at global route (the near-critical endpoints lost 19 ps on
  average to detailed routing in R06), a second hold repair on input paths
  with 20 ps more margin, and a split of the 40 clock leaves whose slew was
  high on the global routes.
- Setup at SS with margin on a clean rebuild (R11): global route ends at
  +34.0 ps, the routed database before the ECO at +23.1 ps (R07 to R10 lost
  29 to 33 ps in detailed routing), sign-off +22.3 ps. Placement and the
  clock tree repeat byte for byte from a clean clone (R10 and R11).
- Liberty models at SS, TT and FF whose outputs carry late arcs from the max
  analysis and early arcs from the min analysis, within 6.7 ps of the
  routed block's own STA on R11 (6.9 ps on R07, 7.1 ps on R06, where the
  method is described in `runs/r06_liberty_models.rst`), read by OpenSTA only, and
  estimates since the SRAM Liberty is typical only.
- Hand-off views from `make handoff RUN=...`: GDS, LEF abstract (checked
  against the GDS), pin order, the three Liberty models, netlist with scan,
  SPEF, the SDC of each mode and a manifest. Integration notes in
  `doc/integration.rst`, with every figure from R07: the four view checks
  (LEF against GDS, pin order, timestamp link, routed gap) were run on
  R07's final database with their recipes' commands, since R07's build
  cannot be resumed by `make`, and pass.
- CI in 584 s (9 min 44 s) on a clean clone of commit 028bcb5 with no HOME:
  function half 386 s, flow half 579 s, of which placement 282 s without
  its timing-driven mode. The CI of the landing of commit 89a4d95 passed in
  522 s; the function half (`make -k test`) on a clean clone of commit
  8f678e5 with no HOME passed in 312 s (its flow half was not run there).
- OWN-3: the hash pair is kept. A pair that reaches every slot pair moved
  evictions by -2% to +4% and forwards by -8% to +17% on the reference model,
  within the spread between seeds (`doc/design_review.rst`).
- Our own target scripts, each with a selftest that feeds it a bad input
  (`make own-selftests`).

Open:

- SIGNOFF PASS. The last verdict is R11's SIGNOFF FAIL on one item, clock
  pin slew at TT: 61.5 ps against 60 ps on 7 of 11,621 clock pins, all on
  `clknet_leaf_3_u_acc_b1/buffer_clk` (a BUFx12 on 40 flops, 28.9 ps at the
  driver; the wire makes the rest). Global route splits a leaf whose
  slowest sink is over 45 ps at SS on global routes, and this one was
  under that bound; R07 and R10 passed the same check by 1.2 and 0.4 ps. It
  is the pending row now (`signoff/pending`). The fix is on the routed
  database: the ECO measures each leaf at TT on the routed wires
  (`flow/scripts/clock_pin_slew.tcl`) and splits one whose slowest sink is
  over 57 ps, as global route does (commit 8f678e5). A trial of that ECO
  stage on R11's routed database, outside `make`, split the leaf and
  rerouted 4,131 nets with no router violation; the slowest clock pin at TT
  is then 44.9 ps on the ECO's own extraction, setup +24.0 ps at SS and
  hold +2.9 ps at FF (`runs/r11_clean_run.rst`). It has not been through
  the views or sign-off. Next: `make signoff` on R11's build, which keeps
  every stage through detailed routing and redoes the ECO, final, views and
  sign-off.
- The earlier runs: R07 failed on the slew of one net at SS after the ECO's
  reroute, R08 and R09 stopped in the ECO's reroute on DRT-1231 (a pin
  without an access point, on a net that the repair did not touch), R10
  failed on setup at SS (-3.4 ps) after its ECO rerouted 27,123 nets to
  repair the slew that the fanout split at global route had left. R11,
  with a second slew repair after the fanout split (commit 4c81f08), routed
  with setup at +23.1 ps and rerouted 3,922 nets in its ECO, whose first
  attempt passed.
- The release run (`signoff run signoff/prion_agg.toml --release`) and
  `make handoff` on a signed-off database have not been made, since no run
  is signed off. `make handoff RUN=R10` was run on R10 as a trial of the
  target (16 views, four view checks pass).
- `doc/integration.rst` takes its figures from R07.
- Three mutants in the age wrap compares survive, since a bench run cannot
  reach 2^24 blocks in its time.
