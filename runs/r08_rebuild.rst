R08 Rebuild with slew margins (stopped in the ECO)
=================================================

R08 is one ``make signoff SIGNOFF_ARGS=--record`` started in a clean clone
of commit 028bcb5 with an empty build folder, every stage at the flow's 8
threads. It carries the fix for R07's one sign-off miss, the slew of one
net at SS after the ECO's reroute (351.7 ps against 320):

- the repair at global route works 20% inside the slew and capacitance
  limits (``repair_design -slew_margin 20 -cap_margin 20``), since R07's
  routed database had 31 pins over the slew limit at SS before its ECO, up
  to 392.5 ps, on long nets from weak drivers that routing made 10 to 25%
  heavier than their global-route estimate;
- the ECO's repair works 15% inside them, since its reroute also changes
  nets that it did not repair: R07's ``x1_data[7]`` (an INVx1 driving
  83 um) went from 18.9 to 21.3 fF of wire, and from about 313 ps to
  351.7 ps.

Verdict: **none**. The ECO stopped 45 minutes into its reroute with
``DRT-1231``, so ``make signoff`` ended before sign-off ran:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot0/buffer_data\[86\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 203 DRT-1231
   eco: failed after 2893 s

The pin's net is not one that the repair changed. Commit dd53833 makes the
ECO read such a pin from its log, take up the wires of every net on the
cells within 5 um of it (497 wires when tried on R07's ECO database) and
route again, at most three attempts. The ECO was started again from R08's
routed database with that commit; see "ECO, second start" below.

Stages
------

.. code-block:: text

   synth 136 s, floorplan 21 s, pdn 16 s, place 1,379 s, cts 1,259 s,
   grt 1,283 s, route 4,656 s, eco (first start) 2,893 s, failed

   place        worst slack +43.7, hold +8.0 ps (ideal clocks)
   cts          setup slow +27.3   hold slow +26.5   hold fast +9.6 ps
                3,453 hold buffers, then 449 on input paths (295 endpoints)
   grt          before repair: setup -24.4, hold slow +19.2, hold fast -1.3 ps
                42 clock leaves split, register arrivals 285.1 to 364.3 ps (derated)
                repair_design with margins: 36 nets found, 38 buffers, 22 resized
                after repair: setup +32.9, hold slow +27.4, hold fast +8.5 ps
                30,414 um2, 54%
   route        22,563 violations in the first pass, 0 at the end
   eco_before   setup +3.5, hold slow +18.0, hold fast -2.9 ps
                slew and capacitance at SS: no pin over its limit
   eco          16 output ports buffered, repair_design 25 nets (19 buffers,
                7 resized), 26 + 16 hold buffers; 146 cells added or changed,
                7,240 nets taken up

Placement, tree and global route repeat R07 (the same worst slack after
placement, the same hold buffers after the tree, the same arrivals after the
leaf split), as they should with the same inputs and thread counts. The
margins changed the rest:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R07
     - R08
   * - Setup at SS on global routes, after repair
     - +30.4 ps
     - +32.9 ps
   * - Setup at SS routed, before the ECO (own extraction)
     - +0.1 ps
     - +3.5 ps
   * - Hold at FF routed, before the ECO
     - -2.4 ps
     - -2.9 ps
   * - Pins over the slew limit at SS routed, before the ECO
     - 31, up to 392.5 ps
     - 0

The slew figures before the ECO are from ``report_check_types -max_slew``
at SS on the routed database with the ECO stage's own extraction
(``5_3_eco_before.spef``), run by hand on both builds.

ECO, second start
-----------------

Started at 22:34 UTC from R08's routed database with the ECO of commit
dd53833, by ``make signoff SIGNOFF_ARGS=--record`` in the same clone, which
kept every earlier stage (their stamps matched).

The repair part repeated the first start exactly (the same 146 cells, 7,240
nets). The first routing attempt stopped on the same pin at the same point
(second pass, about 50%), which shows the error is repeatable and not a
matter of threads. The new step then worked as intended:

.. code-block:: text

   [ERROR DRT-1231] Pin u_slot0/buffer_data\[86\]$_DFF_P_/SE does not have access point
   ECO: u_slot0/buffer_data\[86\]$_DFF_P_/SE has no access point, 490 wires taken up on 408 cells within 5.0 um
   ECO: detailed routing, attempt 2

   attempt 1   first pass 11,866 violations, second 1,068, stopped in the third
   attempt 2   first pass 23,520 violations, second 3,632, then past the
               point where attempt 1 stopped; 867 after the fourth pass and
               793 after the fifth (00:38 UTC), falling slowly

The second attempt routes from the database as it was before the first, so
it repeats the first attempt's work and more, and it converges more slowly
than the first did up to its stop (2,938 against 780 violations at 70% of
the third pass), and far more slowly than R07's ECO (7 violations after its
fourth pass). The run was still in that attempt when
the session's work was landed, so R08 has no ECO result, no final database
and no sign-off verdict. Its build, with the routed database, is kept
outside the repository for the next session; ``make`` rebuilds it from the
committed files if it is lost.

What the next run should change, from this record:

- The retry costs a whole reroute. Taking up the wires around each flop's
  scan-enable pin near a changed cell before the first attempt, or a
  smaller neighbour reach with the retry kept, would each be a guess
  without a second case of DRT-1231 to compare. The one case here is the
  SE pin of a scan flop; which changed cell lies next to it, if any, was
  not looked up.
- The slew margins did what they were for on the routed database (no pin
  over the limit before the ECO), so a clean run with this flow is the one
  that decides the slew row.
