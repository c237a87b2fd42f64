Stannite-NRX plan
=================

Stannite-NRX is the NVMe/TCP receive engine of one 200G port. It takes the
in-order TCP payload of up to 256 queues from the TCP receive engine, finds
the NVMe/TCP PDUs in each queue's byte stream and writes the data of every
C2HData PDU straight into the host buffer of its command, cut-through, before
the PDU's data digest is known. A PDU is reported to software as placed only
once its data digest has passed and every write of it has its response. A
failed digest, a failed write or a bounds error recalls the command instead,
and software retries it.

The block is hardened flat as one level, ``nrx``, in ASAP7 at 1.0 GHz. It
holds about 50,000 placed cells (estimated until the first synthesis) and 10
SRAM macros. This page is the specification of its inside: units, pipeline,
state machines, throughput, resets, clocks, scan, floorplan and budgets. What
you see at the ports and registers is given in the Stannite-NRX interface,
and this page refers to its sections by name rather than repeating them.

Data flow
---------

Beats of 256 bits enter on the west edge in ``clk_mac`` and are written into
a two-clock FIFO of 64 entries. The payload sits in four 64x64 two-port
register files, and the sideband of each entry (queue ID, byte count, segment
marks) sits in flops. The FIFO is read in ``clk_core``.

The parser follows the queue of the current segment. It finds the PDU
boundaries in each beat (up to ``SLOTS`` PDU starts a beat, planned 2),
gathers each header across beats and segments, checks the header digest and
the header fields, and hands each beat on as an item of up to ``SLOTS + 1``
pieces. The CRC unit runs one data-digest lane for each slot and carries each
queue's partial digest across interleaved segments. The per-queue state
(tracker entry, staged header bytes, CRC partial) lives in SRAM and is
loaded into flops while that queue's segment runs.

Placement looks up the command context of each C2HData PDU, checks it, forms
the host address, rotates the payload from stream lanes to host lanes and
sends it on the AXI4 write master, one AW for each W beat. Recall pairs each
PDU's digest verdict with the B response of its last write, recalls a command
where needed and posts the records on the completion channel. Commands enter
on the command channel, registers and counters sit on AHB-Lite in
``clk_fab``, and the transmit engine's 288-bit host-read bus crosses the
block through two flop stages.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Clock and region
     - Memories
   * - Ingress
     - ``u_ing``
     - ``clk_mac`` write side, ``clk_core`` read side (ungated)
     - 4 x ``fakeregfile_64x64`` (payload, 64 bits each)
   * - Parser
     - ``u_prs``
     - region ``parse``
     - ``fakeram_256x128`` tracker, ``fakeram7_256x256`` header staging
   * - CRC
     - ``u_crc``
     - region ``crc``
     - ``fakeram_256x64`` partials
   * - Placement
     - ``u_plc``
     - region ``place``, port registers ungated
     - 2 x ``fakeram_256x128`` contexts (bank ``cid[0]``),
       ``fakeram7_64x256`` write staging
   * - Recall
     - ``u_rcl``
     - region ``recall``, port registers ungated
     - none
   * - Registers
     - ``u_regs``
     - ``clk_fab`` bridge, ``clk_core`` side ungated
     - none
   * - Crossing bus
     - ``u_txrd``
     - ``clk_core`` ungated
     - none
   * - Clocks and resets
     - ``u_crg``
     - all
     - none

Every macro, clock gate and synchronizer sits behind a wrapper of the
project (``nrx_ram_*``, ``nrx_regfile_64x64``, ``nrx_clock_gate``,
``nrx_sync``, ``nrx_reset_sync``). Every single-port wrapper reads
synchronously and writes whole words, so a memory serves exactly one read or
one write in a cycle.

Pipeline
--------

