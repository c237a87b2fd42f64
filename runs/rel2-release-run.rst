Release run rel2
================

Run rel2 is ``make release SIGNOFF_JOBS=8`` on a clean clone of commit
80cf258, which holds the row of closing run s6 in ``runs/signoff.csv``. The
clone was made at commit 6a5ebf3 and moved forward to commit 80cf258 before
sign-off started. Only ``runs/signoff.csv`` differs between the two, so the
flow's results, built at commit 6a5ebf3 in that clone, stand for commit
80cf258. The final DEF and netlist are bit-identical to those of run s6.
Sign-off ran alone from 05:07 to 06:19 (1 h 12 min), then the views and
their check.

Sign-off with the release bars ended in SIGNOFF FAIL, on ``mutants`` alone.
Under ``--release`` an item on the pending list fails instead of standing
open, so the block is not released. Every other check passed, the record
check among them, which compared the run with the row of run s6.

::

  PASS  size placement structure grid design crossings equiv bench
  PASS  electrical parasitics slack (42 of 42) corners lvs coverage rtl
  PASS  power macros gatesim (24 of 24) ir drc routing
  FAIL  mutants      1 of 2 items passed, 3716 s
          fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent, 2 set aside)
  PASS  exceptions clocks constrained sdc goals
  PASS  record       39 of 39 items passed
  SIGNOFF FAIL nrx (not signed off): 27 passed; failed: mutants;
    not applicable: lock, frozen, antenna, rebuilt, levels, faults

=====================================  ============
Figure                                 rel2
=====================================  ============
Worst setup slack, func SS             +31.2 ps
Worst hold slack, shift FF             +11.8 ps
Power, workload at TT                  129.0 mW
Static drop, VDD / VSS                 1.49% / 1.50%
clk_core skew (sign-off)               38.5 ps
Coverage, lines / branches             99.5% / 99.2%
Mutants, all / control                 24/30, 15/20
DRC violations (132 of 660 windows)    0
=====================================  ============

Views and their check
---------------------

``make views`` wrote the abstract LEF, a timing model for each mode and
corner, the SPEF of each corner, the SDC of both modes, the netlist and the
GDS into ``build/views/``. The functional models and the SPEF were written
in the same clone at commit 6a5ebf3 for the clock report, and the shift
models, the GDS and the netlist by ``make release``. ``make check-views``
then passed::

  views: pass  every pin's layer, side and shapes equal the DEF's (0 differ)
  views: pass  clk_core insertion: model 236.0 to 307.4 ps, report 235.4 to 307.3 ps, within 5 ps
  views: m_axi    abstract       40.2     72.4    134.5    142.2
  views:          flat           39.7     72.5    135.1    142.3
  views: pass  m_axi within 10 ps of the flat slack (0.5 ps apart)
  views: PASS

Every port group lies within 0.7 ps of flat timing, and each clock's
insertion in the model within 0.7 ps of the per-region report
(``runs/rel2-clock-report.txt``). The risk figures of the plan, section
Known risks, are ``runs/rel2-risks.txt`` of the same layout, and the
picture ``runs/final.png`` is ``make picture-final`` of it.

What is open
------------

The release bars leave nothing open, and these items stand in
``signoff/pending``:

- ``mutants``: 24 of 30 over all modules (bar 85%). The six survivors
  change no port that the interface defines (run record Mutant survivors).
- ``line_rate``: 193 and 165 Gb/s for 32 and 40-byte PDUs of two commands
  alternating on one bank. Three attempts reach 200 Gb/s in the bench but
  are not in the RTL (run record Line rate of short C2HData PDUs of two
  alternating commands).
- ``latency``: every seed of the latency bench gives beats at 11 or 12
  cycles at queue switches, against 10 (run record Latency bench over seeds
  1 to 20). This came to light after run rel2 started, from the bench's
  corrected count, and sign-off does not run that bench.
- ``axi_write_order``: W waits for its AW to be taken, which AXI4 forbids a
  master (run record AXI write channels). This also came to light after
  run rel2 started.

Not checked
-----------

- The 528 DRC windows that sign-off did not draw were not judged.
- The views were not read by any tool but the view check's own sessions.
- The release of commit 80cf258 carries the latency and write-order faults
  above, which the sign-off checks do not see.
