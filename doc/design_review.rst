Design review
=============

The plan was reviewed before design work by readers who had no part in it
and got only the requirements and the plan. Each finding below came with a
failing case. A second review of the plan added PR-1 and PR-2, and our own
work on the specification added the OWN rows. Bench runs are named by their
plusargs (``+test=NAME``) in ``design.json``. The result column gives the
outcome on the design as it stands, with the run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 26 18 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - Job 2 has mask 0xFF and peer 9 sends a block. With the mask test last,
       the block allocates and later adds a ninth contribution. With a zero
       mask every block completes alone.
     - high
     - Mask tested first, at IN. A zero mask or a peer outside it gives a
       forward beat and never touches the table.
     - bench ``lookup``, ``masks``, ``review``; slot protocol model
     - bench passes (R05 sign-off run)
   * - DR-2
     - N at cycle 0 and N+1 at cycle 3 on one slot. With both halves read at
       AC, N's half-1 write comes after N+1's read, so N+1 adds onto a stale
       half 1.
     - high
     - B read at X1, one cycle after A, so both halves are read three
       cycles before their write-back and share one forwarding rule.
     - bench ``hazards`` (d = 2 to 5, every pair of kinds); pipeline model
     - bench and model pass (R05)
   * - DR-3
     - A one-peer job misses with both candidates occupied. Evicting and
       completing at once needs 864 bits of payload in a 608-bit beat.
     - high
     - Complete on arrival: no allocation or eviction, the result goes into
       the shadow of the candidate that allocation would pick.
     - bench ``lookup``, ``review`` (with a retransmit afterwards)
     - bench passes (R05)
   * - DR-4
     - Blocks accepted at cycles 100 to 108 and ``rst_n`` falls at 109.
       Their beats are lost and the egress pipe's count is off. With an
       asynchronous release the first served edge is not defined.
     - high
     - Both resets synchronous and timed like their interface. The first
       served edge and the lost beats are stated in ``interface.rst``. The
       switch resets its egress header queue with ``rst_n``.
     - bench ``reset_core``, ``review``
     - bench passes (R05, R18); the crossings check passes on the routed netlist (R18)
   * - DR-5
     - Stage 1 of the adder starts from a macro output, so an even split of
       the adder misses stage 1 by about 150 ps.
     - high
     - Separate budgets: alignment in stage 1 (about 770 ps), add,
       normalize and round in stage 2 (about 1,090 ps).
     - placed timing at SS, worst lane paths in ``runs/``
     - setup at SS -32.6 ps on the routed block before the ECO (R05), on a lane alignment path of stage 1; +1.6 ps at sign-off in R07, the worst path again from the accumulator wrapper's bypass select into a lane's alignment
   * - DR-6
     - 16-bit stamps wrap after 65,536 blocks and the younger occupant is
       evicted.
     - medium
     - 24-bit stamps in the word's top bits, age modulo 2^24, right for
       occupants idle up to 2^24 - 1 blocks.
     - model test of the wrap; bench ``lookup`` ranks ages across banks
     - model test passes; the bench covers the low 14 bits only
   * - DR-7
     - Key K completes in bank 0, later again in bank 1. A retransmit finds
       two shadows and bank 0's older result is resent.
     - medium
     - Shadow valid bits in flops. A completion clears the other
       candidate's shadow valid bit when it holds the same key.
     - bench ``review``; model test
     - bench passes (R05)
   * - DR-8
     - The core raises the acknowledge of a mask write and ``rst_n`` falls
       0.3 ns later, cutting the acknowledge to one core cycle.
     - medium
     - The core side of the handshake is never reset by ``rst_n`` and serves
       only while the core is out of reset. It is reset from a ``cfg_clk``
       register of the sampled ``cfg_rst_n`` level through a synchronizer,
       shows that reset back to the port, and the port takes no core access
       until the core side is out of it again.
     - bench ``reset_core``, ``review``; register unit test
     - bench passes (R18), register unit test passes (213691d); crossings check passes on the routed netlist (R18)
   * - DR-9
     - If DC is split, the slot-table write lands a cycle after the next
       block's read at d = 2, which then allocates the key a second time.
     - medium
     - A split must add forwarding of the new entry. DC is not split in
       this design.
     - pipeline model (rerun on any change to the stage table)
     - pipeline model, no error
   * - DR-10
     - Macro inputs need about 34 ps more hold at FF than a scan flop gives,
       which takes 5,600 to 9,400 delay cells.
     - medium
     - Macro clock pins clocked about 40 ps ahead of their drivers, delay
       cells for the rest, and 5,000 hold buffers in the cell budget.
     - hold at FF in the first full pass, cell count by kind in ``runs/``
     - 5,147 hold buffers; hold at FF -5.1 ps on 6 paths before the ECO (two scan inputs, ingress to payload registers), none at macro inputs (R05); R07: 4,369 hold buffers, hold at FF +3.9 ps at sign-off
   * - PR-1
     - Job 3 (mask 0x3) is aborted and its number reused. The new peer 0
       hits the old slot with its bit set and gets a duplicate, and the
       result mixes old and new sums. A retransmit can get the old shadow.
     - high
     - Writing zero to a job mask drops every slot and shadow of the job,
       using 4-bit job tags in flops beside the valid bits, before the write
       is acknowledged.
     - bench ``masks``; model test; slot protocol model
     - bench passes (R05)
   * - PR-2
     - Job 2 has mask 0x7 and a slot with bitmap 0x3. The mask is narrowed
       to 0x3. Peers 0 and 1 retransmit and get duplicates, and the slot
       never completes.
     - medium
     - A hit with the peer bit set completes the slot with its sums
       unchanged when the stored bitmap covers the mask.
     - bench ``masks``, ``lookup``; model test; slot protocol model
     - bench passes (R05)
   * - OWN-1
     - A resend at d = 2 to 4 after a completion reads the shadow at AC
       before the completing block has written it.
     - medium
     - The shadow is read at X4, after every earlier completion has
       written it, so no forwarding is needed.
     - bench ``hazards`` (resend at d = 2 to 5); pipeline model
     - bench passes (R05)
   * - OWN-2
     - A block completing on arrival at d = 2 after an add to the occupant
       of the same slot must not make the next block forward from its own
       lane result, since it does not write the accumulator.
     - medium
     - Forwarding only from blocks that write the accumulator (add,
       allocate, evict).
     - bench ``hazards``; pipeline model
     - bench passes (R05)
   * - OWN-3
     - The two hashes are both XORs of rotated index bytes, and rotation keeps
       a byte's parity. For one job, h1 is then tied to h0: of the 65,536
       slot pairs only 16,384 occur, and two keys that share h0 also share h1
       with a chance of 1/64 rather than 1/256. Both candidates are taken
       about four times as often as with independent hashes, which means
       more evictions under load. Jobs of different parity classes never
       share a pair.
     - low
     - None. The pair is kept, because a second hash with every pair gave
       no measurable gain in the reference model (see below).
     - ``model/hash_pair.py`` (821dec1); model test of the hash values; bench
       ``lookup`` builds collisions with the present formula
     - kept. Evictions changed by -2% to +4% and forwards by -8% to +17%,
       inside the spread between seeds. The hash path has 670.1 ps of
       slack at placement (R05, SS), so timing was not the obstacle.
   * - OWN-4
     - Round 1 of key K completes in bank 0. Round 2 allocates bank 0 again,
       and the slot is then evicted. A retransmit of round 2 misses, finds
       round 1's shadow and is resent the old result. Found by the slot
       protocol model.
     - high
     - An allocation clears the shadow valid bit of either candidate that
       holds its key.
     - bench ``lookup`` (fails on the previous RTL); model test; slot
       protocol model mutant ``shadow_clear``
     - bench passes (R05)
   * - OWN-5
     - Two configuration resets about 22 to 27 ``cfg_clk`` edges apart with
       ``clk`` at 20 ns against a 4 ns ``cfg_clk``. The port takes the
       core side's echo of the first reset for the release of the second,
       and its request reaches the core side on the edge at which the core
       side leaves its second reset, so the access is never answered.
     - low
     - None in the RTL. The switch must keep ``clk`` faster than a quarter
       of ``cfg_clk`` (``spec.rst``, Clocks and resets). A reset bit that
       toggles and returns with the echo would remove the case.
     - register unit test at ``clk`` periods of 1 to 16 ns
       (``regs-test``) and 20 ns (``regs-slow-core``)
     - open. 1 to 16 ns pass (c11fa1a); 20 ns hangs 24 of 1,344
       double-reset cases

