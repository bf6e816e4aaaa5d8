# Prion-AGG

Prion-AGG is the gradient aggregation engine of a training-fabric switch. It
takes sparse gradient blocks of 16 BF16 values, looks each one up in a
two-bank hash table of 512 slots, accumulates it in FP32 on eight lanes, and
returns exactly one 608-bit beat per block after a fixed latency of 10
cycles. It is hardened on ASAP7 as a flat macro with eight SRAM macros at
800 MHz, and the switch places 32 copies in two columns.

![Routed layout, run R18 (R20 repeats it)](runs/r18_final.png)

The design is **signed off** at run R20: one `make signoff
SIGNOFF_ARGS=--record` from a clean clone of commit a445ec2 with an empty
build folder (8 threads in every stage) gives SIGNOFF PASS on `prion_agg` in
both modes, 28 checks passed, none failed and none pending, and every own
target script passes on the same database (`runs/r20_models.rst`). The
Liberty models are within 6.5 / 4.7 / 3.8 ps of the block's STA at SS / TT
/ FF (limit 10). R20 repeats the layout of R18 (`runs/r18_r19_crossing.rst`)
file for file and differs in the views only. Since a445ec2 the head has
changed documents and the register testbench, none of them a stage input.

What changed from release 1.2: the core side of the register
port's handshake was reset by `cfg_rst_n` straight from its pin through a
`clk` synchronizer, so a low level that no `cfg_clk` edge sampled could hang
the port or make a read return zero, and a configuration reset cleared the
held write flag, address and data while the core could still take them. The
core side is now reset from a `cfg_clk` register of the sampled level, which
stays low until the core side shows its reset back, and the port takes no
core access until the core side has shown its release. The held buses change
only when an access is taken or served. The SDCs lose the 3250 ps bound
from `cfg_rst_n` into `clk`, and the switch has two bounds to apply again
instead of three (`doc/spec.rst`, Integration). The Liberty models give
every path from an input straight to an output an early delay beside its
late one, as the clock-to-output arcs had, so the switch's hold checks see
the block's own minimum delay on `scan_out` (`runs/r20_models.rst`).

Release 1.3 is commit 9e1e234 (tag `v1.3`, run R20): `signoff run
signoff/prion_agg.toml --release -j 8` there gave SIGNOFF PASS, 29 checks
passed with the run record, release true and nothing left out (03:05 to
03:24 UTC, 1,126 s), and `make handoff RUN=R20` passed its five view
checks. Release 1.2 is commit fe1f6db (tag `v1.2`, run R16, with R17 from an empty
folder giving the same files), release 1.1 commit 9df9a16 (tag `v1.1`, run
R13) and release 1.0 commit b3b063d (tag `v1.0`, run R12); each stays
buildable from its tag. Release 1.2 reordered the scan chains by clock leaf
(`runs/r16_release.rst`), and release 1.1 keeps 6 ps of hold at FF for the
switch's flat analysis (`doc/spec.rst`, Hold margin).

## Targets and results

Figures are from R20 (`runs/r20_models.rst`), which repeats R18's layout
and sign-off figures (`runs/r18_r19_crossing.rst`), unless the row names
another run; R16 is release 1.2. Timing is from `signoff` on the routed
database with its own extraction; SRAM figures rest on the macros'
typical-only Liberty with a 10% derate and are estimates.

