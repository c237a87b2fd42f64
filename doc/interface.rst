Stannite-NRX interface
======================

Stannite-NRX takes the in-order TCP payload of up to 256 NVMe/TCP queues
from the TCP receive engine, finds the NVMe/TCP PDUs in each queue's byte
stream and writes the data of every C2HData PDU into the host buffer of its
command. Software installs each command, and reads one record on the
completion channel for every PDU that it must know about. This page gives
what you see at the ports and registers, fully enough to verify the block
from. Byte ``i`` of a 256-bit word is always bits ``8*i+7:8*i``, and lower
byte numbers come first in the stream and in host memory. Multi-byte fields
of NVMe/TCP headers and of the records are little-endian.

Clocks and ports
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Clock
     - Use
   * - ``clk_core``
     - in
     -
     - 1.0 GHz main clock
   * - ``clk_mac``
     - in
     -
     - 781.25 MHz stream clock, asynchronous to the others
   * - ``clk_fab``
     - in
     -
     - 400 MHz register clock, asynchronous to the others
   * - ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n``
     - in
     - own
     - Active-low resets, asserted asynchronously, released through a
       synchronizer in their own clock
   * - ``s_axis_*``
     - in/out
     - ``clk_mac``
     - AXI4-Stream payload in
   * - ``ahb_*``
     - in/out
     - ``clk_fab``
     - AHB-Lite register slave
   * - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - in/out
     - ``clk_core``
     - AXI4 write master
   * - ``cmd_valid``, ``cmd_ready``, ``cmd_data[127:0]``
     - in/out
     - ``clk_core``
     - Command channel
   * - ``cpl_valid``, ``cpl_ready``, ``cpl_data[63:0]``
     - out/in
     - ``clk_core``
     - Completion channel
   * - ``txrd_in[287:0]``, ``txrd_out[287:0]``
     - in/out
     - ``clk_core``
     - Crossing bus of the transmit engine
   * - ``scan_en``, ``scan_in[79:0]``, ``scan_out[79:0]``
     - in/out
     - all
     - Scan shift; ``scan_en`` is 0 in functional operation

Every valid/ready channel follows the AXI rules: a transfer takes place at a
rising edge where both are 1, a source keeps valid and its data stable until
the transfer, and valid never waits for ready.

Stream input
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Meaning
   * - ``s_axis_tdata[255:0]``
     - Payload bytes
   * - ``s_axis_tkeep[31:0]``
     - Valid bytes. Every beat but the last of a segment has all 32 bits
       set. The last beat has a run of ones from bit 0 (at least one).
   * - ``s_axis_tlast``
     - Last beat of a segment
   * - ``s_axis_tuser[7:0]``
     - Queue ID, the same on every beat of a segment
   * - ``s_axis_tuser[8]``
     - First beat of a segment
   * - ``s_axis_tvalid``, ``s_axis_tready``
     - Handshake

A segment is the run of beats from the one with ``tuser[8]`` set to the one
with ``tlast`` set. A one-beat segment has both. The bytes of the segments of
one queue, taken in order, are that queue's byte stream, and segments of
different queues may interleave at segment boundaries. Other ``tkeep``
patterns, and beats that break the segment marks, are outside this contract.
The one exception follows a reset. After ``rst_core_n`` or ``rst_mac_n`` the
rest of a segment that the reset cut may arrive without its first beat, and
its beats are dropped and counted in ``BEATS_DROPPED``.

``s_axis_tready`` is 0 while ``rst_core_n`` or ``rst_mac_n`` is active
(``rst_fab_n`` does not affect it), during the memory clear
that follows ``rst_core_n`` (up to 300 ``clk_core`` cycles after its release,
plus a few ``clk_mac`` cycles), while ``CONTROL.ENABLE`` is 0 and while the
ingress FIFO is full.

Queues
------

Each queue has a state: closed, open or stopped. A closed or stopped queue's
beats are accepted and dropped, and counted in ``BEATS_DROPPED``.

