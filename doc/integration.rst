Prion-AGG integration notes
===========================

The switch places 32 copies of Prion-AGG in two columns of 16. Each copy is
a hard macro of 291.6 x 194.4 um with its own clock tree, fed by the ingress
pipe on its west edge and read by the egress pipe on its east edge. Within a
column the copies pass the 48-bit switch timestamp from one to the next,
each ``ts_out`` bit running straight down into the ``ts_in`` bit of the copy
below, and the supply straps on M8 and M9 keep the 10.8 um pitch of the
switch grid through every copy. These notes give what the engineer who
places the copies needs beyond the port list in ``interface.rst``.

Figures name the run they come from, each a record in ``runs/``. Apart
from the flat column timing of releases 1.0, 1.1 and 1.2, whose runs T12,
R13 and R16 are named in their section, and the pin and strap tables
(below), every figure here is from R18 or R20, the block's current
signed-off layout (``runs/r18_r19_crossing.rst``, ``runs/r20_models.rst``).
R18 is one ``make signoff SIGNOFF_ARGS=--record`` of commit a4077f4, which
mended the register crossing, in a clean clone with an empty build folder.
R20 is the same of commit a445ec2, whose only flow change gives the Liberty
models early input-to-output arcs. R20 repeats R18's netlist, parasitics,
GDS and sign-off figures, so a layout figure from R18 holds for R20. It gave
SIGNOFF PASS, and every own target script passed. The view figures (the
timestamp link and the routed gap) come from the hand-off checks that
``make handoff RUN=R20`` ran on R20's final database and views. The pin and
strap tables were read from R13's LEF, apart from the west and east spans,
which were read from R18's. The floorplan, power grid and abstract scripts
have not changed since R13. R18's LEF matches both tables and passed the
LEF-GDS and pin-order checks.

Hand-off views
--------------

