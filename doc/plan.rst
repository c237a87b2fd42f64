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

The block is hardened flat as one level, ``nrx``, in ASAP7 at 1.0 GHz. After
synthesis it holds 137,625 cells (RTL of commit 347bdf3, the frozen RTL with
one fix in placement, one in the write port, three line-rate changes in
placement and recall and the read admission; section RTL freeze), about 2.8
times the 50,000 first estimated, and 10 SRAM macros. This page describes its inside: units,
pipeline, state machines, throughput, resets, clocks, scan, floorplan and
budgets. What you see at the ports and registers is given in the
Stannite-NRX interface, and this page refers to its sections by name rather
than repeating them.

Data flow
---------

Beats of 256 bits enter on the west edge in ``clk_mac`` and are written into
a two-clock FIFO of 64 entries, of which at most 61 are used. The payload
sits in four 64x64 two-port register files, and the sideband of each entry
(queue ID, byte count, segment marks) sits in flops. The FIFO is read in
``clk_core``, and the macros' read data goes straight to the parser.

The parser follows the queue of the current segment. It finds the PDU
boundaries in each beat (up to ``SLOTS`` PDU starts a beat, with ``SLOTS =
2``), gathers each header across beats and segments, checks the header
digest and the header fields, and hands each beat on as an item of up to
``SLOTS + 1`` pieces. A beat with more starts than the item can take is cut
into several items that carry the same data. Only the first has
``pb_first`` set and only the last ``pb_last``. The per-queue state (tracker
entry, staged header bytes, CRC partial) lives in SRAM and is loaded into
flops while that queue's segment runs. ``SLOTS`` stays 2. With ``SLOTS =
1`` the parser closes its input for a cycle behind nearly every beat, so even
the sustained workload falls to 123 Gb/s, for only 6% fewer cells.
``SLOTS = 3`` adds 7% (section Size).

The CRC unit runs two data-digest lanes for any ``SLOTS``, because a
C2HData header of 24 bytes lets only pieces 0 and 1 of a beat carry data. It
works with constant XOR matrices. A digest is never gathered, since each
check compares against the CRC32C residue moved through the trailing zero
bytes.
The running partial is advanced by a matrix picked from a one-hot place
register kept beside it, and a fresh run takes its initial term from a
table, so the state loop is an AND and one 32-input XOR tree.

Placement looks up the command context of each C2HData PDU, checks it, forms
the host address, rotates the payload from stream lanes to host lanes and
sends it on the AXI4 write master, one AW for each W beat. Recall numbers
the writes, pairs each PDU's record with the B responses of every earlier
write, recalls a command where needed and posts the records on the
completion channel. Commands enter on the command channel, registers and
counters sit on AHB-Lite in ``clk_fab``, and the transmit engine's 288-bit
host-read bus crosses the block through two flop stages.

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
no backpressure anywhere. The table gives the pipeline as built.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0
     - Ingress
     - FIFO read. The macros' output goes straight on ``ing_data``.
   * - 1
     - Parser
     - Port stage. A window of the 5 tail bytes of the last beat and the
       new beat. For each of the 32 start offsets -7 to 24: PLEN, an 8-bit
       low sum of the remainder (its high part is formed in cycle 3), the
       in-beat next start, the header end, the ends of the data and digest
       runs, and a possible-cut flag. Port ready and the read-ahead choice.
   * - 2
     - Parser
     - Boundary loop. The start chain through the one-hot next starts, the
       item cut, the loop state, the piece fields and the limits of the
       digest lanes.
   * - 3
     - Parser, CRC
     - Header gather (log shifters and the staged bytes), header digest and
       field checks, data-digest lanes with their one-cycle state loop. The
       item is registered into ``pb_*``.
   * - 4
     - Placement
     - ``pb_*`` visible. The item is taken into a three-entry item queue
       while ``pb_hold`` is 0 (``pb_hold`` comes from the queue's
       registered count). HEADER bytes go to the recall unit. The first
       piece's context is read ahead if its bank is free and its cached
       line is clean.
   * - 5
     - Placement
     - One operation a cycle: a piece, a carry flush, a stop, a command or
       a recall request. The context comes from the bank cache or the fill
       read data. Checks, context update, record word and carry
       bookkeeping.
   * - 6
     - Placement, recall
     - Stage register, 64-bit address add beside the byte rotation, merge
       with the carry, strobes. At most one write beat goes to the AW and W
       queues or to staging, or two when a carry's flush and the piece's own
       beat leave as a pair (section Line rate). Writes are numbered and records queued in the
       recall unit.
   * - 7
     - Placement
     - ``m_axi_awvalid``, and ``m_axi_wvalid`` from the same cycle (until
       commit 938751c W followed in cycle 8). A beat queued behind others
       in the AW and W rings leaves one cycle later for each beat ahead of
       it.

Read admission
~~~~~~~~~~~~~~

The latency bound runs from the FIFO read, so the engine reads a beat only
when it can write it within the bound, and every wait falls ahead of cycle
0, in the FIFO's 61 usable entries. ``s_axis_tready`` falls only once those
fill. The read of the head of the FIFO waits while any of the following
holds. Admission looks at the sideband flops of the head (queue ID and
segment mark) and at the engine's own state, never at the payload of a beat
still in the FIFO.

.. list-table::
   :header-rows: 1

   * - Condition
     - Why the read waits
   * - The head's queue is neither the queue at the parser's port in the next
       cycle nor the queue whose tracker entry, staged header bytes and CRC
       partial the read-ahead register will hold then
     - A queue switch would hold the beat at the port. The parser reads the
       head's entry ahead through the sideband while the FIFO holds the
       beat, or forwards it from a pending write-back when a queue comes
       back (A B A). The old queue's write-back takes the port in the cycle
       after the switch, and a read-ahead behind it waits that cycle.
   * - A queue command (``OPEN``, ``CLOSE``) whose stream mark has been
       reached (section Queue states), or the sweep after ``rst_mac_n``
     - The command takes the read slot at the end of the segment at the
       port. A beat already read is taken into the parser before the port
       closes for the command.
   * - A command for placement or a recall request is pending
     - Both take an op slot only when no piece or stop of a beat already
       read is waiting, and the read waits until they have fired, so that
       no op is put ahead of a beat after its read.
   * - The item input of placement will be held in the next cycle, the
       record queue or header FIFO is near full, or the outstanding-write
       tracking has no room (``read_room``)
     - These holds stop the read instead of an item at cycle 4. The item
       hold stays behind them for the beats already read.
   * - A beat is staged after a write stall
     - The staging drain freezes the pipeline for up to about 47 cycles.
   * - The work ahead of the beat exceeds ``READ_LIMIT`` (11)
     - The beat's last W beat would leave after cycle 10.