Cycles count ``clk_core`` edges from the FIFO read, which is cycle 0, with
no backpressure anywhere.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - Ingress
     - Read address to the four FIFO macros, sideband entry out of its flops
   * - 1
     - Ingress, parser
     - Macro data (218 ps access, estimated from the typical view)
       registered with its sideband. Per-offset next starts, in-beat flags
       and remainders are formed from the macro output.
   * - 2
     - Parser, CRC
     - PDU boundaries of the beat: each slot's start from the queue's
       remaining byte count and the PLEN of an earlier header in the beat.
       The loop holds only selects. The CRC lanes tap the beat.
   * - 3
     - Parser
     - Header bytes of each slot gathered into a header register and joined
       with bytes staged from earlier beats
   * - 4
     - Parser, placement
     - Header digest and field checks. Context read issued for the header's
       command slot, and on the first beat of every segment that continues
       an open PDU.
   * - 5
     - Placement
     - Context checked (state, queue, full CID, DATAO against bytes placed,
       DATAO + DATAL within the length), host address formed
   * - 6
     - Placement
     - Payload rotated from stream lanes to host lanes, strobes formed
   * - 7
     - Placement
     - Staging. The beat bypasses the staging SRAM when it is empty and W is
       free, else it is written into it.
   * - 8
     - Placement
     - ``m_axi_awvalid`` and ``m_axi_wvalid`` from the output registers

No AW or W beat of a PDU leaves before the PDU's header has passed its checks
and its context has been checked. Every W beat gets its own AW (AWLEN 0,
AWSIZE 5), so a write never waits for a segment that has not arrived and
never crosses a 4 KB boundary.

The data-digest verdict travels down the placement pipeline with the PDU's
last beat. The CRC result joins the parsed item of the beat that holds the
PDU's last byte, and the AW of that beat's last write is marked as the PDU's
last. A PDU without data sends a marker down the same path. Recall releases
the PDU's record on that AW's B response, which returns in AW order, so a
record can never overtake a write of its own PDU.

Per-queue state is read ahead. The FIFO sideband gives the queue ID of the
next segment start while the current segment runs, the next queue's tracker
entry, staged header bytes and CRC partial are read then, and the old
queue's entries are written back a cycle after the switch. Back-to-back
segments of one queue keep the state in flops, and the CRC state update is
then a loop of one cycle.

The write staging SRAM (64 entries) is single-port. It is written only while
W or AW is blocked, and read only while it drains. During a drain the
pipeline is held by a registered staging-occupied flag, so the macro never
needs two accesses in one cycle.

Queue states
------------

The parser is the only writer of queue state. It holds the state of the
running queue in flops and of all 256 queues in the tracker.

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
     - Action
   * - any
     - ``OPEN``
     - open
     - Digest settings taken from the command, partial PDU and staged header
       bytes forgotten, CRC partial cleared
   * - any
     - ``CLOSE``
     - closed
     - Partial PDU and staged header bytes forgotten
   * - open
     - Header digest mismatch
     - stopped
     - ``STOPPED`` record, reason 1
   * - open
     - Header field error
     - stopped
     - ``STOPPED`` record, reason 2
   * - open
     - ``rst_mac_n`` alone
     - stopped
     - ``STOPPED`` record, reason 3
   * - open
     - Beat
     - open
     - Parsed
   * - closed, stopped
     - Beat
     - unchanged
     - Dropped, counted in ``BEATS_DROPPED``
   * - any
     - ``rst_core_n``
     - closed
     - Tracker, staging and partials cleared

``OPEN`` and ``CLOSE`` take effect at a segment boundary. The parser applies
them to the tracker entry and to any copy of that entry held in flops, and
cancels any older write-back of that queue that is still pending, so a
reopened queue always starts from fresh state. The window in which the order
of a segment and the command is free is given in the Stannite-NRX interface,
section Queues.

Command slots
-------------

A command slot is ``cid[8:0]``. Bit 0 selects the context bank and bits 8:1
the entry. Each context is one 128-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Width
     - Field
   * - 63:0
     - 64
     - Host address of the buffer's first byte
   * - 85:64
     - 22
     - Buffer length in bytes
   * - 107:86
     - 22
     - Bytes placed
   * - 114:108
     - 7
     - ``cid[15:9]``
   * - 122:115
     - 8
     - Queue ID
   * - 124:123
     - 2
     - State: 0 free, 1 active, 2 recalled
   * - 127:125
     - 3
     - Generation