``make handoff RUN=<run>`` builds the views from the final database, checks
them, and collects them in ``build/handoff/``. Nothing in it is committed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - File
     - Contents
   * - ``prion_agg.gds``
     - Layout, streamed from the final DEF with the kit's cell GDS. The
       fakeram macros have no layout in the kit and stay empty cells.
   * - ``prion_agg.lef``
     - Abstract: outline, signal pins, M9 supply pins, obstructions
   * - ``prion_agg.pin_order``
     - Every signal port under its edge (``#N``, ``#S``, ``#E``, ``#W``),
       north and south from west to east, east and west from south to north.
       The supply pins are the M9 straps and are not listed.
   * - ``prion_agg_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing models, one corner each
   * - ``prion_agg.v``
     - Final netlist with the scan chains, without fill and taps
   * - ``prion_agg_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - Parasitics. ASAP7 has one set of extraction rules, so the three are
       one extraction under three names.
   * - ``prion_agg_func.sdc``, ``prion_agg_shift.sdc``
     - The block's constraints in each mode, written out on the final
       database (see below)
   * - ``prion_agg.scan``
     - Scan chains in shift order, for test generation (see Scan chain view)
   * - ``MANIFEST``
     - Run name, commit and whether the tree had uncommitted changes, the
       database's checksum, and the sha256 and source of every file
   * - ``checks/``
     - Logs of the five checks below

Our SDC counts each port budget from the mean clock arrival at the
registers, which a helper of the sign-off command finds on the routed block.
The hand-off SDC is written by OpenSTA after that step, so each budget names
the register clock pin it counts from and the file reads without the helper.

The target fails when any file is missing or empty, and when one of its
checks fails:

* ``scripts/lef_gds_compare.py`` reads the LEF and the GDS together. It
  compares the outline, every signal pin's name, layer and rectangle to the
  nanometre, and the supply straps (layer, full height, 10.8 um pitch, VDD
  and VSS 5.4 um apart), and checks that the obstructions and pins cover
  every shape drawn on M1 to M9. Which net an unlabelled strap belongs to is
  left to LVS.
* ``scripts/pin_order_check.py`` holds the pin-order file to the DEF: each
  port listed once, under the edge it sits on, in order along it.
* ``scripts/timestamp_path.tcl`` times the timestamp link between two
  copies on the Liberty models (below).
* ``scripts/column_route.tcl`` stacks two copies of the LEF with a 10.8 um
  gap and routes the register, scan and timestamp wires of that gap in
  OpenROAD. It fails on any unrouted net or router violation.
* ``scripts/scan_view_check.py`` holds the scan chain view to the final
  netlist and to the chain list that ``make scan-sim`` shifts (below).

Each has a selftest in ``make own-selftests`` that feeds it a bad input: a
LEF with ``ts_in[5]`` moved by one M5 track, a LEF with an M9 obstruction
over the supply pins, a pin order with two pins swapped, an SS model without
the arcs of ``ts_in[7]``, a LEF with ``reg_req`` moved 1 um under the
obstruction, a view set without its FF model, and a scan chain view with
two flops of one chain swapped.

Outline and pins
----------------

Every copy must be placed R0, and the LEF gives no symmetry for that reason.
The supply straps sit at fixed offsets within the 10.8 um pitch, and a
mirrored copy moves them off the grid (mirrored about the y axis, VSS would
land 9.3 um into the pitch instead of 1.5 um). The timestamp also runs north
to south only.

.. list-table:: Pins, LEF of run R13 (the same in R06 to R12) and of R18, which gives the west and east spans
   :header-rows: 1
   :widths: 10 44 12 34

   * - Edge
     - Ports
     - Layer
     - Span (um)
   * - West
     - ``blk_data``, ``blk_valid``, ``clk``, ``rst_n``, ``blk_side``
       (323 pins)
     - M4
     - y = 58.56 to 135.864, at a 0.24 um pitch, ``clk`` at y = 89.532
   * - East
     - ``beat_valid``, ``beat_data`` (609 pins)
     - M4
     - y = 24.0 to 169.944, at a 0.24 um pitch
   * - North
     - ``cfg_clk``, ``cfg_rst_n``, ``reg_*`` (85 pins)
     - M5
     - x = 17.76 to 37.944, at a 0.24 um pitch
   * - North
     - ``ts_in[47:0]``
     - M5
     - x = 39.564 + 0.48 *i* (centre of bit *i*)
   * - South
     - ``ts_out[47:0]``
     - M5
     - the same x as ``ts_in``, bit for bit
   * - South
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]`` (33 pins)
     - M5
     - x = 144.96 to 152.664

Signal pins are 24 nm wide and 84 nm deep at the die edge. The LEF obstructs
the implant layers and M1 to M7 over the whole outline, because cells,
macros and signal wires fill it. M8 is obstructed only under the block's own
straps, and M9 holds the supply pins and nothing else. The M8 tracks between
the straps are therefore open, but the block was extracted with nothing
above M7 other than its own grid, so any switch wire there adds coupling
that the models and the SPEF do not hold. We advise keeping switch signals
off M8 and M9 over the block.

Power grid
~~~~~~~~~~

The block's grid has M1 and M2 rails, M5 and M6 straps at 5.4 um, and M7, M8
and M9 straps at 10.8 um. The M7 to M9 straps run to the die edge, so that
the grid continues into the next copy.

.. list-table:: Supply straps at 10.8 um, run R13 (the same in R06 to R12 and in R18)
   :header-rows: 1
   :widths: 12 14 14 30 30

   * - Layer
     - Direction
     - Width (um)
     - VSS centres (um)
     - VDD centres (um)
   * - M9 (pins)
     - vertical
     - 1.6
     - x = 1.5 + 10.8 *k*, 27 straps
     - x = 6.9 + 10.8 *k*, 27 straps
   * - M8
     - horizontal
     - 1.6
     - y = 1.77 + 10.8 *k*, 18 straps
     - y = 7.17 + 10.8 *k*, 18 straps