The work ahead is a count, in cycles of the write port, of everything that
the beat would wait behind: one for each piece and stop in placement's item
queue and at its input, one for a pending carry, one for a beat in stage 6
(two when it flushes the old carry beside its own beat), one for each beat in the AW or W port register and ring (the larger of the
two), ``READ_CHARGE`` (1) for the beat to be read and for each beat read
but not yet parsed (the ingress output stage and parser stages 3 and 4),
and one more for each segment's first beat among those, for the flush of
the carry that it ends. A stream of single-piece beats at one a cycle counts
9 with the beat to be read: four beats in the parser, one item, the carry,
stage 6 and the W port register. Its first W leaves in cycle 7 and its
carried bytes in cycle 8. Each unit above 9 is about one cycle of wait, so
``READ_LIMIT = 11`` would keep the last byte within cycle 10 if the count
were exact. It is not: context misses, second pieces of a beat and the
flush at a PDU end inside a beat not yet parsed cost cycles that the count
does not see (design review R31). ``READ_LIMIT = 10`` took the latency
bench's stream phase to no late beat, but 40-byte PDUs of two commands ran at
190 Gb/s, write stalls at 199 Gb/s and one-beat segments at 126 Gb/s. Line
rate is stated for every PDU of 16 bytes or more, so the limit is 11. It
keeps line rate for the streams that section Line rate gives as met, the
sustained workload among them, but not for every stream: short PDUs of two
or more commands taking turns miss line rate with it. The misses of section
Latency stand.

