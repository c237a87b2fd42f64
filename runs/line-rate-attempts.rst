Line rate of short C2HData PDUs of two alternating commands
============================================================

Placement does one operation a cycle and sends at most one write beat a cycle
out of stage 7. With C2HData PDUs of 32 and 40 bytes whose two commands take
turns on one bank, the bench run ``line_rate_short_c2hdata`` measures 193
and 165 Gb/s with buffer offsets 5 and 21 on the RTL of commit 6400ecc
(commit 6a5ebf3 carries that RTL). This record gives where the cycles go, and
three changes that were tried on top of commit 6a5ebf3, one after the other,
none of them taken into the RTL. Each is kept as the patch that ``git diff``
wrote of it, in ``runs/line-rate-attempts/``, to be applied in order. With all three the run measures 200 Gb/s at
32, 40 and 48 bytes and every bench run passes.

What was run
------------

Every figure below comes from these runs, built with Verilator (4 threads)
as ``make bench`` and ``make latency`` build them:

- ``make bench`` (the 14 runs of ``tb/runs.txt``) and ``make latency`` on
  each commit, and the placement unit bench (``tests/unit/plc``, ``make``)
  on each of the three new commits.
- A probe build of the bench in ``build/`` with a copy of ``nrx_plc.sv``
  that prints stage 5 to 7 of placement, the write port and the recall
  unit's run count in every cycle. It ran ``+test=line_rate_short_c2hdata``
  on the RTL of commit 6a5ebf3 and of attempts 1 to 3. The copy changes no
  logic, and its rates match the plain build's. Nothing of it is committed.
- Synthesis of each commit with the flow's own synthesis script and
  constraints, each in a folder of its own under ``build/``, with a report
  of the worst endpoints in placement and recall added at the end.
- Seeds 1 to 20 of nine bench runs and of the latency bench on commit
  attempts 1 to 3, and of the latency bench on commit 6a5ebf3.

Where the cycles go
-------------------

At 40 bytes four PDUs span five beats. The probe shows the same eight
cycles over and over, here cycles 5608 to 5615 of the run. Command A's
buffer starts at offset 5 and command B's at 21. A write beat leaves stage 7
one cycle after its operation.

=====  ==================================================  ======================
Cycle  Operation in stage 5                                Write beat of stage 7
=====  ==================================================  ======================
5608   A: header and 8 bytes, kept in the carry            none
5609   A: last 8 bytes, merged with the carry              none
5610   B: header alone, at the end of the beat             A, 16 bytes
5611   B: 16 bytes across a block boundary                 none
5612   A: 16 bytes across a block, with the flush of B's   B, first block
       carry
5613   second cycle of the split operation                 B, flush of the carry
5614   B: 16 bytes, with the flush of A's carry            A, first block
5615   second cycle of the split operation                 A, flush of the carry
=====  ==================================================  ======================

A piece that takes the flush of another PDU's carry and has a write beat of
its own needs two write beats, so it takes two cycles. Two of eight cycles
are spent so, and the header alone in the second beat takes one more. That
is 1.6 cycles a beat, or 160 Gb/s. The write port carries 6 beats in these 8
cycles (75% busy).

At 32 bytes every beat holds exactly one PDU. Each command crosses a block
boundary in one PDU of four, and the other command's next PDU splits to
flush that carry, which costs 0.25 cycles a PDU. The rest is lost on the
input hold. Every write of alternating commands opens a run of its own in
the recall unit, and with responses 10 to 40 cycles late about 33 to 36
runs are open at the peaks. The count then passes the hold level of 32 (48
runs less 16 kept in reserve), and the parsed-beat input stops for 4 to 8
cycles about every 55 cycles (``room`` is the recall unit's write room,
``wc`` its count of writes awaiting a response)::

  2066   pb v1 h0 tk1 op1 fire1   room0 runs33 open33 wc41
  2068   pb v1 h1 tk0 op0 fire0   room0 runs35 open35 wc43
  2072   pb v1 h1 tk0 op0 fire0   room0 runs34 open33 wc41
  2074   pb v1 h1 tk0 op0 fire0   room1 runs32 open31 wc39
  2076   pb v1 h0 tk1 op1 fire1   room1 runs30 open29 wc37

The budget below sorts the cycles of the probe windows by what stage 5 did
in them, per PDU. The windows are cycles 2000 to 3299 (32 bytes) and 5400 to
7299 (40 bytes) on commit 6a5ebf3, and 2000 to 2999 and 5300 to 6599 on
attempts 1 to 3. Context misses, the record queue and write staging cost
nothing in any window. The bench's rate is higher than the window's because
the FIFO fills during its measurement.

