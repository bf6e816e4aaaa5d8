# Prion-AGG

Prion-AGG is the gradient aggregation engine of a training-fabric switch. It
takes sparse gradient blocks of 16 BF16 values, looks each one up in a
two-bank hash table of 512 slots, accumulates it in FP32 on eight lanes, and
returns exactly one 608-bit beat per block after a fixed latency of 10
cycles. It is hardened on ASAP7 as a flat macro with eight SRAM macros at
800 MHz, and the switch places 32 copies in two columns.

![Placed layout, run R02](runs/r02_place.png)

The design is **not signed off**. It has been placed on its floorplan and
meets setup and hold at SS with ideal clocks. The clock tree, routing, GDS
and the full sign-off run are still open.

## Targets and results

| Target | Limit | Result | Run, commit |
|---|---|---|---|
| Core clock at SS, `func`, placed (ideal clocks) | 1.25 ns, WNS >= -0.062 ns | WNS 0, worst slack +43.7 ps | R04, 536574e |
| Hold at SS, placed (ideal clocks) | >= 0 | +8.0 ps | R04, 536574e |
| Setup at SS after global route (estimated wires) | >= 0 | +0.2 ps | R03, c1b0c75 |
| Hold at FF after global route (estimated wires) | >= 0 | +9.9 ps, 4,627 hold buffers | R03, c1b0c75 |
| Routed timing, every mode and corner | >= 0 | not yet run | |
| Throughput (bench workload) | >= 102.4 Gb/s | 102.40 Gb/s | bench `workload`, 536574e |
| Latency (bench workload) | <= 12 cycles | 10 | bench `workload`, 536574e |
| Clock insertion and skew at SS | <= 350 ps, <= 80 ps | not yet run | |
| Outline | 1.5:1, 53% starting utilization | 291.6 x 194.4 um, 53.1% with scan and taps | R02, R04 |
| Signal layers | M1 to M7 | M2 to M7, global route with no overflow | R03 |
| SLVT share | <= 35% of cells | 26.1% placed | R04, 536574e |
| Static IR drop | <= 3% per rail | not yet run | |
| Scan chains | 16, every flop a scan flop | 16 chains, 11,621 flops, shift simulation passes | R02 |
| Cells | about 50,000 placed (estimate) | 72,400 synthesized, 76,100 after the tree | R01, R03, R04 |
| Liberty models vs. routed STA | within 10 ps | not yet built | |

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
| `make signoff` | the whole flow to GDS and views, the full sign-off run and our own target scripts |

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
| `doc/` | specification, interface, design review |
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
- Placement on the planned floorplan with WNS 0 at SS (R02, and R04 on the
  final RTL from a clean clone), and a first
  clock tree and global route (R03): after the global route repair, setup
  +0.2 ps at SS and hold +9.9 ps at FF with estimated wires, no overflow. Both runs are on commit 794d497, before the OWN-4 fix,
  which adds two gates to the shadow valid update.

Open, the sign-off items each listed in `signoff/pending`:

- Clock tree, routing, GDS, hand-off views and the full sign-off run.
- CI takes about 40 minutes on a clean clone, most of it timing-driven
  placement (28 minutes) and the mutation check (7 minutes), against an
  aim of 20.
- The hash pair covers only a quarter of the slot pairs of a job (OWN-3 in
  `doc/design_review.rst`).
