Bench findings R14 to R16 and the W port at short PDUs
======================================================

The RTL stays frozen at commit aa8403b. Three findings lay between the RTL,
the testbench's reference model (``tb/nrx_ref_pkg.sv``) and the interface
page, and each is fixed in the model or the page and covered by a case in a
bench run of the sign-off list. The line-rate run also reports now what the
AXI write port carries when two commands alternate on one bank. All runs
below are Verilator builds of the bench in ``build/`` with
``+verilator+seed+1``, as ``make bench`` runs them.

R14, command records against PDUs in flight
-------------------------------------------

The model posted a command's record after the records of every PDU accepted
on ``s_axis`` before the command. The engine posts it when placement takes
the command, which can be ahead of PDUs still in the FIFO, and the interface
page (section Commands) leaves that order free. On the unchanged bench
``reset_min`` passed with seeds 1 to 60 except 27, where the unknown opcode
that the run sends after each reset, here ``rst_fab_n``, overtook a
``PLACED`` record::

  [2044.713 ns] MISMATCH record 16: expected kind 1 final 0 queue 6 cid 0x8835 reason 0 upper 0x0000122, skipped
  [2054.713 ns] MISMATCH record 17 seen: kind 1 final 0 queue 6 cid 0x8835 reason 0 upper 0x0000122

A record may now leave ahead of an expected one when the first is a
command's and the second a PDU's still due at the command's acceptance, or
when the first is a PDU's whose first byte came within 64 ``clk_core``
cycles after that command. Commands keep their order among themselves.
``reset_min`` gained a case that holds the PDUs of two queues in the FIFO
behind an AW stall while an unknown opcode, an ``ABORT`` and a ``RELEASE``
are taken, then sends PDUs that start 100 cycles later. Three records left
ahead of an expected one in that case.

R15, a failed write merged from two PDUs
----------------------------------------

When one write holds the end of PDU A and the whole of PDU B of one command,
both records join the record queue with that write's number, and an error
response marks both, so neither ``PLACED`` is posted. The model took the
lowest byte of the failed write, turned A's record into ``RETRY`` and still
expected B's ``PLACED``. The model now drops the ``PLACED`` of every PDU with a
byte in the failed write and of every later PDU of the command, as the
interface page asks (section Placement, recall). Where one of them is final,
``RETRY`` and ``SLOT_FREE`` take its place. Otherwise the ``RETRY`` may leave
after later records, since the engine posts it when the recall reaches
placement. The page now says that a failed write counts for both PDUs.

The case in ``write_errors`` puts A's last 4 data bytes and all of B (4 data
bytes) in one beat, with A spilling over a block boundary, so that no input
gap can split the merge. It fails only the write of that block, once with a
later final PDU and once with B final, and checks that the block went out as
one write of both PDUs.

R16, queue commands and the stream reset
----------------------------------------

A ``CLOSE`` taken inside a segment of its queue waits for the segment end.
When ``rst_mac_n`` cuts the segment, the parser applies the ``CLOSE`` during
the sweep, after the reset: the open queue is stopped with its ``STOPPED``
record and then closed. The model applied the command first and expected no
``STOPPED``. The interface page, section Resets, now states the design's
order: a queue command that the engine has not applied when the stream reset
reaches the queues takes effect after it, and a command taken in the last
few cycles, or behind a backlog of beats, can fall on either side. The model
follows it, and takes such a command on either side by its own estimate of
16 cycles plus 4 for each beat taken in the 256 cycles before the command.
A queue whose state then depends on the order reads as unknown, and a beat
for it fails the run until the next ``OPEN`` or ``CLOSE``. ``reset_alone``
gained a ``CLOSE`` of an open queue and an ``OPEN`` of a closed queue, each
inside a segment that ``rst_mac_n`` cuts, followed by traffic that shows the
state.

Line rate of alternating commands
---------------------------------

The alternating phase of ``line_rate_short_c2hdata`` no longer draws its
buffer offsets. A sweep of that run over all 1,024 pairings of the two
buffers' offsets within a 32-byte block (a plusarg in a build copy, not kept)
gave 165 Gb/s at 40 bytes whenever the first buffer starts 1 to 15 bytes
into a block and the second 17 to 31, and 190 or 200 Gb/s otherwise; 32-byte
PDUs ranged from 193 to 200 Gb/s and 48-byte PDUs ran at 200 Gb/s with every
pairing. The bench now takes offsets 5 and 21, the slowest pairing at both
32 and 40 bytes.

Each PDU is written within the 10-cycle bound, so writes of the two
commands' PDUs never merge and each PDU needs one W beat for each block it
touches. The run counts the W beats of the phase against that need (it fails
outside 0 to +3%, the margin for a PDU cut by a segment end), the share of
window cycles with a W beat, the stream rate those W beats carry, and the
rate that one W beat a cycle allows for these offsets.