The outline is 27 pitches wide and 18 high, so the pattern repeats exactly
from one copy to the next when each copy's origin sits on a grid point. The
switch connects to the block only through the M9 pins, which run the full
height of the copy. Its own M9 straps must lie on the same x positions and
cross the gaps between copies, which makes each strap continuous down the
whole column. The database also marks the short pieces where the rails and
the M6 to M8 straps meet the die edge as supply pins. The LEF leaves them
out on purpose, so that no tool tries to connect there. They are in the GDS,
and touch other metal only where something abuts the copy.

Stacking in a column
--------------------

The north edge carries the register port and ``ts_in``, and the south edge
carries ``ts_out`` and scan. Copies therefore cannot abut north to south
without burying their register pins. We place them with a gap of one grid
pitch (10.8 um) above each copy. A gap that is a whole number of pitches
keeps every copy's origin on the grid, and one pitch is enough, as the
following count shows.

The gap above a copy holds:

* the 85 register wires into its north pins (x = 17.76 to 37.944 um),
* the 33 scan wires of the copy above, into its south pins
  (x = 144.96 to 152.664 um),
* the 48 timestamp wires, straight down on M5 at the pin positions,
* the switch's own supply straps, which in a 10.8 um gap means one VDD and
  one VSS strap on M8, and the M9 straps that join the copies' pins.

The 118 register and scan wires run along the gap on the horizontal layers.
A 10.8 um gap has 225 tracks on M4 (48 nm pitch) and 168 on M6 (64 nm
pitch), so M4 alone holds them about twice over.
``scripts/column_route.tcl`` routed all 166 wires of such a gap between two
copies of the R18 LEF (R13's and R16's gave the same) with no router
violation, on M4 and M5 alone (7,073 and 1,187 um). That run had no switch
straps in the gap and brought each bus in at one end, so it shows that the
pins are reachable and the gap is wide enough, not how the switch will route
it. Where the register bus enters the
gap, from the west or the east end of the column, is the switch's choice.
Entering from the west keeps it clear of the timestamp wires, which all lie
east of the register pins. A column of 16 copies with a gap above each is
then 16 x (194.4 + 10.8) = 3283.2 um tall. The lowest copy also needs room
below for its scan pins.

Timestamp path between two copies
---------------------------------

``ts_in`` is registered once on ``clk`` inside each copy and driven out on
``ts_out``, so the path from one copy to the next starts at a register in
the upper copy and ends at a register in the lower one, one ``clk`` period
(1.25 ns) later. ``scripts/timestamp_path.tcl`` builds a netlist of two
copies, links them with 10.8 um of M5 (1.85 fF from the platform's layer
capacitance), and times all 48 bits on the Liberty models at each corner.
Both copies get ``clk`` at the same instant and the clock is propagated,
because each model's arcs already contain its own clock tree.

.. list-table:: Worst bit of the timestamp link, Liberty models of run R20
   :header-rows: 1
   :widths: 10 10 20 20 20 20

   * - Corner
     - Check
     - Clock to ``ts_out`` (ps)
     - ``ts_in`` setup or hold (ps)
     - Uncertainty (ps)
     - Slack (ps)
   * - SS
     - setup
     - 544.3
     - -52.9
     - 30
     - +728.6
   * - SS
     - hold
     - 475.9
     - 131.0
     - 8
     - +336.9
   * - TT
     - setup
     - 421.0
     - -83.7
     - 30
     - +882.7
   * - TT
     - hold
     - 364.0
     - 125.5
     - 8
     - +230.4
   * - FF
     - setup
     - 353.7
     - -92.0
     - 30
     - +958.3
   * - FF
     - hold
     - 303.2
     - 128.0
     - 8
     - +167.2

