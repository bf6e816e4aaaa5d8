R07 Closure rebuild
===================

R07 is one ``make signoff SIGNOFF_ARGS=--record`` from a clean clone with an
empty build folder, every stage at the flow's 8 threads. It carries three
fixes, each found in the reports of R05 and R06: a setup margin for the
repair at global route, a second hold repair for the paths from input
ports, and a split of the clock leaves whose slew was high. The clone
started at commit 93d2da3 and took later commits before each stage that
they change, so that the run as a whole is that of commit 585f356 (flow
files; RTL frozen at fbf6131).

Verdict: ``SIGNOFF FAIL``, with 27 checks passed and one failed. Setup and
hold are met in both modes at every corner, the clock checks pass, and
DRC, LVS, routing, IR drop, power, equivalence and gate-level simulation
pass on this database. The one miss is the slew limit at SS on a single
net after the ECO's reroute:

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 3 pins over; worst u_payload/place8243/A 0.3517 ns (at most 0.32),
              u_lanes/_3151_/B 0.3499 ns (at most 0.32)
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   figures: setup_slack_ns=0.00161 hold_slack_ns=0.003853 power_mw=82.196 die_area_um2=56687
   SIGNOFF FAIL prion_agg (not signed off): 27 passed; failed: electrical

The three pins are the driver and both loads of one net,
``u_payload/_2864_/Y`` (351.7 ps at the far load). The ECO repairs slew
before it reroutes the touched nets and their neighbours, and nothing in
the flow checks slew after that reroute. Whether the reroute or the
difference between our extraction and sign-off's moved this net over the
limit was not looked up. A slew margin for the
ECO's ``repair_design``, or a second repair on the rerouted database, is
the fix for the next run.

Why detailed routing lost setup
-------------------------------

R05 and R06 both met setup at SS on global routes and lost about 30 ps in
detailed routing (R06: +1.2 ps on global routes, -27.0 ps routed). We timed
R06's global-route database with its estimated parasitics and its routed
database with the extraction that the ECO stage made of it, at SS, and
compared every net's wire capacitance, every register's clock arrival and
every endpoint's slack.

.. code-block:: text

   wire capacitance, 77,762 nets     global route 137,471 fF   routed 125,244 fF   (0.91)
   2-pin nets over 12 fF             routed 40 to 70% above the estimate
   clock arrival at 11,629 flops     routed minus estimated: mean -29.1 ps, sd 5.8 ps
   slack change, all endpoints       mean +8.5 ps, sd 18.0 ps
   slack change, 43 endpoints within 30 ps on global routes
                                     mean -19.2 ps, sd 8.1 ps

The layer RC that the estimate uses is not off on the whole: the routed
block has 9% less wire capacitance than estimated. Short nets come out
lower and long ones higher, up to 70% on two-pin nets of 12 fF or more.
The clock tree is about 29 ps faster routed than estimated, nearly
uniformly, so the clock moves launch and capture together and costs the
worst path about 1 ps net. The loss is in the data path: on the worst
endpoint (accumulator A bypass flag of bank 1 into
``lanes[1].small_operand_q[2]``) the data path grew by 28.6 ps, of which
24 ps on one AO22x1 in ``u_lanes`` that drives a long net to two lanes
(17.8 fF estimated, 24.4 fF routed, slew 197 to 271 ps) and 16 ps on the
wire behind the bypass flag's 60-load buffer. Both nets are long and weakly
driven, which is exactly where the estimate is short. The repair at global
route had left these paths at 1 to 25 ps and did not touch them.

The fix is a setup margin of 30 ps for the repair at global route, which
covers the measured loss of the near-critical endpoints (19.2 ps mean plus
about one standard deviation), so that the repair upsizes or buffers those
long, weak nets before routing. A replicated forwarding select in the RTL
was not made: the bypass flag's fanout costs about 90 ps on the worst
path at global route as well, and it was met there, so the miss comes from
the estimate of the long nets and not from the structure alone.