======  ==========  ==================  ========  ===========  ==========  ===========
Bytes   Measured    W beats (needed)    W busy    W carries    W bound     Of bound
======  ==========  ==================  ========  ===========  ==========  ===========
32      193 Gb/s    1,375 (1,375)       89.2%     182.7 Gb/s   204.8 Gb/s  94.2%
40      165 Gb/s    1,656 (1,650)       75.3%     160.0 Gb/s   213.3 Gb/s  77.3%
48      200 Gb/s    1,964 (1,925)       93.0%     200.0 Gb/s   219.4 Gb/s  91.1%
======  ==========  ==================  ========  ===========  ==========  ===========

No measured rate is within 3% of its W-port bound, and the port is idle in a
quarter of the cycles at 40 bytes, so the W port does not set the limit.
Placement's one operation a cycle does: four 40-byte PDUs span five beats in
eight pieces, 0.625 beats a cycle or 160 Gb/s, which is what the W beats
carry. The measured input rate is higher than the W side because the FIFO
fills during the window; 193 Gb/s at 32 bytes is 183 Gb/s sustained.

Checks seen to fail on bad inputs
---------------------------------

Each new case was run on the model before this change, with the new bench
cases, and each new check on an RTL copy mutated on purpose in ``build/``.
None of these inputs was committed.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - R14 case in ``reset_min``
     - The model before the change
     - BENCH FAIL, 76 mismatches, from ``record 180: expected kind 1 final
       0 queue 90 ... skipped``
   * - R15 case in ``write_errors``
     - The model before the change
     - BENCH FAIL, 8 mismatches: ``record 145 seen: kind 2 ... queue 201``
       after the expected ``PLACED`` of B was skipped
   * - R15 case in ``write_errors``
     - ``nrx_rcl.sv`` with the head copy unmarked when it shares its write
       number with the record before
     - BENCH FAIL, 8 mismatches: ``record 144 seen: kind 1 final 0 queue 201
       ... upper 0x0000004``, B's ``PLACED``, where ``RETRY`` was expected
   * - R16 case in ``reset_alone``
     - The model before the change
     - BENCH FAIL: ``record 293 seen: kind 5 final 0 queue 180``, then
       ``record never seen: kind 5 ... queue 181``
   * - R16 case in ``reset_alone``
     - ``nrx_prs.sv`` applying a waiting queue command before the sweep
     - BENCH FAIL, only in the new case: ``record never seen: kind 5 final 0
       queue 180 ... reason 3``
   * - W beats against need, ``line_rate_short_c2hdata``
     - ``nrx_plc.sv`` writing every partial block at once
     - BENCH FAIL: ``40-byte PDUs of alternating commands took 1925 W
       beats, against 1650``, and 2,337 against 1,925 at 48 bytes
   * - R14 case, PDUs that start later must follow the command
     - ``nrx_plc.sv`` taking a command only once the record queue is empty,
       and a copy taking it only after 16 idle cycles at the parser output
     - both BENCH PASS: the held PDUs had drained into write staging during
       the stall, so the command still left before the later PDUs. This
       limit of the model was not seen to fail. A third copy, with the
       parser and placement idle for 31 cycles, hung ``reset_min`` before
       the case

Last ``make bench``
-------------------

All twelve runs pass in 12.6 s together, the longest 3.6 s
(``workload``). Sign-off's design and bench checks pass on the same tree
(``signoff run --only design,bench``, 17 of 17 bench items, and the new
figures read as numbers)::

  test=workload                       3.6 s  BENCH PASS   ingress_gbps 200, cycles 48187
  test=line_rate_write_stalls         3.1 s  BENCH PASS   ingress_gbps 200, cycles 46991
  test=line_rate_short_c2hdata        0.9 s  BENCH PASS   figures above; one command 200 at 32, 40, 48
  test=digests                        0.1 s  BENCH PASS
  test=queues                         0.1 s  BENCH PASS
  test=write_errors                   0.4 s  BENCH PASS
  test=commands                       0.6 s  BENCH PASS
  test=segments                       1.1 s  BENCH PASS   one_beat_segments_gbps 129
  test=registers                      0.1 s  BENCH PASS
  test=reset_alone                    0.7 s  BENCH PASS
  test=reset_min,seed=3               0.9 s  BENCH PASS
  test=soak,seed=7                    1.1 s  BENCH PASS

Open and unchecked
------------------

- ``write_errors`` fails with seeds 17, 23 and 30 (of 1 to 30), on the model
  before and after this change: the command whose final PDU gets DECERR
  posts ``RETRY`` but never the ``SLOT_FREE`` that the interface asks for
  once the final PDU has passed. The cause, probably a recall that reaches
  placement while the final PDU is still open, is not analysed. The run list
  keeps seed 1, which passes.
- After a first mismatch, the model's resynchronisation can skip a
  ``RETRY`` that may leave late and report it again (seen after the failure
  above).
- The model's window for a queue command around a stream reset is an
  estimate, and a command held behind a stalled write channel for longer is
  not covered; no run sends one.
- The model applies ``ABORT``, ``RELEASE`` and ``INSTALL`` after every PDU
  accepted before them. The interface leaves their effect free against a
  PDU of the same slot still in the block, and no run sends one.
- ``reset_min`` still runs with seed 3. Seeds 1 and 27 pass as well, and the
  directed case reaches the R14 order with any seed.
- Sign-off's coverage and mutant checks were not run on this change.