.. list-table::
   :header-rows: 1

   * - State
     - Event
     - Next state and action
   * - any
     - ``OPEN`` command
     - open; the queue's byte stream starts afresh at its next byte with the
       digest settings of the command, and any partial PDU is forgotten
   * - any
     - ``CLOSE`` command
     - closed; any partial PDU is forgotten
   * - open
     - header digest mismatch
     - stopped; ``STOPPED`` record with reason 1
   * - open
     - header field error (see below)
     - stopped; ``STOPPED`` record with reason 2
   * - open
     - ``rst_mac_n`` alone
     - stopped; ``STOPPED`` record with reason 3, one for each queue that
       was open
   * - closed, stopped
     - beat
     - dropped

An ``OPEN`` or ``CLOSE`` takes effect between two segments. Every beat of a
segment that started on ``s_axis`` before the command was accepted on
``cmd_*`` sees the old state, and every segment of that queue that starts 64
``clk_core`` cycles or more after the acceptance sees the new one. Between the
two the order is free. The command waits in the engine while the beats ahead
of it are parsed, so when the FIFO holds a backlog it takes effect later than
64 cycles after the acceptance, and further commands can be held off with
``cmd_ready`` at 0 meanwhile. Software opens a queue only once no segment of
the previous connection can still arrive.

A queue opened with header digests (``HDGST``) expects the ``HDGSTF`` flag in
every PDU header and checks the CRC32C of the header bytes against the 4
bytes after them. A queue opened with data digests (``DDGST``) expects
``DDGSTF`` on every PDU that carries data and checks the CRC32C of the data
bytes against the 4 bytes after them.

PDUs
----

Every PDU starts with the NVMe/TCP common header: byte 0 type, byte 1 flags,
byte 2 HLEN, byte 3 PDO, bytes 4 to 7 PLEN, the PDU's whole length. The
engine finds the next PDU of a queue PLEN bytes after the start of the
current one, at any byte offset of a beat.

Flags: bit 0 ``HDGSTF``, bit 1 ``DDGSTF``, bit 2 ``LAST_PDU``, bit 3
``SUCCESS``. ``LAST_PDU`` and bits 7:4 are ignored, and ``SUCCESS`` acts
whether or not ``LAST_PDU`` is set.

.. list-table::
   :header-rows: 1

   * - Type
     - Handling
   * - 0x07 C2HData
     - Header fields at bytes 8 to 9 CCCID, 12 to 15 DATAO, 16 to 19 DATAL.
       The data is written to the command's buffer (see Placement), and a
       ``PLACED`` record follows once every write has its response and the
       data digest has passed. DATAL 0 is legal. Such a PDU writes nothing,
       and its ``PLACED`` record carries DATAL 0. With data digests on, the
       PDU still carries ``DDGSTF`` and the 4-byte digest of no bytes.
   * - 0x05 CapsuleResp
     - Relayed as a ``HEADER`` record. Its CQE (header bytes 8 to 23)
       carries the command identifier at bytes 20 to 21. If that slot holds
       the command for this queue, the slot becomes free.
   * - any other
     - Relayed as a ``HEADER`` record with header bytes 8 to 31; any data of
       the PDU is dropped.

Each of these header field errors stops the queue:

- HLEN not 24 for types 0x05 and 0x07, or below 8 or above 24 for another
  type
- ``HDGSTF`` not equal to the queue's header digest setting
- for C2HData, PDO not equal to HLEN (+ 4 with a header digest), ``DDGSTF``
  not equal to the queue's data digest setting, or PLEN not equal to PDO +
  DATAL (+ 4 with a data digest), summed without a 32-bit wrap
- for every other type, CapsuleResp included, PLEN below HLEN (+ 4 with a
  header digest)

A header with both a digest mismatch and a field error stops the queue with
reason 1 or 2. A header whose HLEN is out of range is judged on its first 24
bytes (28 with a header digest), and its ``STOPPED`` record takes its place
in the record order there.

