Prion-AGG specification
=======================

Prion-AGG aggregates sparse gradients inside a training-fabric switch.
Workers send index blocks of 16 BF16 values. The block looks each one up in a
two-bank hash table of 512 slots, adds it into FP32 partial sums kept for
that slot, and returns exactly one 608-bit beat per block, ten cycles later.
It is hardened on ASAP7 as one flat macro with eight SRAM macros, closed at
800 MHz, and the switch places 32 copies in two columns. The port-level
behaviour, register map and reset rules are in ``interface.rst``. This page
covers how the block does it and how it is laid out.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Core clock ``clk``
     - 1.25 ns (800 MHz) at SS, 0.63 V, 100 C
   * - Configuration clock ``cfg_clk``
     - 4.0 ns, asynchronous to ``clk``
   * - Block rate
     - one every 2 cycles, 102.4 Gb/s of BF16 payload
   * - Latency
     - 10 cycles for every beat kind (limit 12)
   * - Slots
     - 2 banks of 256
   * - Lanes (``LANES``)
     - 8 BF16-into-FP32 adders, each used every cycle at full rate
   * - Jobs, peers
     - 16 jobs, 32 peers per job
   * - SRAM macros
     - 2 ``fakeram_256x128``, 6 ``fakeram7_256x256``

``LANES`` was fixed at 8 from the cell count of the first synthesis, see
``runs/``. With four lanes the block would accept one block every four
cycles at a latency of up to 14, which the egress pipe can take but which
halves the throughput, so it is kept only as the fallback the requirements
allow.

Pipeline
--------

A block is sampled into the ingress register at edge *n*. Cycle *k* below is
the cycle after edge *n+k*.

.. list-table::
   :header-rows: 1
   :widths: 8 6 86

   * - Stage
     - Cycle
     - Work
   * - IN
     - 0
     - Ingress register. Hashes, job mask lookup and mask test. The 24-bit
       accepted-block count gives the stamp. Slot-table addresses are
       registered beside the macros.
   * - RD
     - 1
     - Both slot-table macros read, at h0 in bank 0 and h1 in bank 1.
   * - DC
     - 2
     - Lookup on both words and the valid flip-flops: action, chosen bank
       and slot, new word. Valid and job-tag flip-flops updated at the end of
       the cycle.
   * - AC
     - 3
     - Slot-table write. Accumulator A read.
   * - X1
     - 4
     - Accumulator B read. Half 0 (values 0 to 7): old value selected,
       adder stage 1.
   * - X2
     - 5
     - Half 0 adder stage 2. Half 1 (values 8 to 15): old value selected,
       adder stage 1.
   * - X3
     - 6
     - Half 1 stage 2. Half 0 written back to A and rounded to BF16.
   * - X4
     - 7
     - Half 1 written back to B and rounded. Shadow read for a resend.
   * - WB
     - 8
     - Shadow write on completion. Beat kind, header, payload and bitmap
       selected.
   * - OUT
     - 9
     - Beat register drives ``beat_valid`` and ``beat_data``.

Every block takes the same path whatever it turns out to be, so the latency
is fixed and no stage ever stalls. Blocks arrive at least two cycles apart at
any phase, so no stage may assume even or odd cycles.

The plan read the shadow at AC. We read it at X4 instead, because every
earlier completion has written the shadow by then (a completion writes at its
WB, cycle 8, and a later block reads at its cycle 7, at least two cycles
later). A resend therefore needs no forwarding from the rounding stage, and
the shadow macro output goes through one mux into the beat register at the
east edge.

Memories
--------

