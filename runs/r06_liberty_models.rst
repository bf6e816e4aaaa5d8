R06 Liberty models with early arcs
==================================

The Liberty check (``scripts/liberty_accuracy.tcl``) on R06's final database
and SPEF still failed on the early output arrivals after the output-load fix
of commit 6e481ef. This run found what that error is made of, and changed
``flow/scripts/views.tcl`` so that every output carries early arcs from the
min analysis beside its late ones. The views and the check were run by their
own ``openroad`` commands on R06's ``6_final.odb``, ``6_final.spef`` and
``6_final.v`` (4 threads, one corner per session), since ``make views`` would
have started again from synthesis in a build folder that holds only the final
database. Each views session took about 2 minutes and 1.9 GB.

Before
------

.. code-block:: text

   liberty SS worst_diff_ps 22.0 over_limit 1304 missing 0
     scan_out[10]       output_min   clk              fall     486.6     508.6     22.0
   liberty TT worst_diff_ps 17.0 over_limit 111 missing 0
   liberty FF worst_diff_ps 14.0 over_limit 2 missing 0

Every entry over 10 ps was an early arrival at an output. The late arrivals
at the outputs were within 7.1 ps, and every input check within 7.0 ps.

What the early error is made of
-------------------------------

write_timing_model gives each output one clock-to-output arc, from the max
analysis, and both analyses of the check then read that arc. The check's
``output_min`` difference is therefore the block's own spread between its
latest and earliest arrival at the output, less a small offset on every
model arc that is described below.

The spread at SS, over the 1374 clock-to-output entries, taken path by path
on R06 with the check's block SDC and no derates:

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of the spread (ps)
     - min
     - median
     - max
   * - Latest minus earliest arrival at the output
     - 8.3
     - 16.8
     - 26.2
   * - Clock tree up to the launch flop
     - 2.7
     - 11.3
     - 13.7
   * - Min analysis with every capacitance range closed to its high end,
       against the max analysis
     - 0.0
     - 0.0
     - 1.2

The earliest and the latest path start at the same flop for every entry, so
no output mixes a short and a long path. The worst entry,
``scan_out[10]`` fall, is 26.2 ps: 11.9 ps in the clock tree, 9.2 ps in the
flop's clock-to-output and 5.1 ps in the scan gate and port buffer. When the
min analysis is given the high end of each ASAP7 pin capacitance range
(library copies in the build folder, with both ends of every range set to
the high one), it lands within 1.2 ps of the max analysis. The spread is
therefore the capacitance ranges, and slew merging between the analyses
adds at most 1.2 ps.

The offset is the input transition. write_timing_model runs without the
SDC's drivers, so the clock port has an ideal edge, and the arcs have no
input slew axis. With the clock of ``u_egress/beat_valid`` at SS:

.. code-block:: text

   SDC driver BUFx4 on clk        slew at clk 16.3 ps   clock at flop 300.2 ps
   no driver (as the views)       slew at clk  0.0 ps   clock at flop 292.1 ps
   no driver, 16.3 ps transition                       clock at flop 296.1 ps

Of the 8.1 ps, 4.3 ps is the driver's own delay, which the check's model
session adds in front of the model pin. The other 4.0 ps is the slower edge,
which the model never sees, so every clock-to-output arc is about 4 ps
early at SS (median of the late entries -4.2 ps at SS, -2.7 at TT and -1.8
at FF).

The second attempt on R05, an early model written from library copies with
each range closed to its low end, was left 10 to 11 ps off for three
reasons. Its hold arcs took the capture clock from the low-end copies too,
so they came out up to 11.5 ps short (``cfg_rst_n`` at SS), while the
block's hold check takes the capture clock from the max analysis. The same
4 ps input transition offset sits in every arc. And on R05 the scan gates drove the
scan outputs without a port buffer, and the late arcs there came out 9.5 ps
early on ``scan_out[0]`` and 10.2 ps early on the ``scan_en`` through arcs.
The likely cause is that write_timing_model evaluates the driver cell at the
pin load alone and leaves out the wire, which was not looked into further.
R06's ECO buffers every output port driven by logic, and the scan outputs
are within 5.9 ps there.

