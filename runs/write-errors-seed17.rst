write_errors with seed 17: a recall inside the final PDU
=========================================================

The bench run ``write_errors`` fails with seeds 17, 23 and 30 on the RTL of
commit aa8403b. The cause is in the design. A write error that reaches
placement while the command's final PDU is still open there recalls the
command and posts ``RETRY``, but the end of that PDU then posts nothing, so
the slot stays recalled and its ``SLOT_FREE`` never comes. The reference
model is right to expect it.

What was run
------------

The bench was built with ``make build/bench/obj/nrx_tb
BENCH_DIR=build/bench`` (Verilator, 4 threads) and run as ``make bench``
runs it::

  build/bench/obj/nrx_tb +verilator+seed+1 +test=write_errors +seed=N +period_ns=1.0

Seeds 1 to 30 were run. Only 17, 23 and 30 fail, each with 6 mismatches. For
seed 17::

  [57898.713 ns] MISMATCH traffic did not settle: stream idle 1, 1 records missing, 0 writes open
  [57898.713 ns] MISMATCH record never seen: kind 3 final 0 queue 255 cid 0xc8d6 reason 0 upper 0x0000000

The other four mismatches come later, in the merged-write case. They are
follow-on errors from the model's resynchronisation after the missing
record, a limit already listed in the run record Bench findings R14 to R16.

Two probe builds in ``build/`` gave the traces. The first used copies of
``nrx_plc.sv`` and ``nrx_rcl.sv`` with ``$display`` added for every op on
slot 0x0d6 and every recall op, and for the writes, responses, record
entries and pushes of that slot. The second added to that a copy of the
reference model that prints its ``pdu_end`` and ``write_error`` steps for
CID 0xc8d6. Neither copy changes any logic. Both reproduce the failure at
the same times and with the same 6 mismatches. Nothing in ``rtl/`` or
``tb/`` was changed.

Failing sequence
----------------

Seed 17 runs on queue 255, slot 0x0d6, with the final PDU at DATAO 700 and
DATAL 333 carrying ``SUCCESS``. Times are in ns of ``clk_core`` (1 ns).

=======  ===============================================================
Time     Event (RTL probe)
=======  ===============================================================
7910     Header piece of the final PDU passes at placement. The context
         goes from active (1) to active with a PDU open (3).
7912     First write of the PDU leaves (write number 484).
7922     B for write 484 returns DECERR (``error_now`` in the recall unit).
7925     ``OP_RECALL`` fires ahead of the PDU's next piece (offset 996).
         The context is in state 3, so ``RETRY`` reason 2 is posted and the
         context becomes recalled (2).
7926     Piece at offset 996 sees state 2, so ``placing`` is 0 and no
         write leaves.
7927     End piece (offset 1028, 5 bytes, ``end_success`` 1) sees state 2.
         It posts no record and leaves the slot recalled.
8030     Later DECERRs of writes 485 to 496 send more recall requests. Each
         finds the slot recalled and is acknowledged with an empty entry.
8073     ``RETRY`` is pushed on the completion channel once every write is
         answered. No ``SLOT_FREE`` follows.
=======  ===============================================================

The model took the whole PDU off the stream at 7915 ns and expected its
``PLACED`` with ``FINAL``. At the first DECERR (7920.7 ns, at the B
handshake) it found that record and replaced it with ``RETRY`` and
``SLOT_FREE``::

  [7915.257 ns] PROBE model pdu_end slot 0d6 state 1 write_error 0 success 1
  [7920.713 ns] PROBE model write_error index 4068 offset 700 expected 1
  [7920.713 ns] PROBE model final record at 0 becomes RETRY, SLOT_FREE inserted after it

