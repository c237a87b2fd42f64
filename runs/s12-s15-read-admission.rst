Closing runs of the read admission: s12 to s15
==============================================

Runs s12 to s15 are ``make signoff-record`` on clean clones with an empty
HOME (``SIGNOFF_JOBS`` 8, 10, 10 and 12), on the RTL with the read admission
(run record Read admission at the FIFO read) and the flow with the AHB bridge
region, the layout tool's hook script and the ECO stage. s12, s13 and s14
were stopped once a check had shown a failure that the repository could
mend, and s15 is the closing run.

Run s12 (commit 9004708)
------------------------

s12 ran to its mutants check and was then stopped. Sign-off's slack check
read setup at func SS of -17.8 ps on two endpoints, from the parser's item
register to a context memory's address, and its electrical check 12 pins of
one repair net at 323.6 ps of slew against the limit of 320::

  FAIL  electrical   11 of 13 items passed, 1400 s
          fail slew/func/SS: 12 pins over; worst rebuffer146/A 0.3236 ns (at most 0.32)
  FAIL  slack        41 of 42 items passed, 1404 s
          fail setup/func/SS: -0.017758 ns (at least 0), u_prs.pb_hdr_type[20]$_DFFE_PP_/QN to
          u_plc.g_bank[1].u_context.u_macro/addr_in[6]; 2 of 48319 endpoints miss

The path carried two hold buffers of the ECO stage, about 125 ps, which the
stage had put there while it repaired functional hold at the fast corner
alone and could not see setup at SS. The ECO stage went back to shift mode
alone (commit 93108ca), and the routing stage repairs slew with a margin
(commits fb060f1 and fa586d9).

The per-region clock report of s12's layout, made in the working tree, gave
the free-running branch of ``clk_core`` 349.2 ps of insertion at SS, against
the limit of 350: the clock tree had delayed the FIFO memories' clocks to
help the path from the read pointer through the admission to their read
enable. The admission then took the FIFO head's queue ID and segment mark
from a copy in flops (commit df95b2a), which behaves cycle for cycle as
before (``make latency`` gave the same late beats) and took that branch to
254 to 296 ps after routing.

Run s13 (commit df95b2a)
------------------------

s13 was stopped in its first checks, because ``signoff run --only
slack,electrical,clocks`` on the same layout in the working tree read 45
pins over the slew limit at SS, up to 331.6 ps on the scan enable's branches
to the register unit's counters, where the flow's own extraction saw none.
Slack passed 42 of 42 there. Placement and the routing stage now repair
slew with 10% of the limit in hand (commit fa586d9); on that layout the same
check read electrical 13 of 13 and slack 42 of 42, with setup +45.4 ps and
hold +9.8 ps.

Run s14 (commit fa586d9)
------------------------

s14 was stopped after its coverage check, because the CI run of commit
86cf803, on the same RTL, showed that the mutant score now passes both bars
(26 of 30 over all modules, 86.7%) and that sign-off's mutants check fails
only on the stale pending row for it (run record Mutant survivors, section
On the RTL of commit df95b2a). The row was removed (commit fc6cea1).

Run s15 (commit fc6cea1)
------------------------

s15 ran whole. Sign-off passed every check, and its row is the one in
``runs/signoff.csv``::

  PASS  electrical   13 of 13 items passed, 1078 s
  PASS  slack        42 of 42 items passed, 1086 s
  PASS  drc          3 of 3 items passed, 1824 s
  PASS  mutants      2 of 2 items passed, 2343 s
  PASS  ir           2 of 2 items passed, 2862 s
  PASS  clocks       16 of 16 items passed, 4276 s
  SIGNOFF PASS nrx: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - s11
     - s15
   * - Cells after synthesis (sign-off's count)
     - 136,216
     - 137,794
   * - Setup at func SS, hold (worst, shift FF)
     - +39.1 ps, +12.0 ps
     - +45.4 ps, +9.8 ps
   * - Static IR drop, VDD and VSS
     - 1.41%, 1.52%
     - 1.44%, 1.38%
   * - Power at the sustained workload
     - 128.0 mW
     - 128.3 mW
   * - Utilization
     - 54.0%
     - 54.1%
   * - Mutants, all modules and control logic
     - 25 of 30, 15 of 20
     - 26 of 30, 15 of 20

The target scripts of ``make signoff`` passed but the latency bench, so
``make signoff`` failed: the per-region clock report (clk_core 257.7 to 292.7
ps with 35.0 ps of skew at SS, ``runs/s15-clock-report.txt``), the floorplan,
scan, gating (93.4%) and threshold (14.3% SLVT) checks, the scan flush of all
80 chains and 23,593 flops, and ``make latency-short`` (20, 17 and 16 cycles,
under its 20) passed, and ``make latency`` gave 2, 853 and 5,517 late beats
in its three phases, as in the run record Read admission at the FIFO read.
The layout took about 6 minutes from synthesis to the GDS, and the whole run
80 minutes on 12 jobs, 71 of them in the clocks check.

Not checked: the hand-off views and their check were made in the release
run rel6, not here. The DRC windows that sign-off judged are in
``runs/s15-drc-windows.rst``.
