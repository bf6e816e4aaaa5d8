R10 Clean run with the fanout split and the 15 ps hold margin at global route
============================================================================

R10 is a clean clone of the project with an empty build folder, every
stage at the flow's 8 threads. ``make cts`` ran first at commit 98c10d8
(06:45 to 07:21 UTC); ``make signoff SIGNOFF_ARGS=--record`` then ran at
commit 044405a from 07:21, kept synthesis, floorplan, grid, placement and
tree (their stamps matched), and ran global route, detailed route and the
ECO. The clone took commit 8ed4507 during detailed routing, which changes
only ``flow/scripts/eco.tcl`` and ``flow/scripts/eco.sh``, before the ECO
stage started. RTL frozen at fbf6131.

Verdict: **SIGNOFF FAIL** on one item, setup at SS in func (-3.4 ps on 4
endpoints); 27 checks pass, slew among them. Detailed routing ended with no
violation and hold met at every corner, but the fanout split left 2,023 pins
over the slew limit at SS; the ECO repaired them, its first reroute stopped
with DRT-1231, and its second passed, at the cost of 3.4 ps of setup.

What changed from R09
---------------------

- Global route splits every signal net to at most 48 loads before its slew
  repair (``set_max_fanout 48`` in that session only). In R08 and R09 the
  placement buffer ``u_slot0/place9781`` (BUFx10) drove 78 loads along a
  30 um column. On R09's routed database, in a session with FF alone, 26 of
  its loads had 323.0 to 333.2 ps of slew against 320 ps, with 17.2 ps at the
  driver: 68.4 um of M2, M3 and M4 and 240 vias came to 6.3 kohm in
  extraction, where the placement estimate at FF gave 168 ps at the far load.
  These are the 26 slew violations that R09's ECO decision counted; they
  are at FF, not at SS.
- Hold is repaired at global route with a 15 ps margin in place of 20 (20
  found 7,178 endpoints at FF and had not finished when it was stopped).
- The ECO no longer takes up every scan-enable net, no longer takes up
  R08's pin, and tries five times in place of three (commit 8ed4507).

Stages before the ECO
---------------------

.. code-block:: text

   synth 137 s, floorplan 15 s, pdn 12 s, place 991 s, cts 970 s,
   grt 2,102 s, route 4,451 s

The tree database ``4_cts.odb`` is byte for byte R09's. Global route:

.. code-block:: text

   grt_before_repair setup slow worst_ps -24.4 tns_ps -31.4
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0035] Found 185 fanout violations.
   [INFO RSZ-0038] Inserted 308 buffers in 208 nets.
   [INFO RSZ-0094] Found 3739 endpoints with setup violations.     (30 ps margin)
   [INFO RSZ-0046] Found 1826 endpoints with hold violations.      (15 ps margin)
   [INFO RSZ-0032] Inserted 1809 hold buffers.
   [INFO RSZ-0032] Inserted 140 hold buffers.                      (input paths)
   grt setup slow worst_ps 29.4 tns_ps 0.0
   grt hold slow worst_ps 33.0 tns_ps 0.0
   grt hold fast worst_ps 14.6 tns_ps 0.0
   Design area 30556 um^2 54% utilization.

The fanout split took setup to -150 ps before its repair (3,739 endpoints
within the 30 ps margin), and the setup repair brought it back with 166
cells resized and 13 buffers. The hold repair reached its 15 ps margin
with 1,809 buffers (+0.4% area), against 4,215 and not finished with 20 ps.
A run of the same stage outside ``make`` on R09's ``4_cts.odb`` (the same
file) gave the same figures.

Detailed routing: 22,540 violations after the first pass, none at the end.
On the routed database before the ECO (extracted, both corners in one
session, and checked again with one corner per session):

.. code-block:: text

   eco_before setup slow worst_ps -0.0 tns_ps -0.0
   eco_before hold slow worst_ps 21.8 tns_ps 0.0
   eco_before hold fast worst_ps 2.6 tns_ps 0.0
   slew over 320 ps, FF alone: 0 pins
   slew over 320 ps, SS alone: 2,023 pins, up to 417.0 ps (scan_en free)

What the run shows:

