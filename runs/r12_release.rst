R12 Release run: clean make signoff with the ECO's clock leaf split
===================================================================

R12 is a clean clone of commit 6363832 with an empty build folder, every
stage at the flow's 8 threads, built by one ``make signoff
SIGNOFF_ARGS=--record`` from 18:18 UTC to 22:18 UTC. Every stage and the
sign-off command ran at 6363832; while the own target scripts ran after
it, the clone took commit b3b063d, which changes only ``runs/signoff.csv``
to the figures that this run had written there. RTL frozen at fbf6131. It
is the run of release 1.0.

Verdict: **SIGNOFF PASS** on ``prion_agg``, both modes, 28 checks passed,
none failed and none pending (not applicable: frozen, antenna, rebuilt,
levels, faults, and record, which a run that writes the record does not
compare). The release run on the same build at b3b063d: **SIGNOFF PASS**,
29 checks passed. Every own target script that ``make signoff`` runs after
the sign-off command passes on the same final database.

What changed from R11
---------------------

- The ECO measures every clock leaf at TT on the routed wires, in a session
  of its own (``flow/scripts/clock_pin_slew.tcl``), and splits each leaf
  whose slowest sink is over 57 ps before its reroute (commit 8f678e5). R11
  missed clock pin slew at TT by 1.5 ps on one leaf that global route had
  not split.
- ``signoff/pending`` emptied (commit 6363832).

Everything before the ECO has the inputs of R11, and its figures repeat
R11's.

Stages
------

.. code-block:: text

   synth 143 s, floorplan 15 s, pdn 17 s, place 1,576 s, cts 1,257 s,
   grt 2,265 s, route 3,983 s, eco 2,364 s, final 170 s, gds 17 s,
   views 62 / 54 / 54 s (SS / TT / FF), abstract 7 s;
   sign-off command 22 min (21:38 to 22:00 UTC); the whole target 14,370 s

Placement and the tree took longer than in R11 (1,063 and 974 s) because a
sign-off run of the trial below shared the machine with them; the thread
count was the flow's. ``3_place.odb`` and ``4_cts.odb`` are byte for byte
R10's and R11's (same MD5), so placement and the tree repeat exactly from a
clean clone for the third time. ``5_1_grt.odb`` and ``5_2_route.odb`` differ
from R11's in their bytes, but every figure that the stages print is the
same. Global route:

.. code-block:: text

   grt_before_repair setup slow worst_ps -24.4 tns_ps -31.4
   grt_before_repair hold fast worst_ps -1.3 tns_ps -1.9
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0035] Found 185 fanout violations.
   [INFO RSZ-0038] Inserted 308 buffers in 208 nets.
   [INFO RSZ-0034] Found 140 slew violations.                      (second pass)
   [INFO RSZ-0039] Resized 115 instances.
   [INFO RSZ-0038] Inserted 173 buffers in 86 nets.
   [INFO RSZ-0094] Found 3470 endpoints with setup violations.     (30 ps margin)
   [INFO RSZ-0032] Inserted 1811 hold buffers.                     (15 ps margin)
   [INFO RSZ-0032] Inserted 140 hold buffers.                      (input paths)
   grt setup slow worst_ps 34.0 tns_ps 0.0
   grt hold slow worst_ps 33.0 tns_ps 0.0
   grt hold fast worst_ps 14.6 tns_ps 0.0
   Design area 30612 um^2 54% utilization.

Detailed routing: 22,548 violations after the first pass, none after the
eighth (the same sequence of counts as R11); 722,123 um of wire on M2 to
M7; peak 35.0 GB. On the routed database before the ECO (the ECO stage's own
extraction):

.. code-block:: text

   eco_before setup slow worst_ps 23.1 tns_ps 0.0
   eco_before hold slow worst_ps 22.0 tns_ps 0.0
   eco_before hold fast worst_ps 0.4 tns_ps 0.0

Detailed routing took 10.9 ps of setup from the global-route figure, as in
R11.

The ECO
-------

