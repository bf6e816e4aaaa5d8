R16 Release run 1.2: scan chains in clock-leaf order, with the clock skew at SS repaired in the ECO
==================================================================================================

R16 is R15's build folder taken on from its routed database. Synthesis,
floorplan, power grid, placement and the tree ran at commit 2600195, global
route and detailed routing at 2df53a9 (``runs/r15_release.rst``). Commit
8ac4e4b adds the ECO's macro clock skew repair and changes only ECO inputs
(``flow/scripts/eco.tcl``, the new ``flow/scripts/macro_clock_skew.tcl`` and
the ECO's input list in ``flow/backend.mk``). One ``make signoff
SIGNOFF_ARGS=--record`` at 8ac4e4b, from 22:59 UTC on 2026-12-22 to
01:29 UTC on 2026-12-23, kept every stage through detailed routing by its
stamp ("inputs unchanged") and ran the ECO, final, GDS, views, the sign-off
command and every own target script, all at 8 threads. RTL frozen at
fbf6131. It is the run of release 1.2 (commit fe1f6db: 8ac4e4b with the
``runs/signoff.csv`` that this run wrote; tag ``v1.2``).

Verdict: **SIGNOFF PASS** on ``prion_agg``, both modes, 28 checks passed,
none failed and none pending (not applicable: frozen, antenna, rebuilt,
levels, faults, and record, which a run that writes the record does not
compare). ``make signoff`` passes: every own target script passes on the
same final database ("signoff: the sign-off command and every target script
passed"). Clock skew at SS by ``scripts/clock_report.tcl`` is 75.2 ps
(R15: 81.7 ps, limit 80; R13: 77.2 ps).

Figures of issue 20 against R13 (release 1.1) and the release's bounds:

.. code-block:: text

                                              bound        R13 (1.1)        R16 (1.2)
   chain links across clock leaves            <= 10%       about 38%        4.6% (529 of 11,605)
   hold buffers in the final netlist          <= 3,500     5,987            2,936
   setup at SS, sign-off                      >= +20 ps    +22.3 ps         +35.1 ps
   hold at FF, block alone                    >= 6 ps      +9.5 ps          +10.1 ps
   flat column                                pass         PASS             PASS
   clock insertion SS / TT / FF               <= 350 ps    322.7/263.1/231.1 330.6/264.0/228.5 ps
   clock skew SS / TT / FF                    <= 80 ps     77.2/65.5/59.5   75.2/58.1/50.6 ps
   clock pin slew at TT                       <= 60 ps     52.1 ps          52.6 ps
   slew, worst at SS                          <= 320 ps    278.7 ps         282.3 ps
   SLVT share                                 <= 35%       26.6%            28.0%
   make scan-sim on the final netlist         16 of 16     16 of 16         16 of 16
   setup in shift mode at SS                  >= 0         +2,519.9 ps      +2,518.6 ps
   cells (placed standard cells)              reported     78,230           75,176
   cell area (sign-off)                       reported     10,890 um2       10,666.6 um2
   power at TT, bench workload                reported     82.335 mW        82.101 mW

What changed from R15
---------------------

R15 (``runs/r15_release.rst``) reached every figure above but the clock
skew at SS: 81.7 ps, between ``u_acc_a1/u_macro``'s clock pin (248.9 ps)
and the write-back registers of ``clknet_leaf_11_u_payload/wb_clk``
(330.6 ps), the only sink more than 80 ps ahead of the latest. Commit
8ac4e4b adds a step to the ECO, ahead of its need-for-repair reading
(``flow/scripts/eco.tcl``, Clock skew at SS):
``flow/scripts/macro_clock_skew.tcl`` measures, in a session of its own at
SS on the routed wires without derates (as ``clock_report.tcl`` measures),
the arrival at every register and macro clock pin, and gives each macro
whose pin is more than 76 ps ahead of the latest sink the pin buffer, of
BUFx12f, BUFx8, BUFx6f and BUFx4f, that brings the pin at or after that
bound with the least delay added. The ECO swaps those masters before its
repair, so that hold at the macro's inputs at FF and setup from its read
data at SS are judged and repaired with the new arrival. A probe on R15's
final database first (same script, outside the flow) gave 75.1 ps; R15's
macro input hold at FF was +20.3 ps on ``u_acc_a1`` and +23.4 ps on
``u_acc_b1``, and BUFx6f on ``u_acc_a1`` moved it to +18.9 ps in that
probe, with setup from its read data at SS going from +53.9 to +47.0 ps.

.. code-block:: text

   macro_clock_skew: 11536 sinks, latest 330.1 ps (u_payload/wb_payload[163]$_DFF_P_/CLK), earliest 248.8 ps (u_acc_a1/u_macro/clk), skew 81.3 ps, bound 76.0 ps
   macro_clock_skew: u_acc_a1/u_macro through macro_clkbuf_u_acc_a1_u_macro (BUFx12f_ASAP7_75t_SL), tried BUFx12f_ASAP7_75t_SL 248.8, BUFx8_ASAP7_75t_SL 259.1, BUFx6f_ASAP7_75t_SL 255.3, BUFx4f_ASAP7_75t_SL 264.4
   macro_clock_skew: macro_clkbuf_u_acc_a1_u_macro BUFx6f_ASAP7_75t_SL, 248.8 ps -> 255.3 ps (at least 254.1 ps asked)
   macro_clock_skew: u_acc_b1/u_macro through macro_clkbuf_u_acc_b1_u_macro (BUFx8_ASAP7_75t_SL), tried BUFx12f_ASAP7_75t_SL 243.4, BUFx8_ASAP7_75t_SL 252.7, BUFx6f_ASAP7_75t_SL 249.8, BUFx4f_ASAP7_75t_SL 258.9
   macro_clock_skew: macro_clkbuf_u_acc_b1_u_macro BUFx4f_ASAP7_75t_SL, 252.7 ps -> 258.9 ps (at least 254.1 ps asked)
   macro_clock_skew: after the swaps, skew 74.7 ps at SS on the routed wires (earliest u_acc_a1/u_macro/clk 255.3 ps, latest u_payload/wb_payload[163]$_DFF_P_/CLK 330.1 ps), bound 76.0 ps

The ECO reads the routed database before its own extraction (``5_2_route``
with R15's routing), so its figures differ from the sign-off reading of R15
by a few tenths. BUFx8 adds more delay than BUFx6f on these pins (10.3 and
6.5 ps against BUFx12f), so the masters are tried in turn and not ranked by
size. The final database reads 75.2 ps at SS.

Stages
------

.. code-block:: text

   synth to route: kept by their stamps (R15's: synth 100 s, place 957 s,
   cts 742 s, grt 1,278 s, route 2,966 s)
   eco 5,570 s (two attempts, below), final 169 s, gds 15 s,
   views 56 / 61 / 63 s (SS / TT / FF), abstract 8 s;
   sign-off command about 25 min, own target scripts about 25 min

Routed database and the ECO
---------------------------

.. code-block:: text

   eco_before setup slow worst_ps 18.3 tns_ps 0.0
   eco_before hold slow worst_ps 33.6 tns_ps 0.0
   eco_before hold fast worst_ps 3.4 tns_ps 0.0
   ECO: macro_clkbuf_u_acc_a1_u_macro BUFx12f_ASAP7_75t_SL -> BUFx6f_ASAP7_75t_SL, its macro clock pin 248.8 -> 255.3 ps at SS
   ECO: macro_clkbuf_u_acc_b1_u_macro BUFx8_ASAP7_75t_SL -> BUFx4f_ASAP7_75t_SL, its macro clock pin 252.7 -> 258.9 ps at SS
   ECO round 1: routed setup 18.3 ps, hold 33.6 ps at SS and 3.4 ps at FF (target 6.0), 0 slew and 0 capacitance violations, 0 clock leaves over 57 ps at TT, 2 macro pin buffers slowed, repair needed
   [INFO RSZ-0034] Found 21 slew violations.                       (15% margin)
   [INFO RSZ-0038] Inserted 18 buffers in 16 nets.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT   (setup, 25 ps margin)
   hold guard: 6 scan-branch register nets closed to hold repair
   [INFO RSZ-0032] Inserted 69 hold buffers.                       (12 ps margin)
   [INFO RSZ-0032] Inserted 52 hold buffers.                       (input paths, 12 ps margin)
   hold guard: 6 nets opened again, 0 padded by hold repair
   eco_repaired_estimate setup slow worst_ps 27.0 / hold slow 35.1 / hold fast 12.0
   ECO: 243 cells added or changed, 9180 nets touched, 9041 wires taken up
   attempt 1: [ERROR DRT-1231] Pin u_acc_a0/buffer_data\[143\]$_DFF_P_/SI does not have access point
   attempt 2: net u_acc_a0/_0100_ taken up as well; 0 router violations after the last pass
   eco setup slow worst_ps 35.1 tns_ps 0.0
   eco hold slow worst_ps 36.6 tns_ps 0.0
   eco hold fast worst_ps 10.1 tns_ps 0.0
   ECO round 1: hold at FF 10.1 ps and setup at SS 35.1 ps after the reroute, target 6.0 ps and 20.0 ps: met

The repair inserted the same buffers as R15's ECO (18 + 69 + 52), and the
two swapped pin buffers add 2 to the 241 changed cells. The first attempt
stopped on DRT-1231 on the same scan input as R15's, and the second passed.
Peak memory of the reroute 35.0 GB.

Sign-off
--------

``signoff run`` (signoff 1.6d), started by ``make signoff`` on the final
database:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  routing      6 of 6 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prion_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv``, written by this run, and the run's
``report.json``, not committed), with R13's in brackets:

.. code-block:: text

   setup, func:  SS +35.1 (+22.3), TT +308.0 (+317.3), FF +429.6 (+432.6) ps
   hold, func and shift:  SS +36.6 (+30.8), TT +20.6 (+19.6), FF +10.1 (+9.5) ps
   setup, shift, SS:  +2,518.6 (+2,519.9) ps
   slew, worst:  SS 282.3 (278.7), TT 221.6 (223.3), FF 220.4 (215.6) ps
   clock latency 295.9 ps, clock skew 64.4 ps, port skew 22.2 ps (sign-off's own measures)
   clock pin slew at TT 52.6 (52.1) ps
   power at TT on the bench workload 82.101 (82.335) mW, of which clock 5.40 mW, leakage 1.30 mW
   static IR drop VDD 0.87% (0.90%), 6.11 mV; VSS 0.50% (0.49%), 3.47 mV
   cell area 10,666.6 (10,890) um2, 75,176 placed cells, wire 719,811 (722,566) um, DRC 0

Own target scripts
------------------

Run by ``make signoff`` after the sign-off command, on R16's final
database:

.. code-block:: text

   clk SS insertion_ps 330.6 skew_ps 75.2
   clk TT insertion_ps 264.0 skew_ps 58.1
   clk FF insertion_ps 228.5 skew_ps 50.6
   clock_report: PASS                          (R13: 322.7 / 263.1 / 231.1 ps, skew 77.2 / 65.5 / 59.5 ps)
   slvt_share_pct 28.0 limit 35                (R13: 26.6)
   vt_share: PASS
   across_leaves_pct 4.6 limit 10              (529 of 11,605 links; R13's chains: 4,441, about 38%)
   chain_leaves: PASS
   SCAN PASS                                   (16 of 16 chains shift on the final netlist)
   FOURSTATE PASS
   liberty SS worst_diff_ps 9.2 over_limit 0 missing 0    (R13: 6.7)
   liberty TT worst_diff_ps 8.3 over_limit 0 missing 0    (R13: 5.0)
   liberty FF worst_diff_ps 8.0 over_limit 0 missing 0    (R13: 5.6)
   liberty_accuracy: PASS (limit 10 ps)
   corner mode  check  upper_ps  lower_ps  link_ps  block_ps  change_ps
   SS     func  setup      35.1      35.1    656.7      35.1       +0.0
   SS     func  hold       36.6      36.6    307.2      36.6       +0.0
   SS     shift setup    3785.1    3785.1   4406.7    3785.1       +0.0
   SS     shift hold       36.6      36.6    307.2      36.6       +0.0
   FF     func  setup     445.9     445.9    911.2     445.9       +0.0
   FF     func  hold       10.1      10.1    144.7      10.1       +0.0
   FF     shift setup    4195.9    4195.9   4661.2    4195.9       +0.0
   FF     shift hold       10.1      10.1    144.7      10.1       +0.0
   change on the 40 listed endpoints of each check, each corner and mode: +0.0 ps
   clock pin slew at the first cell: clk 20.4 ps at SS, 14.9 ps at FF
   flat_column: PASS
   scan_view_check: PASS                       (16 chains, 11,621 of 11,621 scan flops, view from the final database)
   own-selftests: PASS, every bad input was caught
   signoff: the sign-off command and every target script passed

The Liberty models' worst difference from the block's own STA grew from
R13's 6.7 / 5.0 / 5.6 ps to 9.2 / 8.3 / 8.0 ps (limit 10) in R15 and stays
there in R16; which port paths moved was not read.

Layout picture of the final database: ``runs/r16_final.png``
(``flow/scripts/image.tcl``, power grid hidden).

Cells, area and power against R13
---------------------------------

``scripts/cell_kinds.tcl`` on the final database:

.. code-block:: text

   kind              R16 cells  area_um2      R13 cells  area_um2
   macros                    8   19567.0              8   19567.0
   flops                11,621    4235.9         11,621    4235.9
   clock_gates              17       5.2             17       5.2
   clock_tree              599     140.0            599     140.2
   hold_buffers          2,936     214.0          5,987     436.5
   logic                60,003    6071.5         60,006    6072.3
   standard_cells       75,176                   78,230

Hold buffers by stage (inserted, from the logs): tree 1,494 + 448 (R13
3,453 + 449), global route 761 + 112 (R13 1,811 + 140), ECO 69 + 52 (R13
110 + 24); 2,936 in the final netlist (R13 5,987). The six scan-branch
buffers count as logic; the two slowed macro pin buffers are clock tree
(0.2 um2 less than R15's). Against R13: 3,054 cells fewer (-3.9%),
222.5 um2 less hold buffer area, 223.4 um2 less cell area in sign-off's
measure (10,666.6 against 10,890), and 0.234 mW less power at TT (82.101
against 82.335 mW, 0.3%).

Setup and hold by stage (the stages' own reports; the tree and global route
on estimated parasitics, the rest on extracted ones), against R13:

.. code-block:: text

                                          R13                      R16
                                          SS setup  SS hold  FF hold  SS setup  SS hold  FF hold
   tree, before its repair                +27.3     -        -        +31.4     -49.2    -41.7
   tree, after its repair                 -         -        +9.6     +33.6     +30.1    +10.0
   global route, before its repair        -24.4     -        -1.3     -21.4     +4.9     -1.4
   global route, after its repair         +34.0     +33.0    +14.6    +36.0     +38.9    +14.3
   routed, before the ECO                 +23.1     +22.0    +0.4     +18.3     +33.6    +3.4
   ECO, its extraction after the reroute  +22.3     +30.8    +9.5     +35.1     +36.6    +10.1
   sign-off                               +22.3     +30.8    +9.5     +35.1     +36.6    +10.1

"-" where R13's record has no figure. Setup at FF is not binding at any
stage (sign-off: +429.6 ps) and the stages do not report it.

Links across clock leaves: 376 after the tree, 529 of 11,605 (4.6%) at
global route and in the final netlist, against R13's 4,355 after the tree
and about 38% (4,441) in release 1.0's and 1.1's chains.

Ten worst paths
---------------

Setup at SS in ``func``, the ten worst endpoints of the final database with
its SPEF (``scripts/setup_endpoints.tcl`` in a probe session with SS and FF
loaded, as the ECO loads them; its worst, +35.1 ps, is sign-off's):

.. code-block:: text

   slack_ps  endpoint                                                  startpoint
     35.1   u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_/D   u_acc_b0/bypass$_DFFE_PP_/QN
     35.7   u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_/D    u_acc_a1/bypass$_DFFE_PP_/QN
     36.5   u_lanes/lanes[5].u_lane/small_operand_q[21]$_DFFE_PP_/D   u_acc_b0/bypass$_DFFE_PP_/QN
     39.4   u_lanes/lanes[4].u_lane/small_operand_q[9]$_DFFE_PP_/D    u_acc_a1/bypass$_DFFE_PP_/QN
     39.7   u_lanes/lanes[5].u_lane/small_operand_q[12]$_DFFE_PP_/D   u_acc_a1/bypass$_DFFE_PP_/QN
     42.2   u_lanes/lanes[5].u_lane/small_operand_q[20]$_DFFE_PP_/D   u_acc_b0/bypass$_DFFE_PP_/QN
     43.3   u_lanes/lanes[5].u_lane/small_operand_q[3]$_DFFE_PP_/D    u_acc_b0/bypass$_DFFE_PP_/QN
     44.4   u_lanes/lanes[5].u_lane/small_operand_q[7]$_DFFE_PP_/D    u_acc_a1/bypass$_DFFE_PP_/QN
     45.0   u_lanes/lanes[5].u_lane/small_operand_q[13]$_DFFE_PP_/D   u_acc_b0/bypass$_DFFE_PP_/QN
     45.2   u_lanes/lanes[6].u_lane/small_operand_q[9]$_DFFE_PP_/D    u_acc_b1/bypass$_DFFE_PP_/QN

R13's record keeps only its worst setup path at SS (+22.3 ps,
``u_acc_b1/bypass`` into ``lanes[6].u_lane/small_operand_q[2]``), not a
list; R13's build did not survive. In both the worst paths are the bypass
flags' fan-out into the lanes' operand registers.

Hold at FF, the ten worst endpoints on the ECO's extraction after the
reroute (``build/pd/reports/5_3_eco_round1_after_hold_ff.txt``, whose worst,
+10.1 ps, is sign-off's):

.. code-block:: text

   slack_ps  endpoint                                                                  startpoint
     10.1   u_slot_state/bank_flops[0].slot_flops[236].active_tag[2]$_DFFE_PP_/SI      ...slot_flops[236].active_tag[3]$_DFFE_PP_/QN
     10.4   u_payload/wb_payload[41]$_DFF_P_/D                                        u_payload/payload_low[41]$_DFF_P_/QN
     10.9   u_payload/dc_data[169]$_DFF_P_/D                                          u_ingress/in_data[169]$_DFF_P_/QN
     11.0   u_payload/dc_data[47]$_DFF_P_/D                                           u_ingress/in_data[47]$_DFF_P_/QN
     11.0   u_lanes/lanes[7].u_lane/result_q[31]$_SDFFCE_PP0P_/SI                     u_lanes/lanes[7].u_lane/large_exponent_q[5]$_DFFE_PP_/QN
     11.3   u_egress/beat_data[494]$_DFF_P_/D                                         u_payload/wb_payload[430]$_DFF_P_/QN
     11.3   u_slot1/buffer_address[4]$_DFF_P_/D                                       u_lookup/ac_slot[4]$_DFF_P_/QN
     11.5   u_payload/dc_data[167]$_DFF_P_/D                                          u_ingress/in_data[167]$_DFF_P_/QN
     11.6   u_payload/x1_data[154]$_DFF_P_/D                                          u_payload/dc_data[154]$_DFF_P_/QN
     11.7   u_egress/beat_data[491]$_DFF_P_/D                                         u_payload/wb_payload[427]$_DFF_P_/QN

R13's ten worst hold paths at FF are in ``runs/r13_release.rst`` (Ten
worst hold paths at FF, +9.5 ps worst). Two of R16's ten are scan inputs
(R13's routed database before its ECO: 85 of 109 endpoints under 12 ps).

Release run and hand-off
------------------------

``signoff run signoff/prion_agg.toml --release -j 8 --out
build/signoff/release`` in a clean clone of the release commit fe1f6db
whose build folder is R16's, 01:33 to 01:58 UTC:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS prion_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   report.json: verdict PASS, release true, not_run []

``make handoff RUN=R16`` in the same clone (clean tree), 01:59 to 02:20
UTC; every stage through the views kept by its stamp, the two mode SDC
files written:

.. code-block:: text

   lef_gds_compare: PASS
   pin_order_check: PASS, 1146 pins in order
   corner check   clk_to_ts_out  ts_in_arc  uncertainty  slack  (ps, Liberty models of R16)
   SS     setup               556.6          -54.2            30.0     717.7  u_lower/ts_in[20]
   SS     hold                479.4          112.7             8.0     358.7  u_lower/ts_in[0]
   TT     setup               432.0          -85.9            30.0     873.8  u_lower/ts_in[19]
   TT     hold                369.4          114.9             8.0     246.5  u_lower/ts_in[0]
   FF     setup               363.4          -93.4            30.0     950.1  u_lower/ts_in[19]
   FF     hold                309.0          122.1             8.0     178.8  u_lower/ts_in[0]
   timestamp_path: PASS                        (R13: hold at FF +180.6 ps, setup at SS +723.4 ps)
   column_route: gap 10.8 um, 166 nets, 0 unrouted, 0 router violations (M4 7,073 um, M5 1,187 um)
   column_route: PASS
   11621 of 11621 scan flops of the netlist in the view, 0 listed more than once
   scan_view_check: PASS
   handoff: 18 files in build/handoff, run R16, commit fe1f6dbb803ce7c9dcfeb73ca8345b6750d28fbc (clean)

The tag ``v1.2`` is on fe1f6db. Later commits change records and
documents, and ``flow/scripts/eco.sh`` (below).

What was run and what was not
-----------------------------

- Stages through detailed routing were not run again for R16: their stamps
  matched the committed inputs, and their databases are R15's
  (``runs/r15_release.rst`` has their figures). R16 is therefore not a
  build from an empty folder, as R12 and R13 were; placement and the tree
  repeated byte for byte from clean clones in R10 to R13.
- Item 1 of the issue: the routed worst setup paths, congestion maps and
  layout pictures of the trial and of R13 were not made; the reading rests
  on the tree and global route stages (``runs/r14_chain_order.rst``). The
  GUI's congestion heat map could not be drawn without a display
  (``runs/r15_release.rst``).
- The setup loss from global route to the routed wires (17.7 ps, R13
  10.9 ps) on ``u_acc_a1/bypass``'s fan-out is repaired by the ECO, not at
  its cause in the placement of the bypass fan-out's gates.
- ``flow/scripts/eco.sh`` reads its verdict from every
  ``eco_round1_attempt*.log`` in the log folder, so a log left from an
  earlier build could give the verdict; R15's attempt-2 log was removed by
  hand during this run's first attempt, before any verdict was read. After
  the tag, ``eco.sh`` removes the attempt logs before its first round, so
  a build of main after ``v1.2`` runs its ECO again (its stamp changes);
  that ECO has not been run.