- Hold at FF is met on the routed database (+2.6 ps, R09 -2.9 ps): the
  worst endpoint at FF went from +14.6 ps on global routes to +2.6 ps
  routed, so the 15 ps margin covered what routing took, with 2.6 ps to
  spare.
- The FF slew of R09's 78-load net is gone.
- Detailed routing took 29.4 ps of setup again (R09: 32.9 to 3.5 ps), and
  the routed database misses setup at SS by less than 0.05 ps (the report
  rounds it to -0.0 ps); the ECO's setup repair found two endpoints within
  its 5 ps margin, the worst ``u_lanes/lanes[4].u_lane/small_operand_q[2]``.
- The fanout split made a new class of slew misses. ``repair_design``
  drives each group of 48 loads from a new BUFx2 and does not check the
  slew of those nets in the same pass: global route's own path report
  shows ``u_reg_core/fanout14655/Y`` (BUFx2, 48 loads, 47.7 fF) at
  308.6 ps. Routed, 2,023 pins were over 320 ps at SS, most of them SE
  pins of scan flops on the scan-enable tree (``u_slot_state`` 869,
  ``u_payload`` 334, ``u_egress`` 266), up to 417.0 ps on
  ``u_lookup/ac_word0[86]$_DFF_P_/SE``.

The ECO
-------

The ECO's decision: setup -0.0 ps, hold 2.6 ps, 2,023 slew and 0
capacitance violations, so it repairs. ``repair_design`` (15% margin)
found 135 nets and put in 234 buffers on 125 nets with 53 cells resized;
the setup repair resized one cell (2 endpoints), the hold repairs added 1
and 4 buffers. After the legalization 1,049 cells were new or changed, and
with the cells within 2 um of them (20,655) 27,123 nets were touched and
26,874 wires taken up: a reroute of a third of the block.

.. code-block:: text

   ECO: 1049 cells added or changed, 27123 nets touched, 26874 wires taken up
   [INFO DRT-0199]   Number of violations = 25080.
   [INFO DRT-0199]   Number of violations = 1738.
   [ERROR DRT-1231] Pin u_lookup/ac_word0\[59\]$_DFF_P_/D does not have access point
   ECO: attempt 1 stopped on u_lookup/ac_word0\[59\]$_DFF_P_/D

The stop came, as in R08 and R09, in the router's third pass, 55 minutes
into the stage, on a pin of an SDFHx1 flop on a net that the repair had not
touched. In the OpenROAD detailed router's source
(``src/drt/src/dr/FlexDR_init.cpp``, ``FlexDRWorker::initNet_term_helper``,
of a public version, not necessarily the installed one) the error is raised
when none of a pin's access points lies inside the worker's routing box.
The third pass uses workers at a new offset, so a pin whose shape the
worker's box cuts can fall on the wrong side. Why this happens only in the
ECO's reroute, never in the stage's own detailed routing (four runs), was
not found.

``eco.sh`` started a second attempt at 10:16 UTC with that pin's net
taken up. It passed the third pass, where every earlier attempt of R08, R09
and R10 had stopped, and ended with no violation after 66 minutes of
routing:

.. code-block:: text

   ECO: u_lookup/ac_word0\[59\]$_DFF_P_/D stopped the router before, net word0\[59\] taken up (wired: 1)
   [INFO DRT-0199]   Number of violations = 25081.
   [INFO DRT-0199]   Number of violations = 1739.
   [INFO DRT-0199]   Number of violations = 1033.
   [INFO DRT-0199]   Number of violations = 43.
   [INFO DRT-0199]   Number of violations = 13.
   [INFO DRT-0199]   Number of violations = 7.
   [INFO DRT-0199]   Number of violations = 0.
   eco setup slow worst_ps -3.4 tns_ps -6.2
   eco hold slow worst_ps 20.8 tns_ps 0.0
   eco hold fast worst_ps 2.1 tns_ps 0.0
   Design area 30611 um^2 54% utilization.

