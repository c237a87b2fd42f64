Closing run s18
===============

Run s18 is ``make signoff-record`` on a clean clone of commit ed08844 with an
empty HOME, the RTL of commit 68bd8d6 (run record Defects at the ports). The
flow ran from synthesis to the final GDS on its own, and its final DEF is
byte for byte that of runs s16 and s17 (same checksum), so the picture and
the pin table of s17 are of this layout too. Synthesis gave 136,489 cells
and placement 80 scan chains over 23,364 flops, as in s16.

Sign-off ended SIGNOFF OPEN with 26 checks passing and the mutant score
open, and wrote its row to ``runs/signoff.csv``::

  PASS  crossings    11 of 11 items passed, 421 s
  PASS  slack        42 of 42 items passed, 7720 s
  PASS  gatesim      24 of 24 items passed, 10003 s
  PASS  ir           2 of 2 items passed, 10210 s
  PASS  routing      6 of 6 items passed, 12626 s
  PASS  drc          3 of 3 items passed, 13156 s
  PASS  clocks       16 of 16 items passed, 14025 s
  OPEN  mutants      1 of 2 items passed, 14185 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent, 2 set aside)
  SIGNOFF OPEN nrx (not signed off): 26 passed; open: mutants; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, placement, structure, grid, design, equiv, rtl, lvs, corners,
       parasitics, electrical, power, macros, sdc, exceptions, constrained,
       goals
     - PASS
   * - crossings
     - PASS, 11 of 11, the bridge's release marker listed and not verified
   * - bench, coverage, gatesim
     - PASS, 17 of 17, 3 of 3 and 24 of 24
   * - slack
     - PASS, 42 of 42: setup +17.4 ps at func SS, hold +14.9 ps at func FF
       and +18.4 ps at shift FF
   * - ir
     - PASS, VDD 1.50% (10.5 mV) and VSS 1.35% (9.4 mV)
   * - drc
     - PASS, 0 violations in 132 of 660 windows (``runs/s18-drc-windows.rst``)
   * - routing, clocks
     - PASS, 6 of 6 and 16 of 16; clock skew 51.6 ps, latest arrival
       267.7 ps
   * - mutants
     - OPEN, 25 of 30 over all modules and 15 of 20 in control logic, the
       same survivors as in CI (run record Mutant survivors)

The figures match s17's wherever both ended. The record row differs from
s15's by the new RTL: 136,479 cells counted by sign-off after synthesis
(136,489 by synthesis's own count), setup +17.4 ps against +45.4 ps, hold
+14.9 ps against +9.8 ps, and the bench figures of the new runs.

Target scripts
--------------

``make signoff`` then ran its own targets on the final layout, and ended
``make signoff: FAIL`` after 4 hours 31 minutes, on ``make latency`` and
``make line-rate`` alone (``line-rate: FAIL, 7 of 8 runs``). The same
targets ran on a second clean clone (commit 0ac462f) that took s18's build
folder, whose stage checksums matched, together with ``make views``,
``make check-views``, ``make clock-report-final`` and ``make risk-report``,
with the same results:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Per-region clock report, both modes, SS, TT and FF
     - pass at every corner, clk_core at SS 268.4 to 328.4 ps with 60.0 ps
       of skew over every region, at most 21.9 ps inside a gated region
       (``runs/s18-clock-report.txt``)
   * - Floorplan and netlist checks
     - pass: 93.3% of clk_core flops behind a regional gate, 12.4% SLVT,
       utilization 54.1% (sign-off's figure)
   * - Scan flush of the final netlist
     - PASS, 80 of 80 chains, 23,364 flops
   * - ``make latency``
     - FAIL: 3, 747 and 5,129 beats over the bound in the stream, commands
       and stalls phases (worst 11, 13 and 88 cycles), as listed
   * - ``make latency-short``
     - up to 20 cycles, within the plan's figure for it
   * - ``make line-rate``
     - FAIL on the listed streams, with the figures of the README's Targets
   * - ``make check-views``
     - PASS, every port group within 5.0 ps of flat timing, clock insertion
       within 5 ps
   * - ``make risk-report``
     - ``runs/s18-risks.txt``, given in the plan, section Known risks

Both misses are listed in ``signoff/pending``.

What was not run
----------------

``make release`` was not run on this layout, so it is not a release. The
protocol models (``make model``) were not run again.