Commands
--------

``cmd_data`` fields. Bits that a command does not use are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - Opcode: 1 ``INSTALL``, 2 ``ABORT``, 3 ``OPEN``, 4 ``CLOSE``,
       5 ``RELEASE``
   * - 11:4
     - Queue ID
   * - 27:12
     - Command identifier (CID). The command slot is ``cid[8:0]``.
   * - 28
     - ``OPEN``: header digests on
   * - 29
     - ``OPEN``: data digests on
   * - 63:32
     - ``INSTALL``: buffer length in bytes, at most 4,194,303
   * - 127:64
     - ``INSTALL``: host address of the buffer's first byte, any alignment.
       The buffer must lie below 2^64 (address plus length at most 2^64).

A slot is free, active or recalled.

.. list-table::
   :header-rows: 1

   * - Command
     - Slot state
     - Outcome
   * - ``INSTALL``
     - any, length above 4,194,303
     - refused: ``CMD_ERROR`` reason 4, also for an active or recalled slot
   * - ``INSTALL``
     - free
     - active, with queue, CID, address, length and 0 bytes placed
   * - ``INSTALL``
     - active, recalled
     - refused: ``CMD_ERROR`` reason 2; the slot is unchanged
   * - ``ABORT``
     - active, same queue and CID
     - recalled; ``RETRY`` record with reason 4 once every write issued for
       the command has its response
   * - ``ABORT``
     - otherwise
     - refused: ``CMD_ERROR`` reason 3
   * - ``RELEASE``
     - recalled, same queue and CID
     - free; ``SLOT_FREE`` record once every write issued for the command
       has its response
   * - ``RELEASE``
     - otherwise
     - refused: ``CMD_ERROR`` reason 3
   * - ``OPEN``, ``CLOSE``
     - not used
     - as under Queues
   * - other opcodes
     -
     - refused: ``CMD_ERROR`` reason 1

A command reaches the slots in the order of the command channel. It takes
effect between two PDU pieces of the stream: a PDU whose header the engine
checks after the command's effect sees the new slot state. The order is free
against every PDU that is still inside the block when the command is
accepted, and against every PDU whose first byte is accepted on ``s_axis``
within 64 ``clk_core`` cycles after it. The records follow the same order. Software installs a command before it sends the command to the
controller, so every PDU of it arrives long after the install. An accepted
command posts no record unless the table gives one.

Placement
---------

A C2HData PDU is placed when its header passes (digest and fields), its
slot is active with the same queue and the same full CID, DATAO equals the
bytes placed so far for the command, and DATAO + DATAL, compared without a
32-bit wrap, is at most the buffer length. Its data bytes then go to host
address ``address + DATAO + n`` for data byte ``n``, and the bytes placed
become DATAO + DATAL.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Slot free, or queue or CID differ, in any slot state
     - PDU dropped; ``DROPPED`` record with reason 1
   * - Slot recalled
     - PDU dropped without a record; if it has ``SUCCESS``, the slot's
       ``SLOT_FREE`` record follows and the slot is free
   * - DATAO not the bytes placed, or the data beyond the length
     - no write; the command is recalled with reason 3
   * - Data digest mismatch
     - the command is recalled with reason 1; the PDU's writes may have
       landed, and no ``PLACED`` record is posted for it
   * - A write of the PDU gets ``BRESP`` other than OKAY
     - the command is recalled with reason 2, and no ``PLACED`` record is
       posted for that PDU

Without a recall the slot becomes free with the ``PLACED`` record of its
final PDU, or with the ``HEADER`` record of its CapsuleResp, and both then
have ``FINAL`` set.