| Target | Limit | Result | Run |
|---|---|---|---|
| Setup, `func`, SS | >= 0 (release 1.2: >= +20 ps) | +25.7 ps (TT +313.1, FF +436.0 ps); R16 +35.1 ps | R20 |
| Hold, `func` and `shift` | >= 0 at every corner | SS +35.8, TT +20.9, FF +8.5 ps | R20 |
| Hold margin at FF, block alone (specification) | >= 6 ps, and >= the flat change + 2 ps | +8.5 ps; flat change 0.0 ps | R20 |
| Flat column of two copies (own script) | hold and setup >= 0 inside both copies and on the link, SS and FF, both modes | hold at FF +8.5 ps inside, +133.9 ps on the link | R20 |
| Setup, `shift` (200 MHz), SS | >= 0 | +2,321.3 ps | R20 |
| Slew, every corner | <= 320 ps | SS 276.6, TT 249.9, FF 241.5 ps | R20 |
| Throughput (bench workload) | >= 102.4 Gb/s | 102.40 Gb/s | R20 (bench) |
| Latency (bench workload) | <= 12 cycles | 10 | R20 (bench) |
| Clock insertion, SS / TT / FF (own script) | <= 350 ps | 320.7 / 262.1 / 230.9 ps | R20 |
| Clock skew, SS / TT / FF (own script) | <= 80 ps | 73.2 / 64.2 / 59.7 ps | R20 |
| Clock pin slew at TT | <= 60 ps | 53.1 ps | R20 |
| Outline | 1.5:1, 53% starting utilization, die at most 56,688 um2 | 291.6 x 194.4 um (56,687 um2), 53.9% as routed | R20 |
| Signal layers | M1 to M7 | M2 to M7 (M1 pin access), no router violation | R20 |
| SLVT share (own script) | <= 35% of cells | 26.2% | R20 |
| Scan chain links across clock leaves (own script, release 1.2) | <= 10% | 4.6% (530 of 11,610) | R20 |
| Hold buffers (release 1.2) | <= 3,500 | 3,419; R16 2,936 | R20 |
| Static IR drop | <= 3% per rail | VDD 0.74%, VSS 0.59% | R20 |
| Power (workload, TT) | (reported) | 82.06 mW (R16: 82.10 mW) | R20 |
| DRC, LVS | no class beyond a stock block's | pass; LVS by tracing (no device deck) | R20 |
| Scan (own script) | 16 chains, every flop a scan flop | 16 of 16 chains shift, 11,626 flops | R20 |
| Four-state reset (own script) | no unknown control output | passes | R20 |
| Coverage | 90% lines and branches | 100% and 100% | R20 |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 15 of 20 | R20 |
| Liberty models vs. routed STA (own script) | within 10 ps | 6.5 / 4.7 / 3.8 ps at SS / TT / FF (R18: 11.2 / 10.7 / 10.2 on `scan_en` to `scan_out[15]`, before the early input-to-output arcs) | R20 |
| Register unit testbench (own) | every check passes at five `cfg_clk` phases and at `clk` periods of 1 to 16 ns | 10,363 to 24,859 checks a run in 13 runs, none failed; a 20 ns `clk` hangs (listed miss, Status) | c11fa1a |
| Cells | about 50,000 placed (estimate) | 75,980: 11,626 flops, 595 clock tree, 3,419 hold buffers, 60,323 logic, 17 clock gates | R20 |

The cell count is above the plan because of the job tags that the zero-write
flush needs (run R01).

## Hand-off views

