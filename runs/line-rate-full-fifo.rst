Line rate once the FIFO is full
===============================

The missed line-rate streams were listed with figures from a window that
opened 400 beats into a stream that starts from a drained FIFO. The FIFO's
61 free entries absorb a shortfall of 4% for about 1,500 beats, so the first
part of such a window ran at line rate and the listed figures were higher
than the design sustains. Every window of ``make line-rate`` now opens at
beat 12,800 (commit 3e64cb2), where a shortfall of 0.5% has filled the FIFO,
and the bench takes plusargs that choose one variant of each stream (queue
count, segment beats, PDU size, slots, buffer offsets, B delays, seed).

The window was seen to fail on a known shortfall. With ``clk_core`` at 0.966
ns in the bench, the four completion cycles of a three-beat relayed PDU leave
a shortfall of 0.6%: run ``line_rate_relayed`` gave 200.0 Gb/s at 68 and 96
bytes with the old window (a pass) and 198.7 with the new one (a fail).

Same RTL (commit 89eb63e), default runs, old window against new:

.. list-table::
   :header-rows: 1

   * - Stream
     - From beat 400
     - From beat 12,800
   * - Two-beat segments, 3, 4 and 7 queues
     - 152.7, 147.0, 148.5
     - 147.0, 147.0, 152.0
   * - Three-beat segments, 3, 4 and 7 queues
     - 193.3, 193.3, 193.3
     - 191.9, 191.9, 192.0
   * - Four commands on both banks, 32 and 40 bytes
     - 193.8, 197.1
     - 195.7, 195.6
   * - Eight commands on both banks, 32 and 40 bytes
     - 191.3, 200.0
     - 190.9, 196.1
   * - Relayed PDUs, 68 and 96 bytes
     - 193.7, 193.7
     - 192.0, 191.9

The seed draws other slots over the longer streams, so the many-command rows
compare different draws. The two-command and one-command runs already
measured from beat 12,800 and did not change.

``scripts/line_rate_sweep.py`` then ran the variants six at a time on the
same RTL. Its runs fail when a run prints no FIGURE line or no verdict (seen
with an unknown run beside a good one: ``sweep: FAIL, 1 of 2 runs gave no
figure or no verdict``). The lowest figure of each missed stream is now a
named run of ``make line-rate``:

.. list-table::
   :header-rows: 1

   * - Stream
     - Variants
     - Lowest (Gb/s) and its run
   * - Two-beat segments switching queues
     - 3 to 8 queues, PDUs of 3,992 to 4,056 bytes, seeds up to 32
     - 146.7 (spread 146.7 to 168.3), ``+segment_beats=2 +queues=7
       +pdu_bytes=4040 +seed=2``
   * - Three-beat segments switching queues
     - the same, seeds 1 to 64
     - 171.6 (spread 171.6 to 192.0), ``+segment_beats=3 +queues=7
       +pdu_bytes=4040 +seed=64``
   * - Two commands on one bank, 32 bytes, B after 10 to 44
     - all 1,024 offset pairings at seed 1, and seeds 1 to 16
     - 188.0, ``+pdu_bytes=32 +offsets=25,25 +seed=4``
   * - The same with B after exactly 44 cycles
     - all 1,024 offset pairings
     - 179.6 (spread 179.6 to 189.6), ``+pdu_bytes=32 +offsets=1,9
       +b_delay_min=44 +b_delay_max=44``
   * - Four commands on both banks, 32 bytes
     - seeds 1 to 96
     - 186.8, ``+commands=4 +banks=both +seed=15``
   * - Eight commands on both banks, 40 bytes
     - seeds 1 to 96
     - 182.6, ``+commands=8 +banks=both +pdu_bytes=40
       +slots=26,93,8,41,460,483,266,215 +offsets=16,15,2,13,15,13,9,5
       +seed=5``
   * - Relayed PDUs
     - each size from 24 to 128 bytes alone
     - 64.0, 128.0, 192.0 and 200 for one to four beats; 191.9 for the
       96-byte stream of the default run

``make line-rate`` now runs 14 streams in 80 s and ends ``line-rate: FAIL, 13
of 14 runs``, as every listed miss fails its run; ``line_rate_isolated_stalls``
passes.

Not reproduced exactly: the three-beat figure of 171.6 Gb/s comes only from
its seed, and the same slots and offsets given as plusargs on another seed
give 184.6, since the printed offsets lie within a 32-byte block. A few
figures of the earlier measurement were not met exactly (187.5 Gb/s at offset
pairings 20/19 and 22/30 gave 188.2 and 188.1 here, and 182.9 gave 182.7 to
182.8). Sign-off's bench runs ``workload`` and ``line_rate_write_stalls``
still measure from beat 400; they are not listed misses, and their times stay
within sign-off's 40 s a run (2.3 s and 3.1 s).
