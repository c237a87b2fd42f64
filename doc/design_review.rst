Stannite-NRX design review
==========================

The plan was reviewed against the requirements alone, before any design
work, by working concrete cases through it. Every finding below has a
failing case, and the plan was changed for each one without easing a
requirement. R11 to R13 came from a second reading of the changed plan.
R14 to R16 were found later, between the frozen RTL, the testbench's reference
model and the interface page, and each was fixed in the model or the page.
R17 to R20 came from reading the record and reports of sign-off run s3, and
concern the repository rather than the design. R21 and R22 were found later
by bench runs and probes of the built design. R23 to R26 concern the
line-rate changes of commits 783aa64, f22e5ee and b520c68: R23 came from
probes of the built design, and R24 to R26 from a review of the changed plan
against the requirements, which worked cases through it on paper; R24's
cases were then run as ``make latency-short``. R27 to R30 came from reading
the record and layout picture of run s11. L1 to L5 are the faults that a
reading of the read-admission direction against the plan of run s11 found,
and R31 to R35 came from a review of the changed plan against the
requirements, by a reader with no part in the change, which worked cases
through it on paper. R36 to R40 are defects that bench runs written
against the interface showed at the ports, each closed by an RTL mend, and
R41 to R46 are weaknesses found while making those mends.
Each row names the bench run, model or run record that covers it, and
whether that passes on the design as it stands. Bench runs are those of the sign-off bench list
and run with ``make bench``, and the latency bench runs with ``make
latency``. A run that fails here is an open item in the sign-off's pending
list.

