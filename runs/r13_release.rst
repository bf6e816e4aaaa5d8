R13 Release run 1.1: hold margin at FF and flat column timing
=============================================================

R13 is a clean clone of commit 9413b5c with an empty build folder, every
stage at the flow's 8 threads, built by one ``make signoff
SIGNOFF_ARGS=--record`` from 02:42:57 UTC to 05:48:26 UTC (11,129 s). Every
stage ran at 9413b5c. While the stages ran, the clone was moved forward to
1077ecd (during placement) and to a5cc660 (during the tree); those commits
change the flat column scripts, their selftest and its result files,
``scripts/hold_compare.py``, the specification and the integration notes,
none of which is an input of a stage (each stage's stamp covers its
inputs). The sign-off command and the own target scripts after it ran at
a5cc660. RTL frozen at fbf6131. It is the run of release 1.1 (commit
9df9a16: a later commit with this run's ``runs/signoff.csv``).

Verdict: **SIGNOFF PASS** on ``prion_agg``, both modes, 28 checks passed,
none failed and none pending (not applicable: frozen, antenna, rebuilt,
levels, faults, and record, which a run that writes the record does not
compare). Every own target script that ``make signoff`` runs after the
sign-off command passes on the same final database, the flat column timing
included. Hold at FF on the block alone is +9.5 ps (release 1.0: +2.9 ps).

What changed from R12 (release 1.0)
-----------------------------------

- The ECO repairs hold at FF whenever the routed database is under 6 ps,
  not only below 0, and repairs it to 12 ps on the routed wires. It judges
  the result on its own extraction after the reroute and starts a second
  round when hold at FF is still under 6 ps (``flow/scripts/eco.tcl``,
  ``flow/scripts/eco.sh``; commit 9413b5c). The 6 ps are the hold margin
  that ``doc/spec.rst`` (Hold margin) now asks the block to keep.
- Global route and the ECO write their worst hold endpoints at FF
  (``build/pd/reports/5_1_grt_hold_ff.txt`` and
  ``5_3_eco_round1_{before,after}_hold_ff.txt``), for reading one stage
  against the next endpoint by endpoint (``scripts/hold_compare.py``).
- ``make signoff`` runs the flat timing of two copies in a column
  (``make flat-column``: ``scripts/flat_column_inputs.tcl``,
  ``flat_column_spef.py``, ``flat_column.tcl``, ``flat_column_check.py``),
  and ``make own-selftests`` runs its selftest.

Everything before the ECO has R12's inputs, apart from the report lines
that global route now writes after its database.

Stages
------

.. code-block:: text

   synth 88 s, floorplan 10 s, pdn 9 s, place 740 s, cts 701 s, grt 1,270 s,
   route 2,806 s, eco 2,744 s, final 147 s, gds 15 s,
   views 49 / 53 / 57 s (SS / TT / FF), abstract 6 s;
   sign-off command about 21 min; the whole target 11,129 s

R12 took 14,370 s in all. R13 shared the machine with the trial of its ECO
(during placement and the tree, 8 threads), a CI run (during global route)
and the chain-order trial below (during final, views and sign-off); the
thread count of every stage was the flow's. The synthesised
netlist, ``2_floorplan.odb``, ``3_place.odb`` and ``4_cts.odb`` are byte for
byte those of the trial build T12 below (R11's, and so R10's and R12's, same
MD5). Global route printed R12's figures line for line:

.. code-block:: text

   grt_before_repair setup slow worst_ps -24.4 tns_ps -31.4
   grt_before_repair hold fast worst_ps -1.3 tns_ps -1.9
   [INFO RSZ-0032] Inserted 1811 hold buffers.                     (15 ps margin)
   [INFO RSZ-0032] Inserted 140 hold buffers.                      (input paths)
   grt setup slow worst_ps 34.0 tns_ps 0.0
   grt hold slow worst_ps 33.0 tns_ps 0.0
   grt hold fast worst_ps 14.6 tns_ps 0.0
   Design area 30612 um^2 54% utilization.
   Wrote 718 hold endpoints at FF to build/pd/reports/5_1_grt_hold_ff.txt

Detailed routing: 22,548 violations after the first pass, none after the
last, as in R12. On the routed database before the ECO (the ECO stage's own
extraction): setup at SS +23.1 ps, hold at SS +22.0 ps, hold at FF +0.4 ps,
as in R12.

Where hold at FF is lost
------------------------

Hold at FF falls from +14.6 ps at global route to +0.4 ps on the routed
database. Three readings of the same databases, all on release 1.0's
netlist, whose stages up to the ECO R13 repeats:

1. The 109 endpoints under 12 ps at FF on the routed database (T12's
   ``5_2_route.odb`` with the ECO's extraction, +0.4 ps worst), read against
   a fresh global route of T12's final global-route database (``global_route``
   again in a session of its own, with the stage's layer adjustments; it
   reads +6.9 ps worst at FF where the stage, on its incremental routes,
   read +14.6 ps, so the absolute figures differ from the stage's). From
   global route to the routed wires, on average over the 109:

   .. code-block:: text

      slack                          -5.6 ps  (sd 3.5, -15.4 to +1.6)
      capture clock arrival          -9.2 ps  (sd 2.9)
      launch clock arrival + clk->Q  -13.8 ps (sd 3.1)
      data path after clk->Q         -1.1 ps  (sd 1.8)

   Both clocks arrive earlier on the extracted wires than global route
   estimated them, but unevenly: the launching register's clock arrival
   (with its clock-to-Q) moves on average 4.6 ps more than the capturing
   one's, which is most of the loss.
   The short data wires themselves move about 1 ps.

2. Which paths those are. Of the 109, 85 end at scan inputs (SI) and 24 at
   data pins or macro inputs. In 99 of the 109 the launching and the
   capturing register sit on different clock leaves (the clock net at their
   CLK pins, read from the final netlist); 3 share a leaf and 7 are macro
   pins or clock gates. In release 1.0's chains, 4,441 of the 11,605
   flop-to-flop links join flops on different leaves, and 4,041 buffers sit
   on chain links (of 5,860 hold buffers in all). The worst hold path of
   release 1.0 is one such link: ``slot_flops[107].active_tag[0]`` into the
   SI pin of ``slot_flops[107].active``, launched at 188.7 ps and captured
   at 244.1 ps (clock network delays at FF, in a block-alone sta session),
   through two hold buffers (``hold13763``, ``hold10976``). The
   next two in sign-off's list start at ``u_ingress/in_data`` flops and also
   end at SI pins, so they are chain links too, not functional paths.

3. R13's own stage reports. Of the 109 endpoints, 22 are among the 718
   worst that global route wrote (its 500 worst ``clk`` endpoints lie
   between 14.6 and 15.8 ps, just over its 15 ps repair margin, where
   thousands of endpoints sit); on those 22 the
   slack moved -4.9 ps, the data arrival -21.2 ps and the capture clock
   -15.9 ps on average.

So the loss is in the clock arrivals between leaves, and the paths that
carry it are mostly chain neighbours on different leaves. Two fixes follow.
The margin in the ECO is in this release: it repairs on the routed wires,
where the arrivals are the extracted ones. A chain order that follows the
clock leaves, which would remove most of the class, is not: it changes the
tree stage and everything after it, and could be judged only at global route
within this session (trial below), not through routing and sign-off.

The ECO
-------

.. code-block:: text

   ECO round 1: routed setup 23.1 ps, hold 22.0 ps at SS and 0.4 ps at FF (target 6.0), 2 slew and 0 capacitance violations, 1 clock leaves over 57 ps at TT, repair needed
   [INFO RSZ-0034] Found 24 slew violations.                       (15% margin)
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 109 endpoints with hold violations.       (12 ps margin)
   [INFO RSZ-0032] Inserted 110 hold buffers.
   [INFO RSZ-0046] Found 21 endpoints with hold violations.        (input paths, 12 ps margin)
   [INFO RSZ-0032] Inserted 24 hold buffers.
   eco_repaired_estimate hold fast worst_ps 12.0 tns_ps 0.0
   ECO: split clock leaf clknet_leaf_3_u_acc_b1\/buffer_clk (slowest sink 61.6 ps at TT), 20 of 40 sinks to clkbuf_leaf_3_u_acc_b1\/buffer_clk_eco
   ECO: 305 cells added or changed, 14145 nets touched, 13989 wires taken up
   [INFO DRT-0199]   Number of violations = 16565.
   [INFO DRT-0199]   Number of violations = 1142.
   [INFO DRT-0199]   Number of violations = 569.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 6.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   eco setup slow worst_ps 22.3 tns_ps 0.0
   eco hold slow worst_ps 30.8 tns_ps 0.0
   eco hold fast worst_ps 9.5 tns_ps 0.0
   ECO round 1: hold at FF 9.5 ps after the reroute, target 6.0 ps: met
   Design area 30624 um^2 54% utilization.
   ECO: round 1, attempt 1 passed

134 hold buffers (R12's ECO: 7), one round, no DRT-1231, 36.8 minutes of
detailed routing with a peak of 36.3 GB; 2,744 s for the stage (R12:
2,364 s). The reroute took up 14,145 nets, against R12's 4,131, since every
cell within 2 um of a new buffer has its nets taken up. On the endpoints
that the repair left alone, the reroute cost up to about 4 ps, mostly as a
later capture clock (rerouted leaf nets beside the new buffers): the new
worst endpoint had 12.7 ps before the ECO and 9.5 ps after it
(``hold_compare.py`` on the ECO's before and after reports).

A trial of this ECO on a copy of T12's routed database, run at the start of
the session, printed every line above, so it was known before R13 reached
its ECO that one round would do.

Sign-off
--------

``signoff run`` (signoff 1.6d), started by ``make signoff`` on the final
database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prion_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv``, written by this run, and the
run's ``report.json``), with R12's in brackets:

.. code-block:: text

   setup  func  SS +22.3 (+24.0)  TT +317.3 (+319.0)  FF +432.6 (+433.1) ps
   hold   func  SS +30.8 (+22.4)  TT +19.6 (+14.1)    FF +9.5 (+2.9) ps
   setup  shift SS +2,519.9 ps (the same); hold as func
   slew   SS 278.7, TT 223.3, FF 215.6 ps (limit 320)
   clock  pin slew 52.1 ps at TT (44.9; limit 60, 0 of 11,621 pins over),
          skew 52.6 ps (53.2), latency 294.1 ps at SS, port skew 23.0 ps (22.8; limit 62.5)
   IR     VDD 0.90% (6.32 mV), VSS 0.49% (3.44 mV) (limit 3%)
   power  82.33 mW (82.33; TT, workload), 100% of pins annotated
   area   die 56,687 um2, 54.2% utilization, cell area 10,890.0 um2 (10,880.8),
          78,230 placed cells (78,103)
   wire   722,566 um (722,518), 836,628 vias, 0 router violations
   DRC    0 violations (258 rules)

The worst setup path at SS is now from ``u_acc_b1/bypass`` (+22.3 ps; R12
+24.3 ps on the same path); the forwarded path that was R12's worst has
+32.9 ps. The clock pin slew at TT rose from 44.9 to 52.1 ps
(``u_egress/x2_header[29]``): the ECO's reroute took up leaf nets beside
its new buffers.

Cost of the margin: 127 hold buffers more than R12 (5,987 against 5,860),
9.2 um2 more cell area (hold buffers 436.5 against 427.2 um2), 0.002 mW
more power (82.3346 against 82.3323 mW), 48 um more wire.

The release run
---------------

``signoff run signoff/prion_agg.toml --release -j 8 --out
build/signoff/release`` in the clone at commit 9df9a16 (release 1.1, clean
tree), on R13's build, 05:48 to 06:10 UTC (1,301 s; it shared the machine
with ``make handoff`` and the chain-order trial):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prion_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``release`` true, nothing in ``not_run``, and every
figure equal to the run above apart from the bench's simulation time; the
record check, not applicable in the run that wrote ``runs/signoff.csv``,
passes against the committed file.

Flat column timing
------------------

``make flat-column`` in the same ``make signoff``, on R13's final netlist
and SPEF (``doc/integration.rst`` describes the feed and the stitching):

.. code-block:: text

   corner mode  check  upper_ps  lower_ps  link_ps  block_ps  change_ps
   SS     func  setup      22.3      22.3    662.7      22.3       +0.0
   SS     func  hold       30.8      30.8    309.6      30.8       +0.0
   SS     shift setup    3772.3    3772.3   4412.7    3772.3       +0.0
   SS     shift hold       30.8      30.8    309.6      30.8       +0.0
   FF     func  setup     455.8     455.8    911.9     455.8       +0.0
   FF     func  hold        9.5       9.5    146.3       9.5       +0.0
   FF     shift setup    4205.8    4205.8   4661.9    4205.8       +0.0
   FF     shift hold        9.5       9.5    146.3       9.5       +0.0
   change on the 40 listed endpoints of each check, each corner and mode: +0.0 ps
   clock pin slew at the first cell: clk 20.4 ps at SS, 14.9 ps at FF
   flat_column: PASS

The same script on T12 (release 1.0's netlist) gave the same changes (0.0
ps) with hold at FF +2.9 ps inside both copies and +146.3 ps on the link.
The margin rule of the specification (at least 6 ps, and at least the
measured change plus 2 ps) therefore asks for 6 ps, and R13 keeps 9.5 ps.

Own scripts, risk paths and cells
---------------------------------

The own target scripts that ``make signoff`` runs after the sign-off
command, on R13's final database:

.. code-block:: text

   clock_report: PASS   insertion 322.7 / 263.1 / 231.1 ps, skew 77.2 / 65.5 / 59.5 ps at SS / TT / FF
   vt_share: PASS       slvt_share_pct 26.6 limit 35
   scan-sim: SCAN PASS  16 of 16 chains shift
   fourstate: FOURSTATE PASS
   liberty_accuracy: PASS (limit 10 ps)   worst 6.7 / 5.0 / 5.6 ps at SS / TT / FF
   flat_column: PASS
   own-selftests: PASS, every bad input was caught
   signoff: the sign-off command and every target script passed

Risk paths at SS on sign-off's parasitics (``make risk-paths`` after the
run):

.. code-block:: text

   accumulate, forwarded                  32.9 ps  u_lanes/lanes[0].source[0]$_DFF_P_/QN -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_/D
   accumulate, from the macros            22.3 ps  u_acc_b1/bypass$_DFFE_PP_/QN -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_/D
   macro read data to the beat flops     780.9 ps  u_shadow0/u_macro/rd_out[99] -> u_egress/beat_data[163]$_DFF_P_/D
   beat flops to the east pins           527.9 ps  u_egress/beat_data[42]$_DFF_P_/QN -> beat_data[42]

Cells by kind (``scripts/cell_kinds.tcl`` on the final database):

.. code-block:: text

   kind              cells   area_um2
   macros                8    19567.0
   flops             11621     4235.9
   clock_gates          17        5.2
   clock_tree          599      140.2
   hold_buffers       5987      436.5
   logic             60006     6072.3
   standard_cells    78230

Hand-off views
--------------

``make handoff RUN=R13`` in the clone at commit 9df9a16 (clean tree; the
flow's stamps matched, so only the two mode SDC files and the checks were
made), 205 s, beside the release run:

.. code-block:: text

   lef_gds_compare: PASS
   pin_order_check: PASS, 1146 pins in order
   link: 10.8 um of M5, 1.85 fF
   corner check  clock_to_output_ps  constraint_ps  uncertainty_ps  slack_ps  worst_bit
   SS     setup               553.6          -57.0            30.0     723.4  u_lower/ts_in[19]
   SS     hold                481.9          111.9             8.0     362.0  u_lower/ts_in[24]
   TT     setup               432.1          -86.8            30.0     874.8  u_lower/ts_in[19]
   TT     hold                370.8          113.8             8.0     249.0  u_lower/ts_in[24]
   FF     setup               364.0          -94.7            30.0     950.7  u_lower/ts_in[19]
   FF     hold                310.8          122.2             8.0     180.6  u_lower/ts_in[0]
   timestamp_path: PASS
   column_route: gap 10.8 um, 166 nets, 0 unrouted, 0 router violations
   column_route: PASS
   handoff: 16 files in build/handoff, run R13, commit 9df9a163207c861552dfda2fa570ddef7095912a (clean)

The column route used 7,073 um of M4 and 1,187 um of M5, as in R12. With no
gap (``TIMESTAMP_GAP_UM=0``) the timestamp link's hold slack at FF is
178.2 ps. The LEF and the pin-order file are byte for byte T12's (and so
R10's to R12's). These are the figures of ``doc/integration.rst``.

Ten worst hold paths at FF
--------------------------

From sign-off's timing reports (``scripts/worst_paths.py``), which hold the
worst paths of each path group, so the list holds five of each clock.
Before, R12 (release 1.0; T12's reports give the same list):

.. code-block:: text

   func FF hold
          2.9 ps  u_slot_state/bank_flops[0].slot_flops[107].active_tag[0]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active$_SDFF_PN0_
          3.9 ps  u_ingress/in_data[83]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[3]$_DFFE_PP_
          4.5 ps  u_ingress/in_data[87]$_DFF_P_ -> u_stages/rd_valid$_SDFF_PN0_
          5.3 ps  u_slot_state/bank_flops[0].slot_flops[108].shadow_tag[2]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[108].shadow$_SDFF_PN0_
          5.4 ps  u_slot_state/bank_flops[0].slot_flops[104].shadow_tag[3]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active_tag[2]$_DFFE_PP_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[13]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[11]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[10]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[25]$_SDFFE_PN0P_

After, R13:

.. code-block:: text

   func FF hold
          9.5 ps  u_slot_state/bank_flops[1].slot_flops[243].shadow_tag[2]$_DFFE_PP_ -> u_slot_state/bank_flops[1].slot_flops[240].shadow_tag[1]$_DFFE_PP_
          9.6 ps  u_slot_state/bank_flops[1].slot_flops[8].shadow_tag[1]$_DFFE_PP_ -> u_slot_state/bank_flops[1].candidate[5]$_DFFE_PP_
          9.9 ps  u_slot_state/bank_flops[0].slot_flops[236].active$_SDFF_PN0_ -> u_slot_state/bank_flops[0].slot_flops[237].shadow_tag[2]$_DFFE_PP_
         10.2 ps  u_lanes/lanes[7].u_lane/large_exponent_q[5]$_DFFE_PP_ -> u_lanes/lanes[7].u_lane/result_q[27]$_SDFFCE_PP1P_
         10.7 ps  u_ingress/in_data[86]$_DFF_P_ -> u_payload/dc_data[86]$_DFF_P_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[13]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[11]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[10]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[25]$_SDFFE_PN0P_

The shift lists equal the func lists at FF in both runs. The ``cfg_clk``
paths (``u_reg_port``) are unchanged at 14.8 ps and up, above the ECO's
12 ps margin.

T12, the trial build of release 1.0
-----------------------------------

T12 is the build in which the previous session previewed R12's ECO: R11's
routed database with the ECO of commit 8f678e5 (the ECO that R12 ran),
through final, GDS, views and sign-off (``runs/r12_release.rst``, Trial
before the run). Its sign-off report gives R12's figures to the last digit
and the same ten worst hold paths at FF; R12's own build was not kept. The
flat column timing of release 1.0's netlist (``doc/integration.rst``) and
the readings of the databases before the ECO above were taken on it.

Trial: scan chains in clock-leaf order
--------------------------------------

Not part of the release. A trial script (not committed) reordered each
chain after the tree and before the tree stage's timing repair: the flops of
a chain keep their chain and its ends, are grouped by the clock net at their
CLK pin, the groups in the order of their first flop in the placement
order, and a synchronizer pair stays together. From R13's placed database
(the same as T12's), at 8 threads:

.. code-block:: text

                                         R13 (release 1.1)   trial
   chain links across clock leaves       4,355               661       (after the tree)
   hold buffers at the tree stage        3,453 + 449         1,538 + 449
   setup at SS after the tree            +27.3 ps            +18.1 ps
   hold buffers at global route          1,811 + 140         986 + 127
   setup at SS at global route           -24.4 / +34.0 ps    -43.3 / +30.2 ps  (before / after repair)
   hold at FF at global route            +14.6 ps            +14.6 ps
   design area at global route           30,612 um2          30,411 um2

It halves the hold buffers (3,100 against 5,853 before the ECO) and saves
201 um2, but takes 3.8 ps of setup at SS at global route: an SI link adds
the wire to a flop further along the leaf's group to the QN net that also
drives the functional path. Its first detailed route was stopped after a
few minutes to leave the memory to the release run, and was run again after
it (8 threads, 2,793 s, 0 violations after the last pass). On the routed
wires, with the ECO's extraction and before any ECO:

.. code-block:: text

                                         R13 (release 1.1)   trial
   setup at SS                           +23.1 ps            +11.1 ps
   hold at SS                            +22.0 ps            +28.7 ps
   hold at FF                            +0.4 ps             +5.9 ps
   endpoints under 12 ps at FF           109 (85 SI)         73 (23 SI)

So the leaf order removes most of the chain links from the paths that lose
hold in routing (hold at FF falls 8.7 ps from global route instead of
14.2 ps), but the routed setup at SS falls to +11.1 ps, 12 ps below R13's.
It stays open for a later release, with that setup loss to be found and paid
back first (for example by ordering each leaf's group by place, so that no
link reaches far across its leaf).