For example at SS, the latest bit leaves the upper copy 544.3 ps after the
clock edge at its pin. The lower copy needs it no later than 52.9 ps after
its own next edge (the setup arc is negative because its clock tree delays
the capturing register), so the slack is 1250 - 30 - 544.3 + 52.9 = 728.6
ps. The models carry no OCV derate. With 5% on each copy's clock tree, the
launch and capture trees of two copies can differ by up to 10% of the
insertion delay (23 ps at FF). The R20 models used here are within 3.8 ps
of the block's own STA at FF on every port path
(``scripts/liberty_accuracy.tcl``). Both together, about 27 ps, are far
below the 167.2 ps of hold slack at FF.
The link's resistance (about 0.2 kohm) is left out, which costs well under
1 ps. With no gap at all the clock to ``ts_out`` was 2.5 ps shorter at FF,
for 178.2 ps of hold slack on R13's models (``TIMESTAMP_GAP_UM=0``; not run
on R16's, R18's or R20's).

Flat timing of a column
-----------------------

``make flat-column`` (part of ``make signoff``) times two copies in a column
flat, as a switch that reads the copies' netlists would, and the block alone
on the same endpoints. ``scripts/flat_column_inputs.tcl`` writes a netlist
``column_flat`` with two instances of the final netlist, ``u_upper`` above
``u_lower``, and extracts the 48 timestamp links from the gap that
``scripts/column_route.tcl`` routed. ``scripts/flat_column_spef.py`` stitches
each net that crosses a copy's edge from the copy's own extracted port net,
the wire outside it and, for a link, the other copy's port net, since
OpenSTA looks a driver's parasitics up on the highest net it joins. Each
copy's SPEF is read under its instance path. ``scripts/flat_column.tcl`` then
runs one session a corner and mode (SS and FF, ``func`` and ``shift``) for
the column and one for the block alone, and ``scripts/flat_column_check.py``
gives the verdict. It fails on a negative slack inside either copy or on the
link, on a driven net without parasitics, and on a result line it cannot
parse.

The clock feed stands for the end of a switch clock tree at a copy: one
BUFx12_ASAP7_75t_SL (the buffer of the block's own tree, which a tree built
by the same tool in the same kit also uses) for each copy and clock, 20 um
of wire from the pin on the pin's layer (``clk`` on M4 at the west edge,
``cfg_clk`` on M5 at the north edge), and the two buffers of a clock on one
top port through two 102.6 um branches of M5 (half the copies' 205.2 um
pitch), with a 20 ps transition at the port. ``scan_en`` reaches both copies
on the same branches. The block alone is driven by the SDC's BUFx4 on its
clock ports, as sign-off drives it. Both get the block SDC's clocks,
uncertainty, OCV derates and crossing bounds, and neither gets the port
budgets, so that only paths inside the block, and in the column the link,
are timed. ``scan_en`` is held low in ``func`` and left free in ``shift``:
OpenSTA passes no clock edge through an integrated clock gate whose test
enable is held high, which would leave the registers behind the clock gates
untimed.

.. list-table:: Flat column and block alone, release 1.0 netlist (run T12, see below)
   :header-rows: 1
   :widths: 10 10 10 14 14 14 14 14

   * - Corner
     - Mode
     - Check
     - Inside ``u_upper`` (ps)
     - Inside ``u_lower`` (ps)
     - Link (ps)
     - Block alone (ps)
     - Change (ps)
   * - SS
     - func
     - setup
     - +24.0
     - +24.0
     - +662.3
     - +24.0
     - 0.0
   * - SS
     - func
     - hold
     - +22.4
     - +22.4
     - +309.6
     - +22.4
     - 0.0
   * - SS
     - shift
     - setup
     - +3,774.0
     - +3,774.0
     - +4,412.3
     - +3,774.0
     - 0.0
   * - SS
     - shift
     - hold
     - +22.4
     - +22.4
     - +309.6
     - +22.4
     - 0.0
   * - FF
     - func
     - setup
     - +457.6
     - +457.6
     - +911.8
     - +457.6
     - 0.0
   * - FF
     - func
     - hold
     - +2.9
     - +2.9
     - +146.3
     - +2.9
     - 0.0
   * - FF
     - shift
     - setup
     - +4,207.6
     - +4,207.6
     - +4,661.8
     - +4,207.6
     - 0.0
   * - FF
     - shift
     - hold
     - +2.9
     - +2.9
     - +146.3
     - +2.9
     - 0.0

