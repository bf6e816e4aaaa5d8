# Prion-AGG

Prion-AGG is the gradient aggregation engine of a training-fabric switch. It
takes sparse gradient blocks of 16 BF16 values, looks each one up in a
two-bank hash table of 512 slots, accumulates it in FP32 on eight lanes, and
returns exactly one 608-bit beat per block after a fixed latency of 10
cycles. It is hardened on ASAP7 as a flat macro with eight SRAM macros at
800 MHz, and the switch places 32 copies in two columns.

![Routed layout, run R13](runs/r13_final.png)

The design is **signed off**: release 1.1. Run R13, one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit 9413b5c with an empty
build folder (8 threads in every stage, RTL frozen at fbf6131), gives
SIGNOFF PASS on `prion_agg` in both modes: 28 checks pass, none fails and
none is pending (the record check is not applicable in a run that writes
the record). Every own target script passes on the same final database,
the flat timing of two copies in a column included (`runs/r13_release.rst`).
The release run, `signoff run signoff/prion_agg.toml --release` on R13's
build at the release commit, gives SIGNOFF PASS with 29 checks passed.

Release 1.1 is commit 9df9a16 (tag `v1.1`): commit 9413b5c, from which R13
was built, with later changes that touch no stage input (the flat column
scripts, their selftest, records and documents) and the figures that R13
wrote to `runs/signoff.csv`. Release 1.0 is commit b3b063d (tag `v1.0`, run
R12) and stays buildable from it. Release 1.1 is built from its tag.
From commit f41e4f1 on, the tree stage reorders the scan chains for
release 1.2 (issue 20), so a build of the present main is not the signed-off
design. Its run R15 (`runs/r15_release.rst`; commits 2600195 to ec0abea)
gives SIGNOFF PASS from the sign-off command in both modes, with 4.6% of
chain links across clock leaves (1.1: about 38%), 2,936 hold buffers
(1.1: 5,987), 75,176 cells (1.1: 78,230), 82.107 mW at TT (1.1: 82.335 mW),
setup at SS +35.3 ps and hold at FF +10.1 ps. But its clock skew at SS is
81.7 ps by `scripts/clock_report.tcl`, over the requirements' 80 ps, so
`make signoff` fails and release 1.2 is not made. `runs/signoff.csv` on
main holds R15's sign-off figures; release 1.1's are at tag `v1.1`.

What changed from 1.0, and why: the block now keeps at least 6 ps of hold
slack at FF on its own (`doc/spec.rst`, Hold margin), since the switch may
time the copies flat and the sign-off tool's notes report hold inside a
block 4 to 6 ps worse there than alone. Release 1.0 had +2.9 ps. The ECO
repairs hold at FF to 12 ps on the routed wires whenever the routed database
is under 6 ps and judges the result on its own extraction after the reroute;
in R13 it added 134 hold buffers (1.0's ECO added 7; 9.2 um2 of cells and
0.002 mW more than 1.0) and gave +9.5 ps, with
setup at SS +22.3 ps (1.0: +24.0 ps). `make flat-column`, run by `make
signoff`, times two copies flat with a switch clock feed: on both releases'
netlists it reads the paths inside a copy 0.0 ps different from the block
alone, and the timestamp link between the copies has +146.3 ps of hold at
FF (`doc/integration.rst`, Flat timing of a column).

What stays open is listed under Status below: three mutants that a bench run
cannot reach, figures that rest on estimates (the SRAM macros' Liberty is
typical only, LVS traces metal without a device deck), and release 1.2,
whose scan chain order in clock-leaf order halves the hold buffers and
keeps the setup at SS (R15: +35.3 ps) but misses the clock skew at SS by
1.7 ps.

## Targets and results