Recall: the slot becomes recalled, every later PDU of the command is dropped
without a record, and one ``RETRY`` record is posted once every write issued
for the command has its response. No write of the command leaves after its
``RETRY`` record. A recall by a write error or ``ABORT`` can reach a command
while one of its PDUs streams in. The rest of that PDU then writes nothing
and gets no ``PLACED``, and if it has ``SUCCESS`` its end frees the slot
with ``SLOT_FREE``. A stream reset, ``CLOSE`` or ``OPEN`` of the queue ends a
PDU in progress without a record, so the cut PDU frees no slot, even when its
command is recalled later.

Once the command's final PDU (``SUCCESS``) or its CapsuleResp has passed, or
a ``RELEASE`` arrives, a ``SLOT_FREE`` record is posted and the slot is
free. Where the failing PDU is itself the final one, ``SLOT_FREE`` needs no
further event. It follows the ``RETRY`` at once when the PDU fails its DATAO
or length check or its data digest, or when a write error returns after the
PDU's end. After a write error that returns while the PDU still streams in,
it comes at the PDU's end, in stream order.

A ``RELEASE`` of a recalled slot is allowed at any time. The rest of a PDU
of the released command that still streams in is dropped without a record,
writes nothing and frees nothing, and the slot takes a new command at once,
even one with the same full CID. Otherwise software installs a slot again
only after the record that freed it.

Writes. Every write is one AW and one W beat. ``m_axi_awaddr`` is the host
address of the beat's lowest written byte, and ``m_axi_wstrb`` marks the
written bytes, which all lie in the 32-byte aligned block that holds that
address, in their host lanes (host address bits 4:0). AWLEN, AWSIZE, AWBURST
and WLAST are not ports: every write has AWLEN 0, AWSIZE 5, burst INCR and
WLAST 1, and the integrator ties them at the interconnect. AW and W beats
leave in the same order. A write's W is offered from the cycle in which its
AW is offered, and AW never waits for W, so the slave may take them in either
order or wait for a write's W before it takes the AW. At most one W beat is
taken ahead of its AW. How a PDU's data is cut into writes is free, and a byte
is written once. An error response counts for a PDU only if the failed write
carries bytes of it. One write can carry the last bytes of a PDU and the
first bytes of the next PDU of the same command, and an error response to it
then counts for both PDUs, so neither gets its ``PLACED`` record. No write
of a PDU leaves before the PDU's header has passed its checks. B responses
return in AW order.

Records
-------

Records leave in the stream order of the PDUs and commands that cause them,
with one exception: a record waits until every write issued before it has its
response, and later records wait behind it. ``HEADER`` records are four words
on the channel, all others one.

A command other than ``OPEN`` and ``CLOSE`` stops the FIFO reads from the
cycle after its acceptance, and it takes its place in this order behind the
PDU pieces of the beats read up to then. Its record enters the record queue 2
``clk_core`` cycles after the acceptance when placement holds no such piece
and no partial write, or 3 to 4 cycles when the slot's context must be read
first. The read admission leaves at most 11 units of work ahead of the last
beat read, so the record enters within 16 cycles of the acceptance while each
unit takes one placement cycle, as a beat of one PDU piece whose context was
read ahead does. The 16 cycles are the 11 units, one for the flush of the last
partial write, two for the context read and one each into and out of
placement. Each further piece of a beat, context miss, split write or recall
after a write error adds one or two cycles. An AW or W stall that fills the
write rings adds the stall and the drain of the staged beats, because
placement stops meanwhile. The memory clear after ``rst_core_n`` keeps
``cmd_ready`` at 0, so it never delays an accepted command. ``OPEN`` and
``CLOSE`` post no record. They take their place at their stream mark instead,
and the engine goes on reading the beats ahead of that mark while they wait,
so their place depends on the FIFO backlog (section Queues). Beyond that, a
command's record waits only for the records and write responses ahead of it
and for ``cpl_ready``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 2:0
     - Kind: 1 ``PLACED``, 2 ``RETRY``, 3 ``SLOT_FREE``, 4 ``HEADER``,
       5 ``STOPPED``, 6 ``CMD_ERROR``, 7 ``DROPPED``
   * - 3
     - ``FINAL``: the slot became free with this record (``PLACED``,
       ``HEADER``), else 0
   * - 11:4
     - Queue ID
   * - 27:12
     - CID (0 for ``STOPPED``). For ``HEADER`` of a CapsuleResp its CID,
       and for ``HEADER`` of another type header bytes 8 to 9, where bytes
       at or past HLEN read 0.
   * - 35:28
     - Reason (``RETRY``, ``STOPPED``, ``CMD_ERROR``, ``DROPPED``) or PDU
       type (``HEADER``), else 0
   * - 63:36
     - ``PLACED``: DATAL; ``HEADER``: PLEN bits 27:0; ``CMD_ERROR``: the
       opcode in bits 39:36; else 0