.. list-table:: Flat column and block alone, release 1.1 netlist (run R13)
   :header-rows: 1
   :widths: 10 10 10 14 14 14 14 14

   * - Corner
     - Mode
     - Check
     - Inside ``u_upper`` (ps)
     - Inside ``u_lower`` (ps)
     - Link (ps)
     - Block alone (ps)
     - Change (ps)
   * - SS
     - func
     - setup
     - +22.3
     - +22.3
     - +662.7
     - +22.3
     - 0.0
   * - SS
     - func
     - hold
     - +30.8
     - +30.8
     - +309.6
     - +30.8
     - 0.0
   * - SS
     - shift
     - setup
     - +3,772.3
     - +3,772.3
     - +4,412.7
     - +3,772.3
     - 0.0
   * - SS
     - shift
     - hold
     - +30.8
     - +30.8
     - +309.6
     - +30.8
     - 0.0
   * - FF
     - func
     - setup
     - +455.8
     - +455.8
     - +911.9
     - +455.8
     - 0.0
   * - FF
     - func
     - hold
     - +9.5
     - +9.5
     - +146.3
     - +9.5
     - 0.0
   * - FF
     - shift
     - setup
     - +4,205.8
     - +4,205.8
     - +4,661.9
     - +4,205.8
     - 0.0
   * - FF
     - shift
     - hold
     - +9.5
     - +9.5
     - +146.3
     - +9.5
     - 0.0

.. list-table:: Flat column and block alone, release 1.2 netlist (run R16)
   :header-rows: 1
   :widths: 10 10 10 14 14 14 14 14

   * - Corner
     - Mode
     - Check
     - Inside ``u_upper`` (ps)
     - Inside ``u_lower`` (ps)
     - Link (ps)
     - Block alone (ps)
     - Change (ps)
   * - SS
     - func
     - setup
     - +35.1
     - +35.1
     - +656.7
     - +35.1
     - 0.0
   * - SS
     - func
     - hold
     - +36.6
     - +36.6
     - +307.2
     - +36.6
     - 0.0
   * - SS
     - shift
     - setup
     - +3,785.1
     - +3,785.1
     - +4,406.7
     - +3,785.1
     - 0.0
   * - SS
     - shift
     - hold
     - +36.6
     - +36.6
     - +307.2
     - +36.6
     - 0.0
   * - FF
     - func
     - setup
     - +445.9
     - +445.9
     - +911.2
     - +445.9
     - 0.0
   * - FF
     - func
     - hold
     - +10.1
     - +10.1
     - +144.7
     - +10.1
     - 0.0
   * - FF
     - shift
     - setup
     - +4,195.9
     - +4,195.9
     - +4,661.2
     - +4,195.9
     - 0.0
   * - FF
     - shift
     - hold
     - +10.1
     - +10.1
     - +144.7
     - +10.1
     - 0.0

.. list-table:: Flat column and block alone, current netlist (run R18)
   :header-rows: 1
   :widths: 10 10 10 14 14 14 14 14

   * - Corner
     - Mode
     - Check
     - Inside ``u_upper`` (ps)
     - Inside ``u_lower`` (ps)
     - Link (ps)
     - Block alone (ps)
     - Change (ps)
   * - SS
     - func
     - setup
     - +25.7
     - +25.7
     - +669.0
     - +25.7
     - 0.0
   * - SS
     - func
     - hold
     - +35.8
     - +35.8
     - +286.4
     - +35.8
     - 0.0
   * - SS
     - shift
     - setup
     - +3,775.7
     - +3,775.7
     - +4,419.0
     - +3,775.7
     - 0.0
   * - SS
     - shift
     - hold
     - +35.8
     - +35.8
     - +286.4
     - +35.8
     - 0.0
   * - FF
     - func
     - setup
     - +456.5
     - +456.5
     - +919.8
     - +456.5
     - 0.0
   * - FF
     - func
     - hold
     - +8.5
     - +8.5
     - +133.9
     - +8.5
     - 0.0
   * - FF
     - shift
     - setup
     - +4,206.5
     - +4,206.5
     - +4,669.8
     - +4,206.5
     - 0.0
   * - FF
     - shift
     - hold
     - +8.5
     - +8.5
     - +133.9
     - +8.5
     - 0.0