.. code-block:: text

   ECO: routed setup 23.1 ps, hold 0.4 ps, 2 slew and 0 capacitance violations, 1 clock leaves over 57 ps at TT, repair needed
   [INFO RSZ-0034] Found 24 slew violations.                       (15% margin)
   [INFO RSZ-0039] Resized 8 instances.
   [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: split clock leaf clknet_leaf_3_u_acc_b1\/buffer_clk (slowest sink 61.6 ps at TT), 20 of 40 sinks to clkbuf_leaf_3_u_acc_b1\/buffer_clk_eco
   ECO: 64 cells added or changed, 4131 nets touched, 4102 wires taken up
   [INFO DRT-0199]   Number of violations = 7992.
   [INFO DRT-0199]   Number of violations = 610.
   [INFO DRT-0199]   Number of violations = 412.
   [INFO DRT-0199]   Number of violations = 0.
   eco setup slow worst_ps 24.0 tns_ps 0.0
   eco hold slow worst_ps 22.4 tns_ps 0.0
   eco hold fast worst_ps 2.9 tns_ps 0.0
   Design area 30614 um^2 54% utilization.
   ECO: attempt 1 passed

The one leaf that R11 missed on (``clknet_leaf_3_u_acc_b1/buffer_clk``,
61.6 ps at TT by the flow's measure, 61.518 ps by sign-off's) was split, and
no other leaf was over 57 ps. The first attempt passed with no DRT-1231 and
no router violation after 30 minutes of routing (peak 36.8 GB). Every line
above equals the trial of the same ECO on a copy of R11's routed database in
the previous session (``runs/r11_clean_run.rst``).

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
run's ``report.json``):

.. code-block:: text

   setup  func  SS +24.0  TT +319.0  FF +433.1 ps  (worst: lanes[0].source[0] to lanes[0] small_operand_q[2])
   hold   func  SS +22.4  TT +14.1   FF +2.9 ps    (FF: slot_flops[107] active_tag[0] to active SI)
   setup  shift SS +2,519.9 ps; hold as func
   slew   SS 272.5 ps, TT 222.3 ps, FF 218.8 ps (limit 320), capacitance within limits
   clock  pin slew 44.9 ps at TT (limit 60, 0 of 11,621 pins over), skew 53.2 ps,
          latency 294.4 ps at SS, port skew 22.8 ps at SS (limit 62.5)
   IR     VDD 0.90% (6.31 mV), VSS 0.49% (3.43 mV) (limit 3%)
   power  82.33 mW (TT, workload), 100% of pins annotated
   area   die 56,687 um2 (goal at most 56,688), 54.2% utilization, 78,103 placed cells
   wire   722,518 um, 836,815 vias, 0 router violations
   DRC    0 violations (258 rules)

Lock, size, structure, design, bench (102.4 Gb/s, 10 cycles), crossings,
equivalence, coverage (100% lines and branches), placement, grid, RTL, gate-level
simulation, LVS (by tracing), power, parasitics, corners, macros,
exceptions, constraints, SDC, IR, mutants (29 of 30, 15 of 20), goals
(throughput, latency, die area) pass on this database.

The release run
---------------

``signoff run signoff/prion_agg.toml --release -j 8 --out
build/signoff/release`` in the clone at commit b3b063d (release 1.0, clean
tree), on R12's build, 22:09 to 22:30 UTC (1,265 s; it shared the machine
with the own scripts and ``make handoff``):

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prion_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its ``report.json`` has ``release`` true, no check left unrun, and every
figure and item equal to the run above; the record check, not applicable
in the run that wrote ``runs/signoff.csv``, passes against the committed
file.

Trial before the run
--------------------

At the start of the session, before R12 reached its ECO, R11's build was
copied to a second clone at 6363832 with the trial ECO database of the
previous session in place of the ECO's output (its stamp written by hand
for the trial, outside the record of any run), and ``make gds views`` and
``signoff run`` were run on it. That gave SIGNOFF PASS with the figures
above to the last digit, apart from the bench's simulation time, and the
own scripts passed on it. It was a preview only; R12 is the run of record.
The two ECO databases differ in their bytes (as the global-route and
routed databases of R11 and R12 do) and in none of the figures read.

Risk paths, own scripts and cells
---------------------------------

The two paths that the requirements name as risks, at SS on sign-off's
parasitics (``make risk-paths`` in the clone, after the run):

.. code-block:: text

   accumulate, forwarded                  24.0 ps  u_lanes/lanes[0].source[0]$_DFF_P_/QN -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_/D
   accumulate, from the macros            24.3 ps  u_acc_b1/bypass$_DFFE_PP_/QN -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_/D
   macro read data to the beat flops     781.1 ps  u_shadow0/u_macro/rd_out[99] -> u_egress/beat_data[163]$_DFF_P_/D
   beat flops to the east pins           529.5 ps  u_egress/beat_data[42]$_DFF_P_/QN -> beat_data[42]