Every macro is single-port and sits behind a wrapper with a one-entry write
buffer. A read has the port first. A write that meets a read waits in the
buffer and is written in the next cycle, which is always free because reads
come at most every other cycle. A read of the buffered address, or of the
address written in the same cycle, returns the buffered word. A macro's
output is valid only in the cycle after its read (the model drives X
otherwise), so it is always used in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 50

   * - Use
     - Macro
     - Per bank
     - Word
   * - Slot table
     - ``fakeram_256x128``
     - 1
     - index [31:0], job [35:32], bitmap [67:36], shadow job [71:68],
       shadow index [103:72], age stamp [127:104]
   * - Accumulator
     - ``fakeram7_256x256``
     - 2
     - A: FP32 values 0 to 7, B: values 8 to 15, value *i* at
       ``[32i+31:32i]`` of its half
   * - Shadow
     - ``fakeram7_256x256``
     - 1
     - 16 BF16 results, value *i* at ``[16i+15:16i]``

The shadow macros are the exception. A shadow is written at WB and read at
X4, so with blocks at least two cycles apart a read and a write never meet on
it, and its wrapper has no buffer.

Next to the slot tables, in flip-flops, each slot has an active valid bit, a
shadow valid bit, and the job numbers of its active key and its shadow (8
bits in all, 4,096 flip-flops for both banks). The valid bits are flops so
that a core reset empties the table in one cycle. The job tags let a zero
write to a job mask drop all of that job's slots in one cycle, since the job
is otherwise only known from the macro word.

Lookup
------

The valid bits of both candidates are read at RD, beside the macro reads,
which keeps the 256-way select out of DC. The block before is at least two
cycles ahead, so its DC update has landed by then. Both candidate words are
registered at the end of DC, and the chosen word, the new word and the
beat's key and bitmap are formed from them at AC.

The DC stage decides one of the rows of ``interface.rst`` from the two
candidate words. The mask test is done first, at IN (DR-1): a block whose
job has a zero mask or whose peer is outside the mask is forwarded and never
reads or writes the table. The job's mask and the one-hot peer bit are
registered at IN so that DC only compares.

The age of an occupant is the block's own stamp minus the occupant's stamp,
modulo 2^24 (DR-6). This is the dynamic priority of *Design and
implementation of scheduling mechanism for high performance machine learning
SIMT processor* (section 5.3), where the warp just served goes to the back of
its queue: a slot that has just accepted a block is the youngest and is
evicted last. The bitmap update is the ORed requester mask of the
address-merge buffer in *Design and implementation of high performance SIMT
processor storage system for machine learning* (section 3.2.1), with one bit
for each peer.

A block that completes on arrival (its own peer covers the mask) neither
allocates nor evicts (DR-3). Its result goes into the shadow of the candidate
that allocation would pick, so a later retransmit finds it, and the slot's
occupant keeps its sums. A completion also clears the other candidate's
shadow valid bit when that shadow holds the same key (DR-7).

When a mask is narrowed (a worker fails), a slot can hold a bitmap that
already covers the new mask. A block that hits it with its bit set completes
it with the stored sums: the lanes add -0.0, which leaves every FP32 value as
it was, and the result beat goes out. Without this, such a slot would answer
duplicates until it was evicted.

Writing zero to ``JOB_MASK[j]`` ends job *j*. The new mask stops its blocks
at IN at edge *w*. The last block that passed the old mask is at DC in cycle
*w+1*, so at edge *w+3* the slot logic clears every valid bit whose job tag
is *j*, and the register port acknowledges afterwards. A DC update in the
same cycle wins over the clear for its own slot. A flush that lands at the
end of RD, after the valid bits were read, is applied at DC from the job
fields of the candidate words, which equal the tags while a valid bit is
set. A reused job number then starts from an empty table.

A block sampled in the cycle right after an accepted block is dropped at IN.
That keeps every read at least two cycles from the next, which is what lets
one-entry write buffers serve.

Accumulate loop
---------------

Eight lanes add the 16 values in two halves. Each lane is a two-stage FP32
adder. Stage 1 takes the exponent difference, swaps the operands and aligns
the smaller one with guard, round and sticky bits. Stage 2 adds, normalizes,
rounds to nearest even and flushes. Lane *i* handles value *i* in one cycle
and value *i+8* in the next, so each stage is busy every cycle at full rate.

