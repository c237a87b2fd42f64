Latency bench over seeds 1 to 20
================================

The latency bench (``make latency``) sends long C2HData PDUs on 32 queues
into host buffers at 32 different rotations, in segments of 1 to 10 beats
with input gaps, holds ``m_axi_awready`` and ``m_axi_wready`` at 1, and fails
every byte that reaches W more than 10 cycles after the FIFO read of its
beat. On the RTL of commit 6400ecc it passes with seed 1 and fails with 15
of the seeds 1 to 20.

There are two findings. The bench counted every latency one cycle short.
Also, the beats over the bound are the first beats of segments that meet
the costs of a queue switch, in the parser and in placement, and the plan's
latency budget does not count these costs. With the count corrected, every
seed fails.

What was run
------------

The bench was built by ``make latency`` (Verilator 5.046, 4 threads) and
each seed was run as::

  build/bench/latency/nrx_latency_tb +period_ns=1.0 +seed=N

Seeds 1 to 20 were run on the RTL of commit 6400ecc (``rtl/`` has not
changed since, up to commit 6a5ebf3). They were run first with the bench as
it was and then with the corrected count of commit ff8db13. A probe copy of
the bench in ``build/``, which is not committed, printed the ingress, parser,
placement and write port signals in every cycle around a chosen beat. It
also gave each beat's FIFO read, parser acceptance, first W and last W as
edge numbers of one nonblocking counter. The probe changes no logic, and its
counts of late beats equal the bench's own in all 20 seeds.

Results
-------

Worst cycles are given as first W and last byte. The late beats that start a
segment are in parentheses.

.. list-table::
   :header-rows: 1

   * - Seed
     - Beats measured
     - Over the bound, bench as it was
     - Worst, bench as it was
     - Over the bound, corrected count
     - Worst, corrected count
   * - 1
     - 5,442
     - 0
     - 9, 10
     - 58 (57)
     - 10, 11
   * - 2
     - 5,103
     - 1 (1)
     - 10, 11
     - 47 (47)
     - 11, 12
   * - 3
     - 5,449
     - 3 (2)
     - 10, 11
     - 45 (44)
     - 11, 12
   * - 4
     - 5,327
     - 3 (3)
     - 10, 11
     - 49 (45)
     - 11, 12
   * - 5
     - 4,916
     - 3 (3)
     - 11, 11
     - 56 (47)
     - 12, 12
   * - 6
     - 5,101
     - 1 (1)
     - 10, 11
     - 69 (64)
     - 11, 12
   * - 7
     - 5,416
     - 1 (1)
     - 10, 11
     - 67 (56)
     - 11, 12
   * - 8
     - 5,306
     - 3 (3)
     - 10, 11
     - 50 (47)
     - 11, 12
   * - 9
     - 5,201
     - 3 (3)
     - 10, 11
     - 58 (54)
     - 11, 12
   * - 10
     - 5,266
     - 2 (2)
     - 10, 11
     - 57 (56)
     - 11, 12
   * - 11
     - 5,413
     - 1 (1)
     - 10, 11
     - 55 (54)
     - 11, 12
   * - 12
     - 5,342
     - 0
     - 10, 10
     - 64 (60)
     - 11, 11
   * - 13
     - 5,307
     - 1 (1)
     - 10, 11
     - 57 (53)
     - 11, 12
   * - 14
     - 5,076
     - 0
     - 10, 10
     - 67 (56)
     - 11, 11
   * - 15
     - 5,283
     - 4 (4)
     - 10, 11
     - 56 (51)
     - 11, 12
   * - 16
     - 5,463
     - 2 (2)
     - 10, 11
     - 56 (50)
     - 11, 12
   * - 17
     - 5,246
     - 2 (2)
     - 10, 11
     - 57 (54)
     - 11, 12
   * - 18
     - 5,639
     - 0
     - 10, 10
     - 78 (65)
     - 11, 11
   * - 19
     - 5,195
     - 0
     - 10, 10
     - 52 (49)
     - 11, 11
   * - 20
     - 5,387
     - 6 (6)
     - 10, 11
     - 64 (63)
     - 11, 12

In all, 36 beats were over the bound with the bench as it was, and 1,162
with the corrected count, out of 105,878 beats.

The bench's count
-----------------