Seeds 23 (slot 0x059) and 30 (slot 0x064) show the same sequence. The
recall takes a context in state 3 and posts ``RETRY``, and the later end
piece carries ``end_success`` 1 and finds the slot recalled. Seed 1 passes
because its first DECERR came back about 100 cycles after the final PDU
had left placement. Placement had already freed the context, so the recall
was an empty acknowledgement. The recall unit instead marked the queued
final ``PLACED``, which became ``RETRY`` and ``SLOT_FREE``. Which path a
seed takes depends only on whether the B delay is shorter than the time the
rest of the PDU needs to pass placement.

.. list-table::
   :header-rows: 1

   * - Seed
     - Context at the first recall
     - ``RETRY`` from
     - ``SLOT_FREE``
     - Verdict
   * - 1
     - free (final PDU already placed)
     - the marked final ``PLACED`` in the record queue
     - posted
     - BENCH PASS
   * - 17, 23, 30
     - active with the final PDU open
     - ``OP_RECALL`` in placement
     - never
     - BENCH FAIL, 6 mismatches

Cause
-----

The Stannite-NRX interface, section Placement, paragraph Recall, says that
once the command's final PDU has passed, ``SLOT_FREE`` is posted and the slot
is free. Where the failing PDU is itself the final one, ``SLOT_FREE`` follows
``RETRY`` at once. The row "Slot recalled" of the same section's table says
the same for a ``SUCCESS`` PDU that reaches a recalled slot. The interface
gives no exception for a response that returns while the final PDU is
still being placed, so the design breaks this rule.

In ``rtl/nrx_plc.sv`` of commit aa8403b:

- Lines 801 to 808 (``OP_RECALL``) move a context from state 3 to recalled
  and post ``RETRY`` without ``out_free``. The context word (lines 101 to
  109) holds no ``SUCCESS`` flag of the open PDU, so the recall cannot know
  that this PDU is final.
- Line 725 gives ``placing`` only in state 3. The verdict at the PDU's end
  (lines 776 to 792) runs only while placing, so the end piece of a PDU
  recalled mid-way posts nothing.
- Lines 739 to 745 free a recalled slot for a ``SUCCESS`` PDU only at its
  header check, which this PDU had already passed before the recall.

The specification has the same gap. Its slot state table (the Stannite-NRX
plan, section Command slots) has no row for a write error while a PDU is
open, and states that a ``SUCCESS`` C2HData of a recalled command frees the
slot when its header is checked. ``apply`` in ``model/pipeline.m`` does the
same as the RTL. ``OP_RECALL`` takes ``PLACING`` to ``RECALLED``, and
``OP_END`` acts only in ``PLACING``. The model checks that the pipeline
drains, not that a final PDU frees its slot, so it cannot find this. In
``model/messages.m`` a PDU is one atomic step, so a recall can never fall
inside one.

What a fix would touch
----------------------

This section was written before the fix (see Fix below), on the RTL of
commit aa8403b. A fix is confined to
placement (``nrx_plc.sv``), with matching rows in the plan and in
``pipeline.m``. There are two ways to make it:

- Post ``SLOT_FREE`` for a final PDU that was open when the recall came.
  Placement must then keep the open PDU's ``SUCCESS`` flag, or a bit saying
  "recalled while a PDU was open". The 128-bit context word fills its
  256x128 memory exactly, so this bit needs flops of its own (one a slot,
  or one a queue). With that bit, either ``OP_RECALL`` posts ``RETRY`` with
  ``out_free`` (as the bounds case on lines 753 to 755 does), or the end
  piece posts ``SLOT_FREE`` in the recalled state. Freeing at the end piece
  on ``end_success`` alone is not safe, because the end of a stray PDU with
  the same slot on the same queue would then free another command's slot.
- Hold a recall request for a context in state 3 until the PDU's end. The
  final ``PLACED`` then joins the record queue marked, and the recall unit
  already turns it into ``RETRY`` and ``SLOT_FREE`` (``nrx_rcl.sv`` lines
  285 to 300 and 472 to 487). This needs a change to the op priority (lines
  633 to 641, where the recall beats every piece) and a conditional
  ``rcl_request_take`` (line 866). Its effect on the recall unit's run
  limit (``write_room``) while the request waits would need a check.

