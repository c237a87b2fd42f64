Line rate in the RTL, runs s10 and s11
======================================

Run s7 left C2HData PDUs of two commands alternating on one bank at 198 Gb/s
for 32 bytes and 165 Gb/s for 40 bytes (bench run
``line_rate_short_c2hdata``), below line rate, and the pending list held the
item ``line_rate``. The three attempts of the run record Line-rate attempts
on the write port of commit 938751c reached 200 Gb/s in the bench but stayed
off the RTL, because the third one's 64 runs of outstanding writes added 320
flops to ``clk_core``, more than its 74 scan chains of at most 300 flops hold.
This record covers the changes that brought line rate into the RTL, the
closing-run attempt s10 that failed on hold, the ECO stage that followed, and
the closing run s11.

Changes
-------

==========  ================================================================
Commit      Change
==========  ================================================================
783aa64     Placement sends a carry's flush and the piece's own beat as a
            pair in one cycle (attempt 1)
f22e5ee     A fresh carry waits a cycle for its PDU's next beat (attempt 2)
b520c68     The recall unit tracks 52 runs of outstanding writes instead of
            48, held at 36 (attempt 3 at another size)
f3522c2     The bench run's alternating phases must reach line rate; the
            pending row ``line_rate`` is removed
0b815e0     ``make latency-short``, the latency bench with short PDUs
d8a6502     The ECO stage on the routed layout (``make eco``)
==========  ================================================================

The size of the run table was chosen by the bench. With the first two changes,
throwaway copies of the RTL with 49 to 55 runs each passed all 15 runs of
``make bench``, and all gave 200 Gb/s at 32, 40 and 48 bytes; with 48 runs
the input was held at 32 bytes (194 Gb/s in the attempts record). Each run
is 20 flops. 52 runs add 80 flops, so ``clk_core`` holds 22,139 scan flops in
its 74 chains of at most 300 (room for 61 more), where 55 would have left 1.

The bench run now fails below 200 Gb/s in every phase, where it held the
alternating phases only to the rates that a single-port bank allows without
the cached context lines (128, 160 and 192 Gb/s). Seen failing on the RTL of
commit 938751c, built with the new bench::

  MISMATCH 32-byte PDUs of alternating commands on one bank run at 198 Gb/s, below line rate
  MISMATCH 40-byte PDUs of alternating commands on one bank run at 165 Gb/s, below line rate
  BENCH FAIL line_rate_short_c2hdata: 2 mismatches

On the RTL of commit b520c68 every run of ``make bench`` passes, the clock-gate
runs of ``make gates`` pass (15 of 15), and the placement unit bench passes 36
of 36 cases.

Line rate
---------

Offsets. A throwaway build of the bench took both buffer offsets from
plusargs and ran the bench run for all 1,024 pairings of 0 to 31 bytes into a
block, on the RTL of commit b520c68 with 52 runs. Every pairing passed and gave
200 Gb/s at 32, 40 and 48 bytes, for one command and for two alternating.

Late B responses. The bench answers the short PDUs after 10 to 40 cycles.
Throwaway builds that took the longest answer delay from a plusarg gave these
rates, in Gb/s for 32, 40 and 48-byte PDUs, one command / two alternating
(a single figure where both were the same):

.. list-table::
   :header-rows: 1

   * - Answer delay (cycles)
     - 938751c (48 runs)
     - 49 runs
     - 52 runs (b520c68)
   * - 10 to 40
     - 200/198 200/165 200
     - 200/200 200/200 200
     - 200/200 200/200 200
   * - 10 to 60
     - 170/142 200/165 200
     - 170/144 200/175 200
     - 170/159 200/190 200
   * - 10 to 80
     - not run
     - 129/114 157/136 191/163
     - 129/123 157/149 191/174
   * - 10 to 100
     - 107/92 128/108 155/130
     - 107/95 128/114 156/135
     - 107/101 130/121 155/144
   * - 10 to 150
     - not run
     - 72/64 88/79 104/92
     - 72/68 88/84 106/100

One command's rate falls the same way on all three, so the run table is not
what bounds it there; which limit does was not traced. The plan, section Line
rate, and the integration notes give the rates for 52 runs (design review
R23).

Latency
-------

The latency bench (long PDUs of one command on 32 queues) gives 33 beats over
the bound of 10 cycles over seeds 1 to 20 with the changes, against 36 on
the RTL of commit 938751c, and the same 5 seeds stay within it (``make
latency`` in runs s10 and s11).

A review of the changed plan against the requirements (design review R24 to
R26) found that a pair makes two writes in a cycle while the W port takes
one, so that with a backlog in the FIFO the surplus waits in the write rings,
after the FIFO read, where it counts against the bound. ``make
latency-short`` runs the latency bench with 300 PDUs of 32, 40 and 48 bytes
on each of four queues, two commands taking turns on one bank, in segments of
1 to 10 beats with no input gaps (seed 1). It fails with and without the
changes; the RTL of commit 938751c ran in a throwaway build of the same bench:

=========  ==================================  ==================================
PDU bytes  938751c: beats over 10 (worst)      b520c68: beats over 10 (worst)
=========  ==================================  ==================================
32         1,498 of 2,186 (21 cycles)          1,075 of 2,186 (21 cycles)
40         1,240 of 2,504 (16 cycles)          1,444 of 2,504 (18 cycles)
48         1,179 of 2,824 (18 cycles)          1,299 of 2,824 (18 cycles)
=========  ==================================  ==================================

So the 10-cycle bound does not hold for any stream of short PDUs that keeps
placement busy, before the changes as after them; the pairs add late beats
at 40 and 48 bytes and remove some at 32. The pending row ``latency`` gives
these figures.

Run s10
-------

``make signoff-record SIGNOFF_JOBS=8`` on a clean clone of commit f3522c2
with an empty HOME, 18:38 to 19:55. The flow took about 4 minutes to the GDS.
Synthesis gave 136,216 cells, 23,596 of them registers (sign-off counts
136,206), and the stitching 80 chains over 23,584 flops (74, 5 and 1 a
domain). Sign-off ended::

  FAIL  slack        41 of 42 items passed, 1398 s
          fail hold/shift/FF: -0.002994 ns (at least 0), scan_in[39] to u_txrd.txrd_stage1[199]$_DFF_P_/SI; 2 of 48399 endpoints miss, by 0.004141 ns in all
  OPEN  mutants      1 of 2 items passed, 3369 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  SIGNOFF FAIL nrx (not signed off): 25 passed; failed: slack; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed: setup +39.5 ps at func SS, static drop 1.52%,
128 mW, DRC 0 violations, coverage 99.5% of lines and 99.2% of branches. The
mutant draw did not move: the survivors are 0, 10, 14, 16 and 26 over all
modules and 91, 96, 98, 107 and 109 in control logic, at the same places as
in run s9. The target scripts after it passed but for ``make latency`` (33
beats over the bound, 5 of 20 seeds within it).

Diagnosis. Both failing paths run from a scan input on the south edge to the
first flop of its chain, a pass-through flop of the crossing bus beside the
pin. Sign-off counts the input's budget from the mean clock arrival at the
fast corner, at ``u_plc.u_out.w_ring_data[1139]`` (156.7 ps), and the capture
clock arrives at 187.3 ps. A timing session on the routed DEF with the
flow's own scripts, both corners loaded as the routing stage has them, took
``u_txrd.txrd_stage2[184]`` as the reference, whose clock arrives at 170.0 ps
at the fast corner (267.4 at the slow), and read +15.8 ps on the same path.
The routing stage therefore repaired hold on these paths against a budget
that started 13 ps late. Setting the shift mode's fast scene first in the
routing stage changed nothing: the layout came out the same, so the
reference pin does not follow the order of a mode's scenes.

ECO stage
---------

``flow/eco_hold.tcl`` (``make eco``, between route and final) reads the fast
libraries alone, as sign-off does, reads the shift-mode SDC, extracts, and
repairs hold with the router's repair loop, routing each round, then fills
and routes again as the routing stage does. On the s10 layout it read +6.8 ps
on the worst path where sign-off had read -3.0 ps: with one corner its
reference pin is ``u_plc.command_word[100]`` (161.0 ps), and its extraction
puts the capture clock 4.6 ps earlier. With a margin of 8 ps the stage would
have left sign-off near -1 ps, so the margin is 20 ps. It added 2,879 hold
buffers in two rounds and read +20.3 ps after, with no wiring fault. Sign-off's
slack and electrical checks on that layout (``signoff run --only
slack,electrical``, a build outside the clone of s10) passed::

  PASS  slack        42 of 42 items passed, 786 s
  figures: period_ns=1 setup_slack_ns=0.039102 hold_slack_ns=0.012005

with hold +12.6 ps in shift mode at FF and +12.0 ps in the functional mode
at FF (+4.3 ps in s10).

Run s11
-------

``make signoff-record SIGNOFF_JOBS=8`` on a clean clone of commit 2b6f00a
(the RTL of b520c68 and the ECO stage) with an empty HOME, 19:56 to 21:14,
alone on the machine but for short document edits. The flow took 4.5 minutes
to the GDS, the ECO stage included, which read the same +6.8 ps before and
+20.3 ps after as above. The final DEF and netlist are byte-identical to
those of the build above. Sign-off ran for 70 minutes and ended::

  PASS  size placement structure grid design (14 of 14) crossings (10 of 10)
  PASS  equiv (6 of 6) lvs (7 of 7) parasitics electrical (13 of 13)
  PASS  slack (42 of 42) corners (11 of 11) coverage bench (17 of 17)
  PASS  gatesim (24 of 24) power macros (23 of 23) rtl ir (2 of 2) routing drc
  OPEN  mutants      1 of 2 items passed, 3411 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  PASS  clocks (16 of 16) constrained (19 of 19) exceptions sdc (24 of 24) goals
  N/A   record       37 figures were written
  SIGNOFF OPEN nrx (not signed off): 26 passed; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``--record`` wrote its figures to ``runs/signoff.csv``, which is committed
