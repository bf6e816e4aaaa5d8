R11 Clean run with the second slew repair at global route
=========================================================

R11 is a clean clone of commit 89a4d95 with an empty build folder, every
stage at the flow's 8 threads, built by one ``make signoff
SIGNOFF_ARGS=--record`` from 12:31 UTC. The clone took commit c0178e0
during the ECO stage, before the sign-off command started; it changes only
``signoff/pending`` (emptied, since the routed database met setup) and a
run record. RTL frozen at fbf6131.

Verdict: **SIGNOFF FAIL** on one item, clock pin slew at TT: 61.518 ps
against 60 on 7 of 11,621 clock pins, all on one clock leaf. 27 checks pass,
among them slack in both modes at every corner (setup +22.3 ps at SS, hold
+2.8 ps at FF) and electrical (slew and capacitance at every corner).

What changed from R10
---------------------

- Global route repairs slew a second time after its fanout split (commit
  4c81f08): R10's BUFx2 drivers of 48 loads had up to 308.6 ps on global
  routes and 417 ps at SS once routed.

Stages
------

.. code-block:: text

   synth 109 s, floorplan 14 s, pdn 12 s, place 1,063 s, cts 974 s,
   grt 2,232 s, route 4,489 s, eco 3,606 s, final 272 s, gds 28 s,
   views 80 / 104 / 110 s (SS / TT / FF), abstract 10 s;
   sign-off command about 32 min

``3_place.odb`` and ``4_cts.odb`` are byte for byte R10's (same MD5), so
placement and the tree repeat exactly from a clean clone. Global route:

.. code-block:: text

   grt_before_repair setup slow worst_ps -24.4 tns_ps -31.4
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

These are the figures of the trial on R10's tree in the previous session
(outside ``make``, 4 threads), to the tenth of a ps.

Detailed routing: 22,548 violations after the first pass, none after the
eighth; 722,123 um of wire on M2 to M7; peak 35.1 GB. On the routed
database before the ECO (the ECO stage's own extraction, SS and FF in one
session):

.. code-block:: text

   eco_before setup slow worst_ps 23.1 tns_ps 0.0
   eco_before hold slow worst_ps 22.0 tns_ps 0.0
   eco_before hold fast worst_ps 0.4 tns_ps 0.0

