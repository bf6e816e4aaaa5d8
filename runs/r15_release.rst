R15 Chain order, attempt 3, to sign-off: clock-leaf order, scan branches and the hold guard
===========================================================================================

R15 is a build with an empty build folder on a new machine (the build
folders of R13 and R14 did not survive), every stage at the flow's 8
threads. Synthesis, floorplan, power grid, placement and the tree ran at
commit 2600195 (chain order attempt 2), global route at 2df53a9 (attempt 3;
it changes only ``flow/scripts/global_route.tcl``, so the stamps of the
earlier stages held), and one ``make signoff SIGNOFF_ARGS=--record`` at
2df53a9 started at 18:58 UTC on 2026-12-22 and ran detailed routing. Its
ECO read +18.3 ps of setup at SS on the routed wires, under the release's
+20 ps, and would have repaired only hold (its margin for setup was 5 ps);
it was stopped in its reroute, the ECO was changed (commit ec0abea), and a
second ``make signoff SIGNOFF_ARGS=--record`` at ec0abea, started at 20:08
UTC, ran the rest from the routed database (whose stamp held): ECO, final,
GDS, views, the sign-off command and every own target script. RTL frozen
at fbf6131. It was to be the run of release 1.2.

Verdict: **SIGNOFF PASS** on ``prion_agg``, both modes, 28 checks passed,
none failed and none pending (not applicable: frozen, antenna, rebuilt,
levels, faults, and record, which a run that writes the record does not
compare). But ``make signoff`` fails: ``scripts/clock_report.tcl`` reads
81.7 ps of clock skew at SS against the requirements' 80 ps (R13: 77.2 ps),
so R15 is **not a release**, no release run or hand-off was made, and no
``v1.2`` tag exists. Every other figure of the issue is reached: 4.6% of
chain links across clock leaves (R13: about 38%), 2,936 hold buffers
(R13: 5,987), setup at SS +35.3 ps (R13: +22.3 ps), hold at FF +10.1 ps
(R13: +9.5 ps).

What changed from R13 (release 1.1)
-----------------------------------

- The tree stage reorders the 16 scan chains in clock-leaf order
  (``flow/scripts/chain_order.tcl``, sourced by ``cts.tcl`` after the macro
  clock taps; commit f41e4f1, attempt 1, read in
  ``runs/r14_chain_order.rst``).
- Registers whose QN has less than 100 ps of setup slack at SS in
  functional mode, read after the tree's constraints and propagated clocks,
  drive their scan link through a BUFx2 of their own placed beside them
  (``flow/scripts/scan_branches.tcl``). R15 gives six of them a branch: the
  four bypass flags of the accumulator banks (+31.4 to +92.2 ps),
  ``u_slot1/bypass`` and ``u_lanes/lanes[0].source[1]``.
- During every hold repair (tree, global route, ECO) those registers' QN
  nets are closed to the repair (``flow/scripts/hold_guard.tcl``).
  ``repair_timing -hold`` walks a failing path from its start and pads it
  at the first driver with loads under the margin, moving every such load
  behind the buffer; in R14 that put ``hold13113`` between
  ``u_acc_b1/bypass`` and its functional loads. With the guard, the padding
  for a scan link goes behind the branch buffer. The stage stops if a
  guarded net comes out of hold repair with a hold buffer on it.
- Global route repairs setup with a 35 ps margin (30 before). Attempt 2,
  with the branches and the guard at 30 ps, ended global route at +30.9 ps
  (below).