from this run, so later runs compare with s11's row.

==========================================  ==============  ==============  ==============
Figure                                      s7              s10             s11
==========================================  ==============  ==============  ==============
Cells after synthesis                       133,979         136,216         136,216
Worst setup slack, func SS                  +42.6 ps        +39.5 ps        +39.1 ps
Worst hold slack, func FF                   +13.7 ps        +4.3 ps         +12.0 ps
Worst hold slack, shift FF                  passed          -3.0 ps         +12.6 ps
Power, workload at TT                       128.1 mW        127.8 mW        128.0 mW
Static drop, VDD / VSS                      1.56/1.50%      see below       1.41/1.52%
Clock skew, clk_core (sign-off)             40.3 ps         44.1 ps         44.1 ps
Coverage, lines / branches                  99.5/99.2%      99.5/99.2%      99.5/99.2%
Mutants, all / control                      24/30 15/20     25/30 15/20     25/30 15/20
DRC violations (132 of 660 windows)         0               0               0
Alternating 32 / 40-byte PDUs (bench)       198/165 Gb/s    200/200 Gb/s    200/200 Gb/s
Workload cycles (bench)                     44,879          46,236          46,236
Verdict                                     OPEN            FAIL            OPEN
==========================================  ==============  ==============  ==============

Run s10's static drop was 1.52% at its worst rail. The static drop of s11
is worst at a clock buffer of the ungated branch on each rail
(``clkbuf_1_0_0_clk_core_free`` at 149.5, 213.0 um for VDD, and
``clkbuf_leaf_24_clk_core_free`` at 116.0, 13.5 um for VSS). The ECO
stage's 2,879 hold buffers brought the functional mode's hold at FF from
+4.3 to +12.0 ps as well, although that mode was not timed in the stage:
the worst functional hold path of s10 ran from ``txrd_in[16]`` to its first
stage flop, and shift mode times the same input to the same pin, so the
stage repaired it there.

Target scripts. ``make signoff`` ended in FAIL, since only SIGNOFF PASS
passes it and the latency bench fails. The other target scripts passed: the
per-region clock reports of both modes at SS, TT and FF (289.1 to 324.7 ps
and 35.5 ps of skew over every clk_core sink at func SS, 47.7 ps at FF;
``runs/s11-clock-report.txt``), the netlist checks (93.4% of clk_core flops
behind a regional gate, 13.6% SLVT), and the scan flush through 80 chains
and 23,584 flops. The latency bench gave 5 of 20 seeds within the bound and
33 beats at 11 cycles.

Afterwards, in the same clone: ``make clock-report-final``, ``risk-report``,
``port-table`` and ``drc-windows`` with ``RUN=s11`` (``runs/s11-risks.txt``,
``doc/integration-ports.rst``, ``runs/s11-drc-windows.rst``), ``make
picture-final`` (``runs/final.png``), and ``make views check-views`` (below).

View check. ``make views`` built every view from the s11 layout, and ``make
check-views`` passed: the abstract and the slow functional model, placed in a
top of one instance, give each port group's slack within 0.4 to 1.0 ps of
flat timing, the LEF's pins equal the DEF's, and the models' insertion lies
within 0.5 ps of the per-region report::

  views: pass  abstract outline equals the DEF's die
  views: pass  every DEF pin is in the abstract (0 missing)
  views: pass  the abstract has no pin the DEF lacks (0 extra)
  views: pass  every pin's layer, side and shapes equal the DEF's (0 differ)
  views: pass  VDD pins on M9 alone (M9)
  views: pass  VSS pins on M9 alone (M9)
  views: pass  clk_core insertion: model 249.0 to 324.8 ps, report 248.5 to 324.7 ps, within 5 ps
  views: pass  clk_mac insertion: model 277.0 to 329.8 ps, report 276.5 to 329.7 ps, within 5 ps
  views: pass  clk_fab insertion: model 267.3 to 310.0 ps, report 267.1 to 310.0 ps, within 5 ps
  views: pass  s_axis within 10 ps of the flat slack (0.6 ps apart)
  views: pass  ahb within 10 ps of the flat slack (0.4 ps apart)
  views: pass  m_axi within 10 ps of the flat slack (0.5 ps apart)
  views: pass  cmd_cpl within 10 ps of the flat slack (1.0 ps apart)
  views: pass  txrd within 10 ps of the flat slack (0.7 ps apart)
  views: PASS

Not run
-------

- The release run on this layout is rel5 (run record Release run rel5),
  made after this record; it failed the release bars on the mutant score
  alone.
- The 528 DRC windows that sign-off did not draw were not judged.
- The equivalence check of CI (``make equiv``, placed netlist) and the
  four-state reset run were not run by hand on these commits; CI runs them.
- The probes with late B responses, the offset sweep and the latency probe
  on the RTL of commit 938751c ran in throwaway builds that are not kept.
- The review findings R24 and R25 were not fixed; R25 was not tested.