Commands enter the placement pipeline at cycle 4 in stream order, between
two items, and the placement pipeline is the only writer of the contexts.
Every beat checks its command's kill flag before its AW. The generation
changes on every install and every kill, and a context write-back carries
the generation that it read and is dropped if the slot has changed since.
Each bank keeps its most recent context in flops and writes it back when
another command of that bank arrives.

.. list-table::
   :header-rows: 1

   * - From
     - Event
     - To
     - Record
   * - free
     - ``INSTALL``
     - active, 0 bytes placed
     - none
   * - active
     - C2HData PDU placed, no ``SUCCESS``
     - active, bytes placed = DATAO + DATAL
     - ``PLACED``
   * - active
     - C2HData PDU placed with ``SUCCESS``
     - free
     - ``PLACED`` with ``FINAL``
   * - active
     - CapsuleResp of this queue and CID
     - free
     - ``HEADER`` with ``FINAL``
   * - active
     - Data digest mismatch
     - recalled
     - ``RETRY`` reason 1
   * - active
     - ``BRESP`` other than OKAY
     - recalled
     - ``RETRY`` reason 2
   * - active
     - DATAO not the bytes placed, or data beyond the length
     - recalled, no write
     - ``RETRY`` reason 3
   * - active
     - ``ABORT`` of this queue and CID
     - recalled
     - ``RETRY`` reason 4
   * - recalled
     - PDU with ``SUCCESS``, or CapsuleResp
     - free
     - ``SLOT_FREE``
   * - recalled
     - ``RELEASE`` of this queue and CID
     - free
     - ``SLOT_FREE``
   * - recalled
     - Other PDU of the command
     - recalled
     - none, PDU dropped
   * - free, or active for another queue or CID
     - C2HData PDU
     - unchanged
     - ``DROPPED`` reason 1
   * - any
     - ``rst_core_n``
     - free
     - none

A ``RETRY`` and a ``SLOT_FREE`` wait until every write issued for the
command has its response. Where the failing PDU is itself the final one,
``SLOT_FREE`` follows the ``RETRY`` at once. Refused commands leave the slot
as it is and post ``CMD_ERROR`` as the Stannite-NRX interface, section
Commands, gives. Three generation bits suffice, because a write-back lands a
few cycles after its read, far fewer than the eight installs and kills that
would wrap the count.

Record order
------------

Records follow the stream order of the PDUs and commands that cause them.
The position of a command is the point at which it entered the placement
pipeline. A record waits until every write issued before it has its
response, and every later record waits behind it. A ``PLACED`` record
therefore follows the B of every write of its PDU and the PDU's passed
verdict. The ``STOPPED`` records of the sweep after ``rst_mac_n`` follow
every record of the beats read before the reset, and their order among
themselves is free. A ``HEADER`` record is four words and is never
interleaved with another record.

Line rate
---------

The stream brings ``clk_mac`` 781.25 MHz x 256 bits = 200 Gb/s, which is
0.78125 beats for each ``clk_core`` cycle. With ``SLOTS = 2`` the engine
takes one beat a cycle (256 Gb/s) whenever no beat holds more than two PDU
starts, which holds for every PDU of 16 bytes or more. The engine may lose
1 - 0.78125 = 0.21875 of every cycle, that is 0.28 lost cycles for each
beat, and keep line rate on average. Line rate holds over a window when
the cycles lost in the cases below add up to no more than 0.28 for each beat
of the window, and the backlog that they build never exceeds the FIFO's 64
entries. No other case loses a cycle.

.. list-table::
   :header-rows: 1

   * - Case
     - Cost
     - Line rate holds while
   * - A beat with ``s`` PDU starts, ``s`` above 2 (PDUs under 16 bytes)
     - ceil(s / 2) - 1 cycles
     - those cycles stay within 0.28 a beat
   * - A one-beat segment whose queue differs from that of both its
       neighbours (the single-port tracker, staging and partials cannot
       write the old queue back and read the next one in one cycle)
     - 1 cycle
     - at most 28% of beats are such segments. A stream of one-beat
       segments that all switch queues runs at 0.5 beat a cycle (128 Gb/s).
   * - A C2HData PDU of a command other than the one cached for its bank
     - a read and a write-back on that bank
     - the PDU is 50 bytes or longer, or consecutive PDUs alternate banks
       (25 bytes or longer). See below.
   * - A W or AW stall of ``n`` cycles
     - ``n`` drain cycles after it, up to 64
     - the stalls stay within 0.28 cycles a beat
   * - A realignment carry flushed as a partial W beat in the same cycle
       as the next beat's write
     - 1 cycle
     - these cycles stay within 0.28 a beat together with the others