Figures are from R13 (`runs/r13_release.rst`, commit 9413b5c) unless the
row names another run. Timing is from `signoff` on the routed database with
its own extraction; SRAM figures rest on the macros' typical-only Liberty
with a 10% derate and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, SS | >= 0 | +22.3 ps (TT +317.3, FF +432.6 ps) | R13 |
| Hold, `func` and `shift` | >= 0 at every corner | SS +30.8, TT +19.6, FF +9.5 ps | R13 |
| Hold margin at FF, block alone (specification, release 1.1) | >= 6 ps, and >= the flat change + 2 ps | +9.5 ps; flat change 0.0 ps | R13 |
| Flat column of two copies (own script) | hold and setup >= 0 inside both copies and on the link, SS and FF, both modes | hold at FF +9.5 ps inside, +146.3 ps on the link | R13 |
| Setup, `shift` (200 MHz), SS | >= 0 | +2,519.9 ps | R13 |
| Slew, every corner | <= 320 ps | SS 278.7, TT 223.3, FF 215.6 ps | R13 |
| Throughput (bench workload) | >= 102.4 Gb/s | 102.40 Gb/s | R13 (bench) |
| Latency (bench workload) | <= 12 cycles | 10 | R13 (bench) |
| Clock insertion, SS / TT / FF (own script) | <= 350 ps | 322.7 / 263.1 / 231.1 ps | R13 |
| Clock skew, SS / TT / FF (own script) | <= 80 ps | 77.2 / 65.5 / 59.5 ps | R13 |
| Clock pin slew at TT | <= 60 ps | 52.1 ps (R12: 44.9 ps) | R13 |
| Outline | 1.5:1, 53% starting utilization, die at most 56,688 um2 | 291.6 x 194.4 um (56,687 um2), 54.2% as routed | R13 |
| Signal layers | M1 to M7 | M2 to M7 (M1 pin access), no router violation | R13 |
| SLVT share (own script) | <= 35% of cells | 26.6% | R13 |
| Static IR drop | <= 3% per rail | VDD 0.90%, VSS 0.49% | R13 |
| Power (workload, TT) | (reported) | 82.3 mW | R13 |
| DRC, LVS | no class beyond a stock block's | pass; LVS by tracing (no device deck) | R13 |
| Scan (own script) | 16 chains, every flop a scan flop | 16 of 16 chains shift, 11,621 flops | R13 |
| Four-state reset (own script) | no unknown control output | passes | R13 |
| Coverage | 90% lines and branches | 100% and 100% | R13 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | R13 |
| Liberty models vs. routed STA (own script) | within 10 ps | 6.7 / 5.0 / 5.6 ps at SS / TT / FF, estimates | R13 |
| Cells | about 50,000 placed (estimate) | 78,230: 11,621 flops, 599 clock tree, 5,987 hold buffers, 60,006 logic, 17 clock gates | R13 |

The cell count is above the plan because of the job tags that the zero-write
flush needs (run R01).

## Hand-off views