The reroute of a third of the block took 3.4 ps of setup at SS (the
stage's own extraction, both corners in one session). The worst path is the
accumulator's bypass select into the lanes' operand alignment, the class
that set the clock in R05 and R07, now through two cells that R10 added:
``u_acc_a1/fanout14504`` (BUFx5, 48 loads, from the fanout split at global
route) and ``u_lanes/wire16673`` (BUFx2, 130.4 ps of slew, from the ECO's
slew repair):

.. code-block:: text

   u_acc_a1/bypass$_DFFE_PP_/QN          87.2 ps   411.2
   u_acc_a1/place9946/Y   BUFx6f         39.7 ps   450.8   fanout 12
   u_acc_a1/place9925/Y   BUFx6f         41.8 ps   492.6   fanout 13
   u_acc_a1/fanout14504/Y BUFx5          51.4 ps   544.1   fanout 48
   ...
   u_lanes/wire16673/Y    BUFx2          75.6 ps   731.2
   ...
   u_lanes/lanes[1].u_lane/small_operand_q[9]$_DFFE_PP_/D    -3.4 ps

Sign-off (``signoff run``, started by ``make signoff`` at 11:47 UTC on
the final database of the second attempt): **SIGNOFF FAIL**, 27 checks
passed, one failed:

.. code-block:: text

   FAIL  slack        35 of 36 items passed
         fail setup/func/SS: -0.003381 ns (at least 0), u_acc_a1/bypass$_DFFE_PP_/QN to u_lanes/lanes[1].u_lane/small_operand_q[9]$_DFFE_PP_/D; 4 of 25131 endpoints miss, by 0.006234 ns in all
   PASS  electrical   13 of 13 items passed
   SIGNOFF FAIL prion_agg (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Sign-off's figures (``runs/signoff.csv`` and its report): setup at SS
-3.4 ps in func (TT +305.7, FF +433.4 ps), hold +20.8 / +12.8 / +2.1 ps at
SS / TT / FF in both modes, clock pin slew 59.56 ps, clock skew 52.7 ps,
static IR drop 0.89%, power 82.3 mW, die 56,687 um2 at 54.2% utilization.
The slew check passes at every corner: R07's miss (351.7 ps at SS) is
gone, and so are R10's 2,023 pins, which the ECO repaired. DRC, LVS,
placement, IR drop, power, equivalence, gate-level simulation, crossings,
coverage and mutants pass on this database. The own target scripts that
``make signoff`` runs after the sign-off command were still running when
the work was landed. They were run again in the next session in the same
clone, each with its ``make`` target (every stage stamp matched, so nothing
was rebuilt), and all pass on R10's final database:

.. code-block:: text

   clock_report: PASS   insertion 324.0 / 263.9 / 231.9 ps, skew 78.4 / 66.2 / 60.2 ps at SS / TT / FF
   vt_share: PASS       slvt_share_pct 26.6 limit 35
   scan-sim: SCAN PASS  11621 of 11621 scan flops on 16 chains, 16 of 16 chains shift
   fourstate: FOURSTATE PASS
   liberty_accuracy: PASS (limit 10 ps)   worst 6.7 / 5.0 / 5.6 ps at SS / TT / FF
   own-selftests: PASS, every bad input was caught

``make handoff RUN=R10`` was then run in the same clone as a trial of the
target (R10 is not signed off, so its views are not a release): the four
view checks pass (LEF against GDS, pin order with 1,146 pins, timestamp
link, column route with a 10.8 um gap, 166 nets, no router violation) and
the manifest lists 16 files. The manifest notes uncommitted changes, since
``--record`` had rewritten ``runs/signoff.csv`` in the clone.

What follows from this run
--------------------------

The ECO reroutes only because the routed database misses a limit, and the
larger the repair, the larger the reroute. Of R10's misses, the slew class
comes from the flow's own change and setup misses by less than 0.05 ps.
Commit 4c81f08 adds a second ``repair_design`` pass at global route after
the fanout split. On R10's tree (``4_cts.odb``, outside ``make``, at 4
threads) it found 140 slew violations and put in 173 buffers on 86 nets;
the fanout drivers became BUFx3 at up to 244.7 ps on global routes, and
global route ended at +34.0 ps setup, +33.0 ps hold at SS and +14.6 ps at
FF (30,612 um2). That stage has not been run through detailed routing.

A second pass with a 30% slew margin in place of 20% was tried on the same
tree at 4 threads: it found 209 slew violations and put in 339 buffers on
170 nets, and was stopped before its hold repair to free the machine for
R10's ECO; the committed flow keeps 20%.

The routed database before the ECO, without the power grid:

.. image:: r10_route.png