The context banks set the limit that the Stannite-NRX design review lists
as R10. Each bank serves one access a cycle, and a C2HData PDU of a new
command on a bank needs two (the read of its context and the write-back of
the cached one). At line
rate the stream brings 200 bits, 25 bytes, a cycle, so PDUs of ``P`` bytes on
one bank arrive every ``P / 25`` cycles and need two cycles each. Line rate
holds for ``P`` of 50 bytes or more. Below that such a stream runs at
``4 x P`` Gb/s (128 Gb/s at 32 bytes, 160 at 40, 192 at 48). A run of PDUs
of one command costs one read and one write in all, so it runs at line rate
at every length.

**To be measured.** The rate of short C2HData PDUs of alternating commands
on one bank is not measured yet. The planned bench run
``line_rate_short_c2hdata`` measures it at 32, 40 and 48 bytes, one command
and alternating commands, and asserts the figures above. Since these figures
are below 200 Gb/s, the line-rate requirement for such streams must stand as
a miss in the pending list until a design change removes it.

The write staging drain follows a stall of W or AW. During the stall the
pipeline goes on and writes its beats into the staging SRAM. Once W is free,
a full drain takes 64 cycles with the pipeline held, in which the stream
brings 64 x 0.78125 = 50 beats, and the FIFO holds them. Of its 64 entries
that leaves 14, of which the round trip of the pointer synchronizers takes
about 4 (estimated), so the stream is not held back. After the drain the
engine catches up at 0.21875 beats a cycle, so the 50 beats have left the
FIFO about 229 cycles later. A stall longer than the staging SRAM can take
(64 beats, about 82 cycles at line rate) holds the pipeline and then the
stream. The planned bench run ``line_rate_write_stalls`` applies W and AW
stalls of up to 80 cycles in mid-stream and measures the rate over the
window.

The sustained workload of the sign-off bench reports ``FIGURE
ingress_gbps`` and must reach 200. It has not been run yet.

Latency
-------

From the FIFO read (cycle 0) to ``m_axi_awvalid`` and ``m_axi_wvalid`` of
the first write of that beat's data, the pipeline takes 8 cycles. A
realignment carry waits at most one cycle for the same PDU's next beat, and
is otherwise flushed as a partial W beat, as it is at every segment end and
queue switch, so the worst case is 9 cycles. Against the bound of 10 cycles
this leaves a margin of 2 cycles without a carry and 1 with it. A change
that adds a stage ahead of placement must keep the worst case at 10. The
planned latency testbench probes the FIFO read, uses misaligned buffers and
input gaps, and fails above 10 cycles.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Found in
     - Outcome (Stannite-NRX interface)
   * - Header digest mismatch
     - Parser, cycle 4
     - Queue stopped, section Queues
   * - Header field error
     - Parser, cycle 4
     - Queue stopped, sections PDUs and Queues
   * - C2HData PDU for a free slot, another queue or another CID
     - Placement, cycle 5
     - ``DROPPED``, section Placement
   * - C2HData PDU for a recalled slot
     - Placement, cycle 5
     - Dropped, slot freed by ``SUCCESS``, section Placement
   * - DATAO not the bytes placed, or data beyond the length
     - Placement, cycle 5
     - Recall, reason 3, section Placement
   * - Data digest mismatch
     - CRC, at the PDU's last beat
     - Recall, reason 1, section Placement
   * - ``BRESP`` other than OKAY
     - Recall
     - Recall, reason 2, section Placement
   * - Command refused (opcode, busy slot, state, length)
     - Placement, command intake
     - ``CMD_ERROR``, section Commands
   * - Beat of a closed or stopped queue
     - Parser
     - Dropped and counted, section Queues
   * - AHB access unmapped, of another size, or while ``clk_core`` is in
       reset
     - Registers
     - ERROR response, section Registers
   * - Bytes lost by ``rst_mac_n``
     - Parser, sweep
     - Queues stopped, section Resets

