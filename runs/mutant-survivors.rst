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
       start at byte 6 ends inside the beat with the low five bits of its
       PLEN at 6, and a start at byte 12 completes a plausible header or
       has a next start
     - None. Only a PLEN of 38 meets both, and it ends inside a beat only
       with a byte count of 45 or more (section Longer prover time, and
       survivors 91, 96, 107 and 109). Equivalent for beats of at most 32
       bytes
     - PDUs that end inside their own header (``plen_in_header``, passes)
     - No, equivalent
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
within its time, also at patience 8. Survivor 14 stays in sign-off's check,
caught only by ``make gates``, and survivor 4 is caught by the main bench
(section Survivors 4 and 14 below). In control logic, 91, 107 and 109 (108
and 110 above) change no port in any run, 96 is equivalent for beats of at
most 32 bytes, and 98 is the long counter (section Longer prover time, and
survivors 91, 96, 107 and 109).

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

Longer prover time, and survivors 91, 96, 107 and 109
-----------------------------------------------------

Sign-off's prover had left survivors 0, 10, 16 and 26 undecided, and its
help gives ``patience`` as a factor on every tool's time-out. The mutants
check was therefore run alone on commit b0a5ab1 (the RTL of commit b520c68)
from ``build/nrx-p8.toml``, a copy of ``signoff/nrx.toml`` with ``patience =
8`` in place of 2 and ``name = "nrx"``, with ``-j 4``, ``--only mutants``
and a report folder of its own. It took 1,096 s (3,068 s of CPU)::

    OPEN  mutants      1 of 2 items passed, 1096 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

The prover decided none of the survivors, so the draw put nothing in their
place: the 50 mutants, their places and their verdicts are those of runs
s10 and s11, with 1, 27 and 90 proved equivalent and 15 and 17 set aside.
The proof commands that the check writes beside its logs hold the same CPU
limits as those of run s11 at patience 2, 20 s for the first proof of a
mutant and 58 s for the second (``prlimit --cpu=20`` and ``--cpu=58``). Both
logs stay empty for survivors 0, 10, 26, 91, 96 and 107, and for 16 the
first holds only a satisfiable check of the combinational miter. For 109 the
second proof finds a difference in its first frame, at the enable pin of the
partials memory, which the proof cuts out. A larger patience gives the
prover no more time, so ``signoff/nrx.toml`` keeps ``patience = 2``.

.. list-table::
   :header-rows: 1

   * - Draw
     - Bar
     - Run s11 (patience 2)
     - Commit b0a5ab1 (patience 8)
   * - All modules
     - 85%
     - 25 of 30 (83.3%), open
     - 25 of 30 (83.3%), open
   * - Control logic
     - 70%
     - 15 of 20 (75%), met
     - 15 of 20 (75%), met

Each of the four survivors in control logic was rebuilt by hand in a copy of
the RTL outside the repository and run with all sixteen runs of ``make
bench`` on commit a365144, with two probes bound into that build only: a
trace of every output port, logged at each edge of the three clocks where
any of them changed, and counts of the parser's tracker reads and of the
writes of the partials memory while it is cleared. The traces were compared
by content with those of the unmutated RTL. The trace shows a difference
when one is there: with the PLEN check of the field checks removed, the
traces of ``digests`` and ``plen_in_header`` differ from line 3,185 and 535.

.. list-table::
   :header-rows: 1

   * - No.
     - Change
     - Runs and port traces
     - Verdict
   * - 91
     - ``nrx_prs.sv:352``: while the next segment's queue is read ahead and
       held, the parser reads that tracker entry again every other cycle
     - 16 of 16 pass, traces equal in all 16. The mutant is active: 8 to
       6,546 more tracker reads in nine runs (875 to 7,421 in ``soak``)
     - No port difference. The held entry is a copy of what the memory
       holds, and nothing writes it before the switch that uses it: a queue
       still in the pipeline is never read ahead, and the flush that starts
       every queue command and stream reset drops the held entry. So the
       second read returns the same entry. Recorded, no test
   * - 96
     - ``nrx_prs.sv:505``: the fine-split term of a start at beat byte 6
       whose next start is at byte 12 is never set
     - 16 of 16 pass, traces equal in all 16, ``plen_in_header`` included
     - Equivalent for beats of at most 32 bytes. The term needs the start
       to end inside its beat with a PLEN from 8 to 25, and a PLEN whose
       low five bits are 6. Only 38 has the second with a start that ends
       in its beat, and that needs a byte count of 45
   * - 107
     - ``nrx_prs.sv:378``: the parser may start a tracker read in the one
       ``M_RUN`` cycle in which a queue command or stream reset asks to
       quiesce
     - 16 of 16 pass, traces equal; tracker reads equal in every run, so
       no run started such a read
     - No port difference. Every quiesce passes ``M_FLUSH``, which drops
       the entry read ahead, and the drain already waits longer for the
       stages behind the segment's last beat. Recorded, no test
   * - 109
     - ``nrx_prs.sv:1081``: the memory clear after ``rst_core_n`` leaves
       the CRC partials as they were
     - 16 of 16 pass, traces equal in all 16, also with every memory and
       register started at random (``+verilator+rand+reset+2``); no clear
       write against 308 to 8,317 on the RTL as it is
     - No port difference. A partial is used only for a run that goes on
       from an earlier beat, and the write-back that recorded that run in
       the tracker entry wrote the partial in the same cycle. The design
       relies on the same after every ``OPEN``, which writes the entry and
       leaves the partial. Recorded, no test

