Prion-AGG interface
===================

Prion-AGG takes one gradient block from the ingress pipe at most every two
``clk`` cycles and returns exactly one 608-bit beat for it, ten cycles
later, whatever the block turned out to be. This page gives everything that
can be seen at the ports and through the register port, with the outcome of
every case in which two requests meet on one slot, one register or one reset.
The internal pipeline is described in ``spec.rst``.

Ports
-----

Every input is sampled on the rising edge of its clock and every output is
driven from a register on that clock. Timing budgets are in
``signoff/prion_agg.limits.toml``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 10 56

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.25 ns
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous
   * - ``blk_valid``
     - in
     - 1
     - ``clk``
     - A block is present. No backpressure. At least one idle cycle
       between two blocks.
   * - ``blk_data``
     - in
     - 256
     - ``clk``
     - 16 BF16 values, value *i* at ``[16i+15:16i]``
   * - ``blk_side``
     - in
     - 64
     - ``clk``
     - Sideband, see below
   * - ``beat_valid``
     - out
     - 1
     - ``clk``
     - A beat is present, for exactly one cycle per block
   * - ``beat_data``
     - out
     - 608
     - ``clk``
     - Header, payload and bitmap. Holds its last value while
       ``beat_valid`` is low.
   * - ``cfg_clk``
     - in
     - 1
     -
     - Configuration clock, 4.0 ns, asynchronous to ``clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - ``cfg_clk``
     - Configuration reset, active low, synchronous
   * - ``reg_req``, ``reg_wr``
     - in
     - 1, 1
     - ``cfg_clk``
     - Request level and direction (1 for a write)
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - Byte address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge level
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, loaded when ``reg_ack`` rises
   * - ``ts_in``
     - in
     - 48
     - ``clk``
     - Switch timestamp from the copy above
   * - ``ts_out``
     - out
     - 48
     - ``clk``
     - ``ts_in`` registered once, to the copy below
   * - ``scan_en``
     - in
     - 1
     - chain clock
     - Scan shift enable, 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16, 16
     - chain clock
     - Scan chains 0 to 14 on ``clk``, chain 15 on ``cfg_clk``

Sideband
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Field
     - Bits
     - Meaning
   * - index
     - ``[31:0]``
     - Block index within the job
   * - job
     - ``[35:32]``
     - Job number, 0 to 15
   * - peer
     - ``[40:36]``
     - Sending worker, 0 to 31
   * - retransmit
     - ``[41]``
     - The worker has sent this block before
   * - handle
     - ``[63:42]``
     - Packet handle, not used by the block

The pair (job, index) is the block's *key*.

Beat
~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Meaning
   * - index
     - ``[31:0]``
     - Index of the data carried
   * - job
     - ``[35:32]``
     - Job of the data carried
   * - peer
     - ``[40:36]``
     - The block's own peer
   * - retransmit
     - ``[41]``
     - The block's own retransmit flag
   * - kind
     - ``[44:42]``
     - Beat kind, see below
   * - reserved
     - ``[63:45]``
     - Zero
   * - payload
     - ``[575:64]``
     - Depends on the kind
   * - bitmap
     - ``[607:576]``
     - Depends on the kind

.. list-table::
   :header-rows: 1
   :widths: 8 14 26 32 20

   * - Kind
     - Name
     - Header job and index
     - Payload
     - Bitmap
   * - 1
     - ack
     - the block's
     - zero
     - the slot's bitmap after this block
   * - 2
     - result
     - the block's
     - 16 BF16 results at ``[64+16i+15:64+16i]``, upper 256 bits zero
     - the completed bitmap
   * - 3
     - duplicate
     - the block's
     - zero
     - the slot's stored bitmap
   * - 4
     - resend
     - the block's
     - the stored 16 BF16 results, as for a result
     - zero
   * - 5
     - forward
     - the block's
     - ``blk_data`` at ``[319:64]``, upper 256 bits zero
     - zero
   * - 6
     - evict
     - the evicted occupant's
     - its 16 FP32 partial sums at ``[64+32i+31:64+32i]``
     - the evicted occupant's bitmap

Latency and throughput
----------------------

A block whose ``blk_valid`` is sampled high at rising edge *n* has its beat
on ``beat_valid`` and ``beat_data`` in the cycle after edge *n+9*, so the
egress pipe samples it at edge *n+10*. The latency of 10 cycles holds for
every kind, and beats leave in block order. Blocks may come every second
cycle at any phase, which gives 256 bits every 2.5 ns, or 102.4 Gb/s of
payload at 1.25 ns. A block sampled in the cycle right after an accepted
block breaks this rule. It is dropped, gets no beat and changes nothing, and
the egress pipe's count is then off by one.

Lookup
------

Each job *j* has a peer mask ``JOB_MASK[j]``. Each key has one candidate
slot in each of two banks of 256 slots, at