Hash pair measurement
---------------------

The review asked whether the tie between h0 and h1 (OWN-3) costs evictions
or end-host forwards. Every rotation in h1 is by an odd amount and moves the
even bits of a byte to odd positions. Two parities are therefore tied: the
even bits of h0 against the odd bits of h1, and the odd bits of h0 against
the even bits of h1. That is why a job reaches 2^14 of the 2^16 slot pairs.

We compared the present pair with one that differs only in h1, where byte 0
is multiplied by x in GF(2^8) (modulo x^8 + x^4 + x^3 + x + 1) before its
rotation. This reaches all 2^16 pairs and costs three XOR gates. Note that
multiplying all four bytes by x leaves the reach at 2^14, as the script
prints. ``model/hash_pair.py`` runs the reference model with either pair.

The workload has four jobs (1, 6, 11 and 12, with 4, 8, 16 and 32 peers)
and a fixed number of live keys with random 32-bit indices. Each block
comes from a random live key and one of its peers that has not sent yet, and
a finished key is replaced by a new one. 2% of blocks are sent again as
retransmits between 1 and 2,048 blocks later. Rates count 300,000 blocks
after 20,000 of warm-up. Live slots exceed live keys because the remaining
peers of an evicted key start a partial that never completes and is itself
evicted later.