`make handoff RUN=R13` builds the views from the final database (running
the flow first where the build is not complete), checks them, and collects
them in `build/handoff/` with a manifest naming the run, the commit and the
sha256 of every file. None of them is committed. `doc/integration.rst`
describes each file and what the copies need at the switch. To rebuild the
release: `make signoff` on a clean clone of `v1.1` (R13 took 11,129 s at 8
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
| `make flat-column` | flat timing of two copies in a column against the block alone, at SS and FF in both modes |
| `make handoff RUN=R13` | the hand-off views of the final database (GDS, LEF, pin order, Liberty, netlist, SPEF, SDC of each mode, scan chain view) in `build/handoff/`, checked, with a manifest |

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
commit cb62d14 with no HOME passed in 427 s beside a detailed route at 8
threads (function half 265 s, flow half 423 s); one of 971b776 passed in
338 s on an otherwise idle machine, and one of ec0abea in 448 s beside
R15's own target scripts (function half 305 s, flow half 448 s).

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
  signoff` (R13, commit 9413b5c), with every own target script passing on
  the same database, and release 1.1 (see the top of this file). Release
  1.0 (R12, commit 6363832, tag `v1.0` on b3b063d) passed the same way.
- Hold margin for the switch's flat analysis (issue 17): the specification
  asks for 6 ps of hold at FF on the block alone; R13 keeps +9.5 ps. The
  flat timing of two copies in a column (`make flat-column`, in `make
  signoff`, with its selftest) reads 0.0 ps of change from the block alone
  on every listed endpoint, on release 1.0's netlist (run T12: hold at FF
  +2.9 ps) and on release 1.1's (R13: +9.5 ps), and passes on R13 at SS and
  FF in both modes, link included. Where release 1.0 lost its hold between
  global route (+14.6 ps) and the routed wires (+0.4 ps) is read endpoint
  by endpoint in `runs/r13_release.rst`: the clock arrivals of launch and
  capture leaves move unevenly (on average 4.6 ps against the path), the
  data wires about 1 ps, and 99 of the 109 endpoints under 12 ps join
  registers on different clock leaves, 85 of them scan inputs.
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
- Closure, each class fixed where it arises (records R07 to R13):
  setup at SS with a 30 ps margin at global route and a second slew repair
  after its fanout split (R12: +34.0 ps at global route, +23.1 ps routed
  before the ECO, +24.0 ps at sign-off; R07 to R10 lost 29 to 33 ps in
  detailed routing); hold on input ports by a second repair with the
  minimum input delays 20 ps earlier, and a 15 ps hold margin at global
  route, and (release 1.1) a repair to 12 ps in the ECO whenever hold at FF
  on the routed wires is under 6 ps (R12: +2.9 ps, R13: +9.5 ps at FF);
  clock pin slew at TT by splitting slow clock
  leaves at global route and, on the routed wires, in the ECO (R12: 44.9 ps
  against 60; R11 missed by 1.5 ps without the ECO's split). Placement and
  the clock tree repeat byte for byte from a clean clone (R10 to R13).
- Liberty models at SS, TT and FF whose outputs carry late arcs from the max
  analysis and early arcs from the min analysis, within 6.7 / 5.0 / 5.6 ps
  of the routed block's own STA on R13 (the method is described in
  `runs/r06_liberty_models.rst`), read by OpenSTA only, and estimates since
  the SRAM Liberty is typical only.
- Hand-off views from `make handoff RUN=R13` with their four checks (LEF
  against GDS, pin order, timestamp link, routed gap) passing, and the
  integration notes in `doc/integration.rst` with every figure from R13
  (the flat column of release 1.0 from T12).
- CI in 427 s on a clean clone of commit cb62d14 with no HOME, beside a
  detailed route (338 s for 971b776 on an idle machine): the function
  half (`make -k test`) beside the flow half through placement without its
  timing-driven mode.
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
- Release 1.2, scan chains in clock-leaf order (issue 20). The tree stage
  reorders the chains by clock leaf (`flow/scripts/chain_order.tcl`),
  registers within 100 ps of the setup bar after the tree drive their scan
  link through a buffer of their own (`flow/scripts/scan_branches.tcl`),
  and their QN nets are closed to hold repair (`flow/scripts/hold_guard.tcl`),
  since hold repair pads a failing path at its first driver and moved the
  bypass flag's functional loads behind a hold buffer in R14. Global route
  repairs setup with a 35 ps margin and the ECO repairs setup under 20 ps
  to 25 ps. Attempt 1 (R14) missed the global route gate (+32.0 ps) with
  +16.0 ps, attempt 2 with +30.9 ps, and attempt 3 (R15) reached +36.0 ps
  and was routed. R15 reaches every figure of the issue but one: clock skew
  at SS is 81.7 ps against 80 (R13: 77.2 ps), between the macro
  `u_acc_a1/u_macro`'s clock pin (248.9 ps) and the write-back registers
  of `clknet_leaf_11_u_payload/wb_clk` (330.6 ps); that macro pin is the
  only sink more than 80 ps before the latest register (by 1.7 ps). The
  next step is a skew repair in the ECO on the routed wires (a slower pin
  buffer for such a macro, as the tree stage already uses, or a split of
  the latest leaf), then the release run, `make handoff` and `v1.2`. No release run, hand-off of R15 or
  `v1.2` tag exists, and the integration notes and the targets table above
  still give release 1.1's figures (R13).
- Item 1 of issue 20 rests on the tree and global route stages: the
  trial's and R13's routed worst paths, congestion maps and layout pictures
  were not made (`runs/r14_chain_order.rst`). OpenROAD's congestion heat map
  is not drawn in a session without a display.
- The scan chain view (`build/views/prion_agg.scan`, written and checked by
  `make handoff`, described in `doc/integration.rst`) was written from R15's
  final database and passed its check against the final netlist and
  scan-sim's chain list within `make own-selftests` (16 chains, 11,621
  flops); `make handoff` itself has not run on R15. The count of
  links across leaves (`make chain-leaves`, in `make signoff`, limit 10%)
  gives 4.6% on R15's final database (PASS) and fails on the placement
  (selftest, as intended).
- The flat column timing models the switch's clock feed (a BUFx12 and
  wires, described in `doc/integration.rst`) and the timestamp link; it does
  not model a switch SDC with other uncertainty or derates, or crosstalk
  from switch wires. Its 0.0 ps change holds for that model only.
- The earlier runs and why they failed are in `runs/runs.rst`: R07 on the
  slew of one net at SS after the ECO's reroute, R08 and R09 stopped in the
  ECO's reroute on DRT-1231, R10 on setup at SS (-3.4 ps), R11 on clock pin
  slew at TT (61.5 ps on one leaf).