A recalled command is never revived. Its later beats see the kill flag
before their AW, and every write-back that read the old generation is
dropped.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in its own clock. Flops outside the reset synchronizers reset synchronously,
so ``u_crg`` holds every regional gate open while ``rst_core_n`` is asserted
and for a few cycles past its release.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Effect
   * - ``rst_core_n``
     - Clears everything in ``clk_core``: queue states (all closed), slots
       (all free), counters, ``CONTROL`` (``ENABLE`` 0), ``SCRATCH`` and
       the pipeline. Resets both FIFO sides and the ``clk_core`` half of
       the AHB handshake, while the ``clk_fab`` half ends every access with
       ERROR. After release the tracker, partials, contexts and in-flop
       queue state are cleared in 256 cycles. Writes and records under way
       are lost, since the peers on ``m_axi_*``, ``cmd_*`` and ``cpl_*``
       share this reset.
   * - ``rst_mac_n``
     - Resets both FIFO sides, and the bytes held in the FIFO are lost. The
       parser gets one pulse (``mac_reset_seen``), stops every open queue
       with a ``STOPPED`` record of reason 3, and no PDU cut by the reset
       is reported placed. Slots, commands and registers keep their state,
       so a command whose PDU was cut stays active until software aborts it.
   * - ``rst_fab_n``
     - Resets the AHB bridge and both halves of its handshake. An access
       cut by it is lost and changes no register. ``CONTROL``, ``SCRATCH``
       and the counters keep their values.

Every reset must be held for at least 40 ns with every clock running. The
length covers the longest chain below, that of ``rst_core_n``, which ends
in ``clk_fab`` (2.5 ns), with a margin of two to one.

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
     - ns
   * - Reset-active flag registered, gates open
     - 2 ``clk_core``
     - 2.0
   * - Two gated edges in reset
     - 2 ``clk_core``
     - 2.0
   * - Both FIFO sides see the reset and give their flops two edges in it
     - 3 ``clk_mac``
     - 3.8
   * - The ``clk_fab`` half of the AHB handshake sees through its
       synchronizer that the ``clk_core`` side is in reset
     - 3 ``clk_fab``
     - 7.5
   * - A toggle launched before the reset settles in that half's
       synchronizer while it is held
     - 3 ``clk_fab``
     - 7.5
   * - An AHB access under way ends with its two-cycle ERROR
     - 2 ``clk_fab``
     - 5.0
   * - Longest chain (the ``clk_fab`` steps, after the ``clk_core`` ones
       run beside them)
     -
     - 20.0

The chain of ``rst_mac_n`` (it reaches ``clk_core`` in 3 cycles, a pointer
in flight settles in 3 more, and the return to ``clk_mac`` takes 3 cycles)
is about 10 ns, and that of ``rst_fab_n`` (to ``clk_core`` and back) about
14 ns.

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_core_n``
     - ``rst_mac_n``
     - ``rst_fab_n``
   * - ``s_axis_tready``
     - 0 from the first ``clk_mac`` edge after assertion, through the
       memory clear, and until software sets ``CONTROL.ENABLE``
     - 0 from the first ``clk_mac`` edge after assertion until both FIFO
       sides have left reset, a few ``clk_mac`` cycles after release
     - no effect
   * - ``cmd_ready``
     - 0 from the first edge after assertion and through the memory clear
       (up to 300 cycles after release)
     - no effect
     - no effect
   * - ``m_axi_awvalid``, ``m_axi_wvalid``
     - 0 from the first edge after assertion, and 0 after release until
       new data arrives
     - beats read before the reset still leave
     - no effect
   * - ``m_axi_bready``
     - 0 from the first edge after assertion. It may be 1 from the cycle
       after release, since no AW is outstanding.
     - no effect
     - no effect
   * - ``cpl_valid``
     - 0 from the first edge after assertion, and the record is lost
     - ``STOPPED`` records follow
     - no effect
   * - ``ahb_hreadyout``, ``ahb_hresp``
     - An access while the ``clk_core`` side is in reset ends with ERROR.
       During the clear, accesses are served and ``STATUS`` bit 0 reads 1.
     - Accesses are served and ``STATUS`` bit 1 reads 1
     - ``hreadyout`` 1 and ``hresp`` 0. The first access after release is
       served.
   * - ``txrd_out``
     - ``txrd_in`` of two cycles earlier
     - the same
     - the same