A beat's W-beat count is known only once placement has its pieces, so each
beat in the parser is charged one W beat. That is exact for the beats of
long PDUs, which leave one W beat each and a carry. A beat of short PDUs
can leave two or three W beats (a carry flush beside its own beat, a second
PDU's partial block), so the charge of one lets such beats wait after their
read. A charge that holds for every beat is the largest W-beat count of one
beat, 4. A flowing stream then counts 4 for each of the beats between the
read and placement and 4 for the rest, so ``READ_LIMIT`` leaves room for one
such beat, one read in four cycles (64 Gb/s). A charge of 2 leaves room for
three, three reads in four cycles (192 Gb/s), below line rate, and 32-byte
PDUs of two commands keep the W port 97.7% busy at line rate. The charge
therefore stays 1, and short PDUs that keep the write port nearly full miss
the bound by the figures of section Latency.

No AW or W beat of a PDU leaves before the PDU's header has passed its checks
and its context has been checked. Every W beat gets its own AW (AWLEN 0,
AWSIZE 5), so a write never waits for a segment that has not arrived and
never crosses a 4 KB boundary.

A record joins the record queue in cycle 6, where the writes are numbered,
and leaves only once every write numbered before it has its response. The
record of an op that leaves a carry is parked until the flush or merged beat
that takes the carry, so that it is numbered behind its PDU's last write.
The queue takes up to two records a cycle: when the first piece of a PDU
merges into the carry of the same command's previous PDU and ends its own
PDU too, the merged write carries both PDUs' records, which enter side by
side. A ``PLACED`` record therefore follows the B of every write of its PDU,
and a ``RETRY`` or ``SLOT_FREE`` every write of its command that entered the
pipeline before it, including beats still in staging. The data-digest
verdict reaches placement with the item of the PDU's last byte.

Per-queue state is read ahead. The FIFO sideband gives the queue ID of the
next segment start while the current segment runs, the next queue's tracker
entry, staged header bytes and CRC partial are read then, and the old
queue's entries are written back a cycle after the switch. Back-to-back
segments of one queue keep the state in flops, and the CRC state update is
then a loop of one cycle.

The write staging SRAM (64 entries) is single-port. It is written only while
W or AW is blocked, and read only while it drains, one beat a cycle, with
the pipeline frozen. AW has a three-entry queue of its own.

Piece 0 of every item carries the tracker's next data offset in
``pb_data_offset``, also when ``pb_data_valid`` is 0. Placement takes the
DATAL of a ``PLACED`` record from it when a PDU ends in a piece without its
header, so a change to the parser must keep this.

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

``OPEN`` and ``CLOSE`` act at their place in the stream. Placement gives
each accepted queue command a stream mark, the count of beats in the ingress
FIFO still unread. The mark follows the FIFO fill for 7 cycles after
acceptance, which covers the FIFO input register and the write pointer
synchronizer, and then counts the reads down. The command reaches the
parser 7 cycles after acceptance. A second command waits behind it with a
mark of its own, so two commands in a row act in order. The parser applies
a command only once every beat ahead of its mark has been read, at the end
of the segment at its port, and keeps the next segment's first beat in the
FIFO until then.

Before applying a command the parser reads the queue's tracker entry, in
the flush when the port is free and otherwise in a fetch state of one
cycle. It then writes the entry and any copy of it held in flops, and
cancels any older write-back of that queue that is still pending, so a
reopened queue always starts from fresh state. This costs about 8 cycles at
the segment boundary, one more with the fetch. When the queue is open and
its last PDU is a C2HData PDU whose header passed, the parser also sends
placement a stop item with code ``STOP_NONE``, which posts no record and
whose piece 0 ends that PDU (section Command slots). The window in which the
order of a segment and the command is free is given in the Stannite-NRX
interface, section Queues.

After ``rst_mac_n`` the parser sweeps all 256 queues in about 512 cycles
(2 a queue) and stops every open one. Each stop item of the sweep ends the
queue's last C2HData PDU as a queue command's does. The parser reads no beat
during the sweep, while the FIFO takes beats again once both its sides have
left reset. A queue command whose mark has been reached is applied between
two steps of the sweep. One with beats still unread ahead of its mark waits
until the sweep has ended and those beats are parsed, so a segment taken
before the command's acceptance sees the old state. The stream reset clears
every mark, so a command accepted before ``rst_mac_n`` and not yet applied
is applied during the sweep, as if it came after the reset: the queue gets
its ``STOPPED`` record but is left in the command's new state. This is a
known gap.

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
     - State: 0 free, 1 active, 2 recalled, 3 active with a PDU open
   * - 127:125
     - 3
     - Generation

Commands enter the placement pipeline at cycle 4 in stream order, between
two items, and the placement pipeline is the only writer of the contexts.
Each bank keeps its two most recent contexts in a two-line cache of flops,
which holds the only live copy of each, so no stale write-back can exist.
Two commands that take turns on one bank therefore both hit. A dirty line is
written back while the bank's port is idle and is never replaced while
dirty. A miss costs one cycle, or two when the line to be replaced and the
read-ahead line are both held or dirty. The generation changes on every install. A recall
request after a write error carries the generation of the failed write and
is applied only if the context still holds it, so a late request never
recalls the next command of the slot.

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
   * - recalled while its PDU was open (write error or ``ABORT``), so
       marked in bit 0 of bytes placed
     - end of that PDU, with ``SUCCESS``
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
   * - free, or any state for another queue or CID
     - C2HData PDU
     - unchanged
     - ``DROPPED`` reason 1
   * - any
     - ``rst_core_n``
     - free
     - none

A ``RETRY`` and a ``SLOT_FREE`` wait until every write issued for the
command has its response. When a ``SLOT_FREE`` follows a ``RETRY``, and what
a ``RELEASE`` does to a PDU that still streams in, is given in the
Stannite-NRX interface, section Placement. Refused commands leave the slot as
it is and post ``CMD_ERROR`` as its section Commands gives.

The protocol models (section Protocol model) settled the following rules.

- A command has one ``RETRY``. Its reason is that of the first recall to
  reach the context, and a later error of the command is only counted.
- A CapsuleResp of a recalled command gives its ``HEADER`` record without
  ``FINAL``, then ``SLOT_FREE``. A ``SUCCESS`` C2HData of a recalled command
  frees the slot when its header is checked.
- A recall or an ``ABORT`` can reach a context while one of its PDUs is
  open in placement, after that PDU's header was checked. The PDU's end then
  frees the slot with ``SLOT_FREE`` if the PDU has ``SUCCESS``. The pipeline
  model checks that a command whose final PDU has passed has its slot back
  once the pipeline drains, and finds the missing ``SLOT_FREE`` without this
  rule.
- On a write error the recall unit marks the failed command's queued
  ``PLACED`` records of PDUs with bytes in the failed write or after it, as
  the Stannite-NRX interface, section Placement, gives, and its queued final
  ``HEADER`` record. Every such record that joins the queue while the recall
  request is pending is marked too. A marked ``PLACED`` is dropped. A
  marked final ``PLACED`` becomes ``RETRY`` (reason 2) and then
  ``SLOT_FREE``. A marked final ``HEADER`` becomes ``RETRY`` (reason 2), the
  ``HEADER`` without ``FINAL``, and then ``SLOT_FREE``.
- Write responses are never held for a recall. The run of writes that had
  the error stays in the recall unit's write list until its request has
  reached the record queue.
- While a PDU is open, its context keeps bytes placed at DATAO, and the
  PDU's end sets it to DATAO + DATAL. A PDU cut by ``CLOSE`` posts no record
  and leaves bytes placed at its DATAO. Its writes are still awaited by the
  command's ``RETRY``, and closing a queue frees no slot, so you abort and
  release the commands of a closed queue.

A PDU in progress is tied to the header that passed placement's checks, not
to its slot alone. A recall that reaches a context in the PDU-open state
sets bit 0 of its bytes placed, a mark that the recalled state does not
otherwise use. A PDU's end frees the slot (``SLOT_FREE``, with ``SUCCESS``)
only when it finds a recalled context with that mark, and clears the mark.
``INSTALL`` clears bytes placed, so an end never frees a command installed
after a ``RELEASE``. A ``RELEASE`` of a recalled slot therefore needs no
wait for the end of a PDU of the released command, and the slot takes a new
command at once (Stannite-NRX interface, section Placement).

A stream reset, ``CLOSE`` or ``OPEN`` of the queue ends its PDU without a
record. The parser's stop item for it (section Queue states) ends the
queue's last C2HData PDU, and placement takes that slot's context out of the
PDU-open state back to active. A recalled context of that queue loses its
mark, so a later recall of the command, or the end of another PDU on the
slot, frees nothing for the cut PDU.

Record order
------------

Records follow the stream order of the PDUs and commands that cause them.
The position of a command is the point at which it entered the placement
pipeline, and a record takes its place in cycle 6, where the writes are
numbered. A record waits until every write numbered before it has its
response, and every later record waits behind it. The ``STOPPED`` records of
the sweep after ``rst_mac_n`` follow every record of the beats read before
the reset, and their order among themselves is free. A ``HEADER`` record is
four words and is never interleaved with another record. The record queue
holds 40 entries and the header FIFO 8 headers of 192 bits, and cycle 4
takes an item only while the queue has room for every operation already in
the pipeline.

A record stays answered once every write before it has its response. Write
numbers are 9 bits and wrap at 512, and a record held back by ``cpl_ready``
can see more than 256 responses arrive, after which a compare of its number
would read it as waiting again. A pointer therefore walks the record queue
in order, one record a cycle, over records whose earlier writes all have
their responses, and a record behind it is ready without a compare. A write
error marks only records that the pointer has not passed and that still wait
for the failed write.

Line rate
---------

The stream brings ``clk_mac`` 781.25 MHz x 256 bits = 200 Gb/s, which is
0.78125 beats for each ``clk_core`` cycle. The parser takes one beat a cycle
(256 Gb/s) and placement one operation a cycle, so the engine may lose 0.28
cycles for each beat and keep line rate on average. Line rate holds over a
window when the cycles lost in the cases below add up to no more than 0.28
a beat and the backlog they build stays within the FIFO's 61 usable
entries. The bench's sustained workload, with segments of 1 to 48 beats on
24 queues, PDUs of 256 to 4,096 bytes and B responses after 20 to 100
cycles, meets this and runs at 200 Gb/s.

.. list-table::
   :header-rows: 1

   * - Case
     - Cost
   * - Queue switch with no entry read ahead in time
     - the read waits 1 to 2 cycles (none when the read-ahead is in time)
   * - Switch back to a queue still in the pipeline (A B A within about 3
       beats)
     - the read waits for that queue's write-back
   * - One-beat segments of different queues
     - 2 cycles a beat in the parser (a tracker read and a write-back on a
       single-port memory), 128 Gb/s; 123 to 127 Gb/s when every beat
       switches among five or more queues, since installs also hold the
       parser, and 84 Gb/s for two queues in turn (run record One-beat
       segments with the write-order fix)
   * - A start whose in-beat next start finishes a plausible header (HLEN 8
       to 24), or has a third start, with ``SLOTS = 2``
     - 1 cycle behind that beat (never with real PDUs of 24 bytes or more)
   * - A beat cut into several items (3 or 4 starts)
     - 1 cycle
   * - Header error
     - 1 cycle for the stop item
   * - ``OPEN`` or ``CLOSE``
     - about 8 cycles at the segment boundary after its stream mark
   * - Stream-reset sweep after ``rst_mac_n``
     - about 512 cycles
   * - Each piece of a beat after the first, in placement
     - 1 cycle
   * - Carry flush at a PDU end that leaves a partial host block, at a
       segment end, at a queue switch or at an input bubble
     - none when the next piece takes the flush with it or sends its own
       beat beside it, else 1 cycle
   * - Context miss
     - 1 cycle, 2 when both the line to be replaced and the read-ahead line
       are held or dirty
   * - W or AW stall
     - none for the first 12 beats a channel, which wait in flop rings;
       beyond them the staging SRAM drains afterwards at one beat a cycle
       with the pipeline frozen
   * - Command or recall request
     - the read waits until it has fired: a command takes the first op slot
       that no piece needs, a recall request the next one
   * - Record queue, header FIFO or outstanding-write tracking nearly full
     - the read waits until it drains
   * - Work ahead of the head above ``READ_LIMIT``
     - the read waits one cycle for each unit over

Every relayed PDU, that is every PDU but C2HData, posts a ``HEADER``
record of four words, and the completion channel moves one word a cycle, so
such a PDU takes four cycles whatever its length. The stream brings 25 bytes
a ``clk_core`` cycle, so a stream of relayed PDUs keeps line rate only when
they average at least 100 bytes (3.125 full beats).

Rates
~~~~~

A rate below is the share of the ``clk_mac`` cycles with ``s_axis_tvalid``
high in which ``s_axis_tready`` was also high, times 200 Gb/s, with every AXI
ready held high. A shortfall first fills the FIFO's 61 free entries before
``s_axis_tready`` falls, and a shortfall of 0.5% takes 12,200 beats to fill
them, so every stream of ``make line-rate`` is measured from beat 12,800,
over the 5,600 beats that follow it or, for the sustained workload, over
12,000 beats. The lowest figure of each missed stream comes from a
sweep over its variants (queue counts, PDU sizes, slots, buffer offsets and
seeds) with ``scripts/line_rate_sweep.py``, and ``make line-rate`` runs that
variant by name with the plusargs given below. ``make bench`` runs the streams that
keep line rate, and ``make line-rate`` runs those that miss it together with
the figures of the stated limits. Every run prints a FIGURE line for each
stream and fails below 200 Gb/s, with two exceptions in ``make bench``. Run
``line_rate_write_stalls`` judges the stall rule given below instead of 200
Gb/s, and it gives 199 Gb/s with ``s_axis_tready`` low for at most 8
``clk_mac`` cycles after a stall (RTL of commit 68bd8d6). Run
``line_rate_short_c2hdata`` takes ``+alternating_listed`` in ``make bench``
and in sign-off's bench, so it prints the rate of two commands taking turns
and leaves the verdict on it to ``make line-rate``, where that stream is a
listed miss. Run ``workload`` opens its window at beat 400 in ``make
bench`` and in sign-off's bench, and ``make line-rate`` runs it again with
``+rate_from=12800``, which opens the window at beat 12,800. You can see the
later window catch a shortfall that the earlier one misses by slowing
``clk_core`` to 1.17 ns with ``+period_ns=1.17``. Over seeds 1 to 4 the
workload then gives 200 Gb/s from beat 400 and 199 Gb/s from beat 12,800,
which fails (bench of commit bdca8ce). The figures below are of the RTL of
commit 89eb63e, from
``make line-rate`` unless the row names ``make bench``. Rerun the target to
refresh them.

.. list-table::
   :header-rows: 1

   * - Stream
     - Measured (Gb/s)
     - Bench run
     - State
   * - Sustained workload
     - 200
     - ``workload`` (``make bench``, from beat 400) and ``workload
       +rate_from=12800`` (from beat 12,800, also 200 with ``+seed=1`` to
       ``+seed=4``)
     - met
   * - C2HData PDUs of one command in segments of 1,536 bytes, 32, 40 and 48
       bytes, B after 10 to 44 cycles
     - 200, 200, 200
     - ``line_rate_short_c2hdata``
     - met
   * - C2HData PDUs of 160 bytes with data digests, each digest sharing a
       beat with the next header
     - 200
     - ``line_rate_short_c2hdata``
     - met
   * - Two commands taking turns on one bank, buffers 5 and 21 bytes into a
       32-byte block, segments of 1,536 bytes, 32, 40 and 48 bytes
     - 200, 194.3, 200 with B after 10 to 40 cycles; 189.7, 194.4, 200 with
       B after 10 to 44
     - ``line_rate_short_c2hdata``, with ``+b_delay_max=44``
     - missed
   * - The same over every pairing of buffer offsets in a 32-byte block:
       at 32 bytes with B after 10 to 44 cycles; at 40 bytes; at 32 bytes
       with B after exactly 44 cycles; at 32 bytes with each PDU its own
       segment and B after 10 cycles
     - lowest 188.0 (offsets 25 and 25, seed 4; 200 only where both offsets
       are multiples of 8); 194.2 to 200; lowest 179.6 (offsets 1 and 9),
       179.6 to 189.6; 186.1 to 200
     - ``line_rate_two_commands``, with ``+pdu_bytes=32 +offsets=25,25
       +seed=4`` and with ``+pdu_bytes=32 +offsets=1,9 +b_delay_min=44
       +b_delay_max=44``
     - missed
   * - Three or more commands taking turns on one queue (1, 2, ... K, 1),
       segments of 1,536 bytes, 32, 40 and 48 bytes, B after 10 to 44
       cycles, the slots and buffer offsets that seeds 1 to 96 draw
     - lowest figures: three on one bank 128.0, 127.9, 153.5; four on one
       bank 109.6, 116.3, 127.9; four on both banks 186.8 (seed 15), 182.7,
       200; eight on both banks 187.3, 182.6 (slots 26, 93, 8, 41, 460,
       483, 266 and 215 at buffer offsets 16, 15, 2, 13, 15, 13, 9 and 5,
       seed 5), 200. On both banks the figures reach 197.4 and 200 at other
       draws.
     - ``line_rate_many_commands``, with ``+commands=4 +banks=both
       +seed=15`` and with ``+commands=8 +banks=both +pdu_bytes=40
       +slots=26,93,8,41,460,483,266,215 +offsets=16,15,2,13,15,13,9,5
       +seed=5``
     - missed
   * - Segments of two and of three beats taking turns among 3 to 8 queues,
       one command a queue, C2HData PDUs of 3,992 to 4,056 bytes, B after 10
       to 44 cycles
     - two beats: lowest 146.7 (7 queues, 4,040-byte PDUs, seed 2), 146.7
       to 168.3 over the variants; three beats: lowest 171.6 (7 queues,
       4,040-byte PDUs, seed 64), 171.6 to 192.0 over seeds 1 to 64 and
       185.7 to 192.0 with 4,024-byte PDUs
     - ``line_rate_queue_switch``, with ``+segment_beats=2 +queues=7
       +pdu_bytes=4040 +seed=2`` and with ``+segment_beats=3 +queues=7
       +pdu_bytes=4040 +seed=64``
     - missed
   * - One-beat segments switching queues
     - 129 (stated 128, two tracker cycles a beat)
     - ``segments`` (``make bench``)
     - stated
   * - Relayed PDUs (R2T), one a segment, 32, 64, 68 and 96 bytes (1, 2, 3
       and 3 beats)
     - 64.0, 128.0, 192.0, 191.9 (each size from 24 to 128 bytes alone:
       64.0 for one beat, 128.0 for two, 192.0 for three, 200 for four)
     - ``line_rate_relayed``
     - stated, four completion cycles a PDU
   * - Two-beat segments on four queues just after ``rst_mac_n``, two pieces
       in each first beat
     - 3 cycles a segment (61 cycles for 20, about 170 Gb/s), the
       read-ahead in time at every switch
     - ``segments`` (``make bench``)
     - missed, as the segments of two beats above

The sustained workload and the one-beat segments are measured by bits over
time in their own windows (12,000 and 1,200 beats).

Three kinds of stream miss line rate, and stand open in the sign-off's
pending list:

- Segments of two and three beats that switch queues. Every switch costs
  the single-port tracker a cycle (a read and a write-back), so a two-beat
  segment takes at least 3 cycles (170 Gb/s) and a three-beat segment 4
  (192 Gb/s). Every two-beat draw and some three-beat draws fall below these
  bounds (down to 146.7 and 171.6 Gb/s), so they lose further cycles, which
  are not yet traced.
- Short PDUs of two commands taking turns on one bank. A PDU's data is
  written as it comes, under the latency budget of section Latency, and
  never waits to share a write with the next PDU, so writes of two commands'
  PDUs never merge. At 32 bytes with offsets 5 and 21 the W port carries
  1.25 W beats an input beat and is busy in 97.7% of the cycles at line
  rate, so every cycle that placement loses shows at once. At 40 bytes the
  port was busy in 91.5% of the cycles at 194.3 Gb/s with B after 10 to 40
  cycles, so that stream loses its cycles elsewhere in placement, and the
  cause is not yet traced further. With B after exactly 44 cycles the
  outstanding-write tracking also comes near its limit (section Late B
  responses).
- Short PDUs of three or more commands taking turns. The bank's two-line
  context cache misses on nearly every PDU, at one or two cycles a miss.

Placement takes three steps for short PDUs of two commands:

- A piece whose operation also flushes the old carry sends the flush and
  its own beat in one cycle, as a pair, while both write rings have room for
  two beats and nothing is staged. The recall unit numbers both writes in
  that cycle, and the second opens a run of its own. A record released from
  the park with the flush takes the number after the first write, so it
  does not wait for the second, which belongs to the next PDU. Only a piece
  that leaves a record alone, or meets a full port, still takes a second
  cycle.
- A carry left by the first piece of an item, other than a segment's first
  beat, waits one more cycle while the item at the port continues the same
  PDU and nothing else is due, so that the merged write replaces a partial
  one. Such a carry is a cycle early against the latency bound.
- The recall unit tracks 52 runs of outstanding writes and holds the input
  at 36 open runs. PDUs that take turns open a run each, and 48 runs held the
  input at 32 bytes.

AW and W stalls of up to 56 cycles in mid-stream keep ``s_axis_tready``
high. A stall of up to 80 cycles can hold it low for up to 24 ``clk_mac``
cycles after it ends. The first beats of a stall (up to 12 a channel) wait
in flop rings behind the AW and W port registers, which drain with the
pipeline running, and only beats beyond them go through the staging SRAM
and freeze the pipeline while it drains. At the sustained workload, run
``line_rate_isolated_stalls`` gives these figures (``make line-rate``, RTL
of commit 68bd8d6):

.. list-table::
   :header-rows: 1

   * - Isolated stalls, AW and W in turn
     - Stalls that held ``s_axis_tready`` low
     - Longest time low after the end
   * - 96 of 56 cycles
     - 0
     - 0
   * - 96 of 80 cycles
     - 96
     - 16 ``clk_mac`` cycles

Late B responses
~~~~~~~~~~~~~~~~

The outstanding writes bound the rate of short PDUs when B responses come
late. The record queue (40 entries, 38 usable) bounds one command, whose
32-byte PDUs need B within about 48 cycles, and the 52 runs of outstanding
writes, held at 36, bound two commands taking turns, which need B within
about 45 cycles. The integration notes therefore ask for B within 44
``clk_core`` cycles. Run ``line_rate_short_c2hdata`` gives these rates in
the long window for 32, 40 and 48-byte PDUs (``make line-rate``, RTL of
commit 68bd8d6). These are the figures that the other documents refer to.

.. list-table::
   :header-rows: 1

   * - B response after
     - One command (Gb/s)
     - Two commands taking turns (Gb/s)
     - Bench run arguments
   * - 10 to 40 cycles
     - 200, 200, 200
     - 200, 194.3, 200
     - none
   * - 10 to 44 cycles
     - 200, 200, 200
     - 189.7, 194.4, 200
     - ``+b_delay_max=44``
   * - 10 to 100 cycles
     - 104.3, 125.7, 151.1
     - 98.7, 118.6, 140.5
     - ``+b_delay_max=100``

The sustained workload, with PDUs of 256 bytes or more, keeps line rate with
answers after 20 to 100 cycles.

Latency
-------

From the FIFO read (cycle 0) the first W beat of a beat's data leaves in
cycle 7 when nothing waits, with its AW. The bound is 10 cycles. The read
admission of section Pipeline keeps most waits ahead of the read: the parser
takes an admitted beat in cycle 1, and the work ahead of it in placement and
the write port is at most two cycles above that of a stream that flows at
one beat a cycle, as far as the count sees it. A realignment carry waits at most one
cycle for the same PDU's next beat and is otherwise flushed as a partial W
beat, as it is at every segment end and queue switch. A carry left by the
first piece of an item, other than a segment's first beat, is a cycle early
against the bound and waits one cycle more while the item at the port
continues its PDU. A carry left by a piece that merged an older carry never
waits, because its oldest bytes may have waited already.

The admitted beat can still wait after its read: one cycle behind the stop
item of a header error, and behind a beat with three or four starts, which
closes the parser's port for a cycle, and for the cycles that the count does
not see (context misses of one or two cycles, second pieces, the flush at a
PDU end in a beat not yet parsed, and a recall request, which fires at once
because the recall unit pairs it with the writes numbered so far).

The latency bench (``make latency``) probes the FIFO read, uses misaligned
buffers and input gaps, and fails above 10 cycles. It runs seeds 1 to 20 of
its stimulus in three phases: the stream alone, the stream with commands, and
the stream with write stalls. In the commands phase, INSTALL, ABORT, RELEASE,
OPEN and CLOSE on slots and queues that the stream does not use are each
accepted 1 to 3 cycles after a chosen FIFO read, and the write of the last
data byte of three stream commands gets SLVERR, so that recall requests enter
placement mid-stream. In the stalls phase, ``m_axi_wready``, ``m_axi_awready``
or both are held at 0 for 1 to 80 cycles in mid-stream, and a beat read from
10 cycles before a stall until its end is not judged, while every beat read
after it is, including those read while staged beats drain.

Short PDUs of two commands taking turns on four queues (``make
latency-short``) keep the write port nearly full and thrash the context
cache of one bank, and each beat is charged one W beat at its read while it
leaves up to three, so these beats wait after their read and miss the bound.
``make latency-short`` fails above 20 cycles, the worst figure below.

The table gives the beats over the bound with the read admission (RTL of
commit 347bdf3) and before it (RTL of commit b520c68, runs s10 and s11, bench
of commit 8a89b41). The bound is therefore not met and stands open in the
sign-off's pending list.

.. list-table::
   :header-rows: 1

   * - Run
     - Read admission: late beats, worst
     - Before: late beats, worst
   * - ``make latency``, stream phase, seeds 1 to 20
     - 2 (seed 4), 11 cycles
     - 33 in 15 seeds, 11 cycles
   * - ``make latency``, commands phase
     - 853 in 20 seeds, 12 cycles
     - 28,647 in 20 seeds, 31 cycles
   * - ``make latency``, stalls phase
     - 5,517 in 20 seeds, 60 cycles
     - 26,757 in 20 seeds, 98 cycles
   * - ``make latency-short``, 32, 40 and 48 bytes
     - 642, 663 and 551; 20, 17 and 16 cycles
     - 1,075, 1,444 and 1,299; 21, 18 and 18 cycles

The late beats of the stream phase follow a PDU end in a beat not yet
parsed, whose flush the count does not see. Most late beats of the stalls
phase are read within a few cycles after a stall, while the W rings still
drain. In the commands phase the bench's notes put most late beats near a command
or write error, which names a neighbour and not a proven cause. The held
reads build a FIFO backlog there, so the engine reads at the limit of its
count for long stretches, where the count's misses show.

When a segment's first beat comes late after a queue switch and holds a PDU
end and the next PDU's start, the second piece writes its partial block at
once instead of waiting in the carry.

Errors
------

.. list-table::
   :header-rows: 1

   * - Case
     - Found in
     - Outcome (Stannite-NRX interface)
   * - Header digest mismatch
     - Parser, cycle 3
     - Queue stopped, section Queues
   * - Header field error (including HLEN below 8, and a PDU that ends
       before its header does)
     - Parser, cycle 3
     - Queue stopped, sections PDUs and Queues
   * - C2HData PDU for a free slot, another queue or another CID
     - Placement, cycle 5
     - ``DROPPED``, section Placement
   * - C2HData PDU of a recalled command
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

A recalled command is never revived. Its later PDUs find the slot recalled
in cycle 5 and are dropped before any AW, and the bank cache holds the only
live copy of the context.

Resets
------

Each reset is asserted asynchronously and released through a synchronizer
in its own clock. Flops outside the reset synchronizers reset synchronously,
so ``u_crg`` holds every regional gate open while ``rst_core_n`` is asserted
and for a few cycles past its release. The FIFO's write side does not act on
its reset at once. The ingress brings the assertion of ``rst_core_n`` or
``rst_mac_n`` into ``clk_mac`` through a two-flop synchronizer,
``s_axis_tready`` (a flop output) falls on the synchronized copy, and the
write side enters reset one edge after ready has fallen, so that ready never
changes between ``clk_mac`` edges.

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
       parser gets one pulse (``mac_reset_seen``), sweeps the queues
       (section Queue states), stops every open one with a ``STOPPED``
       record of reason 3, and no PDU cut by the reset is reported placed. Slots, commands and registers keep their state,
       so a command whose PDU was cut stays active until software aborts it.
   * - ``rst_fab_n``
     - Resets the AHB bridge and both halves of its handshake. An access
       cut in its first cycle is lost and changes no register. A write cut
       later may already have reached ``clk_core`` and can land.
       ``CONTROL``, ``SCRATCH`` and the counters keep their values.

Every reset must be held for at least 40 ns with every clock running. The
logic needs far less (the derived minimum lengths are below), so 40 ns
covers each reset six times or more. In the bench, a core reset of 40 ns
gave the gated flops 41 edges.

.. list-table::
   :header-rows: 1

   * - Reset
     - Derived minimum
   * - ``rst_core_n``
     - about 3 ns
   * - ``rst_mac_n``
     - about 1.3 ns
   * - ``rst_fab_n``
     - about 6.5 ns

The ports behave as follows during each reset and after it.

.. list-table::
   :header-rows: 1

   * - Port
     - ``rst_core_n``
     - ``rst_mac_n``
     - ``rst_fab_n``
   * - ``s_axis_tready``
     - 0 from the third ``clk_mac`` edge after assertion (the fourth when
       the assertion falls within the first flop's setup window), through
       the memory clear, and until software sets ``CONTROL.ENABLE``
     - 0 from the third ``clk_mac`` edge after assertion (the fourth as for
       ``rst_core_n``) until both FIFO sides have left reset, a few
       ``clk_mac`` cycles after release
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
     - ``hreadyout`` 1 and ``hresp`` 0 from the first ``clk_fab`` edge
       after assertion, whatever the bridge's state, since both come from
       the bridge's registers and the bridge's next state depends on the
       bus alone while ``rst_fab_n`` is low. An access that starts in the
       first edges after release is held and served.
   * - ``txrd_out``
     - ``txrd_in`` of two cycles earlier
     - the same
     - the same

A transfer offered in the first cycle after a reset ends is therefore held
off on ``s_axis`` and ``cmd``, and served on AHB. The AHB outputs come from the
bridge's registers alone, and ``rst_fab_n`` reaches the bridge raw and is
synchronized inside ``u_regs``. A flop cleared by ``rst_fab_n`` marks the
edges after its release, while the bridge's own reset is still
synchronizing, and an access taken there is held until the bridge leaves
reset. An access takes 5 to 7 ``clk_fab`` cycles in the bench, within the 4
to 12 that the interface allows.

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
one-cycle pulse that follows ``rst_mac_n``, and the ``place`` gate stays
open while the parsed-beat hold is set. The gate opens in the cycle before the
region's first capture, so a region wakes within one cycle. ``scan_en``
drives every gate's test enable.

``make gates`` judges the gates at each gate cell's output in every run of
the top-level bench: once the run has settled, 32 ``clk_core`` cycles with
the engine idle, in which no gate may pass an edge, then 16 cycles with
``scan_en`` at 1, in which every gate must pass every edge. Its checker
(``tests/gates``) is bound to the gate cell. The bench itself does not
reach inside the design, so sign-off's bench, gate simulation and mutant
runs, and ``make bench``, print that the gates were not judged and leave
``scan_en`` at 0.

The enable path is timed with propagated clocks and the gate's early clock
counted. On the first clock trees the regional gates see the edge at 34 to
115 ps, and their enables meet setup with 25 ps or more (run c9 of the run
records, First clock trees and global routes).

Each region's tree is built from its gate's output and the ungated branch
from a buffer of its own beside the root, from SLVT buffers, and the
branches are balanced at their roots by measured delay. Each memory clock
pin gets a buffer of its own, fed from the tree near its registers.
Insertion must be at most 350 ps from the port to every ``clk_core`` flop
and SRAM clock pin, and skew at most 80 ps across all of them. At least 75%
of ``clk_core`` flops must be gated, and 93.0% are in run f5 (1,455 ungated).

Run c12, on the RTL of run f5, gives these figures for ``clk_core``:

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion
     - 264 to 304 ps
     - 156 to 179 ps
   * - Skew, all sinks
     - 40 ps
     - 23 ps

Hold is met at SS and FF in both modes, by 15 ps at worst. Setup is met
after the tree and after global routing, by 24 ps at SS (run g7). These
figures rest on estimated parasitics; detailed routing and extraction are
the next stage.

``clk_mac`` (FIFO write side, input registers, sideband) and ``clk_fab``
(AHB bridge) get small trees of their own near the west edge. Delay cells
at their roots bring their middle arrival to that of ``clk_core``, which
keeps the crossings met for hold in shift mode.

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
reset and stay off the chains. There are 80 chains (``scan_in[79:0]``,
``scan_out[79:0]``), each within one clock domain and of at most 300 flops,
and none ends on a synchronizer's first stage. They are stitched by location
after global placement. With the 23,584 scan flops of run s10 the split is
74 chains in ``clk_core`` (22,139 flops, room for 61 more), 5 in ``clk_mac``
(1,361) and 1 in ``clk_fab`` (84), with no chain to spare: each domain
already holds the fewest chains of at most 300 flops that its flops need. Each domain first gets
the chains its length limit needs, and the rest are shared out.

In shift mode the tester's 100 MHz shift clock is applied to all three clock
ports together, so ``scan_clk`` is one SDC clock of 10 ns with three source
ports, and the block has no clock multiplexer. The shift-mode SDC holds
``scan_en`` at 1, which holds every regional gate open through its test
enable.

Floorplan
---------

The outline is a rectangle with a height of 1.4 times its width. Its core
area is the standard-cell area plus the macro area, divided by a starting
utilization of 0.46. The 10 macros take 10,200 um2 (4 x 234, 3 x 1,404, 702,
2,793 and 1,556 um2). The first estimate of 7,500 um2 of cells gave a core of
about 166 x 232 um. At RTL freeze synthesis gives 18,434 um2 of
cells, so the die is 212.760 x 298.080 um with a core of 210.600 x 295.920
um, and the floorplan's utilization is 49% with the scan flops and the tap
cells. The outline is fixed from then on (section RTL freeze), and every
coordinate below is a share of it.

Data flows west to east in one band at mid-height, between rows of macros
on the north and south edges. Every macro has its pins on one long edge
(M4), on the west in R0 and on the east in MY, and is oriented so that this
edge faces its unit's logic, with a channel of standard cells at least 10 um
wide there for hold buffers. The macros block M1 to M4 only, so M5 to M7
route over them. The floorplan script finds each macro by its master and
the unit instance that owns it, and places it at a share of the core width,
on the nearest row edge that also lies on the M4 track grid (every 2.16 um),
so that every pin lies on a track.

.. list-table::
   :header-rows: 1

   * - Macro
     - Unit
     - Place, as run
     - Orientation
   * - 4 x ``fakeregfile_64x64`` (8.4 x 28)
     - Ingress
     - Column on the west edge at x 1.1, two above and two below the
       ``clk_core`` entry
     - MY, pins east to the read side
   * - ``fakeram_256x128`` tracker (16.7 x 84)
     - Parser
     - North-west
     - MY
   * - ``fakeram7_256x256`` header staging (33.3 x 84)
     - Parser
     - South-west
     - MY
   * - ``fakeram_256x64`` partials (16.7 x 42)
     - CRC
     - North, east of the tracker's channel
     - MY
   * - 2 x ``fakeram_256x128`` context banks (16.7 x 84)
     - Placement
     - North-east, east of the crossing-bus column, facing each other
       across a shared channel
     - MY and R0
   * - ``fakeram7_64x256`` write staging (33.3 x 46.8)
     - Placement
     - South-east, below the banks
     - MY

The east edge keeps a strip of at least 10 um free of macros for the port
registers, and the crossing-bus column is free of macros.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
   * - West (M4)
     - ``clk_core`` at mid-height, ``s_axis_*`` around it, ``clk_mac`` and
       ``rst_mac_n`` beside them, ``ahb_*``, ``clk_fab`` and ``rst_fab_n``
       on the lower part, ``rst_core_n``
   * - East (M4)
     - ``m_axi_*`` on the upper two thirds, ``cmd_*`` and ``cpl_*`` below
   * - South (M5, M7)
     - ``txrd_in[287:0]``, ``scan_en``, ``scan_in[79:0]`` spread on both
       sides of the bus
   * - North (M5, M7)
     - ``txrd_out[287:0]``, ``scan_out[79:0]`` spread on both sides of the
       bus

The crossing bus runs straight up through a column centred at 55% of the
core width, between the CRC and placement regions, where the only east-west
traffic is the placement datapath. Bit ``i`` is the ``i``-th pin from the
west on both edges, which is the order of the neighbours' pins. Even bits
are on M5 and odd bits on M7, in pairs 0.128 um apart, so adjacent bits are
0.064 um apart and the 144 pairs span 18.4 um (x 107.7 to 126.0 um on the
current outline). The first flop stage is placed in the region
``txrd_south`` (x 103.7 to 130.1 um, y 1.1 to 13.1 um) and the second in
``txrd_north`` at the top edge, both on the ungated branch. Each
stage-to-stage wire runs most of the block's height and has the whole cycle
less uncertainty, clock-to-output and setup.

The placer does not weigh the pins, so the flops of the register bridge,
those of ``u_regs`` on ``clk_fab``, are held in the region ``ahb_bridge``
beside the AHB pins. It is 12 um wide from the core's west edge and reaches
from 5 um below the lowest AHB pin to 5 um above the highest (y 41.5 to
76.7 um on the current outline). Its 86 flops take 31 um2, 7% of the
region. Without it the whole unit lay on the east edge, and the nets from
an AHB pin to its first logic cell spanned 210 um on average after
placement (half-perimeter, commit 4744de2). With it the unit lies below
the FIFO column and the mean is 37 um.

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

The core grid has straps every 10.8 um on M5 to M9 (M7 0.544 um wide, M8 and
M9 1.6 um). Every macro gets M5 straps every 2.16 um across its M4 pins. The
FIFO column's grid also carries its own M6 straps every 2.16 um and M7 straps
every 4.32 um, because with the core's M6 and a single M7 strap above it the
column dropped 3.13% on VDD (run s3). With them the drop is 2.09% on VDD and
1.98% on VSS, and the worst point is no longer at a macro (run i1).

A core M5 pair that falls on a macro's halo is cut there, so beside four
macros the rows ran up to 10.5 um from M5, against 5.4 um in the open core,
and the drop rose to 2.55% on VDD and 2.71% on VSS there (run s5). The grid
therefore adds one M5 pair 1 um outside each halo whose gap to the core's
pairs is wider than half the pitch plus a pair, and never inside the
crossing bus's column. With those four pairs the drop is 1.49% on VDD and
1.50% on VSS (run i2, and the whole sign-off run s6).

The memories' grid keeps a halo of 1 um at their sides and 0.5 um above and
below. With 1 um there too, the core's M5 straps ended just short of the M2
rail of the first row above the parser's header staging macro, which then
had no via up over its 32 um and was fed only from its ends (the floorplan
step's PDN-0257). That row dropped 2.80% on VDD in run i3. With the narrower
halo it drops at most 5.8 mV, and the block's drop is 1.56% on VDD and 1.50%
on VSS (run s7), 1.41% and 1.52% (run s11), and 1.44% and 1.38% (run s15). The supply straps take 12.2%
of the M7 tracks over the core and 19.4% over the FIFO column (the floorplan
step prints both, runs s7 and s11). The crossing bus uses M5 and M7
in the column away from the FIFO, so the column's straps take none of its
tracks.

The floorplan step warns of one missing via (PDN-0110) where the core's
M7 VDD strap at x 5.5 um starts above the FIFO column. The FIFO grid's halo
cuts that strap 8 nm below the top edge of an M8 VDD strap, which leaves no
room for a via, but the strap joins the next M8 VDD strap 9.2 um higher and
every one above it, so no part of the grid is left unfed (commit 6efbacc).

Routing and views
-----------------

Signals and clocks are routed on M2 to M7, with M1 for pin access, and M8 and
M9 carry only the grid. The routing step routes globally once more, repairs
slew and timing on the routed estimate, routes in detail, and repairs again on
extracted wires with the same margins as after the clock tree (10 ps setup,
15 ps hold). It then fills every gap in the rows, decap cells first and plain
fillers last, and routes once more over the filled rows to mend what the
decap cells' M1 broke. An ECO stage on the routed layout (``make eco``) then
reads the fast libraries alone and times shift mode as sign-off does, one
corner a session, since with both corners in one session the port budgets'
reference pin stood 13 ps late at the fast corner and a scan input missed
hold at sign-off by 3 ps (run s10). It repairs hold there with a margin of
20 ps, which covers the 9.8 ps that its view still differs from sign-off's,
routes each round's buffers, and fills and routes again. Only shift-mode
paths are judged, the chains and the ports. The GDS is streamed with KLayout
from the final DEF,
with the platform's layer map and the cells' own layouts. The memories have
no layout of their own and stay black boxes.

``make views`` writes what an integrator reads into ``build/views``: the
abstract LEF, a Liberty timing model for each mode (func and shift) and
corner (SS, TT and FF), each from a session that holds that corner alone and
from the mode's constraints without their port drivers, the SPEF of each
corner, the constraints of each mode, the netlist and the GDS. ``make
check-views`` times the abstract and the slow functional model in a top of
one instance against flat timing of the final layout (Stannite-NRX
integration notes, sections Hand-off and View check).

Known risks
-----------

The hand-off sheet names four risks. The figures below come from the final
layout of the closing run s19 at SS, with the hand-off parasitics and
propagated clocks, as ``make risk-report`` writes them
(``runs/s19-risks.txt``).

.. list-table::
   :header-rows: 1

   * - Risk
     - Answer
     - Figure (run s19)
   * - The crossing bus takes tracks that the wide buses want, and its
       ungated flops must land within skew
     - The bus has its own column (x 103.7 to 130.1 um, 12.4% of the die's
       width) and crosses only the placement datapath. Both stages sit on
       the ungated branch in fixed regions at the edges.
     - Global routing leaves 5 crowded gcell edges in the column (3 tracks
       over, all vertical) and 229 elsewhere; detailed routing ends with no
       fault. The stages' clock arrives at 251.1 to 265.2 ps (south) and
       257.6 to 263.0 ps (north), inside clk_core's 249.9 to 305.8 ps
   * - The per-queue CRC32C update of back-to-back segments of one queue
       takes one cycle
     - The state stays in flops, and the loop is one 32-input XOR tree with
       the state's place kept one-hot (section Data flow)
     - Setup slack of the loop +70.4 ps, hold +51.3 ps
   * - Regional enables lose the gap between gate and leaf arrival
     - The gates sit near the trunk, so each gate's clock arrives early and
       its enable must settle before that arrival
     - The gates' clock arrives at 33.4 ps (place) to 138.6 ps (crc),
       against leaf means of 277 to 290 ps. The enables keep setup slack of
       +138.9 ps (parse), +122.2 ps (place), +133.8 ps (recall) and
       +129.4 ps (crc)
   * - The 10-cycle cut-through bound limits pipelining ahead of placement
     - The read admission keeps most waits ahead of the FIFO read (sections
       Pipeline and Latency)
     - Latency bench, seeds 1 to 20 (``make latency`` in run s19): first W
       at 7 cycles when nothing waits; 3 beats at 11 cycles in the stream
       phase, 747 up to 13 cycles with commands and write errors, 5,129 up
       to 88 cycles after write stalls; short PDUs reach 20 cycles (``make
       latency-short``, RTL of commit 68bd8d6). The bound is open

RTL freeze
----------

The RTL is frozen at commit aa8403b. Its synthesized standard cells take
18,434 um2 (131,815 cells, 23,259 registers) and the macros 10,200 um2. At
46% utilization and a height of 1.4 times the width this gives a die of
212.760 x 298.080 um (63,420 um2) with a core of 210.600 x 295.920 um. The
flow takes this outline from its settings from now on, so that a later
netlist moves no edge, and every later RTL change names the report, review
finding or failing test that asks for it.

Five changes followed. Commit 6400ecc, for the failing bench run
``write_errors`` with seed 17, gives placement one flop a queue so that the
end of a ``SUCCESS`` PDU that was open when its command was recalled frees
the slot. A mark in the recalled context later replaced those flops
(section Command slots). Synthesis then gives 18,480 um2 of
standard cells (133,657 cells, 23,515 registers), 1,842 cells and 256
registers more, and the outline stays as it is. Commit 938751c, for the
failing bench run ``workload`` with a slave that waits for WVALID before
AWREADY, lets the write port offer W with its AW. Synthesis then gives
133,979 cells in 18,520 um2 (run s7), and the outline stays as it is.
Commits 783aa64, f22e5ee and b520c68, for the bench run
``line_rate_short_c2hdata`` of run s7 (198 and 165 Gb/s for 32 and 40-byte
PDUs of two alternating commands), pair a carry's flush with the piece's own
beat, let a fresh carry wait a cycle for its PDU's next beat, and track 52
runs of outstanding writes instead of 48 (section Line rate). Synthesis then
gives 136,216 cells, 23,596 registers and 18,937 um2 of standard cells (run
s10), and the outline stays as it is. The read admission of commits 7e4b136,
afde05f and 347bdf3, for ``make latency`` and ``make latency-short``, adds no
register and takes synthesis to 137,625 cells (section Size).

Size
----

The planned size is the size of the RTL as it stands (commit 6400ecc):
133,657 cells after synthesis, 23,515 of them registers, in 18,480 um2 of
standard cells. At RTL freeze it was 131,815 cells (section RTL freeze), and
with the write-order fix of commit 938751c it was 133,979 cells in 18,520 um2
(run s7). With the line-rate changes of commit b520c68 it is 136,216 cells,
23,596 of them registers, in 18,937 um2 (run s10), and with the read
admission of commit 347bdf3 137,625 cells with the same registers, in 29,199
um2 with the macros. With the mends of commit 68bd8d6, which drop the 256
recall flags of placement, it is 136,489 cells, 23,377 of them registers, in
29,109 um2 with the macros. With the mend of commit 89eb63e, which makes a
queue command wait through the sweep after a stream reset, it is 136,968
cells, 23,377 of them registers, in 29,153 um2 with the macros (run s19).
It replaces the first estimate of 50,000 cells. The table below gives each unit's share. It
comes from a synthesis of the same RTL with the units kept apart, which you
regenerate with ``make unit-size``. Kept borders stop logic from merging
across units, so that netlist is 1.7% larger than the flat one, and only the
last column counts the registers of the flat netlist itself. The macro
wrappers' area is the macros' own, from their timing views.

.. include:: unit_size.rst

The parser, placement and recall hold 85% of the cells. Each slot of
``SLOTS`` adds about 5,800 cells to the parser, 2,500 to placement and 1,500
to recall, and leaves the other units as they are.

.. list-table::
   :header-rows: 1

   * - ``SLOTS``
     - Cells
     - Registers
     - Cell area (um2)
     - Sustained workload
   * - 1
     - 123,893
     - 22,302
     - 17,282
     - 123 Gb/s
   * - 2
     - 131,815
     - 23,259
     - 18,434
     - 200 Gb/s
   * - 3
     - 141,331
     - 24,155
     - 19,773
     - not run

``SLOTS = 1`` misses line rate on every stream the bench measures, short
C2HData PDUs at 85 to 110 Gb/s and one-beat segments at 117 Gb/s among
them, and saves only 7,922 cells. The figures come from the SLOTS size run
of the run records (runs sz1, sz2, sz3 and sz2u), on the RTL at freeze
(commit aa8403b), before the placement fix of commit 6400ecc; the unit table
above is regenerated on commit 6400ecc.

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
threshold, SLVT goes only on paths that need it (at most 28% of cells, and
10.6% of the placed cells of run f5) and RVT where slack allows.

Protocol model
--------------

Placement, write responses, digest verdicts, recall and slot reuse form an
ordering and replay protocol, so it is model-checked in Murphi with Rumur.
One model covers the messages (install, abort and release, PDUs, writes and
responses, verdicts, records), and one covers the pipeline's reads and later
writes of the contexts, with the bank cache, the write path and the record
queue. ``make model`` runs both outside CI. The Placement and recall models
notes give their sizes, properties, what they leave out and the variants
that fail.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time (4 threads)
     - Result
   * - Messages
     - 37,195,605
     - 117 to 170 s
     - pass
   * - Pipeline
     - 488,585
     - 9 s
     - pass

The rules in sections Pipeline, Command slots and Record order come from
these models. Each variant that leaves one rule out fails, and each
counterexample is a bench case. The placement unit's bench covers the
request without the generation check, both cases of unmarked records and
the records queued too early, and the top-level bench's ``digests``,
``write_errors`` and ``commands`` runs cover the recall cases.
