R05 First full pass
===================

The frozen RTL (commit fbf6131) went through the whole flow from a new build
folder, with the flow files of commit 91e7333, on 8 threads: synthesis,
floorplan, power grid, placement, clock tree, global route, detailed route,
fill, GDS and views, and then ``make signoff SIGNOFF_ARGS=--record``: the full
sign-off run in both modes and our own target scripts. Placement repeated R04 exactly (worst slack +43.7 ps,
hold +8.0 ps at SS with ideal clocks, 53% utilization), so the stages are
deterministic at a fixed thread count.

Clock tree
----------

The tree has 491 buffers from the builder and 17 clock gates swapped to
``ICGx4_ASAP7_75t_SL``. Eight crowded tree buffers were split. The macros
were hung on the register tree with these leads, judged with placement
parasitics:

.. code-block:: text

   macro                  registers_ps   macro_ps  lead_ps
   u_acc_a0/u_macro              317.7      269.6     48.1
   u_acc_a1/u_macro              313.8      302.2     11.6
   u_acc_b0/u_macro              322.0      310.9     11.0
   u_acc_b1/u_macro              313.5      261.1     52.4
   u_shadow0/u_macro             330.4      274.1     56.3
   u_shadow1/u_macro             333.7      290.1     43.6
   u_slot0/u_macro               315.9      283.7     32.2
   u_slot1/u_macro               311.9      324.5    -12.5

Timing repair after the tree, with the SDC read again and SS and FF loaded,
added 3,902 hold buffers:

.. code-block:: text

   cts_before_repair setup slow worst_ps 33.8 tns_ps 0.0
   cts_before_repair hold slow worst_ps -42.8 tns_ps -2619.1
   cts_before_repair hold fast worst_ps -35.5 tns_ps -9549.1
   cts setup slow worst_ps 33.8 tns_ps 0.0
   cts hold slow worst_ps 10.9 tns_ps 0.0
   cts hold fast worst_ps 9.7 tns_ps 0.0

Global route
------------

M2 to M7 with no overflow on any layer, 854,912 um of wire. The repair on
global-route parasitics added 521 hold buffers and took setup back to met:

.. code-block:: text

   grt_before_repair setup slow worst_ps -30.6 tns_ps -69.6
   grt_before_repair hold fast worst_ps -16.3 tns_ps -1360.6
   grt setup slow worst_ps 0.3 tns_ps 0.0
   grt hold slow worst_ps 19.5 tns_ps 0.0
   grt hold fast worst_ps 9.1 tns_ps 0.0
   Design area 30450 um^2 54% utilization.

Cells by kind on the globally routed database (``scripts/cell_kinds.tcl``):

.. code-block:: text

   kind              cells   area_um2
   macros                8    19567.0
   flops             11621     4235.9
   clock_gates          17        5.2
   clock_tree          518      121.3
   hold_buffers       5147      375.2
   logic             59502     5978.3
   taps_and_fill      5719      166.8
   standard_cells    76805

The 5,147 hold buffers are close to the 5,000 that the plan counted for
macro inputs and scan paths (DR-10).

Clock insertion and skew
------------------------

``scripts/clock_report.tcl`` on the globally routed database, with
parasitics estimated from the global routes, one corner a session:

.. code-block:: text

   clk SS insertion_ps 364.8 skew_ps 125.9
   clk TT insertion_ps 296.7 skew_ps 99.1
   clk FF insertion_ps 261.1 skew_ps 85.7
   clock_report: FAIL

Both limits are missed at SS and the skew at every corner. The latest
sinks are the 589 beat flops behind the egress clock gate (344 to 365 ps at
SS). That gate is clocked from a leaf net whose buffer stands 84 um away, so
its clock input arrives at 223 ps, and the gated branch then has three
levels of its own. The ungated registers spread from 289 to 351 ps. The
earliest sinks are macros: with global-route parasitics four macros came out
74 to 90 ps ahead of the mean register, against the 40 ps that the tap step
aimed for with placement parasitics.

Detailed route
--------------

Detailed routing on M2 to M7 (M1 for pin access) took 74 minutes on 8
threads, with a peak of 35 GB. It converged to no violations in the router's
own count, and check_antennas found nothing, as the kit has no antenna rules:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 22460.   (iteration 0)
   [INFO DRT-0199]   Number of violations = 1934.    (iteration 2)
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

With extracted parasitics the final stage read setup at SS 32.6 ps short,
where global route had left it met:

