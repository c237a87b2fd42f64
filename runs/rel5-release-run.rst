Release run rel5
================

Run rel5 is ``make release SIGNOFF_JOBS=8`` on a clean clone of commit
2dc37f3 with an empty HOME, which holds run s11's row of
``runs/signoff.csv`` and the RTL and flow that s11 built (commit 2b6f00a).
The flow took about 4.5 minutes to the GDS, and its final DEF is
byte-identical to run s11's. Sign-off with the release bars ran from about
21:40 to 22:52, alone on the machine, and ``make views`` and ``make
check-views`` followed.

Sign-off
--------

Under the release bars nothing may stand open, so the mutant score, which
stands on its pending row in a plain run, fails here::

  PASS  size placement structure grid design (14 of 14) crossings (10 of 10)
  PASS  equiv lvs parasitics electrical slack (42 of 42) corners coverage
  PASS  bench (17 of 17) macros power gatesim ir routing drc
  FAIL  mutants      1 of 2 items passed, 3412 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  PASS  constrained (19 of 19) clocks (16 of 16) exceptions sdc goals
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF FAIL nrx (not signed off): 27 passed; failed: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared every figure with run s11's row and passed.

Views and their check
---------------------

``make views`` built the abstract LEF, the timing models of both modes at
SS, TT and FF (one session a corner), the SPEF of each corner, the
constraints of both modes, the netlist and the GDS into ``build/views/``.
``make check-views`` passed with the same figures as in run s11's clone: the
five port groups lie 0.4 to 1.0 ps from flat timing, and the models' clock
insertion within 0.5 ps of the per-region report::

  views: pass  every pin's layer, side and shapes equal the DEF's (0 differ)
  views: pass  clk_core insertion: model 249.0 to 324.8 ps, report 248.5 to 324.7 ps, within 5 ps
  views: pass  clk_mac insertion: model 277.0 to 329.8 ps, report 276.5 to 329.7 ps, within 5 ps
  views: pass  clk_fab insertion: model 267.3 to 310.0 ps, report 267.1 to 310.0 ps, within 5 ps
  views: PASS

Release
-------

When this run was recorded, release 1.0 was not made: the release bars fail
on the mutant score, which cannot reach its bar with this draw (run record
Mutant survivors), and the latency target stands open in
``signoff/pending``. Release 1.0 was then made from this layout with its
misses listed, and this run stands for it (run record Release 1.0).
