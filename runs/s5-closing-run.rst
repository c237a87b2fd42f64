Closing run (s5) and the grid gaps beside the macros (i2)
=========================================================

Run s5 is ``make signoff-record`` on a clean clone of commit f03cdb8 (RTL of
commit 6400ecc, the frozen RTL with the placement fix of the run record
write_errors seed 17), alone on the machine but for a CI run and the
working build's checks, at six sign-off jobs. The flow took about 9
minutes to GDS and sign-off ran from 22:02 to 00:33. It ended in SIGNOFF
FAIL, on ``ir`` alone, with ``mutants`` open on its pending row. Every
project target script of ``make signoff`` passed on its layout, and
``runs/signoff.csv`` holds the row that it wrote.

A first start of the run on commit 6400ecc was stopped after its first
checks::

  FAIL  design       13 of 14 items passed, 255 s
          fail bench/runs: 13 runs (at most 12)
  FAIL  crossings    8 of 10 items passed, 431 s
          fail unlisted/func: 1 crossings with no [[crossing]] entry: u_regs.word_fab[9] (clk_fab)
            to scan_out[79] (clk_core)

Commit f03cdb8 took ``write_errors`` with seed 17 back out of sign-off's
bench list (it stays in ``make bench``) and named ``u_regs.word_fab`` in the
scan-output crossing, since the new flops moved the stitch so that a chain
ends there. Both checks then passed with ``--only`` on the layout before
run s5 started.

Sign-off
--------

::

  PASS  size placement structure grid design crossings equiv lvs parasitics
  PASS  electrical (13 of 13) slack (42 of 42) corners (11 of 11) bench (17 of 17)
  PASS  power (5 of 5) coverage (3 of 3) rtl (7 of 7) macros (23 of 23) gatesim (24 of 24)
  PASS  routing (6 of 6) drc (3 of 3) constrained exceptions clocks (16 of 16) sdc goals (5 of 5)
  FAIL  ir           0 of 2 items passed, 4813 s
          fail drop/VDD: 2.5499 % (at most 2.5), 17.8 mV at clkbuf_3_2__f_clk_core_free (129.276, 13.23)
          fail drop/VSS: 2.7073 % (at most 2.5), 19 mV at rebuffer10476 (129.843, 13.5)
  OPEN  mutants      1 of 2 items passed, 8402 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
  SIGNOFF FAIL nrx (not signed off): 25 passed; failed: ir; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, which has no lock folder beside it,
and ``record`` writes the row rather than comparing it under
``--record``. DRC judged 132 of the 660 windows and found no violation in
the rules it judges; ``runs/s5-drc-windows.rst`` (``make drc-windows``)
gives each window's place, a map of the die and the markers by rule,
including the 15 rules that stock blocks also break, which sign-off counts
(100,620 markers) and does not judge.

=====================================  ============  ============
Figure                                 s4            s5
=====================================  ============  ============
Cells after synthesis                  131,815       133,657
Worst setup slack, func SS             passes        +34.4 ps
Worst hold slack (shift FF)            passes        +12.6 ps
Power, workload at TT (s3 for s4)      127.7 mW      129.0 mW
Static drop, VDD / VSS                 2.09/1.98%    2.55/2.71%
Bench items                            17 of 17      17 of 17
Gate simulation runs                   not reported  24 of 24
Coverage, lines / branches             passes        99.5% / 99.2%
Mutants, all / control                 24/30 15/20   24/30 15/20
DRC violations (132 of 660 windows)    not reported  0
=====================================  ============  ============

The project's target scripts on the final layout all passed: the
per-region clock reports of both modes at SS, TT and FF (insertion at most
350 ps and skew at most 80 ps), the floorplan and netlist checks (93.4% of
clk_core flops behind a regional gate, 14.5% SLVT, utilization 52.6%), the
scan flush through 80 chains and 23,503 flops, and the latency bench (first
W beat within 9 cycles, every byte within 10).

Static drop (fix, run i2)
-------------------------

