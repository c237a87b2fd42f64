Mutant survivors
================

Sign-off's mutants check draws 30 mutants over all modules and 20 more in
control logic from the RTL of commit aa8403b, with its default seed, and runs
the twelve bench runs against each. On the bench of commit b8e2dc2 it caught
22 of 30 and 13 of 20 (bars 85% and 70%). This record covers the fifteen
survivors of that draw, the checks added to the main bench for them in
commit 6bdb885, and the draw run again on that commit::

    signoff run signoff/nrx.toml -j 4 --only mutants --out build/so-mutants-base   (commit b8e2dc2)
    signoff run signoff/nrx.toml -j 4 --only mutants --out build/so-mutants        (commit 6bdb885)

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Commit b8e2dc2
     - Commit 6bdb885
   * - All modules
     - 85%
     - 22 of 30 (73%)
     - 24 of 30 (80%), open
   * - Control logic
     - 70%
     - 13 of 20 (65%)
     - 15 of 20 (75%), met

The draw did not move: the same numbers stand at the same places in both
reports, and 1, 27 and 90 were again proved equivalent and 15 and 17 set
aside. The report of the second run ends::

    fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
    note: survivor 0 (all): rtl/nrx_prs.sv:696: u_prs.shot[26] stuck at 0 ...

At the time of commit 6bdb885 this record said that the all-modules bar
could not be reached on this draw, since six survivors (0, 4, 10, 14, 16 and
26) change no port in a way that the Stannite-NRX interface defined. That
held only for tests of the ports as the interface then stated them: two of
the six, 4 and 14, are caught by the checks of section Survivors 4 and 14
below, but only 4 by the main bench, which sign-off runs: the draw reaches
25 of 30 there.

How the survivors were analysed
-------------------------------

Each survivor was rebuilt by hand as a switch in a copy of the RTL in
``build/mut/`` (never committed), and all twelve runs were simulated with
each switch on and off, with a trace of every output port that prints a line
whenever a port changes. Comparing the traces shows whether a mutant changes
any output in any run and where it first does. Mutants 0, 10, 14, 16, 26,
91, 96, 108 and 110 gave traces equal to the unmutated design in all twelve
runs, mutant 4 differed only on ``ahb_hrdata`` after the end of each read,
and mutants 9, 31, 95 and 105 changed the AXI outputs cycle by cycle in
several runs while every run still passed. For 10, 26 and 96 the mutated
instance (the value of the loop index) was read off the mutated netlist that
the sign-off run writes. Mutant 98 was not simulated.

An earlier commit, f0cdb65, says in its message that its new cases catch none
of the survivors and that "those checked (0, 9, 10, 26, 31, 96, 91, 95, 105,
108, 16, 110) change only how writes are cut, the read-ahead or logic that
another term already covers". That claimed more than was checked. Survivors
10 and 26 were in that list but had never been analysed, and the open item
of the mutant score said so at the same time. Survivors 9, 31, 95 and 105 do
change the write master's outputs, which the bench observes, and they are
caught now by checks of those outputs. No run or trace behind the message's
sentence was recorded.

Checks added
------------

