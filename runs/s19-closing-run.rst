Closing run s19
===============

Run s19 lays out the RTL of commit 89eb63e, which mends queue commands in
the sweep after ``rst_mac_n``, and signs it off with ``make signoff-record``
on a clean clone of commit de9c4ad with an empty HOME.

Queue commands in the sweep
---------------------------

During the sweep of about 512 ``clk_core`` cycles after ``rst_mac_n`` the
parser reads no beat, while ``s_axis`` takes beats again as soon as both
FIFO sides have left reset. The sweep applied a queue command between two of
its steps as soon as the command reached the parser, without the check of
its mark that the running parser makes, so an ``OPEN`` or ``CLOSE`` took
effect ahead of segments that the FIFO had taken before the command was
accepted. Those segments then saw the new queue state, against the
interface, section Queues. Commit 89eb63e moves from a sweep step to the
command only when its mark has been reached. A command with beats still
unread ahead of its mark waits for the end of the sweep, and the running
parser applies it once those beats are parsed. The stream reset clears every
mark, so a command accepted before the assertion is still applied during the
sweep.

The bench run ``sweep_commands`` drives three phases in each of eight
rounds, with queue numbers, PLEN and timing drawn from the seed: ``OPEN`` of
a closed queue a few cycles after a two-beat segment of it, ``CLOSE`` of a
queue opened just after the assertion behind a three-beat segment, and
``CLOSE`` then ``OPEN`` with header digests behind a one-PDU segment. Each
phase then sends a segment 70 cycles or more after the last command, and
checks both segments by tagged ``HEADER`` records, ``STOPPED`` records and
``BEATS_DROPPED``, and that a marker queue's ``STOPPED`` record came after
the command, which shows that the sweep was still running.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``sweep_commands``, seeds 1 to 8
   * - commit 644abf2 (before the mend)
     - every seed fails all 24 phases (``24 of 24 phases broke the Queues
       or Resets rule or its checks``)
   * - commit 89eb63e
     - every seed passes (``0 of 24 phases broke ...``)

Lines from seed 1 on the old RTL::

  MISMATCH Queues: 1 HEADER records of queue 149's segment taken before the OPEN 149 ... expected 0 under the old state
  MISMATCH Queues: BEATS_DROPPED rose by 0 after the OPEN 149 ..., expected 2
  MISMATCH Queues: 0 HEADER records of queue 97's segment taken before the CLOSE 97 accepted 84 cycles after rst_mac_n ... expected 2 under the old state
  MISMATCH Queues: queue 42 stopped (reason 1) after the OPEN 42 (HDGST 1, DDGST 0) ...

``make bench`` on the new RTL passed 27 of 27 runs. Synthesis gives 136,968
cells, 23,377 of them registers (136,489 before), and the flop count is
unchanged.

Layout and the hold ECO
-----------------------

The flow ran from synthesis to GDS in 10 minutes. The routing stage ended
with no wiring fault and +32.8 ps of setup at SS by its own timing. A first
sign-off of this layout (``make signoff-record`` on a clean clone of commit
a487236, stopped) failed its slack check on one item::

  FAIL  slack        41 of 42 items passed, 4929 s
          fail setup/func/SS: -0.037512 ns (at least 0), m_axi_wready to u_plc.u_out.w_count[3]$_DFF_P_/D; 6 of 47879 endpoints miss, by 0.1034 ns in all

The path ran through two buffers (``hold437``, ``hold438``, 71 ps) that the
hold ECO stage had put on the stem of ``m_axi_wready``. That stage timed
shift mode at the fast corner alone, where setup slack is 950 ps, and
shift-mode hold binds at the functional data pins behind the ports as well,
so the repair could not see that the stem carries a functional path with 33
ps of setup slack. The stage now gives each mode one scene, shift mode at
the fast corner and functional mode at the slow corner, so that the port
budgets of each take their reference pin from that corner alone, as
sign-off's do, and the hold repair keeps functional setup (commit de9c4ad).

.. list-table::
   :header-rows: 1

   * - Hold ECO
     - Shift hold at FF, stage's view
     - Functional setup at SS, stage's view
     - Sign-off's slack check
   * - shift mode alone
     - +4.6 ps before, +20.1 ps after, 3,805 cells with fill
     - not timed
     - 41 of 42, setup -37.5 ps
   * - shift mode and functional mode
     - +4.6 ps before, +20.1 ps after, 3,603 cells with fill
     - +32.8 ps before, +32.7 ps after
     - 42 of 42, setup +41.3 ps, hold +16.2 ps (``signoff run --only
       slack,electrical``)