.. list-table::
   :header-rows: 1
   :widths: 5 28 7 30 20 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Today
   * - R1
     - After the post-reset clear every gate is closed. An install command
       completes its handshake on ``cmd_ready``, but the gated command
       register gets no edge, so the command is lost. A B response after the
       ``place`` gate has closed is lost the same way, and recall then waits
       for ever.
     - high
     - The command skid with ``cmd_ready``, the B input register with
       ``m_axi_bready`` and ``cpl_ready``'s register are on the ungated
       branch. Their valids and a writes-outstanding flag join the ``place``
       and ``recall`` enables.
     - ``commands``
     - passes
   * - R2
     - A short ``m_axi_wready`` drop at line rate makes every later beat go
       through the single-port write staging SRAM, 1.56 accesses a cycle.
       The port settles at 0.5 beat a cycle (128 Gb/s) and the stream is
       held back for good.
     - high
     - The staging SRAM is written only while W or AW is blocked and read
       only while it drains, with the pipeline held by a registered
       staging-occupied flag. The FIFO takes the 50 beats of a full
       64-cycle drain. As built, the first beats of a stall wait in flop
       rings behind the port registers, which drain without a freeze.
     - ``line_rate_write_stalls``, W and AW stalls of up to 80 cycles in
       mid-stream; it judges that ``s_axis_tready`` is low only within 24
       ``clk_mac`` cycles after a stall ends
     - passes (199 Gb/s, at most 8 cycles after a stall, RTL of commit
       68bd8d6); line rate is not required under host backpressure
   * - R3
     - A data digest fails on PDU 5 in the beat that holds PDU 6's header.
       PDU 6 reads the slot as active before the recall lands, and its
       whole-word write-back revives the command, so later PDUs are placed
       after the retry record. An abort in mid-PDU revives the slot the
       same way.
     - high
     - The placement pipeline is the only writer of the contexts. Recall,
       abort and install enter it at cycle 4 in stream order, every beat
       checks the kill flag before its AW, write-backs carry a generation
       and are dropped when it is stale, and the retry record waits for the
       B of every write of the command. As built, the bank cache holds the
       only live copy of a context, so no stale write-back exists, and the
       generation guards recall requests instead (the plan, section Command
       slots).
     - ``digests`` and ``write_errors``, and the pipeline model
     - passes
   * - R4
     - Traffic pauses with queue 5 mid-PDU in ``parse`` flops and every gate
       closed. After ``rst_core_n`` the clear zeroes the SRAMs, and the
       next queue switch writes the stale state of queue 5 back over the
       cleared tracker.
     - high
     - A registered reset-active flag holds every gate open through each
       ``clk_core`` reset and a few cycles past it, the reset length gives
       the gated flops at least two edges in reset, and the clear also
       clears the in-flop queue state.
     - ``reset_alone`` (``rst_core_n`` after an idle pause in mid-PDU) and
       ``reset_min``
     - passes
   * - R5
     - ``rst_fab_n`` alone leaves the ``clk_core`` half of the AHB toggles in
       its old phase, so every later access gets its predecessor's
       acknowledge. ``rst_core_n`` with an AW accepted and its W pending
       lets the interconnect pair new W beats with old AWs. A ready output
       with synchronous reset still accepts a transfer at the asserting
       edge.
     - high
     - Either reset resets the ``clk_core`` half of the handshake, and an
       access while that side is in reset ends with ERROR. ``rst_core_n``
       is the reset of the ``m_axi_*``, command and completion peers.
       Every ready output is low from the first edge after its reset
       asserts.
     - ``reset_min`` and ``reset_alone``
     - passes
   * - R6
     - Queue 3's segment carries C2HData X's header and part of its data,
       queue 7's segment then loads PDU Y, and the next segment of queue 3
       continues X without a header. No context is read, so X's bytes go to
       Y's host address with Y's rotation.
     - high
     - The tracker entry holds the open PDU's command slot and next data
       offset, the first beat of every segment that continues a PDU reads
       the context, and the realignment carry is flushed at every queue
       switch.
     - ``segments``
     - passes
   * - R7
     - X's last 20 data bytes and its digest arrive in a later segment after
       every earlier B of X has returned. The verdict reaches recall about
       cycle 5, which posts the placement record, and the last W leaves at
       cycle 8, so software reads the buffer before the data lands.
     - high
     - The verdict travels down the placement pipeline with the PDU's last
       beat, whose AW is marked last (a PDU without data sends a marker),
       and recall releases the record on that AW's B. As built, every
       record joins the record queue where the writes are numbered and waits
       for the B of every write numbered before it.
     - ``segments`` (last bytes after every earlier B), and the reference
       model's check that every record follows the B of each write of its
       PDU, in every run
     - the check passes in every run
   * - R8
     - Data at lane 28 goes to a buffer at rotation 4, so each beat's lanes
       wait for the next beat. With one idle ``clk_mac`` beat the W beat
       leaves at cycle 11, and at cycle 12 across a segment gap.
     - medium
     - A carry waits at most one cycle for the same PDU's next beat and is
       otherwise flushed as a partial W beat, as at every segment end and
       queue switch. The worst case is then 9 cycles.
     - ``make latency``, misaligned buffers and input gaps, failing above
       10 cycles
     - open: with the bench's cycle count corrected (commit ff8db13) and
       seeds 1 to 20, the RTL of commit 6400ecc gave 45 to 78 beats a seed
       at 11 or 12 cycles at queue switches (run record Latency bench over
       seeds 1 to 20), that of commit 938751c gives 36 beats at 11 cycles
       in 15 seeds (run s7), and that of commit b520c68 33 beats (run s11);
       the earlier figure of 9 and 10 cycles came from seed 1 and a count
       one cycle short. The fresh carry's extra wait of commit f22e5ee
       relaxes the one-cycle rule for a carry that is a cycle early (R25)
   * - R9
     - With two slots the PDU boundary loop (32:1 select of PLEN, an add,
       a second 32:1 select and a 32-bit add) takes about 1,310 ps in LVT
       and 1,140 ps in SLVT at SS before derates, against 970 ps.
     - high
     - Per-offset next starts, in-beat flags and remainders are formed from
       the macro output in cycle 1, so the loop holds only two selects and
       a case select (about 850 ps in LVT, estimated).
     - Placed timing at SS in the run records, First syntheses and
       placements
     - passes at placement: clk_core has +20 ps in run f5, whose worst
       path is the tracker read, not the loop (record "Setup met through
       global routing"); before the loop was shortened it was the worst
       path at -55 ps (run f4)
   * - R10
     - 32-byte C2HData PDUs on one bank need a read and a write each, two
       accesses a beat on a single-port bank, so the stream runs at 128
       Gb/s, and 40 to 48 bytes give 160 to 192 Gb/s.
     - medium
     - Banks are chosen by ``cid[0]`` and each keeps its two latest
       contexts in flops, so a run of one command's PDUs, or of two
       commands taking turns, costs one read and one write a command.
       The limit left for short PDUs of different commands on one bank
       (under 50 bytes) is stated in the Stannite-NRX plan, section Line
       rate.
     - ``line_rate_short_c2hdata``, one command and then alternating
       commands on one bank
     - one command passes at 200 Gb/s at 32, 40 and 48 bytes. Two
       alternating on one bank miss line rate at 32 and 40 bytes (189.6
       and 194.4 Gb/s, ``make line-rate``, RTL of commit 68bd8d6) once the
       rate window is long enough to see a shortfall of 0.5%; the earlier
       window passed them (pending ``line_rate_two_commands``)
   * - R11
     - After a recall, software cannot tell when every write of the command
       has its response and the slot may be installed again, so a new
       install can meet writes of the old command.
     - medium
     - The ``SLOT_FREE`` record (Stannite-NRX interface, section Records)
       is posted once the slot is free and every write issued for the
       command has its response. Software installs a slot again only after
       it.
     - ``digests``
     - passes
   * - R12
     - Software closes and reopens a queue while its state is held in
       flops, and the next write-back of that copy restores the old partial
       PDU over the fresh entry.
     - high
     - The parser is the only writer of queue state. It applies ``OPEN`` and
       ``CLOSE`` at a segment boundary to the SRAM entry and to every copy
       in flops, and cancels older write-backs of that queue.
     - ``queues``
     - passes
   * - R13
     - ``rst_mac_n`` alone discards the bytes held in the FIFO while the
       parser goes on, so the next bytes of each queue are parsed as if
       they followed the lost ones and a cut PDU can be reported placed.
     - high
     - After ``rst_mac_n`` alone every open queue is stopped with a
       ``STOPPED`` record of reason 3, and no PDU cut by the reset is
       reported placed.
     - ``reset_alone``
     - passes
   * - R14
     - An unknown opcode, an ``ABORT`` and a ``RELEASE`` are accepted while
       PDUs of two other queues wait in the FIFO behind a write stall. The
       engine posts the command records ahead of those PDUs' records, which
       the interface leaves free, but the reference model expected every
       PDU accepted before a command to come first, so ``reset_min`` with
       seed 27 failed on the frozen RTL.
     - medium
     - A command's record may pass the record of every PDU still due when
       the command was accepted, and a PDU whose first byte is accepted
       within 64 ``clk_core`` cycles after a command may pass that
       command's record. Commands keep their order among themselves, and
       PDUs that start later must follow.
     - ``reset_min``, records of commands against PDUs held in the FIFO,
       then PDUs that start 100 cycles after the first command
     - passes
   * - R15
     - One write carries the last bytes of PDU A and all of PDU B, both of
       one command, and gets SLVERR. The engine posts neither ``PLACED``
       record, as the interface requires for a failed write of each PDU,
       but the reference model turned only A's record into ``RETRY`` and
       still expected B's ``PLACED``.
     - medium
     - The model drops the ``PLACED`` of every PDU with a byte in the
       failed write and of every later PDU of the command. Where one of
       them is final, ``RETRY`` and ``SLOT_FREE`` take its place; otherwise
       ``RETRY`` may leave after later records, since it waits for the
       recall. The interface page, section Placement, says that a failed
       write counts for both PDUs.
     - ``write_errors``, a merged write of two PDUs failing, with the second
       PDU non-final and then final
     - passes
   * - R16
     - A ``CLOSE`` of an open queue is accepted inside a segment of that
       queue, and ``rst_mac_n`` cuts the segment. The engine applies the
       ``CLOSE`` during the sweep after the reset, so the queue is stopped
       with its ``STOPPED`` record and then closed. The interface gave no
       order, and the reference model applied the command first.
     - medium
     - The interface page, section Resets, states the design's order: a
       queue command that the engine has not applied when the stream reset
       reaches the queues takes effect after it. The model follows, and
       lets a command taken shortly before the reset, or while a segment
       that the reset cuts was open, fall on either side.
     - ``reset_alone``, a ``CLOSE`` of an open queue and an ``OPEN`` of a
       closed queue inside segments that ``rst_mac_n`` cuts
     - passes
   * - R17
     - The README's layout picture shows mostly the M9 supply straps, so the
       units and the data flow cannot be read from it.
     - low
     - ``make picture-final`` hides every routing and cut layer, colours the
       standard cells by unit (logic takes the unit of the registers it
       feeds) and labels the macros and units.
     - ``runs/final.png`` from the final layout of run s4
     - passes
   * - R18
     - CI took 36 minutes against an aim of 20, 23 of them in sign-off's
       mutant draw at four cores.
     - low
     - ``make ci`` runs the sources' sign-off checks at eleven cores beside
       the layout checks, two streams at once, with the flow's stages still
       pinned.
     - CI on clean clones: 21 minutes at commit dbb80d1 and 27 at commit cb09444, each with other whole runs on the machine; 24.7 minutes at commit 34a6546 at eight cores with nothing else running
     - passes: CI on a clean clone of commit fd9a47d, eleven cores, nothing else running, took 12 minutes. That machine also ran sign-off faster than the earlier one (1 h 44 min for run s6 against 2 h 31 min for s5), so not all of the gain is the core count. With ``make gates`` as a third stream, CI on a clean clone of commit a79e94e took 12.5 minutes
   * - R19
     - The plan's opening gave 124,389 cells from run f5, and the integration
       notes' hand-off section said the flow ran through placement and the
       clock trees.
     - low
     - The plan gives the cells of the RTL as it stands (131,815 at freeze,
       133,657 after the placement fix of commit 6400ecc) with its size by
       unit (section Size), and the integration notes' hand-off section
       describes the flow to the routed, filled and streamed GDS and every
       view.
     - Reading of both documents
     - passes
   * - R20
     - Sign-off's DRC judged 132 of the 660 windows of 10 um in run s3, and
       no record said which windows and rules were judged.
     - medium
     - ``make drc-windows`` reads sign-off's DRC folder and report of a
       whole run and writes, for each window judged, its place on the die's
       grid of 22 x 30 windows, a map of judged and unjudged windows, the
       deck's rules and the markers over the judged windows by rule. It
       fails on a run whose DRC did not finish (seen on run s4's folder).
     - ``runs/s5-drc-windows.rst`` from the closing run s5
     - passes: the record places all 132 judged windows and lists the
       deck's 258 rules with their markers
   * - R21
     - The write master raised WVALID only once its AW had been taken.
       AXI4 lets a slave wait for WVALID before it raises AWREADY, and
       against such a slave the block stopped.
     - high
     - Commit 938751c offers W from the cycle in which its AW is offered,
       and at most one W beat is taken ahead of its AW. The interface's
       section on writes states the order.
     - ``make bench`` run ``workload`` with ``aw_waits_for_w``, the main
       bench's and the placement unit bench's check that no W is taken
       before its AW is offered (each seen failing on a copy whose W
       ignores the AW), run record AXI write channels
     - passes: 15 of 15 runs of ``make bench`` on commit 938751c, and run
       s7 through layout and sign-off
   * - R22
     - One-beat segments that switch queue at every beat among eight
       queues run at 123 to 127 Gb/s, below the 97% of 128 Gb/s that the
       bench asks of its own one-beat phase, and two queues in turn run at
       84 Gb/s.
     - low
     - None in the RTL. The plan's line-rate table gives these rates.
     - Probe runs in run record One-beat segments with the write-order fix;
       the bench's own stimulus repeats queues and does not make such a
       stream
     - open: listed, not tested by a bench run
   * - R23
     - The recall unit's 52 runs of outstanding writes, and its count of
       outstanding writes, bound the rate of short PDUs when B responses
       come late. With answers after 10 to 100 cycles, 32-byte PDUs run at
       107 Gb/s for one command and 101 Gb/s for two alternating.
     - low
     - None in the RTL. The plan's section Line rate gives the rates by
       response delay, and the integration notes list the limit.
     - Probe runs of the bench run ``line_rate_short_c2hdata`` with longer
       response delays in run record Line rate in the RTL,
       runs s10 and s11; the bench's own runs
       answer short PDUs within 40 cycles
     - open: pending as ``line_rate_late_b``, not tested by a bench run
   * - R24
     - A piece that sends a carry's flush and its own beat as a pair makes
       two writes in one cycle, while the W port takes one, so when the
       FIFO holds a backlog the surplus waits in the AW and W rings, after
       the FIFO read, and counts against the 10-cycle bound. Before the
       change it waited in the item queue, ahead of the FIFO read.
     - medium
     - None in the RTL. The bound is already missed for such streams
       without the change: short PDUs of two commands taking turns on four
       queues keep placement busy, and their beats wait for it after the
       FIFO read. The pending latency row gives both figures.
     - ``make latency-short`` (32, 40 and 48-byte PDUs, seed 1), on the RTL
       of commit b520c68 and, in a throwaway build, of commit 938751c; with
       the read admission (L1), which counts a pair in stage 6 twice
     - fails: 642, 663 and 551 beats over 10 cycles, worst 20, 17 and 16,
       with the read admission (1,075, 1,444 and 1,299, worst 21, 18 and
       18, before it); listed, open
   * - R25
     - A carry left by an item's first piece waits one cycle more on the
       claim that it is a cycle early against the bound, but the wait does
       not check that the piece ran in its earliest cycle. Behind a beat
       of two pieces, with the next beat of the same PDU a cycle late, the
       merged write leaves in cycle 11.
     - low
     - A carry left by a piece that merged an older carry no longer waits,
       which mended a late beat of seed 7 of the latency bench in a probe. The
       earliest-cycle condition itself is still not checked.
     - No bench run makes this case on purpose
     - open: shown on paper, not tested
   * - R26
     - The plan's pipeline table put ``m_axi_wvalid`` in cycle 8, while
       the section Latency, since commit 938751c, has the first W leave in
       cycle 7 with its AW.
     - low
     - The table now gives W with its AW in cycle 7.
     - Reading of the plan
     - passes
   * - R27
     - ``flow/detail_route.tcl`` and ``flow/eco_hold.tcl`` called the layout
       tool's own repair and wiring-check commands, while the flow's scripts
       keep to OpenROAD's commands.
     - low
     - Those calls moved into ``tools/layout_hooks.tcl``, which the flow
       sources through a variable that ``tools/tools.mk`` sets.
     - The routed and ECO layouts came out byte-identical before and after
     - passes
   * - R28
     - The placement put the register unit on the east side, about 210 um
       from its AHB pins on the west edge.
     - low
     - A region beside the AHB pins holds the 86 ``clk_fab`` flops of the
       register bridge. The mean AHB pin-to-first-cell length after
       placement fell from 210 to 37 um.
     - ``make place`` and ``make check-floorplan``
     - passes
   * - R29
     - The floorplan log gives PDN-0110.
     - low
     - Explained in the plan's section Power grid: one via is missing at the
       end of an M7 strap that the FIFO grid's halo cuts short, and the
       strap reaches M8 at every other crossing.
     - Reading of the floorplan log; sign-off's IR check
     - passes
   * - R30
     - The ECO stage judged hold in shift mode alone, while the routing
       stage's fast-corner reference pin also differed in functional mode.
     - low
     - Recorded why functional mode needs no ECO margin. The ECO stage
       timed and repaired both modes at the fast corner alone for a while,
       but, blind to setup at SS there, it put about 125 ps of hold buffers
       on a setup path to a context memory, which sign-off then read at
       -17.8 ps (run s12, stopped). The stage is back in shift mode alone,
       and functional hold rests on the routing stage's two-corner repair
       with its 15 ps margin, which sign-off reads positive at FF (runs s11
       and s15).
     - Sign-off's slack check in run s15
     - passes (hold +13.0 ps at func FF in run s15)
   * - L1
     - The write port's share of a beat is known only after placement, so a
       beat read while the port is nearly full can wait there after its
       read.
     - high
     - The read admission counts the work ahead of the head in write-port
       cycles and charges each beat not yet parsed one W beat, a segment's
       first beat one more and a flush pair in stage 6 two; the read waits
       above ``READ_LIMIT`` (11). A charge of 2 or more would cost line rate
       (plan, section Pipeline).
     - ``make latency``, ``make latency-short``, ``make bench`` rates
     - open: rates held; short PDUs miss the bound (20, 17 and 16 cycles),
       listed
   * - L2
     - A segment's first beat waits at the parser's port for its queue's
       tracker entry after its read.
     - high
     - The head's queue ID from the sideband flops chooses the read-ahead,
       and the read waits until the entry will be at the port (or is
       forwarded from a pending write-back, A B A).
     - ``make latency`` stream phase; ``segments`` (one-beat segments)
     - passes in 19 of 20 seeds (2 late beats in seed 4, R31); one-beat
       segments 131 Gb/s
   * - L3
     - The record queue, header FIFO and outstanding-write holds stop an
       item at cycle 4, after the read.
     - medium
     - The same holds now also stop the read, and the item hold stays
       behind them for the beats already read. The read holds carry no
       margin: a margin of 8 runs and 8 records needs about 560 more flops,
       which the 74 scan chains of ``clk_core`` (61 flops of room) cannot
       take, and without more entries it takes line rate.
     - ``line_rate_short_c2hdata`` with B after 10 to 44 cycles
     - open: beats already read can still meet the item hold
   * - L4
     - A command, recall request, ``OPEN`` or ``CLOSE`` accepted just after
       a beat's read delays that beat.
     - high
     - Each takes the read slot: the read waits while one is pending. A
       queue command closes the port only once the beat already read has
       been taken. A command fires in the first op slot that no piece or
       stop needs. A recall request fires at once, because taken behind the
       pieces it let ``PLACED`` records of other commands overtake their
       writes in the latency bench.
     - ``make latency`` commands phase
     - fails: 853 late beats over 20 seeds, worst 12 cycles
   * - L5
     - A beat read while staged beats drain waits out the drain.
     - medium
     - The read waits while a beat is staged.
     - ``make latency`` stalls phase
     - fails: 5,517 late beats over 20 seeds, worst 60 cycles, most read
       within a few cycles after a stall while the rings drain
   * - R31
     - Cycles that the count does not see: a context miss of one or two
       cycles, the second piece of a beat, the flush at a PDU end inside a
       beat not yet parsed. With a FIFO backlog the engine reads at the
       count's limit, and these push beats to 11 cycles.
     - high
     - None kept. ``READ_LIMIT`` 10 held the stream phase but cost line
       rate (190 Gb/s at 40 bytes, 199 Gb/s with write stalls, 126 Gb/s on
       one-beat segments); counting a pending carry as zero held it too and
       cost the same way.
     - ``make latency``, ``make latency-short`` (context-cache thrash of
       eight commands on one bank)
     - open: listed with the latency row
   * - R32
     - The header FIFO's 8 entries cannot hold a margin for the headers of
       the beats between the read and placement.
     - medium
     - None in the RTL; the read hold uses the item hold's threshold.
     - No bench run makes this case on purpose
     - open: shown on paper, not tested
   * - R33
     - ``OPEN`` or ``CLOSE`` applies at the parser's next segment boundary,
       which can come before older segments still in the FIFO, while the
       interface gives those the old state. The FIFO now holds a backlog
       more often.
     - medium
     - None kept. Applying the command only after the FIFO has been read
       past its acceptance was tried on a copy of the RTL and gave record
       mismatches at start-up in the latency bench's commands phase that
       were not traced.
     - ``command_order``
     - closed by the RTL mend of R36
   * - R34
     - The sweep after ``rst_mac_n`` could leave the read-ahead register and
       the running queue's flops open.
     - medium
     - None needed: the parser's flush step ahead of the sweep writes back
       the running queue and drops the read-ahead register (plan, section
       Queue states).
     - ``reset_alone``, ``reset_min``
     - passes
   * - R35
     - A pending command holds the read until every piece already queued
       has fired, several cycles, so commands at a high rate cost line rate
       (256-byte commands with one INSTALL each fall below 200 Gb/s on
       paper).
     - medium
     - None in the RTL. The sustained workload holds 200 Gb/s with its
       commands.
     - ``workload``, ``line_rate_write_stalls``
     - open: the reviewer's stream is not run
   * - R36
     - An ``OPEN`` or ``CLOSE`` accepted while the FIFO held segments of its
       queue that started before the acceptance acted ahead of them, so
       they were cut or parsed with the new state (14 of the 30 phases of
       ``command_order`` failed at seed 1 on the RTL of commit df95b2a).
     - medium
     - The parser applied a queue command at its next segment boundary,
       whatever was still unread in the FIFO. Each queue command now
       carries a stream mark of the beats unread at acceptance, and the
       parser applies it once those are read, at the end of the segment at
       its port (plan, section Queue states).
     - ``command_order``
     - passes, closed by the RTL mend: 0 of 30 phases broke the rule
       (seed 1, RTL of commit d5825fc)
   * - R37
     - After a C2HData PDU was cut by ``rst_mac_n`` or ``CLOSE`` and the
       queue reopened, a PDU of another full CID for the slot got
       ``DROPPED`` but had its data written into the cut command's buffer,
       and after an ``ABORT`` of the cut command such a PDU's end posted
       ``SLOT_FREE`` with no ``RELEASE`` (all 9 phases of ``cut_pdu`` failed
       on the RTL of commit df95b2a). A PDU aborted and released mid-way
       freed the next command of the slot, installed with the same CID and
       aborted, when it ended.
     - high
     - The cut left the slot's context in the PDU-open state, and the
       per-queue recall flag outlived the command it was set for. A stop
       item without a record now ends the queue's last C2HData PDU and
       takes its context back to active, and the recall mark sits in bit 0
       of the context's bytes placed, which ``INSTALL`` clears (plan,
       section Command slots).
     - ``cut_pdu``, and the placement unit bench's case ``ABORT and RELEASE
       mid-way, same CID installed and aborted, old PDU ends``
     - passes, closed by the RTL mend: 0 of 9 phases of ``cut_pdu`` broke
       the rules, and the placement unit bench gives 41 passed, 0 failed
       (RTL of commit d5825fc)
   * - R38
     - With ``cpl_ready`` low for 400 cycles under a line-rate stream of
       500-byte PDUs, 25 of 768 ``PLACED`` records never left (31 with a
       slow sink). An error on the first write of a PDU that left as a
       pair with the flush of the previous PDU's carry took that previous
       PDU's ``PLACED`` although all its writes had OKAY (4 of 64 cases),
       on the RTL before the mend.
     - high
     - The ready test compared 9-bit write numbers modulo 512, so a record
       held past more than 256 responses read as waiting again, and a
       parked record took the number after both writes of a pair. A
       pointer now walks the record queue over answered records, which
       stay ready, and a parked record takes the number after the first
       write of its cycle (plan, sections Record order and Line rate).
     - ``record_hold``, ``record_slow_sink`` and ``pair_error``
     - passes, closed by the RTL mend: 768 of 768 ``PLACED`` records in
       both hold runs, and 64 cases of ``pair_error`` with none wrong (RTL
       of commit d5825fc)
   * - R39
     - With flops at random start values, ``ahb_hreadyout`` was still 0
       after the first ``clk_fab`` edge of ``rst_fab_n`` (``bridge_reset``
       seeds 4 and 7, on the RTL before the mend).
     - medium
     - The bridge's reset branch kept its ready flop and moved a held
       access to a late state, so its next state depended on its old one.
       While ``rst_fab_n`` is low the next state now depends on the bus
       alone, and a flop cleared by ``rst_fab_n`` marks the edges after the
       release, so that an access taken there is held and served.
     - ``bridge_reset``, four simulator seeds
     - passes, closed by the RTL mend: all four seeds (RTL of commit
       d5825fc)
   * - R40
     - ``s_axis_tready`` fell between ``clk_mac`` edges when ``rst_core_n``
       or ``rst_mac_n`` asserted, at all 16 assertions of
       ``tready_reset`` on the RTL before the mend, where the upstream may
       be sampling it.
     - medium
     - Ready was its flop gated by the write side's reset, whose assertion
       is asynchronous. The reset is now brought into ``clk_mac`` through a
       two-flop synchronizer, ready falls from its flop at the third edge,
       and the write side enters reset one edge later.
     - ``tready_reset``
     - passes, closed by the RTL mend: no change of ``s_axis_tready``
       between ``clk_mac`` edges and no late edge (RTL of commit d5825fc)
   * - R41
     - During the sweep after ``rst_mac_n`` a queue command is applied
       between the sweep's steps without a check of its mark. Only beats
       that arrive during the sweep of about 512 cycles can see the wrong
       state.
     - low
     - The sweep now applies a command only once its mark has been
       reached. One with beats ahead of its mark waits for the end of the
       sweep and for those beats.
     - ``sweep_commands``
     - passes, closed by the RTL mend: fails all 24 phases on seeds 1 to 8
       on the RTL of commit 644abf2 and passes them on the RTL of commit
       89eb63e
   * - R42
     - Every queue command now reaches the parser about 7 cycles later,
       while its mark follows the FIFO fill, and ``cmd_ready`` stays 0
       meanwhile, so the next command is accepted later too.
     - low
     - None in the RTL.
     - No bench run measures the command rate
     - open: not measured
   * - R43
     - A queue command on an open queue also sends its stop item when the
       queue's last C2HData PDU already ended. The item takes an op slot
       and reads the slot's context, which can miss in the bank cache.
     - low
     - None in the RTL. Placement changes nothing for a PDU that has ended.
     - No bench run measures this cost
     - open: not measured
   * - R44
     - The register bridge's release marker is a single flop cleared by
       ``rst_fab_n``, the output of a synchronizer's first stage, and the
       bridge's logic reads it on the one edge that decides whether an
       access taken in reset is kept.
     - low
     - None in the RTL. The flop has a ``clk_fab`` cycle to settle before
       that edge, as a first stage has.
     - Sign-off's crossings check failed the flop as a first stage that
       feeds logic (run s16, stopped). The configuration now lists it as a
       crossing of scheme other with this reason, which sign-off prints as
       not verified.
     - open: listed, not verified
   * - R45
     - The testbench's reference model applies a queue command at its
       acceptance, while the RTL applies it at its mark. A segment of that
       queue that starts within 64 cycles after the acceptance, where the
       interface allows either state, can then disagree with the RTL.
     - low
     - None in the model. ``command_order`` starts no segment in that
       window.
     - No bench run makes this case on purpose
     - open: a legal order can be flagged as a mismatch
   * - R46
     - The bench's random write-error probe showed ``RETRY`` order
       mismatches on the RTL before and after the mends.
     - medium
     - None. The mismatches were read as a limit of the reference model's
       ``RETRY`` ordering.
     - The probe, which is not in the bench list
     - open: not traced