A block N+1 that arrives *d* cycles after block N on the same bank and slot
must add onto N's result. Both halves are read three cycles before their
write-back (A read at AC and written at X3, B read at X1 and written at X4),
which gives one rule for both halves (DR-2):

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Gap d
     - Where N's result is when N+1 reads
     - Old value taken from
   * - 2
     - in the lane result register
     - the lane's own result register
   * - 3
     - being written in the cycle N+1 reads
     - the wrapper's write buffer
   * - 4 or more
     - written
     - the macro

Only an add, an allocation and an eviction write the accumulator. An
allocation takes -0.0 as the old value, since -0.0 + x is x for every x, so
the macro's old contents never matter. An eviction's partial is the old value
after this selection, never the raw macro output.

The loop is lane result register, forwarding mux, stage 1, stage-1 register,
stage 2, result register, in two cycles. Stage 1 starts from a macro output,
so its budget is smaller:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item (SS, ps)
     - Stage 1
     - Stage 2
   * - Clock period
     - 1250
     - 1250
   * - Setup uncertainty
     - 30
     - 30
   * - Flip-flop setup
     - 24
     - 24
   * - Start: macro clock-to-output with 10% derate, or flip-flop
     - 240
     - 45
   * - Buffer to the far bank
     - 36
     -
   * - Wrapper bypass mux
     - 45
     -
   * - Bank and forwarding mux
     - 68
     -
   * - Left for adder logic, after 5% derate
     - about 770
     - about 1,090

Stage 1 therefore holds the exponent difference, swap and alignment, and
stage 2 the rest. If placed timing still misses, a spare cycle can capture
the macro outputs first (latency 11), which moves every forwarding distance
by one and is checked in the pipeline model first.

Clocks and resets
-----------------

``clk`` runs the whole core. ``cfg_clk`` runs the register port only. The job
masks and the counters live in the core and are reached through a four-phase
level handshake, with two-flop synchronizers on the request and on the
acknowledge. The write flag, address, write data and read data are held in
registers that change only when an access is taken or served, never at a
reset, so the core serves a cut access whole or not at all.

The core's own reset never touches the core side of this handshake, which
serves a request only while the core is out of reset (DR-8). A core reset
therefore never cuts an acknowledge short, and a core register access waits
while the core is in reset. The core side is reset instead from a ``cfg_clk``
register of the ``cfg_rst_n`` level that the port samples, brought into
``clk`` through a synchronizer. That register stays low until the core side
shows its reset back to the port through a second synchronizer, and the port
takes no core access until the core side has shown its release as well. A
``cfg_rst_n`` level that no ``cfg_clk`` edge samples therefore changes
nothing, and an acknowledge of a cut access has been cleared and has left
the port's synchronizer before a new request can see it.

A core register access takes at most 7 ``cfg_clk`` edges from the edge that
samples ``reg_req`` to the edge that raises ``reg_ack``. The port loads the
access and raises the request at the next edge, the request crosses within
1250 ps, and the core serves it after two or three ``clk`` edges of
synchronizer (three edges more for the flush of a zero write). The
acknowledge crosses back within 1250 ps and takes two or three ``cfg_clk``
edges of synchronizer. After a configuration reset the port takes the
access only once the reset has crossed to the core side and its release has
come back, at most 11 edges after the last edge that samples ``cfg_rst_n``
low, so the bound there is 18 edges.

The reset handshake needs ``clk`` to be faster than a quarter of
``cfg_clk``. Two configuration resets less than about four ``cfg_clk``
cycles apart can let the port take the core side's echo of the first reset
for the release of the second. The port's next request then reaches the
core side at least three ``cfg_clk`` periods after that echo falls, which is
10.75 ns after the core side leaves its second reset at the block's own
periods. With a ``clk`` period of four ``cfg_clk`` periods plus both
crossing wires or more (16 to 18.5 ns against a 4 ns ``cfg_clk``), the
request can arrive on the edge at which the core side leaves that reset.
The core side then starts with the request already high, never answers it,
and the access hangs until the next configuration reset. The register
testbench passes at ``clk`` periods of 1 to 16 ns and shows the hang at
20 ns (``make -f tests/regs.mk regs-slow-core``, outside ``make test``).

