R14: scan chains in clock-leaf order, attempt 1, and where the trial lost setup
===============================================================================

R14 is the first build with the chain order of ``flow/scripts/chain_order.tcl``
(commit f41e4f1), from a clean clone with an empty build folder and 8
threads in every stage (``make gds views``, started 09:51 UTC on
2026-12-22). Beside it, on copies of R14's placed database and at 4 threads,
we ran the tree and global route stages twice more:

- B14, release 1.1's flow (commit 9b8f2d4, no chain order), as a reference.
  It gives R13's figures at both stages to the digit, so R14's placement is
  R13's and B14 stands for R13 below.
- T14, the trial of release 1.1 rebuilt as ``scripts/chain_order_trial.tcl``
  and sourced in place of ``flow/scripts/chain_order.tcl``. Each chain keeps
  its flops and is grouped by clock leaf in the order of first appearance.
  It gives 661 links across leaves as the recorded trial did, and its
  figures at the tree are the recorded ones. At global route it is within
  3 ps of them (-40.4 / +31.2 ps against -43.3 / +30.2 ps).

B14 and T14 wrote their worst 1,000 setup endpoints at SS in functional mode
before the tree stage's repair, after it and after global route
(``scripts/setup_endpoints.tcl``, sourced by uncommitted probe lines in
their copies of ``cts.tcl`` and ``global_route.tcl``). Those lines and the
file names are the only difference from the committed scripts.

.. code-block:: text

                                     B14 (= R13)        T14 (trial)        R14 (attempt 1)
   links across clock leaves (tree)  4,355              661                376
   flop-to-flop chain wire           30,438 um          32,490 um          26,670 um
   hold buffers at the tree          3,453 + 449        1,542 + 449        1,494 + 448
   setup at SS after the tree        +27.3 ps           +18.1 ps           +31.4 ps
   hold at FF after the tree         +9.6 ps            +10.0 ps           +10.0 ps
   setup at SS at global route       -24.4 / +34.0 ps   -40.4 / +31.2 ps   -28.5 / +16.0 ps  (before / after repair)
   hold at FF at global route        +14.6 ps           +14.5 ps           +13.8 ps
   hold buffers at global route      1,811 + 140        1,029 + 175        858 + 118
   hold buffers before the ECO       5,853              3,195              2,918
   cells at global route             78,077             75,412             75,140
   design area at global route       30,612 um2         30,419 um2         30,398 um2
   links across leaves at global     -                  -                  539 of 11,605 (4.6%)
   route (scripts/chain_leaves.tcl)

Where the trial lost setup
--------------------------

The trial loses its setup at the tree, not in routing. Read endpoint by
endpoint against B14 before the tree stage's repair (``setup_compare.py
4_cts_before_repair_setup_ss.txt``), its twelve worst endpoints are all
launched by ``u_acc_b1/bypass``, and every one lost the same 9.2 ps in data
arrival with no change in either clock:

.. code-block:: text

    later earlier d_slack  d_data  d_capt  endpoint <- startpoint
     18.1    27.3    -9.2    +5.7    +0.0  u_lanes/lanes[4].u_lane/small_operand_q[20]$_DFFE_PP_/D <- u_acc_b1/bypass$_DFFE_PP_/QN
     26.5    35.7    -9.2    +9.2    +0.0  u_lanes/lanes[6].u_lane/small_operand_q[20]$_DFFE_PP_/D <- u_acc_b1/bypass$_DFFE_PP_/QN
     27.9    37.1    -9.2    +9.2    +0.0  u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_/D <- u_acc_b1/bypass$_DFFE_PP_/QN
   mean over 1766 endpoints found in both: slack +0.2 ps, data arrival +0.7 ps, capture clock +0.0 ps

Over all 1,766 endpoints the slack moved +0.2 ps on average, so the loss
sits on a few launching registers. The bypass flag is an SDFHx1 whose QN
drives the bypass fan-out to all eight lanes through 48-load buffers. In
the trial its scan output goes to ``lanes[1].u_lane/result_q[7]`` 22 um
away, where release 1.1's chain took it 13 um to
``payload_high[33]``. The longer scan wire on a weak QN slows the
functional net. So the cause is the first one the issue names: the load
that a scan-in wire adds to a Q net that also drives a critical path. The
trial takes each leaf's group in its old chain order, so its links inside
a group still reach across the leaf (32,490 um of chain wire against
30,438 um before). The tree stage's repair does nothing on a positive
slack and did not differ.