A ``HEADER`` record is followed by three words: header bytes 8 to 15, 16 to
23 and 24 to 31, byte 8 in bits 7:0. Bytes at or past HLEN read 0.

Registers
---------

AHB-Lite slave, 32-bit words, ``haddr[11:0]``. Only word accesses
(``hsize`` 2) to aligned addresses are served. A served access is held with
wait states while it crosses to ``clk_core`` and back, and it ends 4 to 12
``clk_fab`` cycles after the edge that takes its address phase. An access to
an unmapped address or of another size does not cross. It ends with the
two-cycle ERROR response, 2 cycles after that edge. An access made while the
``clk_core`` side is in reset crosses and ends with ERROR within the 4 to 12
cycles. Writes to read-only registers are ignored and end with OKAY.

``ahb_hrdata`` keeps the data of a read that ended with OKAY from the edge
that ends it until the edge that ends the next access: through idle and
BUSY cycles and through that access's wait states. After a write or an
ERROR response its value is not defined until the next read ends.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4E52_5801
     - Block identifier and version
   * - 0x004
     - ``CONTROL``
     - RW
     - 0
     - Bit 0 ``ENABLE``: the stream is accepted only while it is 1. No
       beat is taken on ``s_axis`` after the write that clears it has
       ended. Bits 31:1 read 0.
   * - 0x008
     - ``STATUS``
     - RO
     - 
     - Bit 0: memory clear running; bit 1: the ingress FIFO is in reset
   * - 0x00C
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits with no effect
   * - 0x010
     - ``PARAMS``
     - RO
     - 
     - Bits 3:0: PDU slots per beat
   * - 0x040 to 0x06C
     - counters
     - RO
     - 0
     - 32-bit event counts that wrap, in the table below

.. list-table::
   :header-rows: 1

   * - Address
     - Counter
     - Counts
   * - 0x040
     - ``BEATS``
     - every beat taken on ``s_axis``, except those that a reset loses in
       the FIFO
   * - 0x044
     - ``PDUS``
     - every PDU header found on an open queue, those that stop it included
   * - 0x048
     - ``HDGST_ERRORS``
     - headers that stop a queue with reason 1
   * - 0x04C
     - ``BEATS_DROPPED``
     - beats of closed or stopped queues. The beat in which a header error
       stops the queue is not counted, and later beats of that header may
       be counted or not.
   * - 0x050
     - ``DDGST_ERRORS``
     - data digest mismatches of C2HData PDUs whose header passed, placed or
       not
   * - 0x054
     - ``PLACED``
     - ``PLACED`` records
   * - 0x058
     - ``RECALLS``
     - ``RETRY`` records
   * - 0x05C
     - ``WRITE_ERRORS``
     - B responses other than OKAY
   * - 0x060
     - ``COMMANDS``
     - every command accepted on ``cmd_*``, refused ones and ``OPEN`` and
       ``CLOSE`` included
   * - 0x064
     - ``COMMAND_ERRORS``
     - ``CMD_ERROR`` records
   * - 0x068
     - ``RECORDS``
     - records posted, a ``HEADER`` record once
   * - 0x06C
     - ``WRITES``
     - writes whose AW was taken

