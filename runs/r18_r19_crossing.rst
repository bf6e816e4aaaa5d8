R18 and R19: the register crossing mended and laid out
======================================================

The register crossing changed at a4077f4. ``agg_reg_core`` took
``cfg_rst_n`` from its pin into a ``clk`` synchronizer, so a low level that
no ``cfg_clk`` edge sampled reset the core half alone and hung the port or
made a read return zero, and ``agg_reg_port`` cleared the held write flag,
address and data at a configuration reset while the core could still
sample them. The core half's handshake is now reset from a ``cfg_clk``
register of the sampled level, which stays low until the core half shows
its reset back, and the port takes no core access until the core half has
shown its release. The held buses change only when an access is taken or
served. Both SDCs lose the bound from the ``cfg_rst_n`` port into ``clk``
(3250 ps, 7000 ps in shift), and the sign-off configuration loses its reset
crossing and gains two synchroniser entries.

Tests
-----

``make -f tests/regs.mk regs-test`` at 213691d: five phases, 4,449 to 4,474
checks each, none failed, 16 s. The new cases of ``tb/unit/agg_reg_tb.sv``
were run against the two modules of f354350 through an adapter outside the
tree, summed over the five phases:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Case
     - f354350 (old)
     - 213691d (new)
   * - ``cfg_rst_n`` level between two edges, core read and write
     - 312 hangs, 357 wrong reads (342 of zero), 81 writes lost
     - passes
   * - configuration reset of a write waiting through a core reset
     - 25 flushes from a write of 0x3, 20 writes to ``JOB_MASK[0]``, 25
       partial masks, 152 mixed serves
     - passes
   * - read at the first edge after a one-edge reset that cut an access
     - 440 wrong reads once the old core reset is given its 3250 ps bound
     - passes
   * - random accesses beside random resets
     - 15 late answers, 3 mixed serves
     - passes

Checks that the old modules cannot trip were each seen failing on a
one-line mutant of the new RTL. ``make bench-quick`` passes all ten runs of
the top-level bench at a4077f4.

Measured answer latency, in ``cfg_clk`` edges to the first edge that samples
``reg_ack`` high (one more than the edges to the one that raises it): a
local register 1, a core register 5 to 6, a zero mask write 6 to 7, 4 to 5
from the end of a core reset, and 9 to 15 from the last edge that samples
``cfg_rst_n`` low. The zero-delay simulation has no late-settling
synchronizer, so ``doc/interface.rst`` gives the bounds with one: 7 edges to
the edge that raises ``reg_ack``, 18 after a configuration reset.

R18: the mended RTL laid out
----------------------------

One ``make signoff SIGNOFF_ARGS=--record`` in a clean clone of a4077f4 with
an empty build folder, 8 threads in every stage, 19:13:03 to 21:40:17 UTC
on 2026-12-23 (8,834 s). Stages: synth 66 s, floorplan 7 s, pdn 6 s, place
650 s, cts 543 s, grt 1,085 s, route 1,962 s, eco 1,868 s (one attempt),
final 130 s, gds 13 s, views 41 / 42 / 46 s.

SIGNOFF PASS on ``prion_agg``, 28 checks passed, none pending; crossings 9
of 9. Every own target script passed but one:

.. code-block:: text

   liberty SS worst_diff_ps 11.2 over_limit 2 missing 0
   liberty TT worst_diff_ps 10.7 over_limit 1 missing 0
   liberty FF worst_diff_ps 10.2 over_limit 1 missing 0
   liberty_accuracy: FAIL (limit 10 ps)

   port           check        clock    edge  block_ps  model_ps  diff_ps
   scan_out[15]   through_min  scan_en  fall     450.7     461.9     11.2   (SS)

As in R16 and R17 (``runs/r17_readings.rst``) the worst arc is the minimum
delay from ``scan_en`` to ``scan_out[15]``. Chain 15 ends on
``u_reg_port/core_reset_sync/stage_last`` at the north edge, and its gate
stood beside that flop 301 um from the port, so the arc ran from the
``scan_en`` tree up to the gate and back down through three BUFx12f
repeaters. Every other arc was within 6.5 / 5.4 / 6.1 ps. The models'
requirement is not met by R18.

``make handoff RUN=R18`` in R18's clone (its only change to tracked files
being ``runs/signoff.csv``, which the run writes), 18 files, all five view
checks pass:

.. code-block:: text

   lef_gds_compare: PASS
   pin_order_check: PASS, 1146 pins in order
   SS     setup   544.3   -52.9   30.0   728.6  u_lower/ts_in[33]
   FF     hold    303.2   128.0    8.0   167.2  u_lower/ts_in[18]
   timestamp_path: PASS
   column_route: gap 10.8 um, 166 nets, 0 unrouted, 0 router violations
   scan_view_check: PASS

R18 against release 1.2 (R16): setup at SS +25.7 ps (+35.1), hold at FF
+8.5 ps (+10.1), 3,419 hold buffers (2,936; limit 3,500), 75,980 cells
(75,176), 10,728.4 um2 of cells (10,666.6), 82.06 mW (82.10), clock skew at
SS 73.2 ps (75.2), the timestamp link's hold at FF +167.2 ps on the models
(+178.8). The five new registers of the crossing moved placement, and every
stage from placement on differs from R16's.

R19: the scan-out gate beside its port
--------------------------------------

At 2d57b26 the ECO moves a scan-out gate that is more than 200 um from its
port beside the port's buffer, removes the repeaters between them, and
connects the gate to the ``scan_en`` net after the port's input buffer
(``flow/scripts/eco.tcl``, Scan-out gates far from their ports). Only chain
15 qualifies (chain 0 is 160 um from its port). The long wire then lies
between the last flop and the gate, outside the ``scan_en`` arc, and the
ECO's repair buffers it. R19 is ``make signoff SIGNOFF_ARGS=--record`` in a
clean clone of 2d57b26 on a copy of R18's build folder: every stage through
detailed routing is R18's, kept by its stamps (synthesis ran again on the
changed comment and wrote a netlist byte for byte R18's).

.. code-block:: text

   ECO: scan_out15 gate moved 300.8 um to port_buffer_scan_out_1513079, 3 repeaters removed, scan_en from net386

ECO attempt 1 stopped on DRT-1231 at ``u_lookup/ac_word1\[18\]$_DFF_P_/D``
and attempt 2 passed (setup at SS +26.0 ps, hold +36.1 ps at SS and +9.6 ps
at FF on its extraction after the reroute). The models then met their bar,
checked with ``scripts/liberty_accuracy.tcl`` on R19's final database and
views:

.. code-block:: text

   liberty SS worst_diff_ps 6.5 over_limit 0 missing 0
   liberty TT worst_diff_ps 5.7 over_limit 0 missing 0
   liberty FF worst_diff_ps 6.5 over_limit 0 missing 0
   scan_out[15]  through_min  scan_en  fall  57.0  58.1  1.1   (SS)

Sign-off failed on slew, though (SIGNOFF FAIL, 27 checks passed, electrical
failed):

.. code-block:: text

   FAIL  electrical   9 of 13 items passed
   fail slew/func/SS: 3 pins over; worst scan_out15_gate/A 0.4687 ns (at most 0.32),
        u_reg_port/core_reset_sync/_3_/A 0.4165 ns (at most 0.32)

The wire from ``u_reg_port/core_reset_sync/stage_last`` to the moved gate
(about 300 um) was left on the flop's own drive. The ECO's repair found the
same 10 slew violations as R18's, so it read the rewired net with its old
extracted parasitics and did not see the new wire. The ECO step was reverted
(1e08e88), so the flow at the head of the tree is R18's, and R18 stays the
signed-off layout.

Before and after, on the worst Liberty arc and the checks it touches:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - R17 (release 1.2)
     - R18
     - R19
   * - Sign-off
     - PASS
     - PASS
     - FAIL (slew)
   * - Setup at SS, hold at FF (ps)
     - +35.1, +10.1
     - +25.7, +8.5
     - +26.0, +9.6 (ECO's extraction)
   * - Models against the block's STA, SS / TT / FF (ps, limit 10)
     - 9.2 / 8.3 / 8.0
     - 11.2 / 10.7 / 10.2
     - 6.5 / 5.7 / 6.5
   * - ``scan_en`` to ``scan_out[15]`` minimum, block and model at SS, worst edge (ps)
     - 427.1, 436.4
     - 450.7, 461.9
     - 57.0, 58.1

The next attempt keeps the three repeaters and turns them round, so that
they carry the last flop's output to the moved gate, or else estimates the
rewired nets before the repair. Neither was run.

Not run on R18: ``signoff run --release`` and a release tag, since the
models miss their bar. R19's run was stopped during its own target
scripts, after the sign-off command.