.. list-table::
   :header-rows: 1

   * - Live keys (of 512 slots)
     - Seed
     - Live slots
     - Evictions per 1,000 blocks
     - Forwards per 1,000 blocks
   * - 25%
     - 7
     - 33.2% / 33.5%
     - 9.38 / 9.79
     - 0.35 / 0.40
   * - 25%
     - 8
     - 33.1% / 32.8%
     - 9.29 / 9.24
     - 0.42 / 0.39
   * - 50%
     - 7
     - 65.0% / 64.9%
     - 55.81 / 56.53
     - 0.73 / 0.73
   * - 50%
     - 8
     - 65.2% / 65.1%
     - 56.46 / 55.42
     - 0.77 / 0.90
   * - 85%
     - 7
     - 87.8% / 88.0%
     - 184.66 / 184.59
     - 3.07 / 2.87
   * - 85%
     - 8
     - 88.2% / 87.7%
     - 180.49 / 184.19
     - 2.75 / 2.85

Each cell gives the present pair first and the full-reach pair second
(``python3 model/hash_pair.py 7`` and ``... 8`` at commit 821dec1, about
50 s each). We would have changed the hash for a drop of a quarter or more
in evictions or forwards at any of the three loads. Evictions moved by at
most 4% in either direction. Forwards are rare (about 100 to 900 in a run),
and their changes of -8% to +17% go both ways and are of the size that a
second seed gives alone. With random keys, any pair of full reach spreads
the keys evenly over all 2^16 pairs, so the other full-reach variants would
give the same figures. Strided or clustered indices were not run. The
fourfold chance in the failing case applies to two keys that already share
h0, and it did not show in the eviction rate.

The hash path was timed on the placed database of R05 with placement
parasitics at SS in functional mode (``report_checks -through`` the output
pins of the 56 ``u_ingress/hash`` cells). The worst path runs from
``u_ingress/in_side[33]`` through three XNOR2 levels into
``u_slot_state/bank_flops[1].candidate[5]`` with 670.1 ps of slack. The
worst into the ``rd_hash`` registers has 703.8 ps, and the worst hold
through the hash 119.9 ps. Each XNOR2 on these paths takes 24 to 36 ps, so
the multiplication by x would add at most one such level, about 35 ps. The
same session gave +43.7 ps for the whole design, as R05 recorded at
placement.