Detailed routing took 10.9 ps of setup from the global-route figure, where
R07 to R10 lost 29 to 33 ps. The worst routed path moved: in R10 it was
``u_acc_a1/bypass`` into ``lanes[4]`` through a BUFx2 (fanout 7) and an
AO22x1 at 217 ps of slew (-0.0 ps); in R11 it is ``u_acc_b1/bypass`` into
``lanes[6].u_lane/small_operand_q[2]`` (+23.1 ps), through the fanout
driver ``u_acc_b1/fanout14489`` (BUFx3, 48 loads, 164 ps), which the second
slew pass left at BUFx3. The two worst paths were read side by side on the
two routed databases (one session each, SS, the ECO's extraction); why the
loss shrank over the whole block was not analysed further.

The ECO
-------

.. code-block:: text

   ECO: routed setup 23.1 ps, hold 0.4 ps, 2 slew and 0 capacitance violations, repair needed
   [INFO RSZ-0034] Found 24 slew violations.                       (15% margin)
   [INFO RSZ-0038] Inserted 18 buffers in 17 nets.
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 3 hold buffers.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO: 59 cells added or changed, 3922 nets touched, 3894 wires taken up
   [INFO DRT-0199]   Number of violations = 7822.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   eco setup slow worst_ps 22.3 tns_ps 0.0
   eco hold slow worst_ps 22.4 tns_ps 0.0
   eco hold fast worst_ps 2.8 tns_ps 0.0
   Design area 30614 um^2 54% utilization.

The decision counted 2 slew violations (SS and FF together; which pins was
not looked up), so the ECO repaired and rerouted 3,922 nets, a seventh of
R10's 27,123. The first attempt passed with no DRT-1231 and no router
violation after 45 minutes of routing (peak 36.6 GB).

Sign-off
--------

``signoff run`` (signoff 1.6d), started by ``make signoff`` on the final
database:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 61.518 ps (at most 60), u_acc_b1/buffer_data[56]$_DFF_P_/CLK; 7 of 11621 pins over
         fail slew/shift/TT: 61.518 ps (at most 60), u_acc_b1/buffer_data[56]$_DFF_P_/CLK; 7 of 11621 pins over
   SIGNOFF FAIL prion_agg (not signed off): 27 passed; failed: clocks; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv`` and the run's ``report.json``):

.. code-block:: text

   setup  func  SS +22.3  TT +315.7  FF +432.9 ps   (worst: u_acc_b1/bypass to lanes[6] small_operand_q[2])
   hold   func  SS +22.4  TT +14.1   FF +2.8 ps     (FF: slot_flops[107] active_tag[0] to active SI)
   setup  shift SS +2,519.9 ps; hold as func
   slew   SS 272.8 ps, TT 222.1 ps, FF 220.0 ps (limit 320), capacitance within limits
   clock  pin slew 61.518 ps at TT (limit 60, 7 pins), skew 53.4 ps, latency 294.4 ps at SS,
          port skew 22.8 ps at SS (limit 62.5)
   IR     VDD 0.90%, VSS 0.49% (limit 3%)
   power  82.33 mW (TT, workload), 100% of pins annotated
   area   die 56,687 um2 (goal at most 56,688), 54.2% utilization, 78,102 placed cells
   wire   722,478 um, 836,515 vias, 0 router violations

DRC, LVS, routing, placement, grid, macros, equivalence, gate-level
simulation, crossings, coverage, mutants, constraints and exceptions pass
on this database.

The clock pin slew miss
-----------------------

On the final database with sign-off's TT parasitics (own session, TT
libraries), every clock pin over 57 ps is on one leaf,
``clknet_leaf_3_u_acc_b1/buffer_clk``: a BUFx12 (SLVT) on 40 flops of the
accumulator wrapper's write buffer, 28.9 ps at the driver and 57.3 to
61.5 ps at its far flops (``buffer_data[56]``, ``[37]``, ``[126]``,
``buffer_address[2]``, ``[7]``, ``[6]``, ``[0]`` over 60 ps). The wire, not
the driver, makes the slew, as with R06's leaves. Global route splits a
leaf whose slowest sink is over 45 ps at SS on global routes (40 leaves in
R11); this one was under that bound there. R07 and R10 passed the same
check by 1.2 and 0.4 ps, so the bound at global route leaves little room.

The fix belongs where the last misses are fixed, on the routed database:
the ECO now measures every leaf at TT on the routed wires in a session of
its own (``flow/scripts/clock_pin_slew.tcl``) and splits each leaf whose
slowest sink is over 57 ps, as global route does, before its reroute
(commit 8f678e5).

Trial of the leaf split in the ECO
----------------------------------

The ECO stage of commit 8f678e5 was run outside ``make`` on a copy of R11's
``5_2_route.odb`` (8 threads, ``flow/scripts/eco.sh`` with the stage's own
command). The first run stopped before routing with ``ECO: no clock leaf
net clknet_leaf_3_u_acc_b1/buffer_clk``: the leaf list was read as a Tcl
list, which drops the escape in the net name; it is now read by pattern,
and an unparsed line stops the stage. The second run:

.. code-block:: text

   clock_pin_slew: 334 leaves at TT, slowest sink 61.59 ps, target 57.0 ps
   ECO: routed setup 23.1 ps, hold 0.4 ps, 2 slew and 0 capacitance violations, 1 clock leaves over 57 ps at TT, repair needed
   ECO: split clock leaf clknet_leaf_3_u_acc_b1\/buffer_clk (slowest sink 61.6 ps at TT), 20 of 40 sinks to clkbuf_leaf_3_u_acc_b1\/buffer_clk_eco
   ECO: 64 cells added or changed, 4131 nets touched, 4102 wires taken up
   [INFO DRT-0199]   Number of violations = 7992.
   [INFO DRT-0199]   Number of violations = 610.
   [INFO DRT-0199]   Number of violations = 412.
   [INFO DRT-0199]   Number of violations = 0.
   eco setup slow worst_ps 24.0 tns_ps 0.0
   eco hold slow worst_ps 22.4 tns_ps 0.0
   eco hold fast worst_ps 2.9 tns_ps 0.0
   ECO: attempt 1 passed                                            (3,735 s)

The flow's measurement at TT agrees with sign-off's on R11 (61.59 against
61.518 ps). ``clock_pin_slew.tcl`` run again on the trial's result with
its own extraction (``5_3_eco.spef``):

.. code-block:: text

   clock_pin_slew: 335 leaves at TT, slowest sink 44.90 ps, target 56.0 ps

So the split leaf's far flops are now under 45 ps at TT, no other leaf is
over it, and setup and hold keep R11's figures (+24.0 / +2.9 ps). This is
the ECO's own extraction, not sign-off's; the trial result has not been
through ``final``, the views or the sign-off command, and it is not a run
of ``make``.

Risk paths, own scripts and cells
---------------------------------

The two paths that the requirements name as risks, at SS on sign-off's
parasitics (``make risk-paths`` in the clone, after the run):

.. code-block:: text

   accumulate, forwarded                  31.1 ps  u_lanes/lanes[0].source[0]$_DFF_P_/QN -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_/D
   accumulate, from the macros            22.3 ps  u_acc_b1/bypass$_DFFE_PP_/QN -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_/D
   macro read data to the beat flops     781.1 ps  u_shadow0/u_macro/rd_out[99] -> u_egress/beat_data[163]$_DFF_P_/D
   beat flops to the east pins           529.6 ps  u_egress/beat_data[42]$_DFF_P_/QN -> beat_data[42]

The own target scripts that ``make signoff`` runs after the sign-off
command, on R11's final database:

.. code-block:: text

   clock_report: PASS   insertion 324.2 / 264.6 / 232.6 ps, skew 78.6 / 66.8 / 60.8 ps at SS / TT / FF
   vt_share: PASS       slvt_share_pct 26.7 limit 35
   scan-sim: SCAN PASS  16 of 16 chains shift
   fourstate: FOURSTATE PASS
   liberty_accuracy: PASS (limit 10 ps)   worst 6.7 / 5.0 / 5.7 ps at SS / TT / FF
   own-selftests: PASS, every bad input was caught

Cells by kind (``scripts/cell_kinds.tcl`` on the final database):

.. code-block:: text

   kind              cells   area_um2
   macros                8    19567.0
   flops             11621     4235.9
   clock_gates          17        5.2
   clock_tree          598      139.9
   hold_buffers       5860      427.2
   logic             60006     6072.3
   standard_cells    78102

The hold buffers rose from R07's 4,369 to 5,860 with the 15 ps hold margin
at global route (R10).

Ten worst paths
---------------

From sign-off's timing reports (``scripts/worst_paths.py``), which hold the
worst paths of each path group, so a list can hold fewer than ten of one
clock. Before, R10 (sign-off on its final database, after its ECO):