The drop rose from 2.09% (run i1) to 2.55% on VDD, in the rows between the
core's M5 pair at x 122 um and the output staging macro at x 131 um. A core
M5 pair of the 10.8 um pitch that falls on a macro's halo is cut there, so
those rows ran up to 7.9 um from M5, against 5.4 um in the open core. The
worst point of run s4 (165.6, 31.6) lies in the same kind of gap, on the
staging macro's east side (10.5 um). Why the drop in the first gap rose
from run s4 to run s5 was not traced beyond this; the new netlist placed
differently there, where the crossing bus's south stage ends.

Commit b45eb55 gives the power grid one more M5 pair 1 um outside each
macro halo whose gap to the core's pairs is wider than half the pitch plus
a pair, found by query over the macros, and stops if a pair would cross the
crossing bus. Four pairs are added, at x 49.3, 128.8, 166.4 and 178.6 um.
Run i2 is ``make final`` of that grid in the working build (RTL of commit
6400ecc) followed by ``signoff run --only ir`` in its own folder::

  PASS  ir           2 of 2 items passed, 2897 s
  drop/VDD pass 1.4924 % (at most 2.5), 10.4 mV at hold4569 (115.965, 8.91)
  drop/VSS pass 1.5011 % (at most 2.5), 10.5 mV at _149195_ (115.911, 284.58)

=====================================  ============  ============
Figure                                 s5            i2
=====================================  ============  ============
Static drop, VDD                       2.55%         1.49%
Static drop, VSS                       2.71%         1.50%
Worst VDD drop, x 120-135, y 0-20 um   17.8 mV       9.4 mV
Worst VDD drop, x 160-172, y 0-50 um   14.9 mV       5.8 mV
Flow's routed setup slack              +16.5 ps      +10.2 ps
M7 tracks under supply straps          12.2%         12.2%
=====================================  ============  ============

``make views`` and ``make check-views`` on the i2 layout pass: every port
group within 0.7 ps of flat timing and the models' clock insertion within
0.7 ps of the per-region report (clk_core 235.4 to 307.3 ps at SS).

The grid change moves the layout, so the whole sign-off of run s5 does not
stand for the grid of commit b45eb55. Its ``grid``, ``routing``, ``lvs``,
``drc``, ``parasitics``, ``slack``, ``electrical``, ``clocks`` and
``macros`` checks were run on the i2 layout with ``--only`` (next section).
The next whole run must be ``make signoff-record``, since the static drop
and the slack move.

Checks on the i2 layout
-----------------------

``signoff run --only grid,routing,lvs,drc,parasitics,slack,electrical,clocks,macros``
in its own folder, on the i2 layout, beside a CI run::

  PASS  grid         7 of 7 items passed, 177 s
  PASS  lvs          7 of 7 items passed, 1184 s
  PASS  macros       23 of 23 items passed, 1869 s
  PASS  electrical   13 of 13 items passed, 1874 s
  PASS  parasitics   3 of 3 items passed, 1895 s
  PASS  slack        42 of 42 items passed, 1900 s
  PASS  routing      6 of 6 items passed, 3744 s
  PASS  drc          3 of 3 items passed, 4812 s

Its worst slacks, read from the timing tables it wrote, are setup
+31.2 ps at func SS (s5: +34.4 ps) and hold +11.8 ps at shift FF (s5:
+12.6 ps). Its ``clocks`` check had not reported after 95 minutes and was
stopped with the run, so the clock checks on the i2 layout are only the
project's per-region report, which ``make check-views`` rebuilt and which
passes (clk_core 235.4 to 307.3 ps, 35.2 ps of skew at SS).

Not checked
-----------

- The whole sign-off was not run on the grid of commit b45eb55; the
  ``--only`` checks below are what stands for it.
- The figures of the integration notes and the plan (clock report, view
  check, risk report) are those of the layout of run s5, not i2; only the
  view check was repeated on i2.
- The flow's floorplan step still warns that one M2 rail above the parser's
  staging macro has no via up (PDN-0257), as it did before; the static drop
  there is not the worst.
- Run s5 ran beside a CI run for its first half hour, so its time is not
  that of an idle machine.

The layout picture ``runs/final.png`` is ``make picture-final`` on the
layout of run s5.