Every check is in the main bench, in runs that ``design.json`` and
``tb/runs.txt`` already list. No run was added, since the bench may hold
twelve runs at most and holds twelve. Each rule comes from the Stannite-NRX
plan, because the interface leaves the cutting of writes free ("How a PDU's
data is cut into writes is free"), and states neither the fewest W beats nor
a cycle count.

.. list-table::
   :header-rows: 1

   * - Check (run)
     - Rule and source
     - On the unmutated RTL
     - Seen to fail on
   * - Write cuts (``segments``)
     - Plan, Latency: a carry waits at most one cycle for the same PDU's next
       beat, and the second piece of a segment's first beat after a queue
       switch writes its partial block at once. On a stream that keeps a
       backlog in the FIFO (no input bubble, no stall), every host block of a
       PDU whose bytes come from two beats of one segment takes one W beat,
       and that first block takes two
     - 410 blocks checked, 273 of them split as required, 0 wrong
     - 9 (4 blocks at FIFO entry 45 written in one W beat), 31 (273 wrong)
   * - Read-ahead after a stream reset (``segments``)
     - Plan, Line rate: a queue switch costs nothing when the read-ahead is
       in time, and each piece of a beat after the first costs one cycle.
       Two-beat segments on four queues whose first beat holds two pieces
       take 3 cycles a segment, measured between the first W beats of
       segments 4 and 24 after an ``rst_mac_n``
     - 60 cycles for 20 segments (61 with seeds 2, 4, 9 and 11), bound 64
     - 95 (80 cycles)
   * - Digest-only PDU ends (``line_rate_short_c2hdata``)
     - Plan, Line rate: a carry flush costs nothing when the next piece takes
       it with it. 160-byte PDUs with data digests whose data ends with a
       beat cost 6 cycles for 5 beats, within the 0.28 cycles a beat that
       line rate leaves, so they must run at 200 Gb/s
     - 200 Gb/s
     - 105 (186 Gb/s)

The bad inputs were the hand-built mutants in ``build/mut/``. Sign-off's
second run confirms the same four as caught, 9, 31 and 95 by ``segments`` and
105 by ``line_rate_short_c2hdata``. With ``make bench`` every run passes, and
the twelve take about 13 s together (limit 40 s). Each new check also fails
when it finds nothing to judge: the cut check when no block spans two beats,
and the read-ahead check when a timed beat is never written.

Survivors
---------

Places are given as file and line of the RTL, with the instance.

.. list-table::
   :header-rows: 1

   * - No.
     - Place
     - Change
     - Output that would show it
     - Test added
     - Caught now
   * - 0
     - ``nrx_prs.sv:696``, ``u_prs``
     - The data end of an item's first start at byte 26 reads 0 instead of
       the byte count
     - None. The data end is used only as ``dcount``, the data end less the
       header end when larger, else 0. A start at byte 25 or later has the
       byte count as its header end, so both values give 0. Equivalent
     - None
     - No, equivalent
   * - 4
     - ``nrx_regs.sv:176``, ``u_regs``
     - Bit 7 of the read data register clears in every ``clk_fab`` cycle
       that does not load it
     - ``ahb_hrdata`` bit 7 in the cycles after a read has ended. The
       register loads at the edge where ``ahb_hreadyout`` rises, and the
       master samples at the next edge, before the clear. AHB-Lite defines
       the read data only in the cycle that ends the transfer; the design
       holds it until the next access ends, which the interface now states
     - Read data held after a read (every run)
     - Yes (``registers``)
   * - 9
     - ``nrx_ing.sv:165``, ``u_ing``
     - FIFO entry 45 loses its segment-start mark, so a first beat there is
       not marked first and the read-ahead skips it
     - W cuts: the second piece of such a first beat waits in the carry and
       shares its block's W beat with the next beat
     - Write cuts
     - Yes (``segments``)
   * - 10
     - ``nrx_crc_lane.sv:75``, ``u_crc.u_lane0``
     - The expected digest residue is wrong when lane 0's run ends at byte 0
     - None. Lane 0 ends at byte 0 only when piece 0 is absent, and its
       limits are then forced to 32, or for a pending header whose PLEN is
       below 8, a field error whose verdict placement never reads.
       Equivalent on every input the interface allows
     - None
     - No, equivalent
   * - 14
     - ``nrx_clock_gate.sv:10``, ``u_crg.u_cg_recall``
     - ``scan_en`` inverted at the recall gate's test pin, so with
       ``scan_en`` at 0 the recall region is clocked in every cycle
     - None at the ports in functional mode: the extra edges only let the
       synchronous reset act one edge earlier inside each reset (section
       Survivor 14 traced inside the recall unit). In shift mode the
       region would be clocked only when woken, but the RTL has no scan
       chains (``scan_out`` is tied to 0 until stitching), so no port shows
       it. The gate cell's output shows it in both modes
     - Clock gates closed while idle and open in shift (``make gates``,
       outside sign-off's bench)
     - By ``make gates`` only; a survivor in sign-off's check
   * - 16
     - ``nrx.sv:470``, top
     - ``core_ready`` ignores the placement unit's memory clear
     - None. Both clears leave the same synchronized reset and count 256
       cycles (``sweep_address`` and ``clear_index``), so the two terms fall
       in the same cycle. Equivalent
     - None
     - No, equivalent
   * - 26
     - ``nrx_prs.sv:581``, ``u_prs``
     - Bit 7 of the remainder's upper part, for the start 6 bytes before the
       beat, flips when the 6-bit low sum carries
     - None. The low sum carries only when PLEN[5:0] plus the start's offset
       less the byte count reaches 64, and a start lies inside its beat, so
       that sum is at most 62. The flipped term is never selected.
       Equivalent for beats of at least one byte, which the interface
       requires
     - None
     - No, equivalent
   * - 31
     - ``nrx_prs.sv:1426``, ``u_prs``
     - The first-beat flag of every item is inverted
     - W cuts: later pieces of other beats write at once and split their
       block, later pieces of first beats wait in the carry
     - Write cuts
     - Yes (``segments``)
   * - 91
     - ``nrx_prs.sv:352``, ``u_prs``
     - The parser forgets a held read-ahead entry and reads the next queue's
       tracker entry again
     - None seen: the second read returns the same entry, and the read-ahead
       check still gives 60 cycles. Not proved equivalent
     - Read-ahead after a stream reset (passes)
     - No
   * - 95
     - ``nrx_ing.sv:278``, ``u_ing``
     - The look-ahead pointer and its found flag are not reset with the FIFO
       read side, so after a reset the next-queue hint is stale until the
       reads reach the old pointer
     - W timing: each switch costs 1 to 2 cycles while the hint is stale
     - Read-ahead after a stream reset
     - Yes (``segments``)
   * - 96
     - ``nrx_prs.sv:505``, ``u_prs``
     - The port stays open for a beat that may need a second pass, where a
       start at byte 6 has PLEN 6 and a start at byte 12 completes a
       plausible header or has a next start
     - Only on a PDU that ends inside its own header, a field error that
       stops the queue; a following segment of another queue might then be
       taken too early. No output difference was seen in any run, and no test
       of that case was written
     - None
     - No, open
   * - 98
     - ``nrx_regs.sv:303``, ``u_regs``
     - Bit 3 of the upper half of the ``PLACED`` counter reads 0 in its
       increment
     - ``PLACED`` after 524,288 placed PDUs, far beyond what a run of the
       40-second bench places
     - None
     - No, long counter
   * - 105
     - ``nrx_plc.sv:588``, ``u_plc``
     - A PDU's end piece with no data no longer takes the flush of its
       carry, so the flush costs an op of its own
     - W timing and line rate: one cycle more for each such PDU
     - Digest-only PDU ends
     - Yes (``line_rate_short_c2hdata``)
   * - 108
     - ``nrx_prs.sv:378``, ``u_prs``
     - The parser reads ahead while a queue command or the stream-reset sweep
       is pending
     - None seen in any run: the queue command updates the copy it reads.
       Not proved equivalent
     - None
     - No
   * - 110
     - ``nrx_prs.sv:1081``, ``u_prs``
     - The memory clear after ``rst_core_n`` leaves the CRC partials
       uncleared
     - None seen: a partial is read only for a data run that goes on from
       an earlier beat, and the switch that ended that beat wrote it. Not
       proved equivalent
     - None
     - No

Weaknesses found
----------------

The plan's sentence on a late first beat ("the second piece writes its partial
block at once") does not say what happens when that piece's bytes run into
the next host block. The RTL writes the first block and keeps the rest in the
carry. The cut check's stream keeps such a piece inside one block and leaves
the other case unchecked.

The plan's line-rate table gives no cost for a flush that a piece takes with
it, while the RTL's comment says stage 7 spends a second cycle on such a joint
op when the piece leaves a beat or a record of its own. This was read, not
measured. The read-ahead check's stream has no carry at a segment end so that
the cost is left out of its bound.

The cut check depends on the FIFO keeping a backlog, which holds because its
stream costs the engine more cycles than the source gives (plan, Line rate).
It skips the first 16 beats, while that backlog builds.

Open
----

Of the survivors over all modules, 0, 10, 16 and 26 stay: they are
equivalent by the reasoning above, and sign-off's prover gave up on each
within its time. Survivor 14 stays in sign-off's check, caught only by
``make gates``, and survivor 4 is caught by the main bench (section
Survivors 4 and 14 below). Survivors 91, 96, 108 and 110 in control logic
stay uncaught, and 96 has no test yet.

On the RTL of commit 6400ecc
----------------------------

Commit 6400ecc added the placement flag of a recalled open PDU. Sign-off's
mutant check in the CI run of commit 0197c66 (same bench) gives the same
result: 24 of 30 over all modules with survivors 0, 4, 10, 14, 16 and 26 at
the same lines, and 15 of 20 in control logic with survivors 91, 96, 98,
107 and 109. Survivors 107 and 109 change ``nrx_prs.sv`` lines 378 and 1081
as 108 and 110 did above, so the reasoning above holds for them. No mutant
of the draw falls in the new placement lines.

On the RTL of commit b520c68
----------------------------

The line-rate changes of commits 783aa64, f22e5ee and b520c68 did not move
the draw. Sign-off's mutant check in run s10 (``make signoff-record`` on a
clean clone of commit f3522c2, the same RTL and bench as run s11) gives 25 of
30 over all modules and 15 of 20 in control logic, with survivors 0, 10, 14,
16 and 26 and 91, 96, 98, 107 and 109 at the same lines as above (survivor 16
now at ``nrx.sv:479``). Compared by text with the draw of the run
``so-mut2`` above, every mutant is the same but for line numbers, numbers 7
and 8 trade places, and mutant 24 is now caught first by ``write_errors``
rather than ``soak``.

Survivors 4 and 14
------------------

Sign-off's own rule for mutants counts an output in every cycle, valid or
not, and asks for a test where an output holds. Two checks were written for
the two survivors that change no port in a way the interface stated before:

- ``ahb_hrdata`` hold, in the main bench. A monitor follows the AHB bus in
  every run: from the edge that ends a read with OKAY until the edge that
  ends the next access it compares ``ahb_hrdata`` with the data read, at
  every ``clk_fab`` edge that is not part of an ERROR response. The
  interface page, section Registers, now states this hold; the RTL already
  had it. Run ``registers`` fails if the monitor never judged an edge (it
  judges about 1,400 to 3,300 edges in the runs that read registers).
- Clock gates, in ``make gates``. A checker is bound to the gate cell
  (``ICGx4_ASAP7_75t_L``), so it sits on the four regional gates. Every run
  of the bench ends, once settled, with 32 ``clk_core`` cycles in which no
  gate may pass an edge (each enable is an OR of valid flags, all low when
  the engine is idle) and 16 cycles with ``scan_en`` at 1 in which every
  gate must pass every edge (hand-off sheet, Clock trunk: scan shift holds
  every gate open). A run fails unless exactly four gates were found and
  both windows were judged in full.

The gate checker was first bound in the main bench. Sign-off's mutants check
then caught survivor 14 as well (26 of 30), but its design check failed the
bench, which may not reach inside the design::

    fail bench/inside: 1 places where the bench reaches inside the design: tb/nrx_tb.sv:1314 bind ICGx4_ASAP7_75t_L

(whole runs s8 and rel4 on clean clones of commit fe3b47f, stopped after
that result). The checker therefore moved to ``tests/gates`` and runs in its
own build, ``make gates``, which CI runs; the main bench keeps only the
counts and the two windows, which it skips, and says so, when no checker is
bound. Sign-off's mutants check does not run ``make gates``, so survivor 14
stays a survivor there. No port showed it in any run: in functional mode
its extra edges only let the synchronous reset act one edge earlier in each
reset (section Survivor 14 traced inside the recall unit), and in shift mode
the RTL has no chains.

Both checks were seen failing on a bad input. Survivor 4 was built by hand
as a switch in a copy of the RTL outside the repository: it failed run
``registers`` (71 mismatches, the first ``ahb_hrdata changed to 0x5a5aa525
after a read of 0x5a5aa5a5``) and passed run ``queues``, which reads no
register. Survivor 14 is the committed case
``tests/cases/gates/recall_test_enable_inverted.patch``, which ``make
gates-bad`` applies to a copy of the RTL and runs under the gate checker.

``make gates`` passes all fifteen bench runs (each judging 128 idle and 64
shift gate edges), and ``make gates-bad`` fails both of its runs on the
case, at the recall gate in the idle window.

Sign-off's design and mutants checks on the RTL of commit 938751c with the
final bench (the checker in ``tests/gates``)::

    signoff run signoff/nrx.toml -j 7 --only design,mutants --out build/so-mut2      (856 s)

    PASS  design       14 of 14 items passed
    fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
    pass control: 75 % (at least 70), 15 of 20 caught (1 others proved equivalent)

The run started before the pending row was restored, so it reads FAIL
rather than OPEN. Mutant 4 is caught by run ``registers``; the survivors are
0, 10, 14, 16 and 26 over all modules and 91, 96, 98, 107 and 109 in
control logic. The all-modules bar stays open on the pending row
``nrx:mutants``.

Survivor 14 traced inside the recall unit
-----------------------------------------

Sign-off's help says that its proof replaces a mutant of a power-saving
enable whose extra loads nothing uses, and sets aside one that shows only
when a clock gate's test pin rises where ``[[inserted]]`` holds that input at
0. To see whether survivor 14 is such a case, every signal of ``u_rcl`` was
dumped in runs ``queues``, ``registers``, ``write_errors``, ``commands``,
``reset_min`` (seed 3) and ``segments`` of the main bench, built once from
the RTL and once with ``tests/cases/gates/recall_test_enable_inverted.patch``
applied (a throwaway build outside the repository), and the value changes
of each signal were compared by name.

Every run passed on both builds. In each run some recall registers differ
(``run_last`` in all six; ``answer_seq``, ``q_head``, ``run_free`` and up to
ten more in ``registers`` and ``reset_min``), and each difference read
(``run_last`` in ``queues``; ``answer_seq``, ``q_head`` and ``run_free`` in
``reset_min``; ``answer_seq`` in ``registers``) is the synchronous reset
acting one ``clk_core`` edge earlier: with the gate held open, the first
edge of the synchronized reset reaches the region, while the design opens
the gate through its reset-active flag one edge later. The values agree
again from the next edge. So the earlier sentence of this record, that every
recall register keeps its value while its wake term is low, is wrong for
the first edge of a reset; the ports still show no difference, since each
reset holds for longer than that (interface, section Resets). Whether sign-off
should replace or set aside this mutant is not argued here: its prover left
it undecided, and by its rules an undecided mutant stays a survivor. The
pending row stays a plain open item, and ``make gates`` catches the mutant
outside sign-off.