The first reading of survivor 96, a PDU at byte 6 with a PLEN of 6, was
wrong, since a PLEN below 8 never sets that term. The table of section
Survivors now gives this one. Survivor 98 stays the long counter.

PDUs that end inside their own header
-------------------------------------

The run ``plen_in_header`` of ``make bench`` sends 64 cases, all 32 byte
offsets of a beat with and without header digests. In each, a queue's
segment holds a whole PDU and then one that starts at that offset with a
PLEN that ends before its header and digest (PLEN 6 at offset 6). Its bytes
from PLEN on hold 8-byte headers, so that a parser which took PLEN as the
next start would find plausible PDUs in the same beat. A segment of another
queue with a C2HData PDU follows at once. By the interface, section PDUs,
this is a field error: the queue stops with a ``STOPPED`` record of reason
2, and the other queue's PDU is placed. Types 0x07, 0x09 and 0x0C take
turns, and four cases of type 0x0C without digests have an HLEN below 8,
which is also a field error. The reference model had checked only the upper
bound of HLEN for such types, and now checks both (commit 6a3f9c6).

The run checks that every case stopped its queue in the model and that all
66 PDUs of the other queue were placed. It is in ``make bench`` and ``make
gates`` alone, since sign-off's list holds its twelve runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``plen_in_header``
     - Other runs
   * - As it is (commit a365144)
     - pass, 194 records, 66 placed
     - 15 of 15 pass
   * - PLEN below HLEN not a field error
     - fail, 164 mismatches (first: a ``HEADER`` record of queue 61 where
       ``STOPPED`` reason 2 was due)
     - ``digests`` fails (6)
   * - HLEN below 8 not a field error
     - fail, 15 mismatches (first: a ``HEADER`` record of queue 62 for a
       PDU of type 0x0C)
     - 15 of 15 pass
   * - Survivor 96
     - pass
     - 15 of 15 pass

Every rate window of the bench now also gives the share of its ``clk_mac``
cycles with ``s_axis_tready`` low, as a ``FIGURE`` line next to its rate
(commit 2ca533a). With ``make bench`` on commit a365144 it is 0.0% in every
window at 200 Gb/s, 32.1% for one-beat segments (135 Gb/s), 76.0% for
24-byte CapsuleResp PDUs (48 Gb/s) and 3.5% for 25-byte C2HData PDUs
(192 Gb/s). All sixteen runs pass, and ``make bench`` takes 6 minutes 24 s
with its build and 8 s without. ``make gates`` passes all sixteen, and
sign-off's design and bench checks pass on the same commit (14 of 14 and 17
of 17, ``--only design,bench``). Sign-off now also reports the new figures,
as ``bench_ingress_tready_low_percent`` and the like, which the committed
row of ``runs/signoff.csv`` does not hold yet.

Left open: the all-modules bar, since survivors 0, 10, 14, 16 and 26 stay,
and no test can reach 91, 96, 107 or 109 at the ports. ``plen_in_header``
is not in sign-off's bench, and the scores above are those of the bench
before it.

On the RTL of commit df95b2a
----------------------------

The read admission moved lines and added logic, so the draw moved with it.
The mutants check in the CI run of commit 86cf803 (``signoff run --only
lock,design,bench,coverage,mutants`` on a clean clone, RTL of commit
df95b2a) caught 26 of 30 mutants over all modules (86.7%, bar 85%) and 15 of
20 in control logic (75%, bar 70%), with mutants 23 and 27 and mutant 90
proved equivalent and 16 and 17 set aside by rule. Both bars pass, so the
check then failed only on the pending row for the mutant score, which it
asked to remove, and the row is gone.

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
   * - 0
     - ``u_prs.shot[26]`` stuck at 0 in the logic of ``u_prs.s_dendc``
   * - 11
     - ``int'(run_end) == e`` inverted in the logic of
       ``u_crc.u_lane0.expect_state``
   * - 15
     - the recall gate's test enable inverted (``make gates`` catches it,
       as it caught survivor 14 of the earlier draw)
   * - 26
     - ``~|(~high & ...)`` stuck at 1 in the logic of ``u_prs.s3_rem``
   * - 91, 96, 98, 107, 109 (control)
     - as in the earlier draw, with the reasons of section Longer prover
       time, and survivors 91, 96, 107 and 109