The stage gave a byte-identical DEF when it ran again in the clean clone of
commit de9c4ad.

Sign-off
--------

Sign-off ran in 2 hours 53 minutes at ``SIGNOFF_JOBS=6`` and ended
SIGNOFF OPEN with 26 checks passing and the mutant score open, and wrote its
row to ``runs/signoff.csv``::

  PASS  crossings    11 of 11 items passed, 485 s
  PASS  slack        42 of 42 items passed, 5494 s
  PASS  ir           2 of 2 items passed, 7360 s
  PASS  gatesim      24 of 24 items passed, 7451 s
  PASS  routing      6 of 6 items passed, 9269 s
  PASS  drc          3 of 3 items passed, 9489 s
  OPEN  mutants      1 of 2 items passed, 10264 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 3 set aside)
  PASS  clocks       16 of 16 items passed, 10403 s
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
     - PASS, 42 of 42: setup +41.3 ps at func SS, hold +16.2 ps at func FF
       and +17.1 ps at shift FF
   * - ir
     - PASS, VDD 1.49% (10.4 mV) and VSS 1.39% (9.7 mV)
   * - drc
     - PASS, 0 violations in 132 of 660 windows (``runs/s19-drc-windows.rst``)
   * - routing, clocks
     - PASS, 6 of 6 and 16 of 16; clock skew 42.7 ps, latest arrival
       256.5 ps
   * - mutants
     - OPEN, 25 of 30 over all modules and 15 of 20 in control logic, with
       the survivors 0, 6, 11, 15 and 26 of the RTL of commit 68bd8d6 (run
       record Mutant survivors)

Against s18 the row moves by the new RTL and ECO: 136,958 cells counted by
sign-off after synthesis (136,968 by synthesis's own count), setup +41.3 ps
against +17.4 ps, hold +16.2 ps against +14.9 ps, and cell area 23,232.5
um2 against 23,282.8 um2.

Target scripts
--------------

``make signoff``'s own targets ran as ``make -k final-checks`` on a clean
clone of commit 29e4a10 carrying s19's build (the same final DEF), while
sign-off ran. Their results:

.. list-table::
   :header-rows: 1

   * - Target
     - Result
   * - Per-region clock report, both modes, SS, TT and FF
     - pass at every corner, clk_core at SS 249.9 to 305.8 ps with 55.8 ps
       of skew over every region, at most 29.3 ps inside a gated region
       (``runs/s19-clock-report.txt``)
   * - Floorplan and netlist checks
     - pass: 93.3% of clk_core flops behind a regional gate, 13.7% SLVT
   * - Scan flush of the final netlist
     - pass, 80 chains and 23,364 flops as stitched
   * - ``make latency``, seeds 1 to 20
     - fail as listed: 3 late beats in the stream phase (worst 11 cycles),
       747 with commands (worst 13) and 5,129 after write stalls (worst
       88), the same as on the RTL of commit 68bd8d6
   * - ``make latency-short``
     - worst byte 20, 17 and 16 cycles at 32, 40 and 48 bytes
   * - ``make line-rate``
     - ``line-rate: FAIL, 13 of 15 runs``, the listed misses at the figures
       of README Targets; ``line_rate_isolated_stalls`` and ``workload
       +rate_from=12800`` pass

On a clean clone of commit de9c4ad carrying the same build, ``make views``
and ``make check-views`` passed (port groups 0.5 to 3.4 ps from flat timing,
insertion within 3.4 ps), and ``make clock-report-final``, ``make
risk-report``, ``make port-table`` and ``make picture-final`` wrote the
files committed with this record. The record clone's own ``make signoff``
then ran the same targets after sign-off and ended ``make signoff: FAIL``
after 3 hours 24 minutes, on ``make latency`` (the same late beats) and
``make line-rate`` (``line-rate: FAIL, 13 of 14 runs``, its list at commit
de9c4ad not yet holding the workload run) alone. The clock reports, the
floorplan and netlist checks and the scan flush passed there too.