`make handoff RUN=R20` builds the views from the final database (running
the flow first where the build is not complete), checks them, and collects
them in `build/handoff/` with a manifest naming the run, the commit and the
sha256 of every file. None of them is committed. `doc/integration.rst`
describes each file and what the copies need at the switch. To rebuild:
`make signoff` on a clean clone (R20 took 2.7 h at 8 threads beside a
testbench job and one CI run; R18 took 2.5 h on an otherwise idle machine,
synthesis to detailed routing 1.4 h, the ECO 0.5 h in one attempt, final,
views, sign-off and the own scripts 0.7 h; R17 took
4.2 h beside other runs with a DRT-1231 restart in the ECO; detailed
routing and the ECO's reroute peak at about 36 GB), then `make handoff
RUN=<name>`.

| File | Contents |
|---|---|
| `prion_agg.gds` | layout (the fakeram macros are abstracts in the kit and stay empty cells) |
| `prion_agg.lef` | abstract: outline, signal pins, M9 supply pins on the 10.8 um grid, obstructions |
| `prion_agg.pin_order` | every signal port by edge, in order |
| `prion_agg_SS.lib`, `_TT.lib`, `_FF.lib` | timing models, one corner each (estimates, see above) |
| `prion_agg.v` | final netlist with the scan chains |
| `prion_agg_SS.spef`, `_TT.spef`, `_FF.spef` | parasitics (one extraction under three names, ASAP7 has one rule set) |
| `prion_agg_func.sdc`, `prion_agg_shift.sdc` | the block's constraints in each mode |
| `prion_agg.scan` | scan chain definition: ports, shift clock, scan enable and its level, length and flops in shift order of each chain (release 1.2) |
| `MANIFEST`, `checks/` | run, commit, checksums; logs of the view checks |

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
| `make congestion-map` | routing congestion map of `build/pd/5_1_grt.odb` from its global route guides (`CONGESTION_DB`, `CONGESTION_BASE` for a difference), a picture and a table, no limit |
| `make flat-column` | flat timing of two copies in a column against the block alone, at SS and FF in both modes |
| `make handoff RUN=R20` | the hand-off views of the final database (GDS, LEF, pin order, Liberty, netlist, SPEF, SDC of each mode, scan chain view) in `build/handoff/`, checked, with a manifest |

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
338 s on an otherwise idle machine, one of ec0abea in 448 s beside
R15's own target scripts (function half 305 s, flow half 448 s), and one
of 073db5d, after release 1.2, in 360 s on an idle machine (function half
244 s, flow half 357 s).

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

- SIGNOFF PASS on the routed block in both modes from one `make signoff`
  from a clean clone with an empty build folder (R20, commit a445ec2), with
  every own target script passing on the same database
  (`runs/r20_models.rst`), and release 1.3 at 9e1e234 (tag `v1.3`) from
  `signoff run --release`. Releases 1.2 (R16 and R17, tag `v1.2`), 1.1
  (R13, `v1.1`) and 1.0 (R12, `v1.0`) passed from clean clones with empty
  build folders.
- Liberty models within 6.5 / 4.7 / 3.8 ps of the block's STA (R20). R18's
  miss (11.2 / 10.7 / 10.2 ps on the minimum delay from `scan_en` to
  `scan_out[15]`) came from `write_timing_model`, which writes one
  input-to-output group from the max analysis. The views now give each
  such group early rise-only and fall-only copies, as the clock-to-output
  arcs had (a445ec2). The spread grows with the cells on the path (5 to 11
  ps at SS on chains 0 to 14, 17.1 ps on chain 15 behind its three
  repeaters). R19's move of the gate is not needed and stays reverted.
- Register crossing: the core side's handshake is reset from a
  `cfg_clk` register of the sampled `cfg_rst_n` level with a reset
  handshake back to the port, and the held write flag, address, write data
  and read data change only when an access is taken or served (a4077f4).
  The register unit testbench (`make regs-test`, in `make test`) adds
  unsampled `cfg_rst_n` levels during core reads and writes at phases over a
  whole `cfg_clk` period, a configuration reset of a write waiting through a
  core reset released at each `clk` phase around it, reads at the first edge
  after a reset that cut an access, and a reset stress, with every bit of the
  held buses on its own crossing delay. Each new case fails on the old
  modules (hangs, reads of zero, writes to another job, partial masks,
  flushes) and passes on the new at five phases. Constraints and the
  sign-off configuration follow (no bound from `cfg_rst_n` into `clk`, no
  reset crossing, two synchroniser entries), and R18 and R20 lay it out.
- Register testbench at other clock ratios (deab415 to 96e82dd):
  `make regs-test` also runs at `clk` periods of 1 to 16 ns against the 4
  ns `cfg_clk`. Each run applies two configuration resets 1 edge up to two
  handshake round trips apart, with unsampled gaps and pulses between,
  follows each pair with a core read and write, and checks data, the answer
  bound derived from the periods, every job mask and one core serve per
  access. The stress slips both clocks, and every crossing wire and bus bit
  is drawn from 0 ps to 1250 ps. Each run takes at least 48 samples of each
  zero-write latency: 5 to 6 edges from a core reset and 11 to 16 from a
  configuration reset at the block's periods. Thirteen runs, 10,290 to
  24,804 checks each, none failed. Broken copies of the RTL outside the
  tree (the `core_ready` gate removed, a held address cleared at reset, a
  three-stage acknowledge synchronizer, `core_ready` not waiting for the
  echo, a late serve after a core reset) were each caught. A flush one
  cycle longer is caught only at other ratios, and an echo one or two
  stages early only by the echo-timing monitor.
- Held request case (c11fa1a): at these ratios no request reaches the
  core side through the port on the edge at which it leaves its handshake
  reset, so `make regs-test` also drives a second `agg_reg_core` straight
  from the testbench. Its request is raised 0 to 3 `clk` edges before the
  handshake reset is released, for a write, a read and a zero write. The
  core side must write no mask, raise no acknowledge and flush nothing
  until the request has fallen and risen again, and must then serve it
  once. This adds 72 checks to each run, and the thirteen runs now take
  10,363 to 24,859 checks each, none failed. A copy of the RTL whose core
  side leaves that reset to idle instead of done, which passed every other
  check, fails 48 of the 72 in every run.
- Interface documents: the end-host's completion rule, the
  reach of `STATUS.CORE_RESET` and its lag, the NaN of a first block, which
  blocks can still evict a slot of an ending job, the uncounted beat at a
  core reset, and the bounds of a register access (7 `cfg_clk` edges, 18
  after a configuration reset, derived in `doc/spec.rst`, Clocks and
  resets; the testbench measured 4 to 6 and 8 to 14).
- Release 1.2, scan chains in clock-leaf order: the tree stage
  reorders the chains by clock leaf and place (`flow/scripts/chain_order.tcl`),
  registers within 100 ps of the setup bar after the tree drive their scan
  link through a buffer of their own (`flow/scripts/scan_branches.tcl`),
  their QN nets are closed to hold repair (`flow/scripts/hold_guard.tcl`),
  global route repairs setup with a 35 ps margin, the ECO repairs setup
  under 20 ps to 25 ps and slows an early macro clock pin
  (`flow/scripts/macro_clock_skew.tcl`). Attempt 1 (R14) missed the global
  route gate (+32.0 ps) with +16.0 ps, attempt 2 with +30.9 ps, attempt 3
  (R15) reached +36.0 ps and every figure but clock skew at SS (81.7 ps);
  R16 adds the skew repair and reaches all of them: 4.6% of chain links
  across leaves (limit 10%), 2,936 hold buffers (limit 3,500), setup at SS
  +35.1 ps (at least +20), hold at FF +10.1 ps, clock skew 75.2 / 58.1 /
  50.6 ps, scan-sim 16 of 16 (`runs/r16_release.rst`). The scan chain view
  `prion_agg.scan` is a hand-off view, checked against the final netlist
  and scan-sim's chain list (`make scan-view-check`, with a selftest on two
  swapped flops).
- Hold margin for the switch's flat analysis: the specification
  asks for 6 ps of hold at FF on the block alone; R13 kept +9.5 ps, R16
  +10.1 ps and R18 and R20 keep +8.5 ps. The flat timing of two copies in a column (`make flat-column`, in `make
  signoff`, with its selftest) reads 0.0 ps of change from the block alone
  on every listed endpoint, on release 1.0's netlist (run T12: hold at FF
  +2.9 ps), on release 1.1's (R13: +9.5 ps), on release 1.2's (R16:
  +10.1 ps) and on R18's and R20's (+8.5 ps), and passes at SS and FF in both modes,
  link included. Where release 1.0 lost its hold between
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
- RTL freeze at commit fbf6131. Since then an RTL change needs a reason
  from a report, a review finding or a failing test, and the only one is
  the register crossing (a4077f4, with a comment at 213691d).
- Closure, each class fixed where it arises (records R07 to R16):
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
  Clock skew at SS by a smaller pin buffer on an early macro in the ECO
  (R16: 75.2 ps; R15 missed with 81.7 ps).
- Hand-off views from `make handoff RUN=R20` at 9e1e234 (18 files) with
  their checks passing: LEF against GDS, pin order (1,146 pins), timestamp
  link (hold at FF +167.2 ps, setup at SS +728.6 ps), routed gap (166
  nets, no violation) and scan chain view (11,626 flops), and the integration notes in `doc/integration.rst` with the
  figures of R20 where it gives them (the flat column of releases 1.0 to
  1.2 from T12, R13 and R16).
- CI in 268 s on a clean clone of commit 0b1e141 with no HOME on an
  otherwise idle machine (function half 253 s, flow half 266 s), and in
  355 s on one of d4c637f beside R20's detailed route: the function half
  (`make -k test`) beside the flow half through placement without its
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
- Chain order trial: the trial (T14) and release 1.1's flow (B14) were
  built again from R17's placement, and their congestion maps, layout
  pictures and worst setup endpoints at global route are read in
  `runs/t14_b14_maps.rst`: the trial's scan wiring adds no congestion in
  the logic columns. Routed with the router stopped after its third pass
  (about 1,800 violations left in each), B14 gives +23.2 ps at SS (R13
  +23.1) and T14 +14.2 ps; endpoint by endpoint the trial loses on the data paths
  from a bypass flag through one-drive gates to the lanes, with the clocks
  unchanged. Fully routed databases of the two were not made, and which
  repair at global route leaves those gates in the trial was not read.
  OpenROAD's own congestion heat map
  cannot serve headless (GUI-0072 without a GUI; with an offscreen GUI its
  stored usage counts reserved tracks as used), so the maps are counted
  from the global route guides by `scripts/congestion_map.py`, whose
  capacity is an estimate (up to 30% above the router's on M5).
- The setup lost from global route to the routed wires on the bypass
  flag's fan-out (17.7 ps; R13 10.9 ps) is read in `runs/r17_readings.rst`:
  two one-drive gates carry the bypass-selected read data 42 and 57 um to
  the lanes, and their routed wires have 28% and 43% more capacitance than
  global route estimated. The ECO repairs it on the routed wires; a repair
  at the cause (sizing such drivers at global route) is not in release 1.2.
- A core register access can hang after two configuration resets less
  than about four `cfg_clk` cycles apart when `clk` runs at a quarter of
  `cfg_clk` or slower. The port can take the core side's echo of the first
  reset for the release of the second, and with so slow a `clk` its next
  request can reach the core side on the edge at which the core side leaves
  its second reset, which then never answers it. The register testbench
  shows this at a 20 ns `clk` against the 4 ns `cfg_clk` (24 of 1,344
  double-reset cases, `make regs-slow-core`, a listed miss
  outside `make test`). At the block's own periods the request comes 10.75
  ns after that release. `doc/spec.rst` asks the switch to keep `clk`
  faster than a quarter of `cfg_clk` (Clocks and resets, Integration). The
  RTL is unchanged, since a change needs a new layout. A reset that
  toggles a bit which the core side returns with its echo would let the
  port tell the echo of each reset apart; it was not written.
- The flat column timing models the switch's clock feed (a BUFx12 and
  wires, described in `doc/integration.rst`) and the timestamp link; it does
  not model a switch SDC with other uncertainty or derates, or crosstalk
  from switch wires. Its 0.0 ps change holds for that model only.
- The earlier runs and why they failed are in `runs/runs.rst`: R07 on the
  slew of one net at SS after the ECO's reroute, R08 and R09 stopped in the
  ECO's reroute on DRT-1231, R10 on setup at SS (-3.4 ps), R11 on clock pin
  slew at TT (61.5 ps on one leaf), R15 on clock skew at SS (81.7 ps).