A transfer offered in the first cycle after a reset ends is therefore held
off on ``s_axis`` and ``cmd``, and served on AHB.

Clocks and gating
-----------------

``clk_core`` enters at the middle of the west edge. The root buffer and the
four regional gates (``u_cg_parse``, ``u_cg_crc``, ``u_cg_place``,
``u_cg_recall``, ICGx4 cells behind ``nrx_clock_gate``) stand within about
10 um of the entry. A fifth, ungated branch leaves the same root.

.. list-table::
   :header-rows: 1

   * - Branch
     - Members
   * - ``parse``
     - Parser flops, tracker and header staging clock pins
   * - ``crc``
     - CRC flops and the partials' clock pin
   * - ``place``
     - Placement pipeline, context and write staging clock pins
   * - ``recall``
     - Verdict queue, recall and record logic
   * - ungated
     - Crossing-bus flops (576), FIFO read side with the macros' ``rclk``,
       AHB synchronizers, registers and counters, reset synchronizers, the
       command skid with ``cmd_ready``, the B input register with
       ``m_axi_bready``, and ``cpl_ready``'s register

Each gate's enable is an OR of registered flags only: the valid of the stage
that feeds the region, the region's own stage valids, the ungated port
registers that hold a transfer for it, a registered writes-outstanding flag
(AW count not equal to B count) for ``place`` and ``recall``, and the
reset-active flag of ``u_crg``. The ``parse`` gate also opens for the
one-cycle pulse that follows ``rst_mac_n``. The gate opens in the cycle before the
region's first capture, so a region wakes within one cycle. ``scan_en``
drives every gate's test enable.

The enable path is timed with propagated clocks and the gate's early clock
counted. The enable flops switch at leaf arrival (about 280 ps, estimated)
and the gate's clock pin sees the edge at about 60 ps (estimated), so the
path has 1000 - 220 - 30 = 750 ps less the flop's clock-to-output and the
gate's setup. From the kit's slow LVT tables these are about 90 ps and 50 ps
(estimated at 40 ps slew), which leaves about 610 ps for the OR and the
wire back to the root.

Each region's tree is built from its gate's output and the ungated branch
from the root, and the branches are balanced at their roots to one insertion
target by measured delay. Insertion must be at most 350 ps from the port to
every ``clk_core`` flop and SRAM clock pin, and skew at most 80 ps across all
of them. The estimated leaf arrival of 280 ps leaves 70 ps of the insertion
target. At least 75% of ``clk_core`` flops must be gated. The ungated flops
are about 1,700 against 6,000 to 8,000 gated ones (estimated), an ungated
share of 18 to 22%, and they are counted at the first synthesis.

``clk_mac`` (FIFO write side, input registers, sideband) and ``clk_fab``
(AHB bridge) get small trees of their own near the west edge.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1

   * - Signal
     - From, to
     - Scheme
   * - FIFO write pointer
     - ``clk_mac``, ``clk_core``
     - Gray code, two-flop synchronizer
   * - FIFO read pointer
     - ``clk_core``, ``clk_mac``
     - Gray code, two-flop synchronizer
   * - FIFO payload macros and sideband flops
     - ``clk_mac``, ``clk_core``
     - Held data, qualified by the synchronized pointer
   * - ``CONTROL.ENABLE`` and memory clear done
     - ``clk_core``, ``clk_mac``
     - Levels, two-flop synchronizer
   * - AHB request toggle, address and write data
     - ``clk_fab``, ``clk_core``
     - Toggle through a two-flop synchronizer, data held
   * - AHB acknowledge toggle, read data and response
     - ``clk_core``, ``clk_fab``
     - Toggle through a two-flop synchronizer, data held
   * - Each reset into the other side of the FIFO or the handshake
     - all
     - Reset synchronizer in the receiving clock
   * - ``STATUS`` bit 1 (stream side in reset)
     - ``clk_mac``, ``clk_core``
     - Level, two-flop synchronizer