.. list-table::
   :header-rows: 1

   * - Cycles a PDU
     - 32 bytes, 6a5ebf3
     - 40 bytes, 6a5ebf3
     - 32 bytes, attempts 1 to 3
     - 40 bytes, attempts 1 to 3
   * - First piece of each beat
     - 1.00
     - 1.25
     - 1.00
     - 1.25
   * - Further piece of a beat (a header alone)
     - 0
     - 0.25
     - 0
     - 0.25
   * - Carry flush in the second cycle of a split operation
     - 0.25
     - 0.50
     - 0
     - 0
   * - Carry flush on its own
     - 0.004
     - 0
     - 0.07
     - 0.002
   * - Input held, outstanding-write runs above the hold level
     - 0.15
     - 0
     - 0
     - 0
   * - Carry waiting for its PDU's next beat
     - 0
     - 0
     - 0
     - 0.09
   * - No item, input slower than placement
     - 0
     - 0
     - 0.21
     - 0.01
   * - Total
     - 1.40
     - 2.00
     - 1.28
     - 1.60
   * - Cycles a beat
     - 1.40
     - 1.60
     - 1.28
     - 1.28

A beat every 1.28 cycles is line rate. On attempts 1 to 3 placement needs 1.2
cycles a beat at 40 bytes and waits for the input the rest of the time. At
32 bytes the write port is then the bound, at 1.25 write beats a beat and
97.7% busy.

Attempt 1: a flush and a beat in one cycle
------------------------------------------

Attempt 1 (``runs/line-rate-attempts/attempt1.patch``). Stage 7 sends
the flush of the old carry and the piece's own beat in the same cycle,
instead of splitting the operation, while both write rings have room for
two beats and nothing is staged. The write port takes the pair into its
port register and ring, or both into the ring, in order. The recall unit
numbers both writes in the cycle, and the second always opens a run of its
own. A piece that leaves only a record beside the flush still splits, as
does every joint operation when the rings are nearly full or staging holds
beats.

AW and W leave in the same order as before, each write still covers one
block, and no write leaves before its header has passed. A record released
with the flush is numbered behind both writes, which is later than needed
but keeps the order. The latency bench passes as on the base (first W within
9 cycles, every byte within 10).

The split is gone, but 40 and 48-byte PDUs now outrun the input, and at every
one-cycle gap the carry is flushed at once as a partial write. At 40 bytes
that gives 1.278 write beats a beat against 1.204, the write port is 99.7%
busy, and the bench fails::

  MISMATCH 40-byte PDUs of alternating commands took 1757 W beats, against 1650 for one write a block of each PDU
  MISMATCH 48-byte PDUs of alternating commands took 2079 W beats, against 1925 for one write a block of each PDU
  MISMATCH ingress rate 199 Gb/s is below line rate        (line_rate_write_stalls)

Attempt 1 alone is not fit to adopt, because two bench runs fail. It is kept
as the base of attempt 2.

Attempt 2: a fresh carry waits for its PDU's next beat
------------------------------------------------------

Attempt 2, on top of attempt 1 (``attempt2.patch``). A carry left by the
first piece of an item, not of a segment's first beat, waits one more cycle
when the item at the placement port continues the same PDU (same queue and
slot, no header) and nothing else is due. The merged write then replaces the
partial one.

The carry of an item's first piece is a cycle early against the latency
bound, so the merged write still leaves in cycle 10. A segment's first beat
comes a cycle late out of the parser, so its carry does not wait. The wait is
limited to the same PDU because a wait before another command's piece turned
the flush into a pair, which held that piece's own beat back a cycle in the
write port. Two earlier forms without that limit failed the latency bench
with 6 and 4 beats at 11 cycles, although the first passed every bench run.
A form that waited only while the write rings were nearly empty never
waited at 40 bytes, because the port stays busy there. The form committed
passes the latency bench.

With attempt 2 every bench run passes and 40 bytes reach 200 Gb/s. 32 bytes
stay at 194 Gb/s, held by the outstanding-write runs.

Attempt 3: 64 runs of outstanding writes
----------------------------------------

Attempt 3, on top of attempt 2 (``attempt3.patch``). The recall unit
tracks 64 runs of writes instead of 48, and the hold level stays 16 below
the size, now 48. The index widths are unchanged. No rule of the interface
changes, since only the point at which the input is held moves. Each run is
20 flops, so 320 registers are added.

With attempt 3 every bench run passes, and the run measures 200 Gb/s at 32,
40 and 48 bytes.

Figures
-------