The bench kept its cycle count in a block of its own with a blocking
increment, and the FIFO-read probe and the write slave read that count at
the same edge. In Verilator the probe ran after the increment and the write
slave, which holds a delay, ran before it. Every latency therefore came out
one cycle short. A beat with nothing to wait for, whose W the plan's pipeline
table places in cycle 8, was counted as 7 (4,344 beats of seed 1).
Commit ff8db13 updates the count with a nonblocking assignment, so that
both blocks see the number of the cycle that the edge ends. The probe's own
counter gives the same figures. With seed 1 the first W then comes after 8
cycles for 4,344 beats, after 9 for 1,003 and after 10 for 95, and the
bytes that wait in the carry for the next beat reach W one cycle after
that.

This fault hid a cycle rather than adding one, so it is not the cause of
the failures. It also means that the figures in the plan's section Latency
and in design review row R8 (first W within 9 cycles, every byte within
10) are one cycle low.

Queue switches
--------------

The probe split the latency of each late beat into its wait at the parser's
port after the FIFO read, its extra cycles in placement beyond the 7 from
acceptance to W, and the wait of its last bytes in the carry. For the 36
beats that failed the bench as it was, the counts below are in the
corrected count.

.. list-table::
   :header-rows: 1

   * - Beats
     - Port wait
     - Placement extra
     - Carry wait
     - Last byte
   * - 26
     - 3
     - 0
     - 1
     - 12
   * - 4
     - 1
     - 2
     - 1
     - 12
   * - 2
     - 2
     - 1
     - 1
     - 12
   * - 2
     - 0
     - 3
     - 1
     - 12
   * - 1
     - 1
     - 3
     - 0
     - 12
   * - 1
     - 2
     - 0
     - 2
     - 12

In the corrected count, 832 of the 1,162 late beats have a port wait of 2,
no placement extra and a carry wait of 1 (last byte 11).

Parser
~~~~~~

The stream brings 0.78 beats a cycle to an engine that takes one, so the
FIFO is nearly always empty. A segment's first beat is read in the cycle in
which it becomes visible on the read side. The look-ahead registers what it
finds, so it would report that start a cycle later, when the beat is
already at the port. The parser learns the new queue at its port in cycle 1
and reads the tracker entry then, which costs a cycle. The tracker is single-port and
the write-back of a queue switched out a cycle earlier goes first, so each
such write-back adds a cycle. After one-beat segments of other queues two
write-backs are queued, and the port waits 3 cycles. Seed 2, beat 2563
(queue 3, the first beat of its segment) follows queue 26's segment and the
one-beat segments of queues 18 and 21. Cycle 0 is the FIFO read, at the
edge of 5,366.713 ns.

=====  ===============================================================
Cycle  Event (probe)
=====  ===============================================================
0      FIFO read. Queue 21's beat is taken at the port with its entry,
       which was read in the cycle before.
1      Beat at the port, queue switch, no entry read ahead. The tracker
       writes back queue 26.
2      The tracker writes back queue 18.
3      The tracker reads queue 3.
4      The entry arrives and the port takes the beat.
7      Item on ``pb_*``
8      The piece fires at placement, with a cache hit.
9      Stage 7 sends the first write beat.
11     First W (``m_axi_wstrb`` fc000000)
12     The last 26 bytes leave with the next beat (``ffffffff``).
=====  ===============================================================

Placement
~~~~~~~~~

A one-beat segment to a buffer at a rotation leaves its last bytes in the
carry. The next segment's first piece takes the flush with it,
but because the piece also writes a beat of its own, stage 7 spends a second
cycle on the joint op. A run of short segments therefore adds a cycle at
every switch, and a context miss adds another. Seed 3, beat 5280 (queue 18,
the first beat of its segment) follows the end of a segment of queue 31 and
the one-beat segments of queues 26 and 4. Cycle 0 is the FIFO read, at
10,306.713 ns.