At global route the trial's repair brings it back to +31.2 ps, 2.8 ps under
B14, with the worst endpoint now launched by ``u_stages/x1_valid`` (data
+3.2 ps, capture clock +2.9 ps). The routed loss of the recorded trial
(+11.1 ps against +23.1 ps before any ECO, ``runs/r13_release.rst``) was not
rebuilt in this session. Neither T14 nor B14 was routed, and no congestion
map or layout picture of them was made. B14, T14 and R14 all have no
overflow at global route (0 / 0 / 0, 19.3% of the routing resource used).

R14 at global route
-------------------

R14's own order (leaves cut into chains west to east, groups joined by
distance and arrival, each group walked nearest first) avoids the trial's
loss at the tree. There it has the best setup of the three (+31.4 ps) and
half the hold buffers. Its scan link from ``u_acc_b1/bypass`` is 7 um long.
But it misses the gate for routing (+32.0 ps at global route, R13's +34.0 ps
less 2) by 16 ps. Its worst path after global route's repair is the same
bypass path, now with a hold buffer in series:

.. code-block:: text

   320.0 ^ u_acc_b1/bypass$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
   382.8 ^ u_acc_b1/bypass$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
   413.8 ^ hold13113/Y (BUFx2_ASAP7_75t_R)
   441.4 ^ rebuffer12904/Y (BUFx6f_ASAP7_75t_L)
   492.8 ^ u_acc_b1/place9881/Y (BUFx6f_ASAP7_75t_L)
   ...
   1495.9 v u_lanes/lanes[6].u_lane/small_operand_q[2]$_DFFE_PP_/D   slack +16.0 ps

After global route the bypass QN net drives ``hold13113`` alone. Global
route's hold repair padded the scan link to ``u_acc_b0/buffer_address[3]``
by a buffer at the driver pin, and the functional loads ended up behind it
with 31.0 ps of extra delay. The same register in B14 has its SI load and
three buffers on QN and no hold buffer. In R14 the two flops sit on one
leaf, 7 um apart, and such a short link still needs padding against the SI
pin's hold time at FF. So the setup loss of attempt 1 comes from where hold
repair puts the padding on a shared Q net, and not from the chain wires.

Fix for the next attempt
------------------------

Both losses have one cure. The scan link must be kept off the output net
of a register that launches near-critical paths. The chain order stage
can give every such register a small buffer beside its QN that drives the
scan link alone (a BUFx2, for every register whose QN has under 100 ps of
setup slack at SS in functional mode after the tree). Any hold padding then
lands behind it. On R14's database after the tree, 5 registers have under
80 ps there, the bypass flag with +34.9 ps among them (a probe session, not
a stage). Attempt 2 put this into ``flow/scripts/chain_order.tcl``
(commit 187ff8c) and ran the tree stage from R14's placed database at 8
threads, but its log reads "0 registers under 100.0 ps of setup slack at SS
drive their scan link through a buffer" and every figure after the tree is
R14's to the digit. The chain order runs before the tree stage reads its
constraints again and propagates the clocks, and the slack read there does
not find the critical registers. The selection has to move after
"Constraints after the tree" in ``cts.tcl``. Attempt 2 was therefore taken
out again (the commit after 187ff8c), its global route was stopped, and it
is not counted as an attempt at the figures.

What was run and what was not
-----------------------------

- R14 ran on through detailed routing (8,717 s under the load of B14 and
  T14, 0 violations), since ``make gds views`` does not stop at the gate.
  Its ECO was stopped unfinished to leave the machine to attempt 2, so it
  has no routed or sign-off figures.
- ``make signoff`` was not run on R14, and release 1.2 was not built.
- The trial's and B14's routed worst setup paths, congestion maps and
  layout pictures were not made, so item 1 rests on the tree and global
  route stages.