- The ECO repairs setup at SS whenever the routed database has less than
  +20 ps (the release's figure at sign-off; before, only below 0), to a
  25 ps margin (5 before), and its verdict after the reroute, which starts
  a second round, takes setup as well as hold (commit ec0abea; below).

Attempts at the global route gate
---------------------------------

The issue routes a chain order only from at least +32.0 ps of setup at SS
at global route (R13's +34.0 ps less 2) with no overflow.

.. code-block:: text

                                      R13 (= B14)       R14 attempt 1     attempt 2         R15 attempt 3
   commit of the tree / global route  9413b5c           f41e4f1           2600195           2600195 / 2df53a9
   links across clock leaves (tree)   4,355             376               376               376
   flop-to-flop chain wire            30,438 um         26,670 um         26,670 um         26,670 um
   scan-branch buffers                -                 -                 6                 6
   setup at SS, tree before repair    +27.3 ps          +31.4 ps          +31.4 ps          +31.4 ps
   setup at SS, tree after repair     -                 -                 +33.6 ps          +33.6 ps
   hold at FF, tree after repair      +9.6 ps           +10.0 ps          +10.0 ps          +10.0 ps
   hold buffers at the tree           3,453 + 449       1,494 + 448       1,494 + 448       1,494 + 448
   setup at SS, global route          -24.4 / +34.0 ps  -28.5 / +16.0 ps  -21.4 / +30.9 ps  -21.4 / +36.0 ps   (before / after repair)
   hold at FF, global route           +14.6 ps          +13.8 ps          +14.3 ps          +14.3 ps
   hold buffers at global route       1,811 + 140       858 + 118         761 + 112         761 + 112
   hold buffers in the database       5,853             2,918             2,815             2,815              (scripts/cell_kinds.tcl at global route; R13 and R14 from their records)
   standard cells at global route     78,077            75,140            75,034            75,037
   design area at global route        30,612 um2        30,398 um2        30,390 um2        30,390 um2
   overflow at global route           0                 0                 0                 0
   links across leaves, global route  -                 539 (4.6%)        -                 529 of 11,605 (4.6%)

R13's column is from ``runs/r13_release.rst`` and B14 (``runs/r14_chain_order.rst``),
which reproduced it to the digit. "Tree after repair" was not recorded
for R13 and R14.

- Attempt 2 (commit 2600195). The tree gave the six branch buffers and
  +33.6 ps after its repair; the hold guard found no hold buffer on a
  guarded net at the tree or at global route ("hold guard: 6 nets opened
  again, 0 padded by hold repair"). Global route's setup repair, with its
  30 ps margin, ended at +31.9 ps, and its hold repair (761 + 112 buffers)
  left +30.9 ps: 1.1 ps under the gate. The worst path is still the bypass
  flag's fan-out into the lanes' operand registers, now with no hold
  buffer in it: ``u_acc_b1/bypass`` QN drives four loads (5.0 fF, 91.3 ps
  from the clock pin at SS), the rebuffer and placement buffers of the
  fan-out and ``scan_branch_1``, and the path ends at
  ``u_lanes/lanes[5].u_lane/small_operand_q[12]`` with +30.9 ps. The figure
  is the repair's margin plus what it happened to overshoot: R13's repair
  ended 4 ps above the same margin, attempt 2's 1.9 ps.
- Beside attempt 2, the same global route with ``-setup_margin 30`` given
  to the hold repair as well (on a copy of its tree database) printed the
  same figures line for line: no hold buffer there cost setup below 30 ps,
  so that guard was not kept, and it is not counted as an attempt.
- Attempt 3 (commit 2df53a9) raises global route's setup margin to 35 ps:
  the gate's 2 ps over R13's +34.0 ps, the 1 ps that hold repair took in
  attempt 2 and 2 ps for the repair's spread. It ended the setup repair at
  +35.8 ps and the stage at +36.0 ps, with the same hold repair and no
  overflow, and was routed.

No congestion map picture was made: the GUI's routing congestion heat map
is not populated in a session without a display (GUI-0066 on the global
route database, also after a fresh ``global_route`` in the session). The
global router's per-layer usage stands in: M2 34.4%, M3 32.6%, M4 24.2%,
M5 16.1%, M6 12.9%, M7 5.2%, 19.3% in all, no overflow (R15's first global
route).

Stages
------

.. code-block:: text

   synth 100 s, floorplan 11 s, pdn 12 s, place 957 s, cts 742 s (attempt 2),
   grt 1,307 s (attempt 2) and 1,278 s (attempt 3), route 2,966 s,
   eco 5,240 s (two attempts, below), final 165 s, gds 15 s,
   views 57 / 63 / 58 s (SS / TT / FF), abstract 7 s

Detailed routing: 22,368 violations after the first pass, 0 after the last
(seven passes). The first ECO, at 2df53a9, was stopped in its reroute and
left nothing behind; the ECO below is the one of ec0abea.

Routed database and the ECO
---------------------------

On the routed database before the ECO (the ECO's own extraction): setup at
SS +18.3 ps, hold at SS +33.6 ps, hold at FF +3.4 ps (R13: +23.1, +22.0,
+0.4 ps). Detailed routing took 17.7 ps of setup at SS from global route
(R13: 10.9 ps). A probe session on the routed database with the same
extraction (uncommitted, ``scripts/setup_endpoints.tcl`` sourced into it)
lists 1,807 endpoints; the four under 25 ps and the 13 under 30 ps are all
launched by ``u_acc_a1/bypass``, whose fan-out reaches the lanes through an
AO21x1 in ``u_acc_a1`` and an AO22x1 in ``u_lanes`` that drive 14.6 and
11.9 fF of routed wire (160.0 and 133.7 ps of slew, 74.5 and 100.2 ps of
delay). At global route the worst paths had been ``u_acc_b0/bypass``'s
(+36.0 ps).

.. code-block:: text

   18.3 ^ u_acc_a1/bypass$_DFFE_PP_/CLK at 321.6, QN at 407.1
        ... u_acc_a1/_1110_/Y (AO21x1_ASAP7_75t_SL)  14.6 fF  160.0 ps slew  74.5 ps
        ... u_lanes/_1877_/Y (AO22x1_ASAP7_75t_SL)   11.9 fF  133.7 ps slew  100.2 ps
        1455.1 u_lanes/lanes[5].u_lane/small_operand_q[12]$_DFFE_PP_/D, capture clock 297.7 ps

.. code-block:: text

   ECO round 1: routed setup 18.3 ps, hold 33.6 ps at SS and 3.4 ps at FF (target 6.0), 0 slew and 0 capacitance violations, 0 clock leaves over 57 ps at TT, repair needed
   [INFO RSZ-0034] Found 21 slew violations.                       (15% margin)
   [INFO RSZ-0038] Inserted 18 buffers in 16 nets.
   [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT   (setup, 25 ps margin)
   hold guard: 6 scan-branch register nets closed to hold repair
   [INFO RSZ-0046] Found 69 endpoints with hold violations.        (12 ps margin)
   [INFO RSZ-0032] Inserted 69 hold buffers.
   [INFO RSZ-0046] Found 43 endpoints with hold violations.        (input paths, 12 ps margin)
   [INFO RSZ-0032] Inserted 52 hold buffers.
   hold guard: 6 nets opened again, 0 padded by hold repair
   eco_repaired_estimate setup slow worst_ps 27.0 tns_ps 0.0
   ECO: 241 cells added or changed, 9176 nets touched, 9037 wires taken up
   attempt 1: [ERROR DRT-1231] Pin u_acc_a0/buffer_data\[143\]$_DFF_P_/SI does not have access point
   attempt 2: net u_acc_a0/_0100_ taken up as well; 0 router violations after the last pass
   eco setup slow worst_ps 35.3 tns_ps 0.0
   eco hold slow worst_ps 36.6 tns_ps 0.0
   eco hold fast worst_ps 10.1 tns_ps 0.0
   ECO round 1: hold at FF 10.1 ps and setup at SS 35.3 ps after the reroute, target 6.0 ps and 20.0 ps: met
   Design area 30400 um^2 54% utilization.

One round; 121 hold buffers (R13's ECO: 134). The first attempt stopped on
DRT-1231 in the router's third pass, on a scan input that the repair did not
touch, and ``flow/scripts/eco.sh`` started the second with that net's wires
taken up, as it is written to. The reroute after the three resized cells
read setup at SS 8.3 ps better than the repair's estimate.

Sign-off
--------

``signoff run`` (signoff 1.6d), started by ``make signoff`` on the final
database, 21:42 to 22:08 UTC:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  electrical   13 of 13 items passed
   PASS  drc          3 of 3 items passed
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS prion_agg: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv``, written by this run, and the run's
``report.json``, not committed), with R13's in brackets:

.. code-block:: text

   setup, func:  SS +35.3 (+22.3), TT +311.4 (+317.3), FF +430.1 (+432.6) ps
   hold, func and shift:  SS +36.6 (+30.8), TT +20.6 (+19.6), FF +10.1 (+9.5) ps
   setup, shift, SS:  +2,518.6 (+2,519.9) ps
   clock latency 295.9 ps, clock skew 63.9 ps, port skew 22.2 ps (sign-off's own measures)
   clock pin slew at TT 52.6 (52.1) ps
   power at TT on the bench workload 82.107 (82.335) mW, of which clock 5.40 mW, leakage 1.30 mW
   static IR drop VDD 0.87% (0.90%), VSS 0.50% (0.49%)
   cell area 10,666.7 (10,890) um2, wire 719,807 (722,566) um

The worst setup path at SS is now launched by ``u_acc_b0/bypass`` (+35.3 ps)
and the worst hold path at FF is a chain link inside one slot
(``slot_flops[236].active_tag[3]`` into ``active_tag[2]``'s SI, +10.1 ps).

Own target scripts
------------------

Run by ``make signoff`` after the sign-off command, on R15's final
database:

.. code-block:: text

   clk SS insertion_ps 330.6 skew_ps 81.7      skew over the 80 ps limit
   clk TT insertion_ps 264.0 skew_ps 61.0
   clk FF insertion_ps 228.5 skew_ps 51.9
   clock_report: FAIL                          (R13: 322.7 / 263.1 / 231.1 ps, skew 77.2 / 65.5 / 59.5 ps)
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
   SS     func  setup      35.3      35.3    656.7      35.3       +0.0
   SS     func  hold       36.6      36.6    307.2      36.6       +0.0
   SS     shift setup    3785.3    3785.3   4406.7    3785.3       +0.0
   SS     shift hold       36.6      36.6    307.2      36.6       +0.0
   FF     func  setup     447.4     447.4    911.2     447.4       +0.0
   FF     func  hold       10.1      10.1    144.7      10.1       +0.0
   FF     shift setup    4197.4    4197.4   4661.2    4197.4       +0.0
   FF     shift hold       10.1      10.1    144.7      10.1       +0.0
   change on the 40 listed endpoints of each check, each corner and mode: +0.0 ps
   clock pin slew at the first cell: clk 20.4 ps at SS
   flat_column: PASS
   scan_view_check: PASS                       (16 chains, 11,621 of 11,621 scan flops, view from the final database)
   own-selftests: PASS, every bad input was caught
   signoff: FAIL: clock_report

Where the skew is lost. A session at SS on the final database with its SPEF
and without the SDC's derates, as ``clock_report.tcl`` reads it, puts the
earliest sinks at the macros' clock pins (``u_acc_a1/u_macro`` 248.9 ps,
``u_acc_b1`` 252.9 ps, ``u_acc_a0`` 255.7 ps, ``u_slot0`` 256.3 ps) and the
latest at the 40 registers of ``clknet_leaf_11_u_payload/wb_clk``
(``u_payload/wb_payload[...]``, 328.7 to 330.6 ps). That leaf sits behind
the write-back clock gate ``u_payload/wb_gate`` and two tree levels after
it; its parent ``clkbuf_1_0__f_u_payload/wb_clk`` drives 12 loads and
33.4 fF (33.1 ps) and the leaf buffer 40 sinks and 19.9 fF (41.3 ps). The
tree stage aims each macro no more than 65 ps ahead of the latest register
(``cts.tcl``, Macros on the register tree) and keeps 15 ps of the limit for
routing; the routed spread between ``u_acc_a1``'s pin and that leaf is
81.7 ps. R13's latest register was at 322.7 ps, so the latest leaf came out
7.9 ps later in R15, and its macros 3.4 ps later. Why that leaf is later
than in R13 was not read (R13's build did not survive to compare leaf by
leaf). Only one sink lies more than 80 ps before the latest register:
``u_acc_a1/u_macro`` (248.9 ps against a bound of 330.6 - 80 = 250.6 ps);
the next macro, ``u_acc_b1``, is at 252.9 ps and the earliest register at
264.5 ps. So 1.7 ps later on that one macro pin, or as much earlier on the
write-back leaf, would meet the limit. The fix that follows is on the
routed database, as the clock pin
slew fix is: the ECO measures the skew at SS as ``clock_report.tcl`` does
and, when it is over a bound, splits the latest leaf or slows the earliest
macro pin buffers (the tree stage already slows an early pin with a
smaller buffer). It is not in this run.

Layout picture of the final database: ``runs/r15_final.png``
(``flow/scripts/image.tcl``, power grid hidden).

Cells, area and power against R13
---------------------------------

``scripts/cell_kinds.tcl`` on the final database:

.. code-block:: text

   kind              R15 cells  area_um2      R13 cells  area_um2
   macros                    8   19567.0              8   19567.0
   flops                11,621    4235.9         11,621    4235.9
   clock_gates              17       5.2             17       5.2
   clock_tree              599     140.2            599     140.2
   hold_buffers          2,936     214.0          5,987     436.5
   logic                60,003    6071.5         60,006    6072.3
   standard_cells       75,176                   78,230

Hold buffers by stage (inserted, from the logs): tree 1,494 + 448 (R13
3,453 + 449), global route 761 + 112 (R13 1,811 + 140), ECO 69 + 52 (R13
110 + 24); 2,936 in the final netlist (R13 5,987). The six scan-branch
buffers count as logic. 3,054 cells fewer than R13 (-3.9%), 222.5 um2 less
hold buffer area, 223.3 um2 less cell area in sign-off's measure (10,666.7
against 10,890), and 0.228 mW less power at TT (82.107 against 82.335 mW,
0.3%).

Setup and hold by stage, against R13:

.. code-block:: text

                                          R13                 R15
   tree, before its repair, SS setup      +27.3 ps            +31.4 ps
   tree, after its repair, FF hold        +9.6 ps             +10.0 ps
   global route, SS setup                 +34.0 ps            +36.0 ps
   global route, FF hold                  +14.6 ps            +14.3 ps
   routed, before the ECO, SS setup       +23.1 ps            +18.3 ps
   routed, before the ECO, FF hold        +0.4 ps             +3.4 ps
   ECO, its extraction, SS setup          +22.3 ps            +35.3 ps
   ECO, its extraction, FF hold           +9.5 ps             +10.1 ps
   sign-off, SS setup / FF hold           +22.3 / +9.5 ps     +35.3 / +10.1 ps

Ten worst paths
---------------

From sign-off's timing reports (``scripts/worst_paths.py``), which hold the
worst paths of each path group (five of each clock). Setup at SS in
``func``:

.. code-block:: text

   func SS setup
         35.3 ps  u_acc_b0/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
         35.7 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
         36.5 ps  u_acc_b0/bypass$_DFFE_PP_ -> u_lanes/lanes[5].u_lane/small_operand_q[21]$_DFFE_PP_
         39.4 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[9]$_DFFE_PP_
         39.7 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[5].u_lane/small_operand_q[12]$_DFFE_PP_
        472.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        474.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        476.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        484.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        486.1 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[24]$_SDFFE_PN0P_

R13's record keeps only its worst setup path at SS (+22.3 ps,
``u_acc_b1/bypass`` into ``lanes[6].u_lane/small_operand_q[2]``, from its
risk paths), not the list. Hold at FF in ``func`` (R13's list is in
``runs/r13_release.rst``, Ten worst hold paths at FF, +9.5 ps worst):

.. code-block:: text

   func FF hold
         10.1 ps  u_slot_state/bank_flops[0].slot_flops[236].active_tag[3]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[236].active_tag[2]$_DFFE_PP_
         10.5 ps  u_payload/payload_low[41]$_DFF_P_ -> u_payload/wb_payload[41]$_DFF_P_
         10.9 ps  u_ingress/in_data[169]$_DFF_P_ -> u_payload/dc_data[169]$_DFF_P_
         11.0 ps  u_ingress/in_data[47]$_DFF_P_ -> u_payload/dc_data[47]$_DFF_P_
         11.0 ps  u_lanes/lanes[7].u_lane/large_exponent_q[5]$_DFFE_PP_ -> u_lanes/lanes[7].u_lane/result_q[31]$_SDFFCE_PP0P_
         14.9 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.2 ps  u_reg_port/reg_rdata[3]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[2]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[16]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[24]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[31]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_

What was run and what was not
-----------------------------

- The release run (``signoff run --release``), ``make handoff`` and the
  ``v1.2`` tag were not made, since ``make signoff`` failed on the clock
  skew at SS. The scan chain view was written from R15's final database
  and checked against its final netlist and scan-sim's chain list by the
  good case of ``scan-view-check-selftest`` in ``make own-selftests``
  (PASS above; the copy with two flops swapped failed, as it must); the
  other hand-off views and their checks were not run on R15.
- The integration notes and the README's targets table still give R13's
  figures (release 1.1), the signed-off release.
- Item 1 of the issue: the routed worst setup paths, congestion maps and
  layout pictures of the trial and of R13 were not made; the reading rests
  on the tree and global route stages (``runs/r14_chain_order.rst``). The
  GUI's congestion heat map could not be drawn without a display (above).
- The setup loss from global route to the routed wires (17.7 ps, R13
  10.9 ps) on ``u_acc_a1/bypass``'s fan-out was repaired by the ECO, not at
  its cause in the placement of the bypass fan-out's gates.