=====  ===============================================================
Cycle  Event (probe)
=====  ===============================================================
1      The port takes the beat at once (its entry was read ahead).
4      Item on ``pb_*``. Stage 7 spends the second cycle of queue 26's
       joint op (the flush of queue 31's carry), so no op fires.
5      Queue 4's piece misses its context (slot 8).
6      Queue 4's piece fires.
7      The piece of beat 5280 fires and takes queue 4's carry flush
       with it.
8      Stage 7 flushes queue 4's carry.
9      Stage 7 sends the piece's first write beat.
11     First W (``ff000000``)
12     The other 24 bytes leave with the next beat.
=====  ===============================================================

Budget
~~~~~~

The plan's budget is 8 cycles when nothing waits, plus one cycle of carry
wait, which leaves one spare cycle under the bound. The plan's line-rate
table gives 1 to 2 cycles for a queue switch with no entry read ahead in
time and 1 cycle for a context miss, and no cost for a carry flush that the
next piece takes with it. The joint op costs a cycle in stage 7 whenever the
piece writes a beat of its own, as a comment in ``nrx_plc.sv`` says. The
latency section counts none of these costs. The port wait of 3 cycles after
two one-beat segments is also above the table's 2.

Verdict
-------

The late beats are a case that the plan's latency budget did not count.
The stimulus is inside the interface. Segments of different queues may
interleave at segment boundaries, one-beat segments and input gaps are
allowed, and ``m_axi_awready`` and ``m_axi_wready`` stay at 1. So the
failures are not a fault of the bench. The one fault of the bench, its count,
hid a cycle. Under a correct count the bound of 10 cycles is missed in
every seed, so the requirement is not met as built. Either the design must
lose fewer cycles at queue switches, or the requirement must allow for them.

Proposed change
---------------

No one-line change removes every late beat. Two small changes together
remove most of them. Both were tried in a copy of the RTL, and neither is committed, because
the RTL is frozen.

1. Let a W beat leave with its own AW. ``nrx_plc_out`` raises
   ``m_axi_wvalid`` only once ``aw_ahead`` counts the AW as taken, so W
   trails AW by a cycle. The interface allows W with or after its AW::

     assign m_axi_wvalid = w_valid && ((aw_ahead != '0) || (m_axi_awvalid && m_axi_awready)) && rst_n;

   This saves one cycle on every beat (first W in cycle 7), but it adds a
   path from ``m_axi_awready`` to ``m_axi_wvalid``.

2. Read the next queue's entry while the FIFO reads its first beat. The
   ingress passes on a start that its look-ahead finds in the current cycle
   as well as a registered one. The parser also reads ahead when its port
   is empty, and it wakes the parse and CRC regions for that read::

     nrx_ing:  ing_next_valid = look_found || hold_found;
               ing_next_qid   = look_found ? look_qid : look_mark[7:0];
     nrx_prs:  else if (ing_next_valid && (!ing_valid || ((ing_next_qid != ing_qid)
                        && (!switch_now || port_open)))) begin
               wake and crc_feed also take ing_next_valid

   The first try left out the wake. The CRC partials memory then missed the
   read while its region was gated, and seed 1 failed with 144 mismatches,
   134 of them on records (``RETRY`` with reason 1 in place of ``PLACED``).
   With the wake, no check other than latency fails in seeds 1 to 20.

The table gives the beats over the bound, with the worst last byte, in the
corrected count. The column for the read-ahead alone comes from the probe
build.

.. list-table::
   :header-rows: 1

   * - Seed
     - RTL of 6400ecc
     - W with AW
     - Read-ahead
     - Both
   * - 1
     - 58, 11
     - 0, 10
     - 17, 12
     - 1, 11
   * - 2
     - 47, 12
     - 1, 11
     - 12, 12
     - 1, 11
   * - 3
     - 45, 12
     - 3, 11
     - 28, 13
     - 3, 12
   * - 4
     - 49, 12
     - 3, 11
     - 21, 11
     - 0, 10
   * - 5
     - 56, 12
     - 3, 11
     - 24, 11
     - 0, 10
   * - 6
     - 69, 12
     - 1, 11
     - 33, 12
     - 1, 11
   * - 7
     - 67, 12
     - 1, 11
     - 18, 11
     - 0, 10
   * - 8
     - 50, 12
     - 3, 11
     - 22, 11
     - 0, 10
   * - 9
     - 58, 12
     - 3, 11
     - 27, 12
     - 1, 11
   * - 10
     - 57, 12
     - 2, 11
     - 24, 11
     - 0, 10
   * - 11
     - 55, 12
     - 1, 11
     - 17, 11
     - 0, 10
   * - 12
     - 64, 11
     - 0, 10
     - 16, 11
     - 0, 10
   * - 13
     - 57, 12
     - 1, 11
     - 21, 11
     - 0, 10
   * - 14
     - 67, 11
     - 0, 10
     - 21, 11
     - 0, 10
   * - 15
     - 56, 12
     - 4, 11
     - 28, 12
     - 2, 11
   * - 16
     - 56, 12
     - 2, 11
     - 18, 11
     - 0, 10
   * - 17
     - 57, 12
     - 2, 11
     - 26, 12
     - 1, 11
   * - 18
     - 78, 11
     - 0, 10
     - 24, 11
     - 0, 10
   * - 19
     - 52, 11
     - 0, 10
     - 26, 11
     - 0, 10
   * - 20
     - 64, 12
     - 6, 11
     - 34, 11
     - 0, 10

W with its AW alone gives exactly the results of the bench as it was, since
it removes the cycle that the count used to hide. The read-ahead alone moves
the wait from the parser into placement. Beats reach placement in step with
the switches and queue behind its joint-op cycles, and in seed 3 one beat
reaches 13 cycles. With both changes, 13 of the 20 seeds pass, and 10 beats
over the bound remain in 7 seeds (worst last byte 12, seed 3). The probe
build of both changes shows that each of the 10 has a port wait of 0 or 1
and spends 2 to 4 cycles more than it should in placement, behind joint ops
and context misses at the switches of short segments. Removing that cost
needs stage 7 to send a carry left at a segment end without taking a cycle
from the next segment's first piece, for example by a second write path into
the AW and W queues. That is not a small change.

``make bench`` was run on the RTL of commit 6400ecc and on each variant
(copies of ``rtl/`` in ``build/``, passed with ``BENCH_RTL``). Every run
passes on the RTL of 6400ecc and on each change alone. With both changes
``line_rate_write_stalls`` fails::

  [16473.713 ns] MISMATCH ingress rate 199 Gb/s is below line rate
  BENCH FAIL line_rate_write_stalls: 1 mismatches

The cause of that loss was not traced. The figures that change are given
below. With W leaving with its AW, the W port figures of the alternating
32-byte case follow its higher rate (busy 91.2% against 89.2%, 186.8 Gb/s
carried against 182.7), and those of the 40 and 48-byte cases move by 0.1.
The other figures are the same in all four.

.. list-table::
   :header-rows: 1

   * - Figure (run)
     - RTL of 6400ecc
     - W with AW
     - Read-ahead
     - Both
   * - ``ingress_gbps``, ``cycles`` (``workload``)
     - 200, 48,187
     - 200, 44,879
     - 200, 46,302
     - 200, 45,423
   * - ``ingress_gbps``, ``cycles`` (``line_rate_write_stalls``)
     - 200, 46,991
     - 200, 43,733
     - 200, 47,122
     - 199, 46,223
   * - ``short_alternating_32_gbps``
     - 193
     - 198
     - 193
     - 198
   * - ``one_beat_segments_gbps``
     - 129
     - 126
     - 128
     - 130
   * - ``readahead_cycles_20_segments``
     - 60
     - 60
     - 61
     - 61
   * - ``short_one_25_gbps``
     - 188
     - 192
     - 188
     - 192

Not checked
-----------

- Neither change was synthesized, timed or checked for equivalence. The
  read-ahead adds a path from the ingress sideband flops, through the
  parser's target choice, to the tracker, staging and CRC memory pins and to
  the enables of the parse and CRC clock gates. W with its AW adds an input
  to output path on the write master.
- The bench ran only in Verilator. The order of the old count's race in the
  team's simulator was not tried.
- Seeds above 20 were not run, and no other buffer rotations or segment
  lengths were tried.
- The plan's section Latency and design review row R8 still give the
  figures of the old count. They were not edited.
- The W port holds ``m_axi_wvalid`` until its AW has been taken, and the
  first change still waits for ``m_axi_awready``. The AXI4 rule that a
  master must not wait for AWREADY before it asserts WVALID was not weighed
  against the interface's order of W with or after its AW.
- Seeds 1 to 20 of the latency bench were run on each variant, but
  ``make bench`` was run once for each, with its own seeds.
