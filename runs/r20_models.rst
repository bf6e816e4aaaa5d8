R20: early input-to-output arcs in the Liberty models
=====================================================

R18 signed off, but its Liberty models missed the 10 ps accuracy bar on the
minimum delay from ``scan_en`` to ``scan_out[15]`` (11.2 / 10.7 / 10.2 ps at
SS / TT / FF). R19 moved chain 15's out gate to its port and failed slew, so
we read the model itself before touching the layout again.

Cause
-----

``write_timing_model`` writes one combinational group for each
input-to-output arc, and it takes that group from the max analysis. The min
analysis loads every pin with the low end of its ASAP7 capacitance range,
so the block's own early delay on such a path is shorter than the model's
one value. The clock-to-output arcs have had early rise-only and fall-only
groups since R06 for the same reason, but the combinational arcs of the
scan-out gates kept the late delay alone. The model tables on R18 show it
(the min analysis reads the same group as the max):

.. code-block:: text

   port           check        edge  block_ps  model_ps
   scan_out[15]   through_max  fall     467.8     461.9
   scan_out[15]   through_min  fall     450.7     461.9   (SS)

The spread between the two analyses grows with the number of cells on the
path. It is 5 to 11 ps at SS on chains 0 to 14, and 17.1 ps on chain 15,
whose out gate sits 301 um from its port behind three repeaters. That is
why only chain 15 crossed the bar, and why moving its gate (R19) brought it
back under.

Fix
---

``flow/scripts/views.tcl`` (a445ec2) gives every combinational group the
same pair of early groups as the clock-to-output arcs: a rise-only and a
fall-only copy beside the late group, moved earlier by the spread between
the latest and the earliest arrival at the output, counted from the input's
own arrival. The layout, the constraints and ``scripts/liberty_accuracy.tcl``
are unchanged.

R20
---

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of a445ec2 with
an empty build folder, 8 threads in every stage, 00:20:45 to 03:01:34 UTC
on 2026-12-24 (9,649 s), beside a testbench job and one CI run. Stages:
synth 82 s, place 1,024 s, cts 672 s, grt 1,061 s, route 2,205 s, eco
2,325 s (one attempt), final 120 s, views 36 / 43 / 45 s.

R20 repeats R18's layout. Synthesis, placement and the clock tree gave the
same files byte for byte, the final netlist is the same, the SPEF differs
in its date line only, ``strmcmp`` finds the two GDS files equal, and
``runs/signoff.csv`` came out unchanged. SIGNOFF PASS on ``prion_agg``, 28
checks passed, none pending, and every own target script passed:

.. code-block:: text

   liberty SS worst_diff_ps 6.5 over_limit 0 missing 0
   liberty TT worst_diff_ps 4.7 over_limit 0 missing 0
   liberty FF worst_diff_ps 3.8 over_limit 0 missing 0
   liberty_accuracy: PASS (limit 10 ps)
   signoff: the sign-off command and every target script passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Liberty models against the block's STA
     - SS
     - TT
     - FF
   * - R18, worst port path
     - 11.2
     - 10.7
     - 10.2
   * - R20, worst port path
     - 6.5
     - 4.7
     - 3.8
   * - R20, worst minimum input-to-output delay
     - 5.8
     - 3.9
     - 2.7
   * - R20, ``scan_en`` to ``scan_out[15]`` minimum, fall
     - -5.3
     - -3.8
     - -2.5

The worst path at every corner is now an output's clock-to-output arc
(``beat_valid`` at SS, 500.2 ps in the block against 493.7 ps in the model)
or a maximum delay from ``scan_en``, each about 6 ps early in the model at
SS. The other figures are R18's: setup at SS +25.7 ps, hold +35.8 / +20.9 /
+8.5 ps, 3,419 hold buffers, 75,980 cells, 10,728 um2, 82.06 mW, clock
insertion 320.7 / 262.1 / 230.9 ps and skew 73.2 / 64.2 / 59.7 ps, SLVT
26.2%, links across clock leaves 4.6%, scan-sim 16 of 16, flat column 0.0
ps of change.

Release 1.3
-----------

Commit 9e1e234 adds this record and the documents to a445ec2 and changes no
stage input. In R20's clone at 9e1e234, ``signoff run
signoff/prion_agg.toml --release -j 8 --out build/signoff/release`` took
1,126 s:

.. code-block:: text

   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS prion_agg: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The report gives release true and nothing left out. ``make handoff
RUN=R20`` at the same commit wrote 18 files and passed its five checks:

.. code-block:: text

   lef_gds_compare: PASS
   pin_order_check: PASS, 1146 pins in order
   FF     hold                303.2          128.0             8.0     167.2  u_lower/ts_in[18]
   timestamp_path: PASS
   column_route: gap 10.8 um, 166 nets, 0 unrouted, 0 router violations
   scan_view_check: PASS

Tag ``v1.3`` is on 9e1e234.

Not checked
-----------

The early groups were read only by OpenSTA, in ``liberty_accuracy.tcl`` and
``timestamp_path.tcl``. Other STA tools were not tried with them. The
switch's hold checks on ``scan_out`` now see the early delay, which is what
the block's own STA gives.