.. code-block:: text

   func FF setup
        433.4 ps  rst_n -> u_ingress/ingress_gate/gate
        450.7 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        451.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        460.4 ps  u_acc_a1/u_macro -> u_lanes/lanes[3].u_lane/small_operand_q[2]$_DFFE_PP_
        462.6 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/carry_q$_DFFE_PP_
        833.6 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
        864.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[17]$_SDFFE_PN0P_
        865.5 ps  u_reg_port/core_address[2]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        865.8 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[21]$_SDFFE_PN0P_
        867.5 ps  u_reg_port/core_address[2]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[30]$_SDFFE_PN0P_
   func SS setup
         -3.4 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[1].u_lane/small_operand_q[9]$_DFFE_PP_
         -2.4 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[1].u_lane/small_operand_q[20]$_DFFE_PP_
         -0.4 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
          0.0 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[1].u_lane/small_operand_q[26]$_DFFE_PP_
          0.4 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[1].u_lane/small_operand_q[5]$_DFFE_PP_
        504.1 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[17]$_SDFFE_PN0P_
        507.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[21]$_SDFFE_PN0P_
        516.5 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
        517.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[20]$_SDFFE_PN0P_
        538.8 ps  u_reg_port/core_address[2]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
   func TT setup
        305.7 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        318.3 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        318.3 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/carry_q$_DFFE_PP_
        321.1 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[1]$_DFFE_PP_
        321.2 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        729.5 ps  u_reset/core_reset_n$_DFF_P_ -> u_reg_port/core_reset_sync/stage_first$_DFF_P_
        736.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[17]$_SDFFE_PN0P_
        738.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[21]$_SDFFE_PN0P_
        744.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[20]$_SDFFE_PN0P_
        746.3 ps  u_reg_port/core_address[2]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
   shift FF setup
       2729.1 ps  reg_addr[11] -> u_reg_port/core_write_data[1]$_SDFFE_PN0P_
       2729.3 ps  reg_addr[11] -> u_reg_port/core_write_data[0]$_SDFFE_PN0P_
       2729.9 ps  reg_addr[11] -> u_reg_port/core_write_data[10]$_SDFFE_PN0P_
       2730.0 ps  reg_addr[11] -> u_reg_port/core_write_data[9]$_SDFFE_PN0P_
       2730.7 ps  reg_addr[11] -> u_reg_port/core_address[14]$_SDFFE_PN0P_
       2733.4 ps  rst_n -> u_ingress/ingress_gate/gate
       2799.1 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2802.4 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2804.2 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
       2807.6 ps  u_timestamp/ts_out[10]$_DFF_P_ -> ts_out[10]
   shift SS setup
       2506.9 ps  reg_addr[11] -> u_reg_port/core_write_data[1]$_SDFFE_PN0P_
       2507.4 ps  reg_addr[11] -> u_reg_port/core_write_data[0]$_SDFFE_PN0P_
       2508.2 ps  reg_addr[11] -> u_reg_port/core_write_data[10]$_SDFFE_PN0P_
       2508.2 ps  reg_addr[11] -> u_reg_port/core_write_data[9]$_SDFFE_PN0P_
       2508.9 ps  reg_addr[11] -> u_reg_port/core_address[14]$_SDFFE_PN0P_
       2541.5 ps  rst_n -> u_ingress/ingress_gate/gate
       2659.1 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2681.2 ps  ts_in[13] -> u_timestamp/ts_out[13]$_DFF_P_
       2682.4 ps  ts_in[15] -> u_timestamp/ts_out[15]$_DFF_P_
       2683.2 ps  u_timestamp/ts_out[44]$_DFF_P_ -> ts_out[44]
   shift TT setup
       2651.6 ps  reg_addr[11] -> u_reg_port/core_write_data[1]$_SDFFE_PN0P_
       2651.9 ps  reg_addr[11] -> u_reg_port/core_write_data[0]$_SDFFE_PN0P_
       2652.6 ps  reg_addr[11] -> u_reg_port/core_write_data[10]$_SDFFE_PN0P_
       2652.6 ps  reg_addr[11] -> u_reg_port/core_write_data[9]$_SDFFE_PN0P_
       2653.4 ps  reg_addr[11] -> u_reg_port/core_address[14]$_SDFFE_PN0P_
       2663.9 ps  rst_n -> u_ingress/ingress_gate/gate
       2758.1 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2758.4 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2763.6 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
       2765.0 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
   func FF hold
          2.1 ps  u_ingress/in_data[79]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[0]$_DFFE_PP_
          4.7 ps  u_ingress/in_data[83]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[3]$_DFFE_PP_
          4.8 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
          4.9 ps  u_slot1/buffer_address[5]$_DFF_P_ -> u_slot1/buffer_valid$_SDFF_PN0_
          5.2 ps  u_egress/beat_data[590]$_DFF_P_ -> u_egress/x4_bitmap[2]$_DFFE_PP_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.2 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[13]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[11]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   func SS hold
         20.8 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         26.0 ps  u_payload/payload_high[9]$_SDFF_PN0_ -> u_payload/wb_payload[265]$_DFF_P_
         27.3 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         27.7 ps  u_payload/payload_high[10]$_SDFF_PN0_ -> u_payload/wb_payload[123]$_DFF_P_
         29.1 ps  u_payload/payload_high[24]$_SDFF_PN0_ -> u_payload/wb_payload[280]$_DFF_P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.3 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         41.5 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   func TT hold
         12.8 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         13.7 ps  u_payload/payload_high[9]$_SDFF_PN0_ -> u_payload/wb_payload[265]$_DFF_P_
         15.7 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
         15.9 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         16.5 ps  u_slot_state/bank_flops[1].slot_flops[100].shadow$_SDFF_PN0_ -> u_slot_state/bank_flops[1].slot_flops[101].shadow_tag[3]$_DFFE_PP_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         24.1 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift FF hold
          2.1 ps  u_ingress/in_data[79]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[0]$_DFFE_PP_
          4.7 ps  u_ingress/in_data[83]$_DFF_P_ -> u_slot_state/bank_flops[0].slot_flops[124].active_tag[3]$_DFFE_PP_
          4.8 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
          4.9 ps  u_slot1/buffer_address[5]$_DFF_P_ -> u_slot1/buffer_valid$_SDFF_PN0_
          5.2 ps  u_egress/beat_data[590]$_DFF_P_ -> u_egress/x4_bitmap[2]$_DFFE_PP_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.2 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         15.4 ps  u_reg_port/reg_rdata[13]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[11]$_SDFFE_PN0P_
         15.6 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift SS hold
         20.8 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         26.0 ps  u_payload/payload_high[9]$_SDFF_PN0_ -> u_payload/wb_payload[265]$_DFF_P_
         27.3 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         27.7 ps  u_payload/payload_high[10]$_SDFF_PN0_ -> u_payload/wb_payload[123]$_DFF_P_
         29.1 ps  u_payload/payload_high[24]$_SDFF_PN0_ -> u_payload/wb_payload[280]$_DFF_P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.3 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         41.5 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_
   shift TT hold
         12.8 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         13.7 ps  u_payload/payload_high[9]$_SDFF_PN0_ -> u_payload/wb_payload[265]$_DFF_P_
         15.7 ps  u_egress/beat_data[265]$_DFF_P_ -> u_egress/x2_header[21]$_DFFE_PP_
         15.9 ps  u_acc_a1/buffer_address[5]$_DFF_P_ -> u_acc_a0/buffer_data[38]$_DFF_P_
         16.5 ps  u_slot_state/bank_flops[1].slot_flops[100].shadow$_SDFF_PN0_ -> u_slot_state/bank_flops[1].slot_flops[101].shadow_tag[3]$_DFFE_PP_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.9 ps  u_reg_port/reg_rdata[17]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[19]$_SDFFE_PN0P_
         24.1 ps  u_reg_port/reg_rdata[7]$_SDFFE_PN0P_ -> u_reg_port/core_write_data[18]$_SDFFE_PN0P_

After, R11:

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

The final database, without the power grid:

.. image:: r11_final.png