Rates and write figures are from ``make bench``, run
``line_rate_short_c2hdata``. Cells, registers and slack are from synthesis
alone. Its slack is taken with ideal clocks and wires by fan-out, before any
repair, and its layout estimate adds wires, the clock tree and port buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - 6a5ebf3 (base)
     - attempt 1
     - attempts 1 and 2
     - attempts 1 to 3
   * - Alternating 32, 40, 48 bytes (Gb/s)
     - 193, 165, 200
     - 194, 200, 200
     - 194, 200, 200
     - 200, 200, 200
   * - Write beats a beat, 32, 40, 48 bytes
     - 1.250, 1.204, 1.190
     - 1.250, 1.278, 1.260
     - 1.250, 1.206, 1.172
     - 1.250, 1.206, 1.173
   * - Write port busy, 32, 40, 48 bytes
     - 89.2, 75.3, 93.0%
     - 89.5, 99.7, 98.4%
     - 89.5, 94.2, 91.5%
     - 97.7, 94.2, 91.6%
   * - ``make bench``
     - 14 of 14 pass
     - 12 of 14 pass
     - 14 of 14 pass
     - 14 of 14 pass
   * - One-beat segments (Gb/s)
     - 129
     - 135
     - 135
     - 135
   * - ``make latency`` (first W, every byte)
     - pass (9, 10)
     - pass (9, 10)
     - pass (9, 10)
     - pass (9, 10)
   * - Placement unit bench
     - not run
     - 36 of 36
     - 36 of 36
     - 36 of 36
   * - Cells
     - 133,657
     - 137,798 (+4,141)
     - 135,883 (+2,226)
     - 137,686 (+4,029)
   * - Registers
     - 23,515
     - 23,515
     - 23,516
     - 23,836
   * - Worst setup slack, synthesis
     - -336.4 ps
     - -265.3 ps
     - -344.3 ps
     - -346.2 ps
   * - Worst endpoint in placement
     - -336.4 ps (``psel``)
     - -208.0 ps
     - -344.3 ps (``cache``)
     - -268.0 ps
   * - Worst endpoint in recall
     - -227.8 ps (``run_left``)
     - -265.3 ps
     - -288.4 ps
     - -295.9 ps
   * - Layout estimate at 1,000 ps
     - met, 1 ps
     - met, 1 ps
     - met, 5 ps
     - missed by 47 ps

The changes add about 2,000 to 4,000 cells, but synthesis moves by as much
between commits. Attempt 2 adds fewer cells than attempt 1 alone, and the
estimate's miss on attempts 1 to 3 lies on a path from the ingress into the
parser that no attempt touches.

Seeds 1 to 20 of ``soak``, ``write_errors``, ``workload``,
``line_rate_write_stalls``, ``commands``, ``segments``, ``queues``,
``reset_min`` and ``digests`` all pass on attempts 1 to 3.

Latency bench with other seeds
------------------------------

``make latency`` runs seed 1 alone. With seeds 1 to 20 the latency bench
fails on the base as well as on attempts 1 to 3: 15 of 20 seeds give a byte
at 11 cycles, the same seeds on both. On attempts 1 to 3 no seed has more
beats over the bound than on the base, and three have one fewer (seeds 5, 8
and 15). The 10-cycle bound is therefore met for only 5 of 20 seeds (1, 12,
14, 18 and 19) on the RTL of commit 6400ecc. These attempts did not look into
why.

Judgement
---------

Attempt 3 on top of attempts 1 and 2 reaches line rate in
every short alternating case and passes every bench run. It is not ready to
adopt without the checks below. Its risks:

- Timing of the placement loop. The pair decision reads the write port's
  room and the carry strobes into ``op_fire``, and the carry wait adds a
  compare of the port's slot and queue to the operation choice. The worst
  placement endpoint moves between -208 and -344 ps over the three commits,
  against -336 ps on the base, so synthesis alone neither clears nor
  condemns these paths. The recall unit's worst endpoint, in the run table,
  is 68 ps later than on the base.
- The latency bound. It holds for seed 1 as on the base, and for no seed is
  it worse, but it is not met on the base either (previous section).
- Mutants. The pair path, the carry wait and the larger run table add
  mutation sites that the bench may not kill.
- Equivalence of the rest. The diff touches only ``nrx_plc``,
  ``nrx_plc_out``, ``nrx_rcl``, the wiring in ``nrx`` and the placement unit
  bench's wiring, but no equivalence check was run against the base.

What was not checked
--------------------

- The equivalence check, the four-state reset run, the scan flush, the
  mutants draw, layout and sign-off were not run on any attempt.
- The sweep over all 1,024 buffer-offset pairings was not run. Only offsets
  5 and 21 were measured.
- The placement unit bench was not run on the base, and the latency bench
  only on the base and on attempts 1 to 3 for seeds 2 to 20.
- The Stannite-NRX plan and interface are not updated with the attempts.
  The Line rate and Latency sections of the plan (the cost table, the stated
  rates, the carry that waits at most one cycle) and the size figures no
  longer match attempts 1 to 3.

Each patch was generated with ``git diff`` between the attempt's commit and
its parent. Attempt 1 includes the wiring of the new ports in ``rtl/nrx.sv``
and in the placement unit bench.