Every crossing path is bounded with ``set_max_delay -ignore_clock_latency``
of at most 1.0 ns and ``set_false_path -hold``. No other path between the
clocks exists.

Scan
----

Every functional flop becomes an ASAP7 ``SDFH`` mux-D scan flop (inverted
output, no reset). The flops of ``nrx_reset_sync`` keep their asynchronous
reset and stay off the chains. There are 40 chains (``scan_in[39:0]``,
``scan_out[39:0]``), each within one clock domain and of at most 300 flops,
and none ends on a synchronizer's first stage. They are stitched by location
after the first global placement. The planned split is 34 chains in
``clk_core``, 5 in ``clk_mac`` and 1 in ``clk_fab``, to be set from the
first synthesis.

In shift mode the tester's 100 MHz shift clock is applied to all three clock
ports together, so ``scan_clk`` is one SDC clock of 10 ns with three source
ports, and the block has no clock multiplexer. The shift-mode SDC holds
``scan_en`` at 1, which holds every regional gate open through its test
enable.

Floorplan
---------

The outline is a rectangle with a height of 1.4 times its width. Its core
area is the standard-cell area plus the macro area, divided by the starting
utilization of 0.46. The 10 macros take 10,200 um2 (4 x 234, 3 x 1,404, 702,
2,793 and 1,556 um2). With 7,500 um2 of cells (estimated until the first
synthesis) the core is (7,500 + 10,200) / 0.46 = 38,500 um2, about 166 um
wide and 232 um high. The outline is fixed at RTL freeze from that day's
synthesis, and every coordinate below scales with it.

Data flows west to east in one band at mid-height, between rows of macros
on the north and south edges. Ingress takes the west 34 um, the parser about
x 22 to 70, CRC about x 52 to 84, the crossing-bus column x 84 to 112 and
placement the rest to the east edge, with recall in the east part of the
band and the registers in the lower west (all planned). Every macro has its pins on one long edge (M4),
and each is oriented so that this edge faces its unit's logic, with a
channel of standard cells at least 10 um wide there for hold buffers. The
macros block M1 to M4 only, so M5 to M7 route over them.

.. list-table::
   :header-rows: 1

   * - Macro
     - Unit
     - Place (x, y of the lower-left corner, um, planned)
     - Orientation
     - Pins face
   * - 4 x ``fakeregfile_64x64`` (8.4 x 28)
     - Ingress
     - Column at x 14, y 60 to 172
     - R0
     - West, stream logic in the 14 um channel
   * - ``fakeram_256x128`` tracker (16.7 x 84)
     - Parser
     - South, x 34
     - R0
     - West
   * - ``fakeram7_256x256`` header staging (33.3 x 84)
     - Parser
     - North, x 34
     - R0
     - West
   * - ``fakeram_256x64`` partials (16.7 x 42)
     - CRC
     - South, x 52.7
     - MY
     - East, CRC logic
   * - ``fakeram_256x128`` context bank 0 (16.7 x 84)
     - Placement
     - South, x 121.8
     - R0
     - West
   * - ``fakeram_256x128`` context bank 1 (16.7 x 84)
     - Placement
     - South, x 138.5
     - MY
     - East
   * - ``fakeram7_64x256`` write staging (33.3 x 46.8)
     - Placement
     - North, x 118
     - MY
     - East, W output registers

The two context banks stand back to back, and the context logic of each sits
in its own channel. The east edge keeps a strip of at least 10 um free of
macros for the port registers, and the crossing-bus column is free of
macros. The floorplan script finds each macro by its master and the unit
instance that owns it.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins (planned layers)
   * - West (M4, M6)
     - ``clk_core`` at mid-height, ``s_axis_*`` around it, ``clk_mac`` and
       ``rst_mac_n`` beside them, ``ahb_*``, ``clk_fab`` and ``rst_fab_n``
       on the lower part, ``rst_core_n``
   * - East (M4, M6)
     - ``m_axi_*`` on the upper two thirds, ``cmd_*`` and ``cpl_*`` below
   * - South (M5, M7)
     - ``txrd_in[287:0]``, ``scan_en``, ``scan_in[39:0]`` west of the bus
   * - North (M5, M7)
     - ``txrd_out[287:0]``, ``scan_out[39:0]`` west of the bus