Two arcs between the same pins
------------------------------

A toy cell in a scratch folder (two instances of a cell ``blk`` with one
clock-to-output arc of 100 ps rise and 110 ps fall, and another of 60 and
70 ps), timed with the installed ``sta``:

.. code-block:: text

   groups in the cell                                  max path   min path
   late group, then early group (same arcs)            110.0      100.0
   early group, then late group (same arcs)             70.0       60.0
   late group, rise-only and fall-only early groups    110.0       60.0
   late library read with -max, early with -min        110.0       60.0

OpenSTA makes an edge for each group, but two groups with the same pins,
timing type, condition and arcs share the first group's tables, so a second
full group is lost without a warning. A rise-only and a fall-only group carry
other arcs, so they are kept, and each analysis takes the worse of the
parallel edges. A pair of libraries read with ``-max`` and ``-min`` works
too, but it doubles the models and needs every reader to pair them. Groups
told apart by ``when`` conditions also work, but they would describe states
that do not exist.

Method
------

After write_timing_model, ``views.tcl`` times the block again without
derates, takes at each output, for each clock and edge, the latest arrival of
the max analysis and the earliest of the min analysis over the paths from
registers, and copies each late group into a rise-only and a fall-only group,
moved earlier by that spread. The transition tables move by the spread of
the output slew, at most 0.23 ps. The copies keep the late
group's load axis, so every early value lies below its late value. A first
try that timed the outputs again at each load of a table with ``set_load``
was dropped: after the port loads changed, the output nets lost their SPEF
parasitics (wire delay 0.0 ps at 5.76 fF) and the first loads gave no new
arrivals at all. The library comment now says that arcs through the SRAM
macros rest on their typical-only Liberty. Two runs of each corner gave
identical files.

After
-----

Worst difference of each kind, model minus block, in ps:

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Corner
     - input setup
     - input hold
     - output late
     - output early
     - through late
     - through early
   * - SS before
     - 7.0
     - 5.6
     - -7.1
     - 22.0
     - -5.9
     - 3.7
   * - SS after
     - 7.0
     - 5.6
     - -7.1
     - -5.8
     - -5.9
     - 3.7
   * - TT before
     - 3.1
     - 2.2
     - -5.3
     - 17.0
     - -4.1
     - 4.5
   * - TT after
     - 3.1
     - 2.2
     - -5.3
     - -4.5
     - -4.1
     - 4.5
   * - FF before
     - 1.8
     - -1.5
     - -4.7
     - 14.0
     - -2.8
     - 5.5
   * - FF after
     - 1.8
     - -1.5
     - -4.7
     - -4.1
     - -2.8
     - 5.5

.. code-block:: text

   liberty SS worst_diff_ps 7.1 over_limit 0 missing 0
   liberty TT worst_diff_ps 5.3 over_limit 0 missing 0
   liberty FF worst_diff_ps 5.5 over_limit 0 missing 0
   liberty_accuracy: PASS (limit 10 ps)

Only the early output entries changed, so the max analysis still reads the
late groups. ``make liberty-accuracy-selftest`` passes: the TT model without
``reg_ack`` standing in for SS (output late -142.5 ps), the SDC without the
``cfg_rst_n`` bound, and the SS model with its early groups taken out
(output early 22.0 ps) each make the check fail.

Not checked
-----------

* Only OpenSTA read the models. How other STA tools combine the parallel
  groups was not tried.
* The 4 ps input transition offset stays in every arc. Writing the views with
  the driver's transition needs the slew at each port from a session with the
  driver, and OpenSTA cannot take a driving cell off again within one
  session.
* The paths from an input straight to an output keep one late arc. They are
  within 5.9 ps at every corner.
* Derates are off on both sides of the check, and the SRAM macros have only
  a typical Liberty, so every figure here is an estimate.
* The LEF abstract and the full sign-off run were not made again for this
  change.