Survivors 0 and 26 are the earlier draw's 0 and 26. Survivor 11 was not read
for equivalence; it is listed as a survivor, not as equivalent.

On the RTL of commit 68bd8d6
----------------------------

The port-defect mends moved the draw again. CI on a clean clone of commit
2a25715 caught 25 of 30 over all modules (83.3%, bar 85%) and 15 of 20 in
control logic (75%, bar 70%)::

    OPEN  mutants      1 of 2 items passed, 1391 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)

Each survivor was tried with sign-off's own mutant build: its mutated
netlist and build command, rebuilt with a trial testbench that stayed
outside the repository and traced every output port of nrx at every edge of
the three clocks. The trial benches were seen to fail on caught mutants of
the same draw (3 and 20), so they do reach the logic around the survivors.

.. list-table::
   :header-rows: 1

   * - No.
     - Place
     - Change
     - Finding
   * - 0
     - ``nrx_prs.sv:758``, ``u_prs``
     - ``shot[26]`` stuck at 0 in ``s_dendc``, for the first start
       (``shot[1]``)
     - As survivor 0 of the first draw: the header end of that start is
       also the byte count, so ``dcount`` is 0 either way. 97 first starts
       at byte 26 (49 with data digests), port traces identical with and
       without the mutant. Equivalent by reading
   * - 6
     - ``nrx.sv:520``
     - Bit 0 of the read admission's count of segment first beats stuck
       at 1, which charges one more unit of work to an even count
     - Changes the rate of streams that already miss line rate, and no
       other (seed 1): alternating 40-byte PDUs 194 to 182 Gb/s, two
       commands at 40 bytes 194.4 to 182.7 Gb/s, four commands on both
       banks at 40 bytes 197.1 to 182.2 Gb/s. The streams tried that meet
       200 Gb/s meet it with the mutant too: the workload, write stalls,
       isolated stalls (their stall rules pass as well), one command at 32,
       40 and 48 bytes, alternating commands at 32 and 48 bytes, digests
       sharing a beat with the next header, relayed PDUs, CapsuleResp PDUs
       and four and eight commands on both banks at 48 bytes. No rule of
       the interface or the plan was seen broken
   * - 11
     - ``nrx_crc_lane.sv:75``, ``u_crc.u_lane0``
     - The ``run_end == 0`` compare inverted
     - Lane 0's check is taken only at the data-digest end of a C2HData PDU
       whose header passed, and then ``run_end`` is 1 to 32 (a last beat
       holds at least one byte, and PLEN is at least 28). Values outside
       that range came only with PLEN not yet complete or a field error,
       where the check is not taken. 847 judged ends with every ``run_end``
       from 1 to 32 in a trial run, 5,787 over the 26 runs of ``make
       bench``, none outside. Equivalent by reading under the interface's
       input rules
   * - 15
     - ``nrx_clock_gate.sv:10``, ``u_crg.u_cg_recall``
     - The recall gate's test enable inverted
     - Shows only with the gate's test pin at 1, which sign-off's rule sets
       aside once its analysis ends; on this design it did not end.
       ``make gates`` catches it
   * - 26
     - ``nrx_prs.sv:643``, ``u_prs``
     - The carry into remainder bit 13 lost at window offset 8 (header at
       byte 1)
     - The incremented remainder (``high_up``) is never chosen: an offset's
       remainder is read only when the beat holds more bytes than the
       offset, and then the low sum lies between -70 and 55, so its bits
       7:6 are never 01. 481 PDUs with PLEN bits 12:6 all ones at that
       offset, ``high_up`` chosen 0 times, port traces identical. Equivalent
       for any input

None of these proofs is formal: they rest on reading the RTL and the
netlist and on the trial runs above, and sign-off's prover left each one
undecided. No better test was found for any of the five, so the all-modules
bar stays open (``signoff/pending``, row ``nrx:mutants``). The design is
not changed to remove a survivor.

One trial for survivor 6 ran the eight-command case of
``line_rate_many_commands`` (both banks, 40-byte PDUs) alone at seeds 1 to
8: the design gave 200.0 Gb/s at seeds 1 and 5 and 189.3 to 198.2 Gb/s at
the other six, with the mutant 182.8 to 198.0 Gb/s. A run at seed 1 would
catch the mutant, but only because that seed's buffer offsets happen to
keep line rate, so it was not added. With buffers at offsets 0 or 16 the
design and the mutant both keep 200 Gb/s in the 32- and 40-byte cases of
four and eight commands.