The change is the column's slack less the block alone's on the same
endpoint, read on the 20 worst endpoints of each copy for each check: it was
0.0 ps on all of them at both corners in both modes, on all four netlists.
In R18 the worst hold inside a copy at FF is +8.5 ps, flat and alone
(release 1.2: +10.1 ps, release 1.1: +9.5 ps, release 1.0: +2.9 ps), which
keeps the 6 ps margin of ``spec.rst`` (Hold margin). The two copies' trees
share only the top port, so their launch and capture clocks differ by the
feed buffers' OCV derate, but a path inside one copy starts and ends on that
copy's own tree, whose common part up to the leaves takes the same feed; the
clock pin slew at the first cell inside each copy was 20.4 ps at SS and
14.9 ps at FF for ``clk`` (20.6 and 15.2 ps for ``cfg_clk`` in T12 and R13,
20.7 and 15.3 ps in R16, 21.1 and 15.8 ps in R18).
The block alone reads sign-off's own figures (T12: setup at SS +24.0 ps,
hold at FF +2.9 ps; R13: +22.3 and +9.5 ps; R16: +35.1 and +10.1 ps;
R18: +25.7 and +8.5 ps). What this analysis does not model is listed under
"What the views leave out".

The link reads +146.3 ps of hold at FF flat in T12 and R13, +144.7 ps in
R16 and +133.9 ps in R18, against 167.2 ps on R18's Liberty models above
(R16: 178.8 ps on its own models). The difference, 33.3 ps, is a little
more than the 27 ps that the section above allows for: the 5% OCV derate on
each copy's own tree, which the models leave out (the launch tree early and
the capture tree late), and the models' accuracy.

The release 1.0 figures come from run T12: the trial build of release 1.0 (R11's
routed database with the ECO of commit 8f678e5, the ECO that R12 ran,
through final, GDS, views and sign-off), whose sign-off report gives R12's
figures to the last digit and the same ten worst hold paths at FF
(``runs/r13_release.rst``). R12's own build was not kept.

Clocks
------

The switch drives ``clk`` and ``cfg_clk`` to each copy's west and north
pins. The block's own tree then adds the insertion delay below before its
registers see the edge. The port budgets of the block (550 ps in on the
ingress, 500 ps out on the egress, 450 ps each way on the timestamp) count
from the mean register arrival, so to balance the pipes against a copy, the
switch should clock its pipe registers about that mean later than it clocks
the copy's ``clk`` pin, or clock the copy's pin that much earlier.

.. list-table:: Clock arrival at the block's registers, run R18
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``clk`` (ps)
     - SS
     - TT
     - FF
   * - Insertion, latest sink
     - 320.7
     - 262.1
     - 230.9
   * - Skew
     - 73.2
     - 64.2
     - 59.7
   * - Mean register arrival
     - 287.2
     - 230.5
     - 200.1

Insertion and skew are from ``scripts/clock_report.tcl`` on the final
database with its SPEF, without OCV (``runs/r18_r19_crossing.rst``). The mean
arrival is the one that sign-off's port skew check measures on its own
extraction. ``cfg_clk`` reaches its registers 59.4, 45.8 and 38.2 ps after
its pin on average (SS, TT, FF, same check), which matters little against
the 2.0 ns budgets of the register port. The Liberty models contain these
delays in every arc, so a switch STA that uses them with propagated clocks
needs no latency setting of its own for the block.

Resets
------