.. code-block:: text

   final setup slow worst_ps -32.6 tns_ps -70.2
   final hold slow worst_ps 15.0 tns_ps 0.0
   final hold fast worst_ps -2.9 tns_ps -7.3

The worst setup path runs from the accumulator A bypass flag of bank 1
through three placement buffers (fanout 12, 19 and 13) into the lanes'
operand alignment, and its capture clock arrives 36 ps earlier than its
launch clock. The worst hold misses are ``scan_in`` ports into the first
flop of their chain.

.. image:: r05_route.png
   :width: 600

Sign-off
--------

``signoff run signoff/prion_agg.toml`` on ``6_final.odb`` and ``6_final.gds``
took 31 minutes with ``-j 8``. The verdict is ``SIGNOFF FAIL``. Most failed
checks failed only because their rows in ``signoff/pending`` still described
the state before routing, which the command refuses once the check has
nothing left to fail. The misses of the design itself:

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Check
     - Miss
     - Fix
   * - slack
     - setup func SS -32.6 ps (7 of 25,131 endpoints, -70.2 ps in all); hold
       func and shift FF -5.1 ps (6 endpoints: two ``scan_in`` ports, ingress
       to payload registers)
     - ECO stage on the routed database (``flow/scripts/eco.tcl``)
   * - electrical
     - slew at SS on 55 pins, worst 400 ps against 320 ps; 16 ``scan_out``
       ports driven straight from their AND gate
     - repair_design and port buffers in the ECO stage
   * - clocks
     - clock pin slew at TT 69.5 ps against 60 ps on 7 flops
       (``u_payload/x1_data[209]`` and others)
     - the clock tree of the next run (far loads get their own buffer)
   * - structure
     - 19 constant outputs (reserved beat bits 63 to 45) and 22 unread
       inputs (the packet handle, sideband bits 63 to 42)
     - listed under ``[[allow]]``, as the interface defines them
   * - crossings
     - the shift-mode entry for the two reset crossings matched nothing,
       because shift mode is not searched
     - entry removed

Figures of the run, all from ``build/signoff/prion_agg/report.json``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Slack (ps)
     - SS
     - TT
     - FF
   * - Setup, func
     - -32.6
     - +267.4
     - +404.9
   * - Hold, func
     - +14.1
     - +7.7
     - -5.1
   * - Setup, shift
     - +2,591.3
     - +2,696.8
     - +2,755.5
   * - Hold, shift
     - +14.1
     - +7.7
     - -5.1

Passed: lock, size, design, bench (102.4 Gb/s, 10 cycles), coverage (100% of
lines and branches), mutants (29 of 30 and 15 of 20), equivalence of the
synthesized and final netlists with the RTL (scan_en held at 0), gate-level
simulation, sdc, constrained, exceptions, corners, parasitics, placement,
macros, grid, routing (no router violation,
717,686 um of signal wire, 827,029 vias), DRC (no violation beyond the
stock block's 84,325 markers of the flow's deck), LVS by tracing metal to
the cells' pins (the kit has no device-level deck), antenna (the kit has no
rules), power (81.7 mW for the workload, 54.6 mW of it the macros' stated
figures) and static IR drop (0.58%, 4.0 mV, fed at the M9 straps).

Our own scripts
---------------

.. code-block:: text

   clk SS insertion_ps 326.3 skew_ps 112.7
   clk TT insertion_ps 264.3 skew_ps 82.8
   clk FF insertion_ps 232.0 skew_ps 68.5
   clock_report: FAIL
   slvt_share_pct 26.8 limit 35
   vt_share: PASS
   16 passed, 0 failed                    (scan shift, routed netlist)
   FOURSTATE PASS
   liberty SS worst_diff_ps 32.6 over_limit 1751 missing 0
   liberty_accuracy: FAIL (limit 10 ps)
   own-selftests: PASS, every bad input was caught

With extracted parasitics the insertion delay meets 350 ps at every corner,
and the skew misses 80 ps at SS and TT. The macros set the low end, as at
global route.

The Liberty models meet 10 ps on every input check and on clock-to-output
at TT and FF, and miss it on the early output arrivals at every corner
(32.6, 23.2 and 18.7 ps at SS, TT and FF, worst on ``scan_out[10]`` and
``beat_data[42]``) and on the late output arrivals at SS (10.6 ps). The
models from write_timing_model carry one delay for each arc, the late one,
so the block's early arrival is not in them.

What was not run
----------------

The ECO stage was started on this database and stopped when the machine ran
out of memory in its detailed route (34 GB, beside the sign-off run). It
was not repeated on this tree, since the next run brings a new one.