The bench needs no change. ``write_errors`` with seed 17 stays in ``make
bench``'s list as a miss, and the row ``write_errors_seed17`` in
``signoff/pending`` now has a known cause.

Not checked before the fix
--------------------------

- No fix was written or simulated, so neither way above is shown to pass
  seeds 17, 23 and 30 or to keep the other runs passing.
- Only the single-PDU final case was traced. A CapsuleResp that ends a
  command whose last C2HData PDU is recalled mid-way should free the slot
  through lines 766 to 770, but no run covers it. A non-final PDU recalled
  mid-way gives the right records (the seed 1 SLVERR case traced state 3 to
  recalled with ``RETRY`` alone).
- The traces followed one slot in the RTL and one CID in the model. Seeds
  23 and 30 were read from the recall ops alone.
- No new check was written, so there is nothing to show failing on a bad
  input. The failing bench run itself is the evidence.
- The Murphi models were read, not run.

Fix
---

Commit 6400ecc takes the first way. Placement (``nrx_plc.sv``) keeps
``open_recalled``, one flop for each of the 256 queues, since a queue has at
most one PDU open in placement and the context word has no free bit. A
recall (``OP_RECALL``) or an ``ABORT`` that takes a context in state 3 sets
the flag of the context's queue. The end of any PDU of a queue, a stream
stop (``OP_STOP``) and the memory clear after reset clear it. The end piece
of a PDU that finds its context recalled with its queue's flag set posts
``SLOT_FREE`` and frees the slot if the PDU has ``SUCCESS``, as a
``SUCCESS`` PDU reaching a recalled slot does at its header check. The
``ABORT`` case follows the same rule, since the interface's Recall
paragraph frees the slot once the final PDU has passed, whatever the cause
of the recall.

The plan's slot state table (section Command slots) has the new row, and
``model/pipeline.m`` the same flag and a new property: once the pipeline
drains, a command whose final PDU (taken while software ran the command)
has passed has its slot back.

What was run on commit 6400ecc:

- ``make model-pipeline``: passes, 488,585 states in 9 s (4 threads). A
  copy of ``pipeline.m`` without the new end-piece rule fails the new
  property (``final PDU passed but the slot is not freed``), so the
  property is not vacuous; before the flag was tied to the header's
  generation, the property also failed on a stray PDU whose header came
  before the install, which is why it names the header's generation.
- ``make bench`` (Verilator, 4 threads): every run passes, including
  ``write_errors`` with seed 17. ``write_errors`` passes seeds 1 to 40.
  ``soak``, ``commands``, ``reset_min``, ``queues``, ``segments``,
  ``digests`` and ``reset_alone`` pass seeds 1 to 25 (175 runs). The rate
  figures are those of aa8403b: 193 and 165 Gb/s for the short
  alternating C2HData PDUs, 129 Gb/s for one-beat segments, 48 Gb/s for
  back-to-back CapsuleResp.
- ``make final``: synthesis gives 133,657 cells, 23,515 registers and
  28,682.6 um2 (131,815, 23,259 and 28,436.4 at aa8403b); the outline is
  unchanged, utilization 53% after routing, worst setup slack +16.5 ps at
  the routed layout (+21.6 ps at aa8403b), 0 wiring faults.

Sign-off's bench list (``design.json``) now has ``+test=write_errors
+seed=17`` as its thirteenth run, so sign-off's bench, gate simulation,
coverage and mutant checks run the case. The row ``write_errors_seed17`` is
off ``signoff/pending``.

Not checked after the fix: no bench run was traced to show an ``ABORT``
arriving inside an open PDU (the pipeline model covers that order); the
CapsuleResp case of a command whose last
C2HData PDU is recalled mid-way has still no run, and the Murphi messages
model was not changed (a PDU is one atomic step there).