The forwarded path lost 7.1 ps against R11 (+31.1 ps) and is now the worst
setup path of the block at SS. Why it lost was not analysed, since it keeps
24 ps.

The own target scripts that ``make signoff`` runs after the sign-off
command, on R12's final database:

.. code-block:: text

   clock_report: PASS   insertion 324.1 / 264.5 / 232.5 ps, skew 78.3 / 66.6 / 60.6 ps at SS / TT / FF
   vt_share: PASS       slvt_share_pct 26.7 limit 35
   scan-sim: SCAN PASS  16 of 16 chains shift
   fourstate: FOURSTATE PASS
   liberty_accuracy: PASS (limit 10 ps)   worst 6.7 / 5.0 / 5.7 ps at SS / TT / FF
   own-selftests: PASS, every bad input was caught
   signoff: the sign-off command and every target script passed

Cells by kind (``scripts/cell_kinds.tcl`` on the final database):

.. code-block:: text

   kind              cells   area_um2
   macros                8    19567.0
   flops             11621     4235.9
   clock_gates          17        5.2
   clock_tree          599      140.2
   hold_buffers       5860      427.2
   logic             60006     6072.3
   standard_cells    78103

The one more clock-tree cell than R11 is the ECO's split of the leaf.

Hand-off views
--------------

``make handoff RUN=R12`` in the clone at commit b3b063d (6363832 with this
run's ``runs/signoff.csv``; the flow's stamps matched, so only the two mode
SDC files and the checks were made), 200 s:

.. code-block:: text

   lef_gds_compare: PASS
   pin_order_check: PASS, 1146 pins in order
   link: 10.8 um of M5, 1.85 fF
   corner check  clock_to_output_ps  constraint_ps  uncertainty_ps  slack_ps  worst_bit
   SS     setup               558.9          -62.1            30.0     723.2  u_lower/ts_in[44]
   SS     hold                482.0          112.1             8.0     361.9  u_lower/ts_in[24]
   TT     setup               432.3          -87.0            30.0     874.7  u_lower/ts_in[19]
   TT     hold                370.9          113.9             8.0     249.0  u_lower/ts_in[24]
   FF     setup               364.1          -94.8            30.0     950.7  u_lower/ts_in[19]
   FF     hold                310.9          122.3             8.0     180.6  u_lower/ts_in[0]
   timestamp_path: PASS
   column_route: gap 10.8 um, 166 nets, 0 unrouted, 0 router violations
   column_route: PASS
   handoff: 16 files in build/handoff, run R12, commit b3b063dcd9daf805844bd8a1574bf3265a67cb20 (clean)

The column route used 7,073 um of M4 and 1,187 um of M5. With no gap
(``TIMESTAMP_GAP_UM=0``) the timestamp link's hold slack at FF is 178.1 ps.
The LEF and the pin-order file are byte for byte those of R10's trial of
the target. These are the figures of ``doc/integration.rst``.

Ten worst paths
---------------

From sign-off's timing reports (``scripts/worst_paths.py``), which hold the
worst paths of each path group, so a list can hold fewer than ten of one
clock. Before, R11 (sign-off on its final database):

