R06 Clock tree rework and timing ECO
====================================

R05 missed the clock skew limit and, after detailed routing, setup at SS and
hold at FF. This run starts from the same placed database (R05, identical to
R04) with a changed clock tree stage, and adds an ECO stage on the routed
database before fill. Flow files of commit 18c1cac, RTL frozen at fbf6131.

Clock tree
----------

Comparing R05's tree sink by sink, with placement estimates against
global-route parasitics, gave three causes:

* The macro clock pins, 25 fF each, were driven from the far end of 60 to
  125 um of wire. Placement estimates misjudged that last wire by up to
  43 ps (``u_shadow1``: 127 ps estimated, 85 ps on global routes), and the
  tap step measured with the SDC's derates on, so the macros came out 74 to
  90 ps ahead of their registers instead of 40.
* The egress clock gate was clocked from a leaf net shared with three other
  gates and a macro tap, 84 um away, so its 589 beat flops came last
  (344 to 365 ps at SS).
* A few leaf buffers hung on a level-4 buffer about 100 um away.

The stage now gives every tree-buffer load more than 45 um from its driver
its own copy of that buffer, placed beside the original (32 copies), and
clocks each macro through a buffer beside its pin, fed by a second buffer
beside the tapped tree sink. Taps are chosen without derates, aiming 32 ps
ahead of the macro's registers, and no macro is aimed more than 65 ps ahead
of the latest register. The stage and global route were run at 4 threads
rather than the flow's 8, so a rebuild with ``make`` can differ slightly.

.. code-block:: text

   macro                  registers_ps   macro_ps  lead_ps
   u_acc_a0/u_macro              293.3      259.7     33.6
   u_acc_a1/u_macro              296.4      259.5     36.8
   u_acc_b0/u_macro              298.8      270.2     28.6
   u_acc_b1/u_macro              292.9      258.2     34.7
   u_shadow0/u_macro             316.6      284.4     32.2
   u_shadow1/u_macro             318.2      287.2     31.1
   u_slot0/u_macro               291.9      264.0     27.8
   u_slot1/u_macro               292.5      293.7     -1.2

``u_slot1`` stays about level with its registers, since no tree net near
its south-west pin is early enough. Delay cells cover its hold.

On global routes (``scripts/clock_report.tcl``, estimated parasitics):

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Insertion / skew (ps)
     - SS
     - TT
     - FF
   * - R05
     - 364.8 / 125.9
     - 296.7 / 99.1
     - 261.1 / 85.7
   * - R06
     - 342.2 / 76.8
     - 278.9 / 63.0
     - 245.0 / 57.8

.. code-block:: text

   cts setup slow worst_ps 27.3 tns_ps 0.0
   cts hold fast worst_ps 9.6 tns_ps 0.0       (3,453 hold buffers)
   grt setup slow worst_ps 1.2 tns_ps 0.0
   grt hold fast worst_ps 8.1 tns_ps 0.0       (373 hold buffers)
   [INFO GRT-0018] Total wirelength: 856067 um  (no overflow)

Detailed route
--------------

73 minutes on 8 threads, converged to no violations.

ECO
---

``flow/scripts/eco.tcl`` reads the routed database with parasitics extracted
in a session of its own (extraction drops the router's patches from the
database that the stage writes), buffers every output port driven by logic,
repairs slew, setup at SS and hold at FF, legalizes, takes up the wiring of
every net whose pins changed or whose cells moved or were resized, and
routes those nets again:

.. code-block:: text

   eco_before setup slow worst_ps -27.0 tns_ps -192.4
   eco_before hold slow worst_ps 2.9 tns_ps 0.0
   eco_before hold fast worst_ps -7.7 tns_ps -22.2
   ECO: 16 output ports buffered
   [INFO RSZ-0039] Resized 4 instances.          (slew, 17 nets)
   [INFO RSZ-0038] Inserted 19 buffers in 17 nets.
   [INFO RSZ-0051] Resized 12 instances: 5 up, 0 up match, 0 down, 7 VT
   [INFO RSZ-0032] Inserted 29 hold buffers.
   ECO: 106 cells added or changed, 227 nets touched, 163 wires taken up