In R07 the repair at global route left setup at +30.4 ps, and detailed
routing brought it to +0.1 ps, so the routed database met setup at SS
before the ECO. The same comparison on R07 shows the margin spent as
predicted: every endpoint within 45 ps on global routes lost 23 to 33 ps,
again in the lanes' operand alignment, and again on long nets from the
accumulator wrappers driven by x1 cells (``u_acc_a1/_1035_``, AO21x1:
10.5 fF estimated, 16.3 fF routed, 22 ps slower; ``u_lanes/_1640_``,
AO22x1: 20 ps slower). The repair with margin had met its 30 ps through
other cells on those paths and left the weak drivers of the long nets as
they were. A repair that targets those nets (a maximum wire length for
repair_design, or upsizing the driver of every long net on a path within
the margin) is the next step, so that the ECO is left with less.

Hold at input ports
-------------------

The hold misses of R05 and R06 at FF were all on paths from input ports to
their first flop (``scan_in`` into the first flop of a chain, and the
ingress bus into the payload registers). These have a 0 ps minimum input
delay and one or two cells, and the ECO's reroute of R06 took 7 ps from one
of them. After the tree, after global route and in the ECO, the hold repair
now runs a second time with every minimum input delay taken 20 ps earlier
(``repair_input_hold`` in ``flow/scripts/corners.tcl``), so those paths get
20 ps more margin than the rest. The SDC's delays are restored afterwards.
In R07 this pass found 295 endpoints after the tree (449 buffers) and 39
after global route (39 buffers).

Clock pin slew
--------------

Timing R06's routed database at TT with its extraction gave the same
leaves as sign-off: ``u_payload/x1_clk`` leaf 4 at 69.2 ps, then leaves of
40 flops at 54 to 58 ps. The placement estimate of the tree stage saw
these leaves at 36 to 50 ps and does not rank them, while the global-route
estimate at SS does (80.6 ps for the x1 leaf, with two exceptions). Making
the leaf buffer twice as strong took off only 3 to 5 ps, since the wire
dominates:

.. code-block:: text

   leaf (global routes, TT)          BUFx12   BUFx16f   BUFx24
   clknet_leaf_4_u_payload/x1_clk      76.3      73.5     72.4
   clknet_leaf_138_clk_regs            57.9      54.2     53.3

The global-route stage now splits every clock leaf whose slowest sink is
over 45 ps at SS on the global routes into two by place
(``flow/scripts/clock_leaves.tcl``). The first two versions failed on R06's
tree database:

* With each copy at the centre of its half, the tree net above the leaf
  grew and the latest flops came 13 ps later (359.3 to 372.0 ps on global
  routes). The copy now stays beside the original buffer.
* Cells that odb creates inside the stage left the parasitics estimator
  inconsistent, and ``repair_design`` stopped:

  .. code-block:: text

     [ERROR EST-0104] inconsistent parasitics state
     Error: global_route.tcl, 131 EST-0104

  The split now runs in a session of its own, which writes
  ``5_0_leaves.odb``, and the stage routes that database from the start.

