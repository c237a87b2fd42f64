Closing run s9
==============

Run s9 is ``make signoff SIGNOFF_JOBS=8`` on a clean clone of commit
a79e94e, alone on the machine but for short bench jobs and one throwaway
simulation build of four threads. Its RTL is that of run s7 (commit
938751c); what changed is the bench and the checks around it:

- the main bench judges the hold of ``ahb_hrdata`` after a read in every
  run (commit 5392620), which catches mutant survivor 4;
- the clock-gate checker sits in ``make gates`` (commit c09eadb), since
  sign-off's design check failed the bench that bound it inside the design
  (runs s8 and rel4, stopped; run record Mutant survivors);
- the floorplan's utilization line reads 49.6% (commit db44409; it printed
  0.0%), with the same DEF.

The flow took about 4 minutes to the GDS. Its final DEF and netlist are
byte-identical to run s7's, so the layout picture ``runs/final.png``, the
per-region clock report ``runs/s7-clock-report.txt``, the risk report and
the DRC windows of run s7 stand for this layout too. Sign-off ran from about
15:37 to 16:41 (64 minutes) and ended in SIGNOFF OPEN with the mutant score
on its pending row:

::

  PASS  size placement structure grid design (14 of 14) crossings (10 of 10)
  PASS  equiv (6 of 6) lvs (7 of 7) electrical (13 of 13) parasitics
  PASS  slack (42 of 42) corners (11 of 11) bench (17 of 17) rtl power
  PASS  coverage gatesim (24 of 24) ir (2 of 2) macros (23 of 23) drc routing
  OPEN  mutants      1 of 2 items passed, 3445 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  PASS  constrained (19 of 19) exceptions clocks (16 of 16) sdc (24 of 24) goals
  PASS  record       39 of 39 items passed, 0 s
  SIGNOFF OPEN nrx (not signed off): 27 passed; open: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

The record check compared every figure with run s7's row of
``runs/signoff.csv`` and passed: no recorded figure moved, so no new row was
written.

==========================================  ==============  ==============
Figure                                      s7              s9
==========================================  ==============  ==============
Worst setup slack, func SS                  +42.6 ps        +42.6 ps
Worst hold slack, func FF                   +13.7 ps        +13.7 ps
Power, workload at TT                       128.1 mW        128.1 mW
Static drop, VDD                            1.56%           1.56%
Clock skew, clk_core (sign-off)             40.3 ps         40.3 ps
Coverage, lines / branches                  99.5/99.2%      99.5/99.2%
Mutants, all / control                      24/30 15/20     25/30 15/20
DRC violations                              0               0
Workload cycles (bench)                     44,879          44,879
Verdict                                     OPEN            OPEN
==========================================  ==============  ==============

Target scripts
--------------

``make signoff`` ended in FAIL, since only SIGNOFF PASS passes it and the
latency bench fails. The other target scripts passed: the per-region clock
reports of both modes at SS, TT and FF (equal to run s7's; 261.1 to 304.1 ps
and 43.0 ps of skew over every clk_core sink at func SS), the netlist checks
(93.4% of clk_core flops behind a regional gate, 13.7% SLVT), and the scan
flush through 80 chains and 23,503 flops. The latency bench gave 5 of 20
seeds within the bound and 36 beats at 11 cycles, as in run s7.

``make gates`` was not part of this run; it passed in CI on a clean clone of
commit a79e94e (all fifteen runs, 12.5 minutes for the whole CI).

Not checked
-----------

- The 528 DRC windows that sign-off did not draw were not judged (as in s7).
- No release run was made on this commit: under the release bars nothing
  may stand open, and the mutant score stands open.