.. code-block:: text

   func FF setup
        432.9 ps  rst_n -> u_ingress/ingress_gate/gate
        453.7 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        460.4 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        464.8 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        466.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/carry_q$_DFFE_PP_
        835.5 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
        850.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        854.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        855.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        859.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[24]$_SDFFE_PN0P_
   func SS setup
         22.3 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_
         23.7 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
         26.9 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[8]$_DFFE_PP_
         27.4 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[9]$_DFFE_PP_
         30.1 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[7]$_DFFE_PP_
        473.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        478.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        479.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        484.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        492.9 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[24]$_SDFFE_PN0P_
   func TT setup
        315.7 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        318.1 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        323.2 ps  u_acc_a1/u_macro -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_
        323.7 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        327.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[23]$_DFFE_PP_
        720.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        724.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        724.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        729.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        731.4 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
   shift FF setup
       2727.3 ps  reg_addr[11] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
       2727.5 ps  reg_addr[11] -> u_reg_port/core_write_data[3]$_SDFFE_PN0P_
       2728.1 ps  reg_addr[11] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
       2728.8 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2729.0 ps  reg_addr[11] -> u_reg_port/core_write_data[12]$_SDFFE_PN0P_
       2732.9 ps  rst_n -> u_ingress/ingress_gate/gate
       2799.6 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2800.1 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2805.0 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
       2808.7 ps  u_timestamp/ts_out[6]$_DFF_P_ -> ts_out[6]
   shift SS setup
       2519.9 ps  reg_addr[11] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
       2520.6 ps  reg_addr[11] -> u_reg_port/core_write_data[3]$_SDFFE_PN0P_
       2520.9 ps  reg_addr[11] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
       2521.2 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2522.1 ps  reg_addr[11] -> u_reg_port/core_write_data[12]$_SDFFE_PN0P_
       2542.2 ps  rst_n -> u_ingress/ingress_gate/gate
       2661.0 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2680.7 ps  ts_in[13] -> u_timestamp/ts_out[13]$_DFF_P_
       2681.6 ps  ts_in[15] -> u_timestamp/ts_out[15]$_DFF_P_
       2683.9 ps  ts_in[20] -> u_timestamp/ts_out[20]$_DFF_P_
   shift TT setup
       2658.5 ps  reg_addr[11] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
       2659.0 ps  reg_addr[11] -> u_reg_port/core_write_data[3]$_SDFFE_PN0P_
       2659.5 ps  reg_addr[11] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
       2659.6 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2660.3 ps  reg_addr[11] -> u_reg_port/core_write_data[12]$_SDFFE_PN0P_
       2664.4 ps  rst_n -> u_ingress/ingress_gate/gate
       2759.0 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2759.3 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2761.0 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2763.9 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
   func FF hold
          2.8 ps  u_slot_state/bank_flops[0].slot_flops[107].active_tag[0]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active$_SDFF_PN0_
          3.8 ps  u_ingress/in_data[83]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[3]$_DFFE_PP_
          4.4 ps  u_ingress/in_data[87]$_DFF_P_ -> u_stages/rd_valid$_SDFF_PN0_
          5.0 ps  u_slot_state/bank_flops[0].slot_flops[108].shadow_tag[2]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[108].shadow$_SDFF_PN0_
          5.3 ps  u_slot_state/bank_flops[0].slot_flops[104].shadow_tag[3]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active_tag[2]$_DFFE_PP_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[13]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[11]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[10]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[25]$_SDFFE_PN0P_
   func SS hold
         22.4 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         27.1 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         29.5 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         30.9 ps  u_payload/wb_payload[407]$_DFF_P_ -> u_payload/payload_high[160]$_SDFF_PN0_
         31.2 ps  u_payload/wb_payload[383]$_DFF_P_ -> u_payload/payload_high[159]$_SDFF_PN0_
         40.1 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         41.5 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   func TT hold
         14.1 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         15.9 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         17.1 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         17.3 ps  u_egress/beat_data[339]$_DFF_P_ -> u_payload/wb_payload[274]$_DFF_P_
         17.4 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
         23.2 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         24.1 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift FF hold
          2.8 ps  u_slot_state/bank_flops[0].slot_flops[107].active_tag[0]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active$_SDFF_PN0_
          3.8 ps  u_ingress/in_data[83]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[3]$_DFFE_PP_
          4.4 ps  u_ingress/in_data[87]$_DFF_P_ -> u_stages/rd_valid$_SDFF_PN0_
          5.0 ps  u_slot_state/bank_flops[0].slot_flops[108].shadow_tag[2]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[108].shadow$_SDFF_PN0_
          5.3 ps  u_slot_state/bank_flops[0].slot_flops[104].shadow_tag[3]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active_tag[2]$_DFFE_PP_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[13]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[11]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[10]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[25]$_SDFFE_PN0P_
   shift SS hold
         22.4 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         27.1 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         29.5 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         30.9 ps  u_payload/wb_payload[407]$_DFF_P_ -> u_payload/payload_high[160]$_SDFF_PN0_
         31.2 ps  u_payload/wb_payload[383]$_DFF_P_ -> u_payload/payload_high[159]$_SDFF_PN0_
         40.1 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         41.5 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift TT hold
         14.1 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         15.9 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         17.1 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         17.3 ps  u_egress/beat_data[339]$_DFF_P_ -> u_payload/wb_payload[274]$_DFF_P_
         17.4 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
         23.2 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         24.1 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_

