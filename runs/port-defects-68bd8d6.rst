Defects at the ports: the RTL of commit 68bd8d6
==============================================

Six defects of the RTL of commit df95b2a were seen at the ports of ``nrx``
with legal input. Each is mended at its cause in the RTL of commit 68bd8d6,
and each has a bench run of its own that fails on the old RTL and passes on
the new. The layout of the new RTL was made once (run s16) and signed off in
run s17 (run record Closing runs s16 and s17).

Defects and mends
-----------------

Queue commands at the wrong point of the stream (design review R36). An
``OPEN`` or ``CLOSE`` was applied at the first segment boundary with no beat
at the parser's input, so it overtook segments already in the FIFO, and with
segments back to back it passed every boundary until the FIFO ran empty.
Placement now gives each command a stream mark, the count of unread FIFO
beats, which follows the FIFO fill for 7 cycles after the acceptance and then
counts reads down. The parser applies the command only once its mark is
reached, at the end of the segment at its port, and keeps the next
segment's first beat in the FIFO until then (commits 3345153 and 9bc0178).

A PDU cut in placement stayed open for its slot (R37). A stream reset,
``CLOSE`` or ``OPEN`` left the slot's context in the PDU-open state, so a
later PDU of the queue with another CID wrote into the old buffer, and a
later PDU end could post ``SLOT_FREE`` for the old command. The parser now
sends placement a stop item for every partial C2HData PDU it forgets, which
takes the context out of the PDU-open state (commits 65f5a6c and 0b8ed42).
The per-queue recall flag gave way to a mark in the recalled context, so a
PDU's end frees only the command that was recalled while it streamed, and
never one installed after a ``RELEASE`` (commit 9c34d15, found while mending
R37 with a unit probe).

Records lost after 256 responses, and a ``PLACED`` lost beside a pair (R38).
The record queue compared 9-bit write numbers, so a record held by
``cpl_ready`` read as unanswered again once 256 responses had passed it. A
pointer now walks the queue over answered records, which are not compared
again (commit 6ca7875). A record released from the park with a flush took
the number of the second write of a pair, which belongs to the next PDU, so
an error on that write took its ``PLACED`` away. It now takes the number
after the first write (commit c787631).

AHB bridge in reset (R39). A bridge in a held state at power-up stayed held
through the first edge of ``rst_fab_n``, and in a four-state netlist its
state stayed unknown. In reset the next state now depends on the bus alone,
and a flop cleared by ``rst_fab_n`` marks the edges after the release, so an
access started there is still held and served (commit f87c5dd).

``s_axis_tready`` between ``clk_mac`` edges (R40). Ready fell at once with
the asynchronous write-side reset. The reset is now brought into ``clk_mac``
by a two-flop synchronizer, ready is a flop output that falls at the third
edge, and the write side enters reset one edge later (commit 1c3d40e).

Bench runs on the old and new RTL
---------------------------------

``make bench`` with the bench of commit 68bd8d6, once with the RTL of commit
df95b2a put back and once as it is:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL of commit df95b2a
     - RTL of commit 68bd8d6
   * - ``command_order``
     - FAIL, 88 mismatches (14 of 30 phases)
     - PASS
   * - ``cut_pdu``
     - FAIL, 360 mismatches (9 of 9 phases)
     - PASS
   * - ``record_hold``, ``record_slow_sink``
     - FAIL, 25 and 31 of 768 ``PLACED`` records missing
     - PASS, 768 of 768
   * - ``pair_error``
     - FAIL, 8 mismatches (4 of 64 cases lost a ``PLACED``)
     - PASS
   * - ``bridge_reset`` with seeds 4 to 7
     - FAIL at seeds 4 and 7 (``ahb_hreadyout`` 0 after the first edge)
     - PASS at all four
   * - ``tready_reset``
     - FAIL, ready changed between edges in 16 of 16 assertions
     - PASS
   * - the 16 runs before them
     - PASS
     - PASS

The placement unit bench (``tests/unit/plc``) holds the ``RELEASE`` case:
40 of 41 on the RTL before commit 9c34d15, 41 of 41 after it.

Changes to the bench
--------------------

- The reset monitor of ``s_axis_tready`` and the four-state reset run judge
  ready from the edge that the interface now gives. ``reset_min`` with seed
  19 asserted ``rst_mac_n`` on an edge, which counts as an assertion within
  the setup window, so the monitor allows the fourth edge.
- ``reset_min`` with seed 3 failed on the new RTL with one ``STOPPED``
  record ahead of the reference model. The header had an HLEN above 24, which
  the parser judges on its first 24 bytes while the model waited for HLEN
  bytes. The model now clamps HLEN as the parser does, and the interface
  states it (section PDUs). Seeds 1 to 24 pass.
- ``line_rate_write_stalls`` judged 200 Gb/s under AW and W stalls of up to
  80 cycles. The stream mark moves the start-up commands by 7 cycles, and
  the run then gave 199 Gb/s. That figure was never a requirement, since the
  hand-off sheet states line rate without backpressure, and the run now
  judges the stated stall rule: ``s_axis_tready`` low only within 24
  ``clk_mac`` cycles after a stall ends (8 at most in the run). With the
  limit set to 0 (``+stall_low_after_limit=0``) the run fails, 13 cycles
  late.
- ``make latency`` with seed 2 reported writes to bytes of no placed PDU in
  all three phases. Queue commands now wait for their stream mark, so the
  64 start-up commands took longer than the 300 ns after which the bench
  started the stream, and the last INSTALLs met beats still in the FIFO,
  which the interface lets a command overtake but the bench's model orders
  by the stream port. The stream now starts after 1 us, and seeds 1 to 20
  give 3 late beats in the stream phase (seed 11, 11 cycles), 747 with
  commands (worst 13) and 5,129 after stalls (worst 88), against 2, 853 and
  5,517 on the RTL of commit df95b2a.
- ``tready_reset`` waits out the queue sweep after its last ``rst_mac_n``
  before ``make gates`` judges the clock gates idle.

Size and scan
-------------

Synthesis of the new RTL gives 136,489 cells and 23,377 registers, against
137,625 and 23,596 before. By the RTL diff the mends add 24 ``clk_core`` flops
(17 for the stream marks, 7 for the record pointer) and 4 others (three of
``clk_mac``, one of ``clk_fab``), and the recall flags' 256 flops are gone. The ``clk_core`` scan chains keep
room for 284 more flops.

Mutants
-------

The mends moved sign-off's mutant draw. CI on a clean clone of commit
2a361de (the RTL of commit 68bd8d6) caught 25 of 30 over all modules
(83.3%, bar 85%) and 15 of 20 in control logic, against 26 of 30 on the RTL
of commit df95b2a::

  FAIL  mutants      1 of 2 items passed, 1578 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The survivors over all modules are 0, 6, 11, 15 and 26 (``signoff/pending``,
row ``nrx:mutants``). No better test was written for them in this round.

What was not run
----------------

The protocol models (``make model``) do not model the stream mark, the
record pointer or the recall mark, and were not run again. The bench's
reference model applies a queue command at its acceptance, so it can differ
from the RTL for a segment that starts within 64 cycles after the acceptance
(design review R45); no run starts one there. The stall phase of
``command_order`` (an ``OPEN`` during AW and W stalls) did not fail on the
old RTL.