Both resets are synchronous inputs, timed like the interface beside them
(DR-4). ``rst_n`` is registered once into the core reset register, which
clears every control register of the core. ``blk_valid`` is also gated by
``rst_n`` itself at the ingress register, so the first block served is the
one sampled at the first edge that samples ``rst_n`` high.

Clock gates sit behind a wrapper on the ASAP7 integrated clock gate, with
``scan_en`` as the test enable, on the register groups that load with a
valid: the ingress data register, the payload pipe, the lane stages and the
beat register.

Test
----

Scan uses 16 chains: chains 0 to 14 on ``clk`` and chain 15 on ``cfg_clk``,
so no chain crosses clocks, and ``scan_en`` is the only test control. No
reset is asynchronous, so every flop is a scan flop. The scan ports stand in
the RTL with ``scan_out`` tied low, and the flow stitches the chains by
location after global placement. No chain ends on the first stage of a
synchronizer.

Floorplan
---------

The outline is a rectangle 1.5 times as wide as tall at 53% starting
utilization, counted as standard cells plus macros over the core. The height
is a multiple of the 10.8 um switch grid pitch, so M8 and M9 continue across
abutted copies. The macros take 19,567 um2 (six 33.25 x 84 um and two
16.72 x 84 um). The outline is set from the standard-cell area of the first
synthesis, see ``runs/``.

The outline at RTL freeze, from the floorplan stage of run R04:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Width x height (um)
     - Area (um2)
   * - Die
     - 291.6 x 194.4
     - 56,687
   * - Core (rows)
     - 291.6 x 193.86
     - 56,530
   * - Standard cells, synthesized netlist
     -
     - 9,450
   * - Standard cells with scan flops and taps
     -
     - 10,466
   * - Macros
     -
     - 19,567

The synthesized cells and macros fill 51.3% of the core, and 53.1% once the
flops are scan flops and the tap cells are in. The 53% target is taken at
that second figure, because both are in place before any timing repair.

Macros stand in columns, bank 0 flush with the north edge and bank 1
mirrored against the south, with a channel of about 15 um between them.
From west to east:

.. code-block:: text

   north: cfg_clk cfg_rst_n reg_* ts_in (over the west region)
   +----------+-----+------+--------+------+------+---------+
   | ingress  | ST0 | AA0  | lanes  | AB0  | SH0  | beat    |
   | hash     |<    |     >|        |<     |     >| assembly|
   | lookup   +-----+------+ write  +------+------+ and     |
   | job table|   middle channel    |             | beat    |
   | CDC, regs+-----+------+ back   +------+------+ register|
   |          | ST1 | AA1  |        | AB1  | SH1  |         |
   |          |<    |     >|        |<     |     >|         |
   +----------+-----+------+--------+------+------+---------+
   west: clk rst_n blk_*     south: ts_out scan_*     east: beat_*

``<`` and ``>`` mark each macro's pin edge, all pins being on one 84 um edge
on M4. Macros keep R0, MX, MY or R180, since turned pins cannot be reached.
The slot tables face the lookup logic, accumulators A and B face each other
across the lanes channel, and the shadows face the output region. The
timestamp pins sit over the west region, ``ts_out`` on the south edge at the
same x as ``ts_in`` on the north edge bit for bit, so a column of copies
abuts.

Power grid
----------

M1 and M2 carry the cell rails, M5 and M6 straps are at 5.4 um, and M7, M8
and M9 straps are at 10.8 um. That pitch is taken as the switch grid's, and
the block's supply pins are its M9 straps. Signals stay on M1 to M7. The
static drop limit of 3% per rail is taken at 5 mW for each 256x256 macro and
3 mW for each 256x128 macro. At the switch level the block's drop adds to
the grid's own, so the 3% is the block's share.

