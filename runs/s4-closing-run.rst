Closing run (s4), stopped before its verdict
===========================================

Run s4 is ``make signoff-record`` on a clean clone of commit 7a18fd5: the RTL
frozen at commit aa8403b, the FIFO column's own M6 and M7 straps (run i1),
the bench with the checks of the mutant survivors and of findings R14 to
R16, and no ``record`` row in the pending list. ``make bench`` ran in that
clone first (all runs pass). The flow took about 8 minutes to GDS, with the
same routed slack as run i1 (+21.6 ps setup, +16.6 ps hold on the flow's
own extraction, 53% utilization), and sign-off started at 17:24.

Sign-off
--------

These checks had reported when this record was written, after about two
and a half hours (release run rel1 shared the machine for the first 80
minutes)::

  PASS  size placement structure design grid equiv crossings lvs rtl
  PASS  parasitics (3 of 3) electrical (13 of 13) slack (42 of 42) corners (11 of 11)
  PASS  bench (17 of 17) coverage (3 of 3) power (5 of 5)
  PASS  ir           2 of 2 items passed, 7161 s
  PASS  routing (6 of 6) macros (23 of 23) exceptions (3 of 3) constrained (19 of 19)
  PASS  clocks       16 of 16 items passed, 8695 s
  PASS  sdc          24 of 24 items passed, 8698 s
  N/A   lock (no lock folder in a clone), rebuilt, frozen, antenna (the kit has no antenna rules)

Still running when the run was stopped at 19:55, to leave the machine to a
last CI run: drc (56 of 132 windows written after 30 minutes), gatesim,
mutants, goals, faults, levels and record. The
``make signoff`` steps after sign-off (per-region clock reports, floorplan
and netlist checks, scan flush, latency) had not started, so
``runs/signoff.csv`` holds no row yet and ``make signoff`` has no verdict
for this commit. The mutant draw on the same bench ran in CI at commit
cb09444: 24 of 30 over all modules (80%, bar 85%) and 15 of 20 in control
logic (75%, bar 70%), so this run cannot end in SIGNOFF PASS.

=====================================  ===========  ===========
Figure                                 s3           s4
=====================================  ===========  ===========
Static drop, VDD / VSS                 3.13/2.39%   passes (i1: 2.09/1.98%)
Flow's routed setup slack              +7.5 ps      +21.6 ps
Bench items                            17 of 17     17 of 17
Mutants, all / control                 22/30 13/20  24/30 15/20 (CI)
=====================================  ===========  ===========

DRC
---

Sign-off's DRC judges a sample of the die's 10 um windows: 36 of them or a
fifth, whichever is more, which is 132 of 660 here, as in s3. Its window
files are clips of the full die, named window0 to window131, and this
record does not say which 132 windows they cover, nor which of the deck's
rules sign-off counts as stock and leaves unjudged. That part of finding R20
stays open.

The layout picture ``runs/final.png`` is ``make picture-final`` on this
run's final layout.
