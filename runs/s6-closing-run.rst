Closing run s6
==============

Run s6 is ``make signoff-record SIGNOFF_JOBS=6`` on a clean clone of commit
6a5ebf3: the RTL of commit 6400ecc and the power grid of commit b45eb55,
with the M5 pairs beside the macros. It is the first whole sign-off on that
grid. The flow took about 4 minutes to the GDS, and sign-off ran from 03:21
to 05:05 (1 h 44 min), beside two bench-only jobs of at most four threads.
Its final DEF and netlist are bit-identical to those of run i2 and of the
release run rel2, which built the same commit in another clone.

It ended in SIGNOFF OPEN: every check passed but ``mutants``, which stands
on its pending row. ``runs/signoff.csv`` holds the row that it wrote
(commit 80cf258).

Sign-off
--------

::

  PASS  size placement structure grid design equiv crossings
  PASS  bench (17 of 17) lvs (7 of 7) coverage (3 of 3) electrical (13 of 13)
  PASS  parasitics slack (42 of 42) corners (11 of 11) rtl (7 of 7)
  PASS  gatesim (24 of 24) macros (23 of 23) power (5 of 5) routing (6 of 6)
  PASS  ir           2 of 2 items passed, 4287 s
          drop/VDD 1.4924 % (at most 2.5), 10.4 mV at hold4569 (115.965, 8.91)
          drop/VSS 1.5011 % (at most 2.5), 10.5 mV at _149195_ (115.911, 284.58)
  PASS  drc          3 of 3 items passed, 4646 s
  OPEN  mutants      1 of 2 items passed, 5150 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
  PASS  clocks constrained exceptions sdc goals (5 of 5)
  SIGNOFF OPEN nrx (not signed off): 26 passed; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone, which has no lock folder beside it,
and ``record`` writes the row under ``--record`` rather than comparing it.
The ``clocks`` check, which had not reported after 95 minutes in the
``--only`` run on the i2 layout, passed here after 5204 s of the run.

=====================================  ============  ============
Figure                                 s5            s6
=====================================  ============  ============
Cells after synthesis                  133,657       133,657
Worst setup slack, func SS             +34.4 ps      +31.2 ps
Worst hold slack, shift FF             +12.6 ps      +11.8 ps
Power, workload at TT                  129.0 mW      129.0 mW
Static drop, VDD / VSS                 2.55/2.71%    1.49/1.50%
Clock skew, clk_core (sign-off)        not read      38.5 ps
Bench items, gate simulation runs      17, 24        17, 24
Coverage, lines / branches             99.5/99.2%    99.5/99.2%
Mutants, all / control                 24/30 15/20   24/30 15/20
DRC violations (132 of 660 windows)    0             0
Wire length                            1,366,070 um  1,365,476 um
Verdict                                FAIL (ir)     OPEN
=====================================  ============  ============

``runs/s6-drc-windows.rst`` (``make drc-windows RUN=s6``) gives the 132
windows that DRC judged, a map of the die and the markers by rule, among
them 103,352 markers in the 15 rules that stock blocks also break, which
sign-off counts and does not judge.

Target scripts
--------------

``make signoff`` ended in FAIL, since only SIGNOFF PASS passes it. The
project's target scripts of commit 6a5ebf3 that it runs after sign-off all
passed on the layout: the per-region clock reports of both modes at SS, TT
and FF, the netlist checks (93.4% of clk_core flops behind a regional gate,
14.5% SLVT), the scan flush through 80 chains and 23,503 flops, and the
latency bench with seed 1 (first W beat within 9 cycles, every byte within
10).

That latency bench ran one seed. Run with seeds 1 to 20 on the same RTL, it
gives a byte at 11 cycles for 15 of them, so commit 06f82c9 makes the target
run all twenty and the bound stands open in ``signoff/pending``. The
latency target of ``make signoff`` fails from that commit on.

Not checked
-----------

- The 528 DRC windows that sign-off did not draw were not judged.
- The mutant draw was not run with another seed.
- The latency bench with seeds other than 1 was not part of this run; the
  twenty-seed figures come from ``make latency`` of commit 06f82c9 on the
  same RTL.
