R09 Clean run with the ECO restarted after DRT-1231
===================================================

R09 is ``make signoff SIGNOFF_ARGS=--record`` in a clean clone with an
empty build folder, every stage at the flow's 8 threads. The clone started
at commit ddb3028 at 00:50 UTC and took two later commits, each of which
changes only ``flow/scripts/eco.tcl``: 9f142f2 during the tree stage, and
a62ee22 after the ECO's first attempt had stopped, when ``make signoff``
was started again in the same clone. The stamps of synthesis, floorplan,
grid, placement, tree, global route and detailed route matched, so the
second start kept them, and the run as a whole is that of commit a62ee22
(RTL frozen at fbf6131).

Verdict: **none**. Detailed routing ended with no violation and setup met
at SS, as in R08, but the ECO's router stopped with DRT-1231 three times,
each time in its third pass and on a flop pin of a net that the repair had
not touched; the fourth attempt was stopped, since it could not end before
the work was landed. R09 has no ECO result, no final database and no
sign-off verdict.

Stages before the ECO
---------------------

.. code-block:: text

   synth 117 s, floorplan 14 s, pdn 10 s, place 1,050 s, cts 1,021 s,
   grt 1,090 s, route 4,629 s

Every figure of these stages equals R08's (``runs/r08_rebuild.rst``): the
same slack after placement, tree and global route (+32.9 ps setup at SS,
+27.4 and +8.5 ps hold at SS and FF after the repair), 22,563 violations
in the router's first pass and none at its end, and before the ECO setup
+3.5 ps at SS, hold +18.0 ps at SS and -2.9 ps at FF, with no pin over the
slew limit at SS. The stages ran faster than in R08 (place 1,050 against
1,379 s), since no other job shared the machine.

The ECO and DRT-1231
--------------------

The ECO's repair repeated R08's exactly: 16 output ports buffered,
``repair_design`` on 25 nets (19 buffers, 7 resized), 26 and 16 hold
buffers, 146 cells added or changed, 7,240 nets taken up.

In R08 the router stopped in its third pass with DRT-1231 on
``u_slot0/buffer_data[86]$_DFF_P_/SE``, and a second ``detailed_route`` in
the same session read the whole block as new (pin access on all 81,899
instances against 7,185 pins, 23,520 violations in the first pass against
11,866) and converged slowly. Commit ddb3028 therefore restarts the stage
in a new session for each attempt (``flow/scripts/eco.sh``), with the nets
on the pins that stopped the earlier attempts taken up before routing, and
takes up R08's pin from the start.

First start (9f142f2): with R08's pin's net taken up, the router passed that
pin and stopped at the same point on another SE pin:

.. code-block:: text

   ECO: u_slot0/buffer_data\[86\]$_DFF_P_/SE stopped the router before, net net10205 taken up (wired: 1)
   [INFO DRT-0199]   Number of violations = 11879.
   [INFO DRT-0199]   Number of violations = 1076.
   [ERROR DRT-1231] Pin u_ingress/in_data\[18\]$_DFF_P_/SE does not have access point

Both stops were on the SE pin of a scan flop on a net that the repair did
not touch, while SE pins are 4% of the block's pins; each pin routed once
its net's wires were taken up. The scan-enable nets are constant in both
modes, so rerouting them moves no timing path. Commit a62ee22 takes up the
wires of all 342 scan-enable nets (12,269 pins) before routing; 76 of them
were already among the neighbours' nets, so 266 more were taken up. The second
attempt of the first start was stopped two minutes in, and ``make
signoff`` was started again with a62ee22.

Second start (a62ee22): the router's first pass had 15,381 violations
(11,879 without the scan-enable nets), the second 1,363, and it stopped in
the third pass at the same point on a data pin of a flop in the same slot
table as R08's pin:

.. code-block:: text

   ECO: 266 more scan-enable nets taken up, 266 of them wired
   [INFO DRT-0199]   Number of violations = 15381.
   [INFO DRT-0199]   Number of violations = 1363.
   [ERROR DRT-1231] Pin u_slot0/buffer_address\[2\]$_DFF_P_/D does not have access point
   ECO: attempt 1 stopped on u_slot0/buffer_address\[2\]$_DFF_P_/D
   ECO: attempt 2, 1 pins from earlier attempts

So the class is not the SE pins. The three pins so far:

.. code-block:: text

   pin                                   cell          place (um)     stopped
   u_slot0/buffer_data[86]$_DFF_P_/SE    SDFHx1, R0    68.74, 112.59  R08, third pass
   u_ingress/in_data[18]$_DFF_P_/SE      SDFHx1, R0    103.68, 89.91  R09 first start, third pass
   u_slot0/buffer_address[2]$_DFF_P_/D   SDFHx1, R0    64.69, 108.27  R09 second start, third pass

Each of the three has a preferred access point stored in the routed
database (``getPrefAccessPoints`` on the 274,541 signal pins of R09's
``5_2_route.odb``: none without one), so the stored pin access is not what
is missing; the router loses it during the ECO's reroute. Every stop came
in the third pass, 45 to 50 minutes into the reroute, and each restart costs
the whole reroute again.

The second attempt of the second start, with that pin's net taken up as
well, passed it and stopped in the third pass again, on a fourth pin:

.. code-block:: text

   ECO: u_slot0/buffer_address\[2\]$_DFF_P_/D stopped the router before, net ac_slot\[2\] taken up (wired: 1)
   [INFO DRT-0199]   Number of violations = 15397.
   [INFO DRT-0199]   Number of violations = 1369.
   [ERROR DRT-1231] Pin u_slot_state/bank_flops\[1\].slot_flops\[236\].active_tag\[1\]$_DFFE_PP_/SI does not have access point

   u_slot_state/bank_flops[1].slot_flops[236].active_tag[1]$_DFFE_PP_/SI   SDFHx1, R0   48.44, 72.09

``eco.sh`` started its third and last attempt at 06:03 UTC; it was stopped,
since it would have reached the same pass after the landing. Four stops on
four different pins (SE twice, D, SI), all on SDFHx1 flops, all in the
third pass: taking up the nets of the pins that stopped the router one at a
time does not converge within the stage's three attempts. Why the router
loses these access points in its third pass was not found; two of the four
pins lie within 6 um of each other in the slot table, and the other two are
over 35 um from them.

What follows from this run
--------------------------

The ECO's reroute is the step that fails, and it reroutes because the
routed database misses by a little: hold -2.9 ps at FF, and the 16 output
port buffers that the ECO adds. Setup at SS (+3.5 ps) and slew (no pin over
the limit) are met before the ECO. The commit after this record therefore moves that
work to global route, where the router routes it with the block:

- the output port buffers are added at global route (the same code, now
  ``flow/scripts/port_buffers.tcl``);
- hold is repaired at global route with a 20 ps margin in place of 10,
  since detailed routing took 11.4 ps at FF (+8.5 to -2.9 ps);
- the ECO repairs only when the routed database misses a limit (setup at
  SS, hold at SS or FF, slew or capacitance), and otherwise keeps the
  routed database as it is, without a reroute.

None of this has been run through detailed routing. What was run, outside
``make``, on R09's databases:

- global route of the new commit from R09's ``4_cts.odb`` at 6 threads:
  the first version stopped with signal 8 in ``insert_buffer``
  (``dpl::Opendp::pointOffMacro``); with a ``detailed_placement`` that
  moves nothing ahead of it, the 16 port buffers went in (also tried alone
  on R09's ``5_0_leaves.odb``). The hold repair with the 20 ps margin then
  found 7,178 endpoints under the margin at FF (396 under 10 ps in R09's
  stage) and had inserted 4,215 buffers after 4,390 iterations, +1.0% of
  area, its worst endpoint stuck at +4.4 ps
  (``u_lookup/flush_late_job[1]$_DFF_P_/SI``), when the work was landed;
  so the stage's time, its area and its setup figure with this margin are
  not known, and a margin between 10 and 20 ps, or one for the scan-in
  paths apart, may serve better;
- the ECO's decision on R09's routed database: setup +3.5 ps, hold
  -2.9 ps, 26 slew and 0 capacitance violations, so it repairs. The 26 are
  ``sta::max_slew_violation_count`` over both corners; at SS,
  ``report_check_types -max_slew`` had found none (R08 record), and which
  corner and limit the 26 come from was not looked up. Until that is
  settled the ECO repairs and reroutes on any such count;
- the ECO's path without a change, with the decision and the port
  buffering forced off in a copy of the script: 0 cells changed and 0 nets taken
  up, no detailed routing, the database written and extracted again with
  the figures it had (setup +3.5 ps at SS, hold +18.0 ps at SS and -2.9 ps
  at FF). The first try of that path stopped on a variable that the moved
  port-buffer code had defined (``dbu``), which the landed script defines
  again.