Each clock domain has its own synchronous, active-low reset, timed like the
interface beside it. ``rst_n`` enters on the west edge with the ingress
budget (550 ps on ``clk``), and ``cfg_rst_n`` on the north edge with the
register port's (2.0 ns on ``cfg_clk``). The switch can assert either one
alone, in mid-traffic. ``interface.rst`` (Resets) gives the exact edges.

A core reset alone clears the slot table, the job masks and the counters,
and every block in flight at that moment returns no beat. The egress pipe
pairs headers with beats by count, so it must reset its header queue with
the same ``rst_n``, and the timing of that reset matters. When ``rst_n`` is
sampled low at edge *k*, the headers of blocks sampled at *k-8* or later
must be dropped. The beat of a block sampled at *k-9* still arrives, and the
egress pipe samples it at edge *k+1*, so a queue that is simply cleared at
edge *k* loses its header and is off by one from then on. Blocks presented
while ``rst_n`` is low are ignored and must not be queued. The first block
served is the one sampled at the first edge that samples ``rst_n`` high.
Software must also write the job masks again, since every mask reads zero
after a core reset and a zero mask forwards every block. The register port
keeps running during a core reset. ``STATUS.CORE_RESET`` is certain to show
a core reset when ``rst_n`` is sampled low at 8 or more edges in a row, and
can miss a shorter one. After any core reset every job mask reads zero.

A configuration reset alone returns the register port to idle and leaves the
core running with its table, masks and counters. An access that was in
flight may or may not have taken effect, so software should repeat it after
the reset.

IR drop
-------

The static drop limit of 3% per rail, taken with 5 mW for each 256x256 and 3
mW for each 256x128 macro, is the block's share of the chip's budget. The
switch grid's own drop down to the block's M9 pins adds to it, so the rest
of the chip budget is what the switch grid may use.

.. list-table:: Static drop, run R18 (full sign-off)
   :header-rows: 1
   :widths: 30 35 35

   * - Rail
     - Worst drop
     - Share used of 3%
   * - VDD
     - 5.16 mV (0.74% of 0.70 V)
     - about a quarter
   * - VSS
     - 4.15 mV (0.59%)
     - about one fifth

Sign-off computed these at 82.1 mW, the bench workload's power at TT, with
an ideal supply on each of the 27 M9 straps of each net. Each copy draws
about 117 mA, about 4.3 mA per strap, and the 32 copies about 3.8 A.

Scan chain view
---------------

The block has 16 scan chains. Chains 0 to 14 shift on ``clk`` and chain 15
on ``cfg_clk``, and ``scan_en`` is the only test control. Every flop is an
ASAP7 scan flop that takes its scan input on SI and passes its QN to the
next flop, so the sense of the shifted data flips at each flop. Each
``scan_out`` is driven by an AND gate of the last flop and ``scan_en``,
which holds the pin low in functional mode.

``prion_agg.scan`` is traced from the final database by the same script
that writes the chain list for ``make scan-sim``. It is plain text with one
item a line. A header comes first, then a block per chain from ``chain``
to ``end``, and lines that start with ``#`` are comments.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Line
     - Meaning
   * - ``design prion_agg``
     - Module name in the netlist
   * - ``scan_enable scan_en high``
     - Scan enable port and its active level
   * - ``shift_clock <clock> <period> ps``
     - Each shift clock and its period in the shift mode constraints
   * - ``chains 16``
     - Number of chain blocks that follow
   * - ``chain <n>``
     - Start of chain *n*
   * - ``scan_in``, ``scan_out``
     - The chain's ports (``scan_in[3]``, ``scan_out[3]``)
   * - ``clock``
     - Shift clock of the chain
   * - ``length``
     - Number of flops
   * - ``scan_out_phase``
     - ``same`` when a bit reaches ``scan_out`` as it was driven on
       ``scan_in``, ``inverted`` when it arrives complemented
   * - ``out_gate <instance> <cell>``
     - The AND gate that drives ``scan_out``
   * - ``flop <position> <phase> <instance>``
     - One line per flop in shift order, position 1 next to ``scan_in``.
       The phase tells whether the flop's QN carries the bit driven on
       ``scan_in`` (``same``) or its complement (``inverted``).
   * - ``end``
     - End of the chain