On R06's tree database the third version split 41 leaves: the worst leaf
slew fell from 80.6 to 56 ps at SS on global routes, and the register
arrivals stayed within 80 ps (278.8 to 359.3 ps before, 284.4 to 363.9 ps
after, both with the SDC's derates). In R07 the stage split 40 leaves, the
slowest split leaf read 56.5 ps at SS on the new global routes, and
sign-off measured 58.85 ps of clock pin slew at TT, under the 60 ps limit
with little to spare.

Stages
------

.. code-block:: text

   synth 121 s, floorplan 17 s, pdn 15 s, place 1,309 s, cts 1,392 s,
   grt 1,246 s, route 86 min, eco 64 min, final about 4 min

   cts          setup slow +27.3   hold slow +26.5   hold fast +9.6 ps
                3,453 hold buffers, then 449 on input paths (295 endpoints)
   grt          before repair: setup -24.4, hold slow +19.2, hold fast -1.3 ps
                40 clock leaves split, register arrivals 285.1 to 364.3 ps (derated)
                after repair: setup +30.4, hold slow +27.4, hold fast +8.5 ps
                393 hold buffers, then 39 on input paths; 30,410 um2, 54%
   route        22,320 violations in the first pass, 0 at the end, 8 threads
   eco_before   setup +0.1, hold slow +16.1, hold fast -2.4 ps
   eco          115 cells added or changed, 5,777 nets taken up and routed again
                setup +1.6, hold slow +15.6, hold fast +3.9 ps
   final        setup +1.6, hold slow +15.6, hold fast +3.9 ps

The CTS and global-route stages gave the same clock tree as R06, which ran
them at 4 threads: the macro leads after the tree are identical to the
tenth of a ps.

Sign-off and our own scripts
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R06
     - R07
   * - Setup, func, SS
     - +0.8 ps
     - +1.6 ps
   * - Hold, func and shift, FF
     - -6.7 ps (``scan_in[4]``)
     - +3.9 ps
   * - Hold, SS / TT
     - (not run)
     - +15.6 / +9.1 ps
   * - Clock pin slew, TT
     - 75.7 ps on 10 flops
     - 58.85 ps, none over 60
   * - Clock insertion, SS / TT / FF (``clock_report.tcl``)
     - 318.8 / 257.1 / 224.7 ps
     - 323.9 / 263.3 / 231.4 ps
   * - Clock skew, SS / TT / FF
     - 77.3 / 60.9 / 55.4 ps
     - 78.7 / 65.9 / 60.0 ps
   * - Port skew, clk, SS
     - (not run)
     - 23.3 ps (at most 62.5)
   * - Slew, SS
     - met
     - 351.7 ps on one net (at most 320)
   * - Static IR drop, VDD / VSS
     - 0.58% (R05)
     - 0.90% / 0.49%
   * - Power, workload, TT
     - 81.7 mW (R05)
     - 82.2 mW
   * - SLVT share (``vt_share.tcl``)
     - 27.3%
     - 27.2%
   * - Liberty models against the block (``liberty_accuracy.tcl``)
     - 7.1 / 5.3 / 5.5 ps
     - 6.9 / 5.2 / 5.5 ps
   * - Scan shift (``scan-sim``), four-state reset
     - R05: 16 of 16, pass
     - 16 of 16 chains, pass

The two paths that the requirements name as risks, at SS on sign-off's
parasitics (``make risk-paths``):

.. code-block:: text

   accumulate, forwarded                  25.1 ps  u_lanes/lanes[0].source[1]$_DFF_P_/QN -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_/D
   accumulate, from the macros             1.6 ps  u_acc_a1/bypass$_DFFE_PP_/QN -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_/D
   macro read data to the beat flops     785.1 ps  u_shadow0/u_macro/rd_out[99] -> u_egress/beat_data[163]$_DFF_P_/D
   beat flops to the east pins           527.4 ps  u_egress/beat_data[42]$_DFF_P_/QN -> beat_data[42]

The accumulate loop sets the clock, as the requirements expect, through
the wrappers' bypass select. The macro read data has 785 ps to spare on its
way to the beat register and the beat register 527 ps to the east pins.

Cells by kind (``scripts/cell_kinds.tcl``):

.. code-block:: text

   kind              cells   area_um2
   macros                8    19567.0
   flops             11621     4235.9
   clock_gates          17        5.2
   clock_tree          598      139.9
   hold_buffers       4369      318.5
   logic             59535     5982.1
   standard_cells    76140

.. image:: r07_route.png

Ten worst paths
---------------

From sign-off's timing reports (``scripts/worst_paths.py``), which hold the
worst paths of each path group, so a list can hold fewer than ten of one
clock. Before, R06 (sign-off's timing groups on its ECO'd database):

.. code-block:: text

   func FF setup
        446.8 ps  u_acc_a0/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        450.9 ps  u_acc_a0/u_macro -> u_lanes/lanes[3].u_lane/small_operand_q[2]$_DFFE_PP_
        453.6 ps  u_acc_a0/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        456.9 ps  u_acc_a0/u_macro -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_
        458.5 ps  u_acc_a0/u_macro -> u_lanes/lanes[1].u_lane/carry_q$_DFFE_PP_
        830.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[28]$_SDFFE_PN0P_
        838.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[231]$_SDFFE_PN0P_
        838.4 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[236]$_SDFFE_PN0P_
        839.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[233]$_SDFFE_PN0P_
        839.4 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[234]$_SDFFE_PN0P_
   func SS setup
          0.8 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_
          6.8 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[5].u_lane/small_operand_q[9]$_DFFE_PP_
          6.9 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[0].u_lane/small_operand_q[20]$_DFFE_PP_
          9.0 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_
          9.7 ps  u_lanes/lanes[0].source[1]$_DFF_P_ -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        503.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[28]$_SDFFE_PN0P_
        531.8 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[29]$_SDFFE_PN0P_
        568.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        574.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        579.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
   func TT setup
        306.7 ps  u_acc_a0/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        310.9 ps  u_acc_a0/u_macro -> u_lanes/lanes[3].u_lane/small_operand_q[2]$_DFFE_PP_
        313.2 ps  u_acc_a0/u_macro -> u_lanes/lanes[0].u_lane/small_operand_q[2]$_DFFE_PP_
        314.6 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        315.6 ps  u_acc_a1/u_macro -> u_lanes/lanes[5].u_lane/small_operand_q[2]$_DFFE_PP_
        724.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[28]$_SDFFE_PN0P_
        744.9 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[29]$_SDFFE_PN0P_
        747.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[236]$_SDFFE_PN0P_
        748.0 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[231]$_SDFFE_PN0P_
        748.8 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/job_mask[232]$_SDFFE_PN0P_
   shift FF setup
       2751.3 ps  u_reg_port/core_write_data[31]$_SDFFE_PN0P_ -> scan_out[15]
       2760.2 ps  rst_n -> u_ingress/ingress_gate/gate
       2765.6 ps  cfg_rst_n -> u_reg_port/reg_rdata[29]$_SDFFE_PN0P_
       2765.8 ps  cfg_rst_n -> u_reg_port/reg_rdata[1]$_SDFFE_PN0P_
       2766.1 ps  cfg_rst_n -> u_reg_port/reg_rdata[20]$_SDFFE_PN0P_
       2766.2 ps  cfg_rst_n -> u_reg_port/reg_rdata[31]$_SDFFE_PN0P_
       2796.4 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2801.4 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2806.3 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
       2806.3 ps  u_timestamp/ts_out[8]$_DFF_P_ -> ts_out[8]
   shift SS setup
       2598.3 ps  rst_n -> u_ingress/ingress_gate/gate
       2603.8 ps  cfg_rst_n -> u_reg_port/reg_rdata[1]$_SDFFE_PN0P_
       2604.6 ps  cfg_rst_n -> u_reg_port/reg_rdata[29]$_SDFFE_PN0P_
       2606.0 ps  cfg_rst_n -> u_reg_port/reg_rdata[31]$_SDFFE_PN0P_
       2606.1 ps  cfg_rst_n -> u_reg_port/reg_rdata[20]$_SDFFE_PN0P_
       2606.1 ps  cfg_rst_n -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
       2683.9 ps  u_timestamp/ts_out[8]$_DFF_P_ -> ts_out[8]
       2684.2 ps  u_timestamp/ts_out[44]$_DFF_P_ -> ts_out[44]
       2688.2 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2690.7 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
   shift TT setup
       2698.6 ps  u_reg_port/core_write_data[31]$_SDFFE_PN0P_ -> scan_out[15]
       2701.8 ps  rst_n -> u_ingress/ingress_gate/gate
       2711.6 ps  cfg_rst_n -> u_reg_port/reg_rdata[1]$_SDFFE_PN0P_
       2711.7 ps  cfg_rst_n -> u_reg_port/reg_rdata[29]$_SDFFE_PN0P_
       2712.6 ps  cfg_rst_n -> u_reg_port/reg_rdata[20]$_SDFFE_PN0P_
       2712.6 ps  cfg_rst_n -> u_reg_port/reg_rdata[31]$_SDFFE_PN0P_
       2758.1 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2760.6 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2762.0 ps  u_timestamp/ts_out[8]$_DFF_P_ -> ts_out[8]
       2765.5 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
   func FF hold
         -6.7 ps  scan_in[4] -> u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_
          2.6 ps  blk_data[110] -> u_ingress/in_data[110]$_DFF_P_
          3.1 ps  blk_data[119] -> u_ingress/in_data[119]$_DFF_P_
          3.1 ps  blk_data[62] -> u_ingress/in_data[62]$_DFF_P_
          3.2 ps  blk_data[58] -> u_ingress/in_data[58]$_DFF_P_
          9.7 ps  reg_wdata[4] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
          9.9 ps  reg_wdata[2] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
         10.6 ps  reg_wdata[24] -> u_reg_port/core_write_data[24]$_SDFFE_PN0P_
         10.6 ps  reg_wdata[30] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
         10.7 ps  reg_wdata[27] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
   func SS hold
         11.4 ps  scan_in[4] -> u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_
         15.9 ps  blk_data[119] -> u_ingress/in_data[119]$_DFF_P_
         16.6 ps  blk_data[110] -> u_ingress/in_data[110]$_DFF_P_
         18.1 ps  blk_data[147] -> u_ingress/in_data[147]$_DFF_P_
         18.1 ps  blk_data[62] -> u_ingress/in_data[62]$_DFF_P_
         30.4 ps  reg_wdata[4] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
         30.6 ps  reg_wdata[2] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
         30.9 ps  reg_wdata[24] -> u_reg_port/core_write_data[24]$_SDFFE_PN0P_
         31.2 ps  reg_wdata[30] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
         31.6 ps  reg_wdata[27] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
   func TT hold
          0.6 ps  scan_in[4] -> u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_
          9.0 ps  blk_data[119] -> u_ingress/in_data[119]$_DFF_P_
          9.2 ps  blk_data[110] -> u_ingress/in_data[110]$_DFF_P_
          9.7 ps  blk_data[133] -> u_ingress/in_data[133]$_DFF_P_
         10.4 ps  blk_data[141] -> u_ingress/in_data[141]$_DFF_P_
         19.3 ps  reg_wdata[4] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
         19.5 ps  reg_wdata[24] -> u_reg_port/core_write_data[24]$_SDFFE_PN0P_
         19.5 ps  reg_wdata[2] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
         20.1 ps  reg_wdata[30] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
         20.3 ps  reg_wdata[27] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
   shift FF hold
         -6.7 ps  scan_in[4] -> u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_
          2.6 ps  blk_data[110] -> u_ingress/in_data[110]$_DFF_P_
          3.1 ps  blk_data[119] -> u_ingress/in_data[119]$_DFF_P_
          3.1 ps  blk_data[62] -> u_ingress/in_data[62]$_DFF_P_
          3.2 ps  blk_data[58] -> u_ingress/in_data[58]$_DFF_P_
          9.7 ps  reg_wdata[4] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
          9.9 ps  reg_wdata[2] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
         10.6 ps  reg_wdata[24] -> u_reg_port/core_write_data[24]$_SDFFE_PN0P_
         10.6 ps  reg_wdata[30] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
         10.7 ps  reg_wdata[27] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
   shift SS hold
         11.4 ps  scan_in[4] -> u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_
         15.9 ps  blk_data[119] -> u_ingress/in_data[119]$_DFF_P_
         16.6 ps  blk_data[110] -> u_ingress/in_data[110]$_DFF_P_
         18.1 ps  blk_data[147] -> u_ingress/in_data[147]$_DFF_P_
         18.1 ps  blk_data[62] -> u_ingress/in_data[62]$_DFF_P_
         30.4 ps  reg_wdata[4] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
         30.6 ps  reg_wdata[2] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
         30.9 ps  reg_wdata[24] -> u_reg_port/core_write_data[24]$_SDFFE_PN0P_
         31.2 ps  reg_wdata[30] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
         31.6 ps  reg_wdata[27] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
   shift TT hold
          0.6 ps  scan_in[4] -> u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_
          9.0 ps  blk_data[119] -> u_ingress/in_data[119]$_DFF_P_
          9.2 ps  blk_data[110] -> u_ingress/in_data[110]$_DFF_P_
          9.7 ps  blk_data[133] -> u_ingress/in_data[133]$_DFF_P_
         10.4 ps  blk_data[141] -> u_ingress/in_data[141]$_DFF_P_
         19.3 ps  reg_wdata[4] -> u_reg_port/core_write_data[4]$_SDFFE_PN0P_
         19.5 ps  reg_wdata[24] -> u_reg_port/core_write_data[24]$_SDFFE_PN0P_
         19.5 ps  reg_wdata[2] -> u_reg_port/core_write_data[2]$_SDFFE_PN0P_
         20.1 ps  reg_wdata[30] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
         20.3 ps  reg_wdata[27] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_

After, R07:

.. code-block:: text

   func FF setup
        432.4 ps  rst_n -> u_ingress/ingress_gate/gate
        443.8 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        445.6 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        449.5 ps  u_acc_a1/u_macro -> u_lanes/lanes[3].u_lane/small_operand_q[2]$_DFFE_PP_
        455.9 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/carry_q$_DFFE_PP_
        847.5 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[28]$_SDFFE_PN0P_
        850.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        850.4 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
        851.4 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[30]$_SDFFE_PN0P_
        853.2 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
   func SS setup
          1.6 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
          3.3 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[9]$_DFFE_PP_
          7.7 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_
          8.9 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[6].u_lane/small_operand_q[8]$_DFFE_PP_
         10.4 ps  u_acc_a1/bypass$_DFFE_PP_ -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        515.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[28]$_SDFFE_PN0P_
        545.3 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[29]$_SDFFE_PN0P_
        574.1 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        579.8 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        581.7 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[26]$_SDFFE_PN0P_
   func TT setup
        301.3 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[2]$_DFFE_PP_
        306.4 ps  u_acc_a1/u_macro -> u_lanes/lanes[1].u_lane/small_operand_q[2]$_DFFE_PP_
        313.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[3].u_lane/small_operand_q[2]$_DFFE_PP_
        313.0 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/carry_q$_DFFE_PP_
        315.4 ps  u_acc_a1/u_macro -> u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_
        739.9 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[28]$_SDFFE_PN0P_
        758.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[27]$_SDFFE_PN0P_
        761.4 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[29]$_SDFFE_PN0P_
        762.1 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[25]$_SDFFE_PN0P_
        762.6 ps  u_reg_port/core_address[3]$_SDFFE_PN0P_ -> u_reg_core/core_read_data[23]$_SDFFE_PN0P_
   shift FF setup
       2732.4 ps  rst_n -> u_ingress/ingress_gate/gate
       2738.5 ps  reg_addr[11] -> u_reg_port/core_write_data[26]$_SDFFE_PN0P_
       2739.1 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2739.1 ps  reg_addr[11] -> u_reg_port/core_write_data[31]$_SDFFE_PN0P_
       2740.2 ps  reg_addr[11] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
       2740.3 ps  reg_addr[11] -> u_reg_port/core_address[2]$_SDFFE_PN0P_
       2796.4 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2802.0 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2807.7 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
       2811.8 ps  u_timestamp/ts_out[10]$_DFF_P_ -> ts_out[10]
   shift SS setup
       2542.0 ps  rst_n -> u_ingress/ingress_gate/gate
       2563.8 ps  reg_addr[11] -> u_reg_port/core_write_data[26]$_SDFFE_PN0P_
       2564.2 ps  reg_addr[11] -> u_reg_port/core_write_data[31]$_SDFFE_PN0P_
       2564.4 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2565.0 ps  reg_addr[11] -> u_reg_port/core_address[2]$_SDFFE_PN0P_
       2565.2 ps  reg_addr[11] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
       2662.1 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2680.1 ps  ts_in[13] -> u_timestamp/ts_out[13]$_DFF_P_
       2680.3 ps  ts_in[15] -> u_timestamp/ts_out[15]$_DFF_P_
       2683.5 ps  ts_in[20] -> u_timestamp/ts_out[20]$_DFF_P_
   shift TT setup
       2664.1 ps  rst_n -> u_ingress/ingress_gate/gate
       2681.7 ps  reg_addr[11] -> u_reg_port/core_write_data[26]$_SDFFE_PN0P_
       2682.3 ps  reg_addr[11] -> u_reg_port/core_write_data[30]$_SDFFE_PN0P_
       2682.9 ps  reg_addr[11] -> u_reg_port/core_write_data[31]$_SDFFE_PN0P_
       2683.3 ps  reg_addr[11] -> u_reg_port/core_address[2]$_SDFFE_PN0P_
       2683.3 ps  reg_addr[11] -> u_reg_port/core_write_data[27]$_SDFFE_PN0P_
       2757.6 ps  u_timestamp/ts_out[5]$_DFF_P_ -> ts_out[5]
       2760.3 ps  rst_n -> u_ingress/in_valid$_DFF_P_
       2760.7 ps  u_timestamp/ts_out[19]$_DFF_P_ -> ts_out[19]
       2766.6 ps  u_timestamp/ts_out[17]$_DFF_P_ -> ts_out[17]
   func FF hold
          3.9 ps  u_slot_state/bank_flops[0].slot_flops[107].active_tag[0]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active$_SDFF_PN0_
          4.7 ps  u_egress/beat_data[379]$_DFF_P_ -> u_payload/wb_payload[362]$_DFF_P_
          4.9 ps  u_lanes/lanes[6].u_lane/large_mantissa_q[21]$_DFFE_PP_ -> u_acc_b0/buffer_data[201]$_DFF_P_
          4.9 ps  u_lanes/lanes[7].u_lane/small_operand_q[18]$_DFFE_PP_ -> u_acc_b0/buffer_data[231]$_DFF_P_
          4.9 ps  u_payload/dc_data[106]$_DFF_P_ -> u_payload/x1_data[106]$_DFF_P_
         12.8 ps  u_reg_port/reg_rdata[12]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         13.0 ps  u_reg_port/reg_rdata[6]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[26]$_SDFFE_PN0P_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.3 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
   func SS hold
         15.6 ps  u_egress/beat_data[330]$_DFF_P_ -> u_payload/wb_payload[256]$_DFF_P_
         18.3 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         18.7 ps  u_egress/beat_data[401]$_DFF_P_ -> u_payload/wb_payload[389]$_DFF_P_
         22.2 ps  u_egress/beat_data[405]$_DFF_P_ -> u_payload/payload_high[157]$_SDFF_PN0_
         24.0 ps  u_egress/beat_data[428]$_DFF_P_ -> u_payload/wb_payload[431]$_DFF_P_
         37.4 ps  u_reg_port/reg_rdata[12]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         37.9 ps  u_reg_port/reg_rdata[6]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[26]$_SDFFE_PN0P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.7 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
   func TT hold
          9.1 ps  u_egress/beat_data[330]$_DFF_P_ -> u_payload/wb_payload[256]$_DFF_P_
         10.7 ps  u_egress/beat_data[401]$_DFF_P_ -> u_payload/wb_payload[389]$_DFF_P_
         10.9 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         12.2 ps  u_egress/beat_data[379]$_DFF_P_ -> u_payload/wb_payload[362]$_DFF_P_
         12.3 ps  u_egress/beat_data[287]$_DFF_P_ -> u_payload/wb_payload[262]$_DFF_P_
         21.5 ps  u_reg_port/reg_rdata[12]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         21.9 ps  u_reg_port/reg_rdata[6]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[26]$_SDFFE_PN0P_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.8 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
   shift FF hold
          3.9 ps  u_slot_state/bank_flops[0].slot_flops[107].active_tag[0]$_DFFE_PP_ -> u_slot_state/bank_flops[0].slot_flops[107].active$_SDFF_PN0_
          4.7 ps  u_egress/beat_data[379]$_DFF_P_ -> u_payload/wb_payload[362]$_DFF_P_
          4.9 ps  u_lanes/lanes[6].u_lane/large_mantissa_q[21]$_DFFE_PP_ -> u_acc_b0/buffer_data[201]$_DFF_P_
          4.9 ps  u_lanes/lanes[7].u_lane/small_operand_q[18]$_DFFE_PP_ -> u_acc_b0/buffer_data[231]$_DFF_P_
          4.9 ps  u_payload/dc_data[106]$_DFF_P_ -> u_payload/x1_data[106]$_DFF_P_
         12.8 ps  u_reg_port/reg_rdata[12]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         13.0 ps  u_reg_port/reg_rdata[6]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[26]$_SDFFE_PN0P_
         14.8 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         15.0 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         15.3 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
   shift SS hold
         15.6 ps  u_egress/beat_data[330]$_DFF_P_ -> u_payload/wb_payload[256]$_DFF_P_
         18.3 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         18.7 ps  u_egress/beat_data[401]$_DFF_P_ -> u_payload/wb_payload[389]$_DFF_P_
         22.2 ps  u_egress/beat_data[405]$_DFF_P_ -> u_payload/payload_high[157]$_SDFF_PN0_
         24.0 ps  u_egress/beat_data[428]$_DFF_P_ -> u_payload/wb_payload[431]$_DFF_P_
         37.4 ps  u_reg_port/reg_rdata[12]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         37.9 ps  u_reg_port/reg_rdata[6]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[26]$_SDFFE_PN0P_
         40.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         40.5 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         40.7 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_
   shift TT hold
          9.1 ps  u_egress/beat_data[330]$_DFF_P_ -> u_payload/wb_payload[256]$_DFF_P_
         10.7 ps  u_egress/beat_data[401]$_DFF_P_ -> u_payload/wb_payload[389]$_DFF_P_
         10.9 ps  u_egress/beat_data[298]$_DFF_P_ -> u_payload/wb_payload[316]$_DFF_P_
         12.2 ps  u_egress/beat_data[379]$_DFF_P_ -> u_payload/wb_payload[362]$_DFF_P_
         12.3 ps  u_egress/beat_data[287]$_DFF_P_ -> u_payload/wb_payload[262]$_DFF_P_
         21.5 ps  u_reg_port/reg_rdata[12]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[21]$_SDFFE_PN0P_
         21.9 ps  u_reg_port/reg_rdata[6]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[26]$_SDFFE_PN0P_
         23.2 ps  u_reg_port/reg_rdata[19]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[24]$_SDFFE_PN0P_
         23.4 ps  u_reg_port/reg_rdata[20]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[27]$_SDFFE_PN0P_
         23.8 ps  u_reg_port/reg_rdata[18]$_SDFFE_PN0P_ -> u_reg_port/reg_rdata[6]$_SDFFE_PN0P_

How the run was made
--------------------

The run is one ``make signoff SIGNOFF_ARGS=--record`` started in a clean
clone at commit 93d2da3 with an empty build folder. The clock leaf split and
the setup margin were still being tried on R06's databases at that time,
so the clone took the later commits (6151222, e24a0fe, f97a509, 585f356)
while it ran, each before the first stage whose inputs it changed; the
stamps show that every stage ran on the input contents of commit 585f356.
Make reads its recipes once, though, and the global-route recipe of 93d2da3
did not yet list ``clock_leaves.tcl`` among the stage's inputs. When
``make signoff`` went on to the clock report after sign-off, the stage saw
a new input list, deleted ``5_1_grt.odb`` and started global routing again.
It was stopped, and the own scripts were run with their recipes' commands
on the final database: ``scripts/clock_report.tcl``, ``scripts/vt_share.tcl``,
``make scan-sim SCAN_DB=build/pd/6_final.odb``, ``make fourstate``,
``make liberty-accuracy`` and ``make risk-paths``, then ``make
own-selftests``, which passed: each of the eleven own scripts failed on its
bad input.

.. code-block:: text

   clock_report: PASS
   vt_share: PASS                      (slvt_share_pct 27.2 limit 35)
   SCAN PASS                           (16 passed, 0 failed)
   FOURSTATE PASS
   liberty_accuracy: PASS (limit 10 ps)
   own-selftests: PASS, every bad input was caught