The crossing bus runs straight up through a column at about 60% of the
width, between the CRC and placement regions, where the only east-west
traffic is the placement datapath. Bit ``i`` is the ``i``-th pin from the
west on both edges, which is the order of the neighbours' pins. Even bits are
on M5 and odd bits on M7, 0.192 um apart on each layer (4 M5 and 3 M7
tracks), so adjacent bits are 0.096 um apart and the span is 287 x 0.096 =
27.6 um, planned at x 84.2 to 111.8. The bus then takes a quarter of the M5
tracks and a third of the M7 tracks in the column. Its first flop stage sits
within 15 um of the south pins and its second within 15 um of the north
pins, both on the ungated branch. Each stage-to-stage wire is about 200 um
long and has the whole cycle less uncertainty, clock-to-output and setup.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry power. The grid runs from the
M1 rails to M9, and over each macro to its M4 supply pins, with via pitches
that the kit's deck accepts. The block's VDD and VSS pins are its M9
stripes.

Static IR drop must stay at or below 2.5% on each rail, which is 17.5 mV at
the nominal 0.7 V. The analysis counts 2.5 mW for each single-port macro and
3 mW for each two-port macro, 4 x 3 + 6 x 2.5 = 27 mW in all, and the
standard cells at the activity of the sustained workload once that runs. The
four FIFO macros (12 mW) stand in one column near the west edge, so the grid
must be checked there first. The 2.5% is the block's own share, measured from
its M9 pins. The chip grid's drop up to those pins comes on top of it.

Port budgets
------------

Port delays count from the mean clock arrival at the port registers. Every
port is registered next to its pin, and a ready input reaches only its own
skid or output register, never a pipeline enable.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input / output delay
     - Left inside at SS after uncertainty
   * - ``s_axis_*``
     - ``clk_mac`` 1,280 ps
     - 576 / 576 ps
     - 1,280 - 576 - 30 = 674 ps
   * - ``ahb_*``
     - ``clk_fab`` 2,500 ps
     - 1,250 / 1,250 ps
     - 2,500 - 1,250 - 75 = 1,175 ps
   * - ``m_axi_*``
     - ``clk_core`` 1,000 ps
     - 500 / 500 ps
     - 1,000 - 500 - 30 = 470 ps
   * - ``cmd_*``, ``cpl_*``
     - ``clk_core`` 1,000 ps
     - 450 / 450 ps
     - 1,000 - 450 - 30 = 520 ps
   * - ``txrd_*``
     - ``clk_core`` 1,000 ps
     - 550 / 550 ps
     - 1,000 - 550 - 30 = 420 ps

Inside, each port path is one register and its wire to the pin. An output
uses the register's clock-to-output (about 90 ps, estimated) and the wire, and
the register's own offset from the mean arrival (up to half the 80 ps skew
target), so the tightest port, ``txrd_*``, keeps about 290 ps of margin
before its wire (estimated). Hold uncertainty is 8 ps on every clock.
Derates are 5% on cells and nets and 10% on the macros, which have a typical
view only, so every macro figure is an estimate. LVT is the default
threshold, SLVT goes only on paths that need it (at most 28% of cells) and
RVT where slack allows.

Protocol model
--------------

Placement, write responses, digest verdicts, recall and slot reuse form an
ordering and replay protocol, so it is model-checked in Murphi before the
placement and recall RTL is written. One model covers the messages (install,
abort and release, PDUs, writes and responses, verdicts, records), and one
covers the pipeline's reads and later writes of the contexts and the tracker,
with the bank caches, the kill flags and the generation check. ``make
model`` will run both outside CI. Neither model exists yet, and this section
will list what they leave out.