.. code-block:: text

   b0..b3 = index[7:0], index[15:8], index[23:16], index[31:24]
   h0 = b0 ^ b1 ^ b2 ^ b3 ^ {4'b0000, job}                      (bank 0)
   h1 = rotl(b0,1) ^ rotl(b1,3) ^ rotl(b2,5) ^ rotl(b3,7) ^ {job, 4'b0000}   (bank 1)

where ``rotl(x, n)`` rotates an 8-bit value left by *n*. For example job 0,
index 0x0000_0001 gives h0 = 0x01 and h1 = 0x02.

A slot is *occupied* while it holds an active key with its peer bitmap, FP32
partial sums and age stamp, and it may also hold a *shadow*: the BF16 result
of the last key completed in it. The two are independent, so a slot can hold
an active key and the shadow of another.

A block *hits* a candidate that is occupied by its own key. Its peer bit is
``1 << peer``, and the mask is *covered* by a bitmap when
``(bitmap & mask) == mask``. The first row that applies decides:

.. list-table::
   :header-rows: 1
   :widths: 5 40 40 15

   * - Row
     - Case
     - Action
     - Beat
   * - 1
     - mask zero, or peer bit not in the mask
     - nothing changes, and the table is not read
     - forward
   * - 2
     - hit, peer bit clear
     - add the values, set the bit, stamp the slot. If the new bitmap covers
       the mask, complete the slot.
     - ack, or result on completion
   * - 3
     - hit, peer bit set
     - if the stored bitmap covers the mask (the mask has been narrowed),
       complete the slot with its sums unchanged; else nothing changes
     - result, or duplicate
   * - 4
     - no hit, retransmit, a candidate holds a shadow of the key (bank 0
       first)
     - nothing changes
     - resend of that shadow
   * - 5
     - no hit, retransmit, no shadow of the key
     - nothing changes
     - forward
   * - 6
     - no hit, own peer bit covers the mask
     - complete on arrival: the values are rounded into the shadow of the
       candidate that rows 7 and 8 would pick. That slot's occupant, if any,
       is not touched.
     - result
   * - 7
     - no hit, a candidate free (bank 0 first)
     - allocate it: bitmap is the own peer bit, sums are the values, stamp
     - ack
   * - 8
     - no hit, both occupied
     - evict the older occupant and allocate its slot as in row 7
     - evict

*Completing* a slot rounds its 16 sums to BF16, stores them as the slot's
shadow under the block's key, frees the slot, and sends them in the result
beat. Every completion (rows 2, 3 and 6) also drops the other candidate's
shadow when it holds the same key, so a key never has two shadows. An
allocation (rows 7 and 8) drops a shadow of its own key in either candidate,
since that result belongs to an earlier round of the key. Without this, a
retransmit of the new round whose slot had meanwhile been evicted would be
sent the old round's result.

A retransmitted block that hits is treated as rows 2 and 3 say. A block with
the retransmit flag clear never gets a resend, even if a shadow of its key
exists.

Ages
~~~~

A 24-bit count of accepted blocks (those that pass row 1) runs from zero
after a core reset. A block's stamp is the count before it is counted. Rows
2, 7 and 8 set the slot's stamp to the block's stamp. In row 8 the age of
each occupant is ``(stamp of this block - stamp of the slot) mod 2^24`` and
the occupant with the larger age is evicted, bank 0 on a tie. The rule is
right for occupants idle for up to 2^24 - 1 accepted blocks (about 42 ms at
full rate). An occupant idle for longer can be taken for a young one.

Arithmetic
~~~~~~~~~~

A BF16 value is widened to FP32 exactly. A subnormal input (exponent zero,
fraction non-zero) is flushed to zero of its sign. An allocation starts the
sums at -0.0, so the first block's values are stored exactly as widened,
except that a NaN becomes 0x7FC0_0000.

Sums are IEEE 754 binary32 additions with round to nearest even, applied in
arrival order. A result below 2^-126 in magnitude becomes zero with the sign
of the exact sum, an exact zero sum is +0.0 except that -0.0 + -0.0 is -0.0,
and an overflow rounds to infinity. Any NaN input, or the sum of two
infinities of opposite sign, gives the canonical NaN 0x7FC0_0000.

Results are rounded from FP32 to BF16 by round to nearest even on the 16
dropped bits, so a large value can round to infinity. A NaN gives 0x7FC0.

Examples (values as BF16 bit patterns, FP32 sums in hex):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Contributions in order
     - FP32 sum
     - BF16 result
   * - 0x3F80 (1.0), 0x3F80
     - 0x4000_0000
     - 0x4000
   * - 0x3F80, 0xBF80 (-1.0)
     - 0x0000_0000
     - 0x0000
   * - 0x8000 (-0.0), 0x8000
     - 0x8000_0000
     - 0x8000
   * - 0x0001 (subnormal), 0x8000
     - 0x0000_0000
     - 0x0000
   * - 0x7F80 (+inf), 0xFF80 (-inf)
     - 0x7FC0_0000
     - 0x7FC0
   * - 0x3F80, 0x3381 (2^-24 x 1.0078125)
     - 0x3F80_0001
     - 0x3F80

Registers
---------

The register port uses a four-phase handshake on ``cfg_clk``. The master
raises ``reg_req`` with ``reg_wr``, ``reg_addr`` and ``reg_wdata`` and holds
them. The block raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
master then drops ``reg_req`` and the block drops ``reg_ack``. The master
may raise the next request once ``reg_ack`` is low. ``reg_rdata`` is loaded
when ``reg_ack`` rises (zero after a write) and holds its value otherwise.

Addresses below 0x0100 are served on the ``cfg_clk`` side and raise
``reg_ack`` at the edge that samples ``reg_req`` high. Addresses from 0x0100
up reach the core through a crossing with two-flop synchronizers on the
request and acknowledge levels. They raise ``reg_ack`` at most 7 ``cfg_clk``
edges after that edge, or after the core leaves reset, whichever comes
later. After a configuration reset the bound is 18 edges from the last edge
that samples ``cfg_rst_n`` low. An address that is not listed reads zero and
ignores writes.

.. list-table::
   :header-rows: 1
   :widths: 14 22 8 56

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ``ID``
     - RO
     - 0x5041_4731
   * - 0x0004
     - ``STATUS``
     - RO
     - bit 0 ``CORE_RESET``: 1 while the core is in reset, two to three
       ``cfg_clk`` cycles late. Bits 11:8:
       ``LANES`` (8). Other bits zero.
   * - 0x0100 + 4j
     - ``JOB_MASK[j]``, j = 0 to 15
     - RW
     - Peer mask of job *j*, bit *p* for peer *p*. Zero after a core reset.
   * - 0x0200
     - ``COUNT_ACK``
     - RO
     - Ack beats sent, 32 bits, wrapping
   * - 0x0204
     - ``COUNT_RESULT``
     - RO
     - Result beats sent
   * - 0x0208
     - ``COUNT_DUPLICATE``
     - RO
     - Duplicate beats sent
   * - 0x020C
     - ``COUNT_RESEND``
     - RO
     - Resend beats sent
   * - 0x0210
     - ``COUNT_FORWARD``
     - RO
     - Forward beats sent
   * - 0x0214
     - ``COUNT_EVICT``
     - RO
     - Evict beats sent

The counters are cleared by a core reset. A beat is counted in the cycle in
which it is on ``beat_valid``, and a read returns the count at the core edge
that serves it.

Writing a job mask
~~~~~~~~~~~~~~~~~~

A write to ``JOB_MASK[j]`` takes effect at one core edge *w* between the
rise of ``reg_req`` and the rise of ``reg_ack``. A block sampled before *w*
is looked up with the old mask and one sampled at or after *w* with the new
one, so blocks near the write see the old or the new mask but never a mix,
and the order is free only within the handshake.

Narrowing a mask (a worker has failed) leaves the job's slots in place. A
slot whose bitmap then covers the mask completes at the next block of that
key, which is a duplicate by its bitmap and is answered with a result
(row 3).

Writing zero ends the job. Three core edges after *w* every slot and shadow
of job *j* is dropped, and only then is the write acknowledged. Blocks of
job *j* sampled before *w* are still looked up and answered normally, but
whatever they leave in the table is dropped at *w + 3*. A block of another
job sampled before *w + 3* may or may not still see a slot of job *j*, and if
it evicts one, its evict beat carries job *j*'s partial sums as usual. One
sampled at *w + 3* or later does not see it. A job number can be
reused by writing zero and then the new mask: the new job starts with no
partial sums and no shadows.

Resets
------

Both resets are synchronous inputs, each sampled on its own clock.

Core reset
~~~~~~~~~~

When ``rst_n`` is sampled low at edge *k*:

* ``beat_valid`` is low from edge *k+1* until beats of new blocks come.
* Blocks sampled at edge *k-8* or later return no beat. Blocks sampled at
  *k-9* or earlier return theirs normally. The beat of the block sampled at
  *k-9* is not counted. The switch must therefore reset its egress header
  queue with ``rst_n``.
* A block presented while ``rst_n`` is sampled low is ignored.
* Every slot and shadow, every job mask and every counter is cleared.
  ``STATUS.CORE_RESET`` is certain to show a core reset when ``rst_n`` is
  sampled low at 8 or more edges in a row, and can miss a shorter one. After
  any core reset every job mask reads zero.
* The register port keeps running. An access to an address from 0x0100 up
  waits while the core is in reset and is served once it is out. An access
  that the core has already served when the reset comes completes normally
  on the port, but a mask that it wrote is cleared by the reset.

The first block served after a core reset is one sampled at the first edge
that samples ``rst_n`` high.

Configuration reset
~~~~~~~~~~~~~~~~~~~

When ``cfg_rst_n`` is sampled low, the register port returns to idle:
``reg_ack`` and ``reg_rdata`` are cleared at that edge and requests are
ignored while it stays low. The core keeps running, and its table, masks
and counters are kept. An access that was in flight may or may not have
taken effect, and a write either takes effect entirely or not at all. The
first request served is one that is high at the first edge that samples
``cfg_rst_n`` high. A level of ``cfg_rst_n`` that no ``cfg_clk`` edge samples
changes nothing.

Timestamp and scan
------------------

``ts_out`` is ``ts_in`` registered once on ``clk``, with no reset, in every
mode. In functional mode ``scan_en`` must be 0 and ``scan_out`` is zero. In
shift mode each chain shifts one bit per edge of its clock.
