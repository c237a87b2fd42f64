Closing runs s16 and s17
========================

Both runs are ``make signoff-record`` on clean clones with an empty HOME, on
the RTL of commit 68bd8d6 (run record Defects at the ports). The layout was
made once, in s16.

Run s16 (commit 68bd8d6)
------------------------

The flow ran from synthesis to the final GDS: 136,489 cells after synthesis,
80 scan chains over 23,364 flops, worst setup slack +12.4 ps at placement,
+20.8 ps after the clock tree and +13.1 ps at global route, all on the
flow's own estimates, and the shift-mode hold ECO added 3,495 cells with
fill. Sign-off's crossings check then failed, and the run was stopped::

  FAIL  crossings    9 of 10 items passed, 304 s
          fail reset/rst_core_n: rst_fab_n to u_regs.bridge_awake: stage 1 of 2 (u_regs.bridge_awake) must
          feed one flip-flop of its own clock and nothing else, and feeds u_regs.bridge_state[0], u_regs.ready_q

The flop is the register bridge's release marker (design review R39 and
R44). It marks the first ``clk_fab`` edge after ``rst_fab_n`` is released,
so that an access started there is held while the bridge's own reset still
synchronizes, which no two-stage synchronizer can tell apart from a start
state in reset. The configuration now lists it as a crossing of scheme other
with that reason, which sign-off prints as not verified (commit 245b38f).

Run s17 (commit 245b38f)
------------------------

The clone took s16's build folder, whose stage checksums matched, so no
layout stage ran again and the final DEF is s16's. Sign-off's results as
they came, with the figures read from its reports:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - size, placement, structure, grid, design, macros
     - PASS
   * - crossings
     - PASS, 11 of 11, the release marker listed and not verified
   * - lvs, equiv, rtl, corners, parasitics, electrical
     - PASS
   * - slack
     - PASS, 42 of 42: setup +17.4 ps at func SS, hold +14.9 ps at func
       FF and +18.4 ps at shift FF
   * - ir
     - PASS, VDD 1.50% and VSS 1.35%
   * - power, bench, coverage
     - PASS
   * - mutants, gatesim, drc, clocks, routing, levels, goals, faults, record
     - not ended when work stopped at 20:10 (gate simulation: 88 runs
       passed on the synthesis and final netlists, none failed)

Excerpt of s17's sign-off output::

  PASS  crossings    11 of 11 items passed, 1310 s
          note: listed with a reason, and not verified: other/u_ing.*, other/rst_fab_n
  PASS  lvs          7 of 7 items passed, 1401 s
  PASS  equiv        6 of 6 items passed, 1404 s
  PASS  slack        42 of 42 items passed, 8394 s
  PASS  ir           2 of 2 items passed, 9347 s

The mutant check did not end in s17, whose commit had no pending row for it.
CI on clean clones of commits 2a361de and 7f627cf, with the same RTL, gave 25
of 30 over all modules (run record Defects at the ports), open on the
pending list from commit 7f627cf on.

The layout picture (``runs/final.png``) and the pin table are of this
layout. The figures of ``make latency`` and ``make line-rate`` for this RTL come from
the working tree (commit 1d22cfc for the latency bench's later start) and
are in the README and the run record Defects at the ports.

The run did not end before work stopped, so it wrote no row to
``runs/signoff.csv`` and its target scripts (the clock reports, the netlist
checks, the scan flush, ``make latency``, ``make latency-short`` and
``make line-rate``) did not run on this layout. The per-region clock report
and the risk report of this layout were not made. A whole run of ``make
signoff-record`` on a clean clone is the first step of the next round.