Sign-off
--------

The machine's ``signoff`` command is the sign-off. Its configuration is
``signoff/prion_agg.toml``, which includes the locked limits. Figures that
rest on the SRAM macros' typical-only Liberty (10% derate at every corner)
or on their abstract views are estimates.

Hold margin
~~~~~~~~~~~

The block keeps at least 6 ps of hold slack at FF on its own, in both modes,
where sign-off asks for 0. The switch times the copies in its own analysis,
which may be flat, with its own clock feed to each copy, and the sign-off
tool's notes for ASAP7 report hold inside a block read 4 to 6 ps worse flat
than on the block alone. The margin is the top of that range. It is also
at least the change that ``scripts/flat_column.tcl`` measures on two copies
of the block in a column, plus 2 ps: that change was 0.0 ps on every listed
endpoint at SS and FF in both modes on the release 1.0 netlist
(``doc/integration.rst``), so the 6 ps bind. The ECO stage keeps the margin
(``flow/scripts/eco.tcl``): whenever hold at FF on the routed wires is under
6 ps, it repairs hold to 12 ps, judges the result on its own extraction
after the reroute, and repairs once more if that is still under 6 ps.
``make signoff`` runs the flat column timing, which fails on any negative
slack inside either copy or on the timestamp link.

Verification
------------

The bench in ``tb/prion_agg_tb.sv`` was written from ``interface.rst`` and
holds its own model of the block. It checks every output in every cycle:
each beat bit for bit at a latency of exactly 10, ``beat_data`` holding
between beats, ``ts_out``, ``scan_out`` at zero, and the register handshake.
Its ten runs are:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Run
     - Contents
   * - ``lookup``
     - every lookup row, bank choice and age ranking across banks
   * - ``hazards``
     - every pair of kinds on one slot at d = 2, 3, 4 and 5, in both banks
   * - ``reset_core``
     - core reset in mid-traffic, the first served edge, a core register
       access waiting through the reset
   * - ``reset_cfg``
     - configuration reset in mid-access and mid-traffic, the first served
       edge
   * - ``registers``
     - every register and unlisted addresses, aligned and not
   * - ``masks``
     - mask writes under traffic, narrowing, the zero-write flush over all
       512 slots, the reused job number, the late flush at DC
   * - ``fp``
     - signed zeros, subnormal inputs, cancellation at the bottom of the
       range, alignment by every distance, overflow, infinities, NaN, ties,
       and sums at the largest finite value that round up to infinity
   * - ``review``
     - the review cases a bench can show, and ages around powers of two of
       the count
   * - ``workload``
     - sustained traffic at one block every two cycles: 102.40 Gb/s and a
       latency of 10 cycles
   * - ``random``
     - random gaps, a small key space, mask writes and resets

Coverage
~~~~~~~~

The ten runs together reach 100% of the RTL's lines (376 of 376) and 100% of
its branches (206 of 206), against a bar of 90% for each. These figures come
from ``signoff run signoff/prion_agg.toml --only coverage`` on commit
f378139, and again on 4f0635f, and ``make test`` now runs the check. On
commit 91e7333 the same check gave 98.9% of lines (376 of 380) and 98.6% of
branches (205 of 208). The one reachable miss was a sum that rounds up to
infinity with no carry out of the mantissa, which needs the largest finite
FP32 value and so three contributions at exponents 8 apart. The ``fp`` run
now builds that value (0x7F7F_FFFF of either sign) and adds half an ulp,
more, less and minus half an ulp, in an add that completes a slot and in one
whose partial sums are evicted.