``CONTROL``, ``SCRATCH`` and the counters sit in ``clk_core`` and are reset
by ``rst_core_n`` only. Two accesses never overlap, since each holds the bus
until it ends.

Crossing bus
------------

``txrd_out`` equals ``txrd_in`` of exactly two ``clk_core`` cycles earlier,
in every state, resets included. Bit ``i`` of each bus is the ``i``-th pin
from the west on its edge.

Resets
------

Each reset must be held for at least 40 ns with every clock running.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Ports during the reset and after it
   * - ``rst_core_n``
     - Everything in ``clk_core``: queue states (all closed), slots (all
       free), counters, ``CONTROL``, the pipeline, both FIFO sides
     - ``cmd_ready``, ``m_axi_awvalid``, ``m_axi_wvalid``,
       ``m_axi_bready`` and ``cpl_valid`` are 0 from the first rising edge
       after assertion, and ``s_axis_tready`` as for ``rst_mac_n``, with the
       same loss of beats. AHB
       accesses end with ERROR.
       After release the memories are cleared, with ``cmd_ready`` and
       ``s_axis_tready`` 0, for up to 300 cycles.
   * - ``rst_mac_n``
     - Both FIFO sides; every open queue becomes stopped
     - ``s_axis_tready`` is 0 from the third ``clk_mac`` edge after
       assertion (the fourth when the assertion falls within a flop's setup
       window), so a beat can still be taken at each edge up to that one.
       Beats taken at these edges are lost with the FIFO, as are the beats
       that it holds. ``s_axis_tready`` stays 0 until both FIFO sides have
       left reset.
   * - ``rst_fab_n``
     - The AHB bridge and both halves of its handshake
     - ``ahb_hreadyout`` is 1 and ``ahb_hresp`` 0 from the first
       ``clk_fab`` edge after assertion, whatever the bridge's state. An
       access that starts while the reset is asserted gets one wait state
       and then ends with OKAY and no effect, and an access cut by the
       reset is lost. A write cut in its first cycle changes no register,
       and a write cut later may already have reached ``clk_core`` and
       land. An access that starts in the first edges after release is
       held with wait states and served.

``rst_core_n`` is also the reset of the peers on ``m_axi_*``, ``cmd_*`` and
``cpl_*``: a write or record that was under way is lost. ``rst_fab_n`` is
likewise the AHB bus reset (HRESETn) of the fabric master, which keeps
HTRANS IDLE while it is asserted. Bytes held in the FIFO when ``rst_mac_n``
asserts are lost, so the queues that were open are stopped and no PDU cut by
the reset is reported as placed.

The stream reset acts on the queue states a few ``clk_core`` cycles after
``rst_mac_n`` asserts. An ``OPEN`` or ``CLOSE`` that the engine has not
applied by then takes effect after the stream reset, as if it had been
accepted after the assertion. A queue that was open is then stopped with its
``STOPPED`` record first and takes the command's state after. This is what
the design does, and it gives the following rule. A command accepted after
``rst_mac_n`` asserts takes effect after the stream reset. So does a command
that is still waiting for the end of a segment when the reset cuts that
segment, because a queue command takes effect only between two segments. A
command accepted earlier takes effect before the reset, unless it was
accepted in the last few cycles before the assertion or while the engine
was still working through a backlog of beats, in which case it can fall on
either side. A ``CLOSE`` leaves the queue closed in both orders, but an
``OPEN`` sent just before a stream reset can leave the queue open or
stopped. After a stream reset, send ``OPEN`` again for every queue that you
want open.

The engine parses no beat for about 512 ``clk_core`` cycles after
``rst_mac_n`` asserts, while ``s_axis`` takes beats again as soon as both
FIFO sides have left reset. A command accepted behind such beats waits until
they are parsed, so segments taken before its acceptance see the old state,
as section Queues says. After a stream reset, therefore, a segment of a queue
taken before its ``OPEN`` is dropped, and one taken between an ``OPEN`` and a
``CLOSE`` is parsed.