The first attempt stopped in detailed routing, ten minutes in:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot1/buffer_data\[59\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 150 DRT-1231

That flop was not touched by the repair. Cells that the repair adds or
moves can cover the access points of a neighbour's pins, which is the
likely cause here; which cell did it was not looked up. The stage now also
takes up the nets of every cell within 2 um of a touched one (3,942 cells,
6,004 nets, 5,938 wires), and the second attempt routed those again:

.. code-block:: text

   ECO: 3942 cells within reach of a touched one
   ECO: 106 cells added or changed, 6004 nets touched, 5938 wires taken up
   [INFO DRT-0199]   Number of violations = 9656.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 366.     (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.
   eco setup slow worst_ps 0.8 tns_ps 0.0
   eco hold slow worst_ps 11.8 tns_ps 0.0
   eco hold fast worst_ps -5.8 tns_ps -5.8
   Design area 30369 um^2 54% utilization.

The ECO took 62 minutes, most of it in the router's first iteration over
the 5,938 nets. With extracted parasitics setup at SS is met (+0.8 ps,
against -27.0 ps before) and one hold miss is left at FF: ``scan_in[4]``
into the first flop of its chain, -5.8 ps, through a hold buffer whose
wire was routed again.

Final and routed figures
------------------------

Fill and extraction in the final stage left the ECO's timing as it was:

.. code-block:: text

   final setup slow worst_ps 0.8 tns_ps 0.0
   final hold slow worst_ps 11.8 tns_ps 0.0
   final hold fast worst_ps -5.8 tns_ps -5.8

Our own scripts on the final database with its SPEF:

.. code-block:: text

   clk SS insertion_ps 318.8 skew_ps 77.3
   clk TT insertion_ps 257.1 skew_ps 60.9
   clk FF insertion_ps 224.7 skew_ps 55.4
   clock_report: PASS
   slvt_share_pct 27.3 limit 35
   vt_share: PASS

Against R05, the routed skew at SS fell from 112.7 to 77.3 ps and the
insertion delay from 326.3 to 318.8 ps.

Sign-off, timing groups only
----------------------------

``signoff run signoff/prion_agg.toml --only slack,clocks,electrical`` on the
final database (12 minutes). The full run was not made on R06 before the
session ended, so routing, DRC, LVS, IR drop and the other groups stand as
judged on R05.

.. code-block:: text

   FAIL  electrical   13 of 14 items passed   (only the stale pending row failed)
   OPEN  slack        34 of 36 items passed
         fail hold/func/FF: -0.006708 ns, scan_in[4] to
              u_slot_state/bank_flops[1].slot_flops[81].shadow_tag[0]$_DFFE_PP_/SI;
              1 of 25127 endpoints miss
   OPEN  clocks       14 of 16 items passed
         fail slew/func/TT: 75.683 ps (at most 60), u_payload/x1_data[209]$_DFF_P_/CLK;
              10 of 11621 pins over
   figures: period_ns=1.25 setup_slack_ns=0.000822 hold_slack_ns=-0.006708

The ECO cleared the slew misses and the unbuffered ports, and setup at SS
is met. Left are one hold path at FF and the clock pin slew at TT, which
grew from 69.5 ps on 7 flops (R05) to 75.7 ps on 10 with the new tree. Both
are for the next ECO round: a delay cell on ``scan_in[4]``, and a stronger
or split leaf buffer on the slow clock nets.

Liberty models
--------------

Two changes to the views were tried on R05's routed database, with the
accuracy check (derates off on both sides):

* The model's SDC copy carried the 5 fF output load, which the output arcs
  then counted in their delay and again through their load index
  (``beat_data[304]`` 10.6 ps late at SS). The views are now written
  without ``set_load``. With that alone the late output arrivals come
  within 10 ps, and the early ones are 18.3 ps off at SS (32.6 before).
* The remaining early-side gap comes from the ASAP7 libraries' pin
  capacitance ranges: the min analysis loads each pin with the low end, so
  the clock insertion alone is 13.4 ps shorter than in the max analysis at
  SS, while write_timing_model takes every arc from the max analysis. A
  second, early model per corner, written from run-time copies of the cell
  libraries with each range closed to its low end, gave 11.5, 10.3 and
  10.0 ps at SS, TT and FF. It was not adopted: its hold arcs time the
  capture clock with the low-end loads too, so they are short by up to
  11.5 ps, which makes the switch's hold check optimistic, and it doubles
  the number of models.