Two default arms of state machines are excluded in
``signoff/prion_agg.toml``, because in each the state register is loaded
only with its named codes:

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - Module
     - Arm
     - Why no input reaches it
   * - ``agg_reg_core``
     - ``default`` of the handshake state case
     - two bits and three codes (``IDLE``, ``FLUSH``, ``DONE``), so code 3
       never appears after reset
   * - ``agg_reg_port``
     - ``default`` of the handshake state case
     - three bits and six codes, so codes 6 and 7 never appear after reset

Line and branch coverage says nothing about the values on a covered line.
The age compares, for example, are fully covered although the count never
wraps in the bench (see below).

Mutants
~~~~~~~

The sign-off mutation check passes with 29 of 30 drawn mutants caught over
all modules and 15 of 20 in control logic (commit 8d8086d, again on f378139,
and on 4f0635f with ``signoff run signoff/prion_agg.toml --only
lock,design,bench,coverage,mutants -j 4``, each time with the same six
survivors). The survivors and why they stay:

* Three faults in the 24-bit wrap compares of the age logic (``equal`` stuck
  at 0 over bits 9:8 and at bit 12 in ``wrap0_compare``, and bit 12 of the
  occupant's stamp stuck at 0 in the ``equal`` term of ``wrap1_compare``)
  can only turn a true "block stamp below occupant stamp" into false. That
  compare is true only after the count has passed 2^24 accepted blocks,
  which is 2^25 cycles at full rate. The bench simulates 27 to 41 us per
  second in that check (about 25,000 ``clk`` cycles per second), so reaching
  the wrap would take about 20 minutes of one run, against 40 seconds for
  all runs together. We cannot preset the count from the bench instead,
  because the bench must not reach inside the design (sign-off's design
  check counts such places), and in the netlist runs the count is only a row
  of flip-flop cells. The model test of the wrap covers the rule, and the
  RTL compares are only exercised below the wrap.
* An extra accumulator A read in the other bank (two faults) and a write
  buffer that reloads when there is no write do not change any output, as
  far as we can see: a read and a write on one macro are always at least two
  cycles from the next access, so the extra read only delays a buffered
  write into a cycle that no read uses, and a reloaded empty buffer is never
  read. If a core reset clears the buffer in that cycle, the write is lost,
  but after a core reset every slot is allocated again from -0.0, so the old
  word is never used. This is an argument, not a proof, because the check's
  own analysis did not decide them.

The age ranking is only exercised over the count's low 14 bits in the bench,
and a late flush that never acts at all cannot be told at the ports from a
mask switch one edge later.

Models
------

Two Murphi models in ``formal/`` check the rules before and beside the RTL
(``make model``, about four minutes, outside CI). The slot protocol model
(5.39 million states) has peers, the switch one block at a time and the
end-host, at one slot per bank, three keys, two jobs and two rounds, and
checks ownership, sums as sets of contributions, resends and that every key
can still complete. The pipeline model (4.75 million states) runs the ten
stages cycle by cycle with the four macros of a bank behind their wrappers,
the valid and tag flops, the lane register and the flush timer, and checks
every read against the sequential table. Each model's header says what it
leaves out: the pipeline model has no lookup rules or values, the protocol
model no pipeline, and neither has resets or the register crossing.
``make model-mutants`` breaks one rule at a time and each run fails with its
own message.

What they found and what had to be decided:

* An allocation must drop a shadow of its own key. Round 2 of a key that
  allocated and was then evicted would otherwise answer its own retransmit
  with round 1's result. Rows 7 and 8 now clear it, and the bench's
  ``lookup`` run has the case.
* A flush and a DC update on the same slot at the same edge: the update
  wins for the bit it writes, so a block of another job that completes into
  a slot at that edge keeps its shadow.
* The read of the plan's shadow at AC returns an old result for a resend at
  d = 2 after a completion on arrival, which confirms the move to X4.
* The bypass of the buffered word (as against the word written in the same
  cycle) is never used: each macro is read in one stage only and reads are
  two cycles apart, so the buffer has always drained before the next read.
  The same-cycle bypass serves the slot table at d = 2 and the accumulators
  at d = 3.
* The mask is sampled once, at IN, and that value is used for the completion
  test at DC.

RTL freeze
----------

The RTL was frozen at commit fbf6131. Coverage (100% of lines and branches)
and the mutation check run in CI from commit f378139 on. From there an RTL
change needs a reason from a report, a review finding or a failing test, and
the commit that makes it names that reason. Review finding OWN-3 (hash reach)
was such a reason. It was measured on the reference model and the hash pair
was kept (``doc/design_review.rst``). The register crossing changed at
a4077f4 for two failing cases of the register unit testbench, a ``cfg_rst_n``
level that no ``cfg_clk`` edge samples and a configuration reset that cleared
the held access under the core, and a comment of ``agg_reg_port`` at 213691d.
No other commit has changed ``rtl/`` since fbf6131.

Integration
-----------

The block also rests on rules outside it, which the switch and
its software must keep:

* A key starts its next round only when every peer holds the result and no
  block of the key is in flight. The header has no round number, so the
  block cannot tell a late retransmit of one round from a block of the next.
  Alternating a chunk's index between two values from one iteration to the
  next is enough.
* Every evicted partial and every result of a key reaches the end-host.
  The end-host completes a key only when an evicted partial of that key, or
  a forward of one of its peers in the mask, arrives. It drops a forward of
  a peer outside the mask, which completes nothing, and a mask write alone
  completes nothing either.
* After a mask is narrowed, a result can hold the contribution of a peer
  that was removed. Its bitmap says which peers are in the sum.
* The egress header queue must be reset with ``rst_n``, because blocks in
  flight at a core reset return no beat.
* ``clk`` must run faster than a quarter of ``cfg_clk`` whenever
  ``cfg_rst_n`` can be pulsed, or two close configuration resets can hang
  a core register access (Clocks and resets).

The Liberty models at SS, TT and FF carry the block's own arcs, with the
clock tree inside them and without OCV derates, because the switch's STA
applies its own derates to them. A Liberty arc cannot hold a bound that
ignores clock latency, so the switch must apply two bounds of the block's
SDC again on its pins, each with ``-ignore_clock_latency``: 1250 ps from
``scan_en`` to ``cfg_clk`` with no hold check, and 2500 ps from ``scan_en``
to ``scan_out[15]``. The models are
written without the SDC's drivers and output loads, so the switch times its
own.

Each output has two kinds of clock-to-output arc from the same clock pin. One
group holds the late rise and fall delays of the max analysis. A rise-only
and a fall-only group beside it hold the early delays of the min analysis,
which loads every pin with the low end of its ASAP7 capacitance range. At SS
the early arrivals come up to 26 ps before the late ones (run R06). OpenSTA
takes the later of such parallel arcs in the max analysis and the earlier in
the min analysis, so setup at the switch sees the late arcs and hold the
early ones. Other STA tools were not tried with these models. The paths
from an input straight to an output (``scan_en`` to each ``scan_out``) get
the same pair of early groups beside their late one. Their spread grows
with the number of cells on the path, since each of them drives the low end
of the pin capacitances in the min analysis. On R18's database it was 5 to
11 ps at SS on fifteen chains and 17.1 ps on ``scan_en`` to
``scan_out[15]``, which runs 301 um through three repeaters, and a model
with the late delay alone was 11.2 ps off the block's early delay there. The input arcs carry one
value each, the setup and hold checks as the block's own STA makes them.

The arcs have no input slew axis and are written with an ideal transition at
the model's pins. Behind the ``BUFx4_ASAP7_75t_L`` driver that the SDC
assumes, the clock-to-output arcs are therefore early by about 4 ps at SS,
3 ps at TT and 2 ps at FF (median over the outputs, run R06), and the
switch's setup checks on paths from the outputs need that as margin. Arcs
through the SRAM macros rest on their typical-only Liberty, so the models,
like every figure that involves the macros, are estimates.