After, R12:

.. code-block:: text

   func FF setup
        433.1 ps  rst_n -> u_ingress/ingress_gate/gate
        457.6 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        460.4 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        466.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        468.9 ps  u_acc_a1/u_macro -> u_lanes/lanes[3].u_lane/small_operand_q[2]$_DFFE_PP_
        835.4 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
        850.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        854.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        855.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        859.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[24]$_SDFFE_PN0P_
   func SS setup
         24.0 ps  u_lanes/lanes[0].source[0]$_DFF_P_ -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_
         24.3 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_
         28.0 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
         28.9 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[8]$_DFFE_PP_
         29.4 ps  u_acc_b1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[9]$_DFFE_PP_
        473.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        478.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        479.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        484.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        492.9 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[24]$_SDFFE_PN0P_
   func TT setup
        319.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        320.4 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        322.2 ps  u_acc_a1/u_macro -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_
        323.6 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        329.1 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[26]$_DFFE_PP_
        720.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        724.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        724.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
        729.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        731.2 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
   shift FF setup
       2727.3 ps  reg_addr[11] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
       2727.5 ps  reg_addr[11] -> u_reg_port/core_write_data[3]$_SDFFE_PN0P_
       2728.1 ps  reg_addr[11] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
       2728.8 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2729.0 ps  reg_addr[11] -> u_reg_port/core_write_data[12]$_SDFFE_PN0P_
       2733.1 ps  rst_n -> u_ingress/ingress_gate/gate
       2799.4 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2799.9 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2804.8 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
       2808.5 ps  u_timestamp/ts_out[6]$_DFF_P_ -> ts_out[6]
   shift SS setup
       2519.9 ps  reg_addr[11] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
       2520.6 ps  reg_addr[11] -> u_reg_port/core_write_data[3]$_SDFFE_PN0P_
       2520.9 ps  reg_addr[11] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
       2521.2 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2522.1 ps  reg_addr[11] -> u_reg_port/core_write_data[12]$_SDFFE_PN0P_
       2542.8 ps  rst_n -> u_ingress/ingress_gate/gate
       2661.5 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2681.2 ps  ts_in[13] -> u_timestamp/ts_out[13]$_DFF_P_
       2682.2 ps  ts_in[15] -> u_timestamp/ts_out[15]$_DFF_P_
       2683.5 ps  u_timestamp/ts_out[44]$_DFF_P_ -> ts_out[44]
   shift TT setup
       2658.5 ps  reg_addr[11] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
       2659.0 ps  reg_addr[11] -> u_reg_port/core_write_data[3]$_SDFFE_PN0P_
       2659.5 ps  reg_addr[11] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
       2659.6 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2660.3 ps  reg_addr[11] -> u_reg_port/core_write_data[12]$_SDFFE_PN0P_
       2664.5 ps  rst_n -> u_ingress/ingress_gate/gate
       2759.0 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2759.3 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2761.0 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2763.9 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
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
   func SS hold
         22.4 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         27.0 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         29.5 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         30.9 ps  u_payload/wb_payload[407]$_DFF_P_ -> u_payload/payload_high[160]$_SDFF_PN0_
         31.1 ps  u_payload/wb_payload[383]$_DFF_P_ -> u_payload/payload_high[159]$_SDFF_PN0_
         40.1 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         41.5 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   func TT hold
         14.1 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         15.7 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         17.1 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         17.3 ps  u_egress/beat_data[339]$_DFF_P_ -> u_payload/wb_payload[274]$_DFF_P_
         17.4 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
         23.2 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         24.1 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift FF hold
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
   shift SS hold
         22.4 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         27.0 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         29.5 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         30.9 ps  u_payload/wb_payload[407]$_DFF_P_ -> u_payload/payload_high[160]$_SDFF_PN0_
         31.1 ps  u_payload/wb_payload[383]$_DFF_P_ -> u_payload/payload_high[159]$_SDFF_PN0_
         40.1 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         41.5 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift TT hold
         14.1 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         15.7 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         17.1 ps  u_payload/wb_payload[434]$_DFF_P_ -> u_payload/payload_high[177]$_SDFF_PN0_
         17.3 ps  u_egress/beat_data[339]$_DFF_P_ -> u_payload/wb_payload[274]$_DFF_P_
         17.4 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
         23.2 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         24.1 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