Test generation at the switch reads the chain ends, the clock and the
length from each block. With ``scan_en`` asserted high, a chain loads one
bit per rising edge of its clock, so a chain of length *L* takes *L* shift
cycles to load and unload, and all 16 chains can shift together because
both clocks have the same shift period. The flop lines give the order in
which the pattern must be laid out, with position *L* loaded first. The
phase of each flop tells the tool whether to invert the bit it places
there, because the value the flop holds is the complement of its QN. The
expected data at ``scan_out`` is inverted on every chain whose
``scan_out_phase`` is ``inverted``. Note that ``scan_out`` reads 0 whenever
``scan_en`` is low, so it can only be strobed while shifting.

``scripts/scan_view_check.py`` traces every chain again in the final
netlist. It requires each flop's SI to come from the QN of the flop before
it (or from ``scan_in``) through buffers and inverters only, its CLK from
the named clock through buffers and clock gates, and its SE from
``scan_en``. It also checks the phases against the inverters it passed, the
AND gate at the end, that every scan flop of the netlist is on exactly one
chain, and that the chain list of ``make scan-sim`` has the same ports,
clocks, lengths and flop order.

What the views leave out
------------------------

* The Liberty models carry the block's own arcs with the clock tree inside,
  at one corner each, and leave out OCV derates, drivers and loads, which
  the switch applies. ``spec.rst`` (Integration) lists the two bounds of
  the block's SDC that no Liberty arc can hold and that the switch must
  apply again on its pins.
* Each output arc carries the late delay of the max analysis and, in
  rise-only and fall-only groups, the early delay of the min analysis, and
  so does each path from an input straight to an output (``scan_en`` to
  each ``scan_out``). On the final database of R20 the models' worst port
  path differs from the block's own STA by 6.5 ps at SS, 4.7 ps at TT and
  3.8 ps at FF, within the 10 ps limit (``scripts/liberty_accuracy.tcl``).
  R18's models, with the late delay alone on the input-to-output arcs,
  were 11.2, 10.7 and 10.2 ps off on the minimum delay from ``scan_en`` to
  ``scan_out[15]`` (release 1.2, R16: 9.2, 8.3 and 8.0 ps; R13: 6.7, 5.0
  and 5.6 ps). The arcs assume an ideal edge at the clock pin, which makes
  the outputs about 4 ps early at SS behind the switch's BUFx4.
* The models carry no power. The block's power is 82.1 mW on the bench
  workload at TT (R18).
* Every figure that involves the SRAM macros is an estimate, since their
  Liberty is typical only and the block derates it by 10% at every corner.
  That includes the Liberty models, the drop and the power (whose macro part,
  54.6 mW, is the macros' stated figure).
* The GDS has no layout for the fakeram macros, which the kit provides as
  abstracts only. A chip-level DRC or LVS sees empty cells there.
* Hold inside the block is judged on the block alone by sign-off. A flat
  analysis of two copies in a column (above) read the paths inside a copy
  0.0 ps different from the block alone on the netlists of releases 1.0,
  1.1 and 1.2 and on R18's and R20's. That
  analysis models the switch's clock feed and the timestamp link; it does
  not model a switch SDC with other uncertainty or derates, crosstalk from
  switch wires over the copy, or a switch tree whose feed to a copy differs
  from the BUFx12 and wires described above. The sign-off tool's notes for
  ASAP7 report 4 to 6 ps worse hold inside a block in a flat analysis of
  another design, so the block keeps 6 ps of hold at FF on its own
  (``spec.rst``, Hold margin).
* The hand-off SDC of the functional mode leaves ``scan_en`` free, as the
  flow timed it, and bounds ``scan_en`` to ``scan_out[15]``. Sign-off holds
  ``scan_en`` low in that mode instead.
