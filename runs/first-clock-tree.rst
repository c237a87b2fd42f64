First clock trees and global routes
===================================

These runs took the placed design through the clock trees, timing repair behind them and global routing. Most
ran on the placed layout of f3 (103,141 cells at synthesis, 18,810 flops), and the others on a placement of the
design as committed at the time (16,822 flops, named h below). Timing is at SS for setup, and at SS and FF in
both modes for hold, on placement or global-route estimates with 5% OCV. The memories have a typical view only,
so every figure that passes through a memory is an estimate. The figures stand in ``runs.csv``.

The clk_core tree follows the plan (sections Clocks and gating, and Floorplan). The root buffer and the four
regional gates stay where the floorplan put them. A second buffer beside the root takes every ungated sink, so
the ungated branch has a root of its own. The builder makes one tree from each gate's output, one from the
ungated buffer, and one each for clk_mac and clk_fab. Each memory clock pin is taken off before the builder
runs and gets a buffer of its own beside it afterwards, fed from the tree near its registers. The five clk_core
branches are then balanced by measured delay, with delay cells ahead of the faster branches' gates, and the
nets above the leaves get a rule of double width and spacing. You get the per-branch figures with
``make clock-report``, which runs ``scripts/clock_report.tcl`` at SS and at FF, each in its own session.

Balancing the branches (c1 to c3)
---------------------------------

The first balance took the latest branch's middle arrival as its target in every round. A delay cell is worth
about 24 ps at SS and the window was 10 ps, so a branch that passed the target by a little became the new
target, and the others chased it. The tree grew by a cell a round until clk_core failed the report::

  clock: all         17372     361.4     390.4     415.1      53.7
  clock: FAIL, 7 rows over 350 ps of insertion or 80 ps of skew

Only branches without delay cells now set the target, and a branch gets a cell only while its middle lies more
than half a cell below it. The target is taken afresh in every round, since each new cell changes the load on
the root and moves all branches alike.

Removing the planned latencies before the builder ran (c2) let the builder see the data paths. It then spent
skew on them and made the recall tree 35 ps later, and every other branch was delayed to match, up to 341 ps.
The builder now balances without timing (c3), which brought clk_core back to 267 to 299 ps at SS.

The report must estimate the clock wires as the flow does. Without the clock layers set, the same layout read
33 ps later at the ungated branch and failed at 351 ps.

Hold at the fast corner (c3, c4)
--------------------------------

With hold repaired at SS alone, the layout failed hold at FF in its own session::

  worst slack min -14.51
  hold failing endpoints: 337
    -14.510635 u_crc.partial[30]$_DFFE_PP_/QN -> u_prs.s3_rg[59]$_DFFE_PP_/SI

These are scan paths from the CRC branch, the earliest at FF, into the parser's. The flow now reads the fast
libraries beside the slow ones and repairs hold at both corners, with a 15 ps margin. The memories' inputs,
whose Liberty asks for 50 ps of hold, then kept at least 15 ps at both corners, and no end failed.

Memories on the current design (c5 to c7)
-----------------------------------------

On the committed design the ungated branch spread over 127 ps. A FIFO memory that was late had its buffer moved
up the tree level by level, and the last step put it on the branch's root net, 120 ps early. A memory's buffer
now never reaches its branch's root, and a move that lands more than the window early is taken back. The
memories then sat within -14 to +29 ps of the mean of their registers.

The latest branch was still the placement branch, at 342 ps before any balance, so the whole tree ended at
347 ps, 3 ps inside the limit. With SLVT buffers in the trees (about 500 cells, 0.5% of the cells) every branch
became about 60 ps faster:

=====================  ==================  ==================  ==================
Figure at SS           c6, LVT tree (h)    c7, SLVT tree (h)   c8, SLVT tree (f3)
=====================  ==================  ==================  ==================
Insertion, min to max  298.4 to 347.2 ps   233.0 to 274.7 ps   230.6 to 273.8 ps
Skew, all sinks        48.8 ps             41.6 ps             43.2 ps
Slew at a sink         63.3 ps             59.5 ps             59.8 ps
Insertion at FF        162.1 to 189.0 ps   134.9 to 165.5 ps   124.4 to 165.6 ps
Skew at FF             26.9 ps             30.7 ps             41.2 ps
=====================  ==================  ==================  ==================

The report of c9 (c8 with the changes of the next section) at SS, in ps::

  clock: Branch      Sinks    Min ps   Mean ps    Max ps   Skew ps
  clock: parse        5761     241.1     255.9     263.2      22.1
  clock: crc           153     230.7     231.4     261.2      30.5
  clock: place        4260     238.7     256.2     263.8      25.1
  clock: recall       5739     264.6     269.8     273.6       9.0
  clock: ungated       883     251.6     263.9     271.4      19.8
  clock: crossing      576     249.6     257.0     263.7      14.1
  clock: all         17372     230.7     260.8     273.6      42.9
  clock: worst slew at a sink 60.0 ps
  clock: clk_mac      1367     239.3     246.8     267.2      28.0
  clock: clk_fab        85     266.2     266.5     266.8       0.6

The CRC memory stands 90 um from its registers and its buffer is fed straight from below the gate, 30 ps after
them. Below the gate there is no level left to take. The regional gates see the edge at 34 to 115 ps, and their
enables meet setup with 25 ps or more (the placement gate's) on f3 and 114 ps or more on h.

Shift mode and the other two clocks (c9, c10)
---------------------------------------------

In shift mode one clock reaches all three clock ports, so the crossings between the domains are timed for hold
there. With clk_fab at 87 ps and clk_core at 260 ps, 106 ends failed in that mode at SS::

  -100.657165 u_regs.request$_DFFE_PP_/QN -> u_regs.u_sync_request.stage1$_DFF_P_/D
  -51.280136 scan_in[57] -> u_plc.u_out.w_data[42]$_DFFE_PP_/SI

Delay cells at the roots of clk_mac and clk_fab now bring their middle arrival to clk_core's, which the
functional mode does not notice, because its port budgets follow each tree and its crossings ignore latency.
The shift mode then joins both corners for hold repair. It stays out of setup repair, because its bound from
``rst_fab_n`` to the AHB outputs (below) is missed by 1,712 ps, and with it in view the repair stopped early and
left clk_core on h 190 ps worse. Its scenes must get their parasitics estimated once they exist, or hold repair
works on bare pins and leaves 8 ps misses. After that, in separate sessions for each mode and corner:

=================  ==========  ==========
Worst hold slack   c9 (f3)     c10 (h)
=================  ==========  ==========
func, SS           23.1 ps     10.0 ps
func, FF           4.9 ps      2.5 ps
shift, SS          23.1 ps     10.0 ps
shift, FF          4.9 ps      2.5 ps
Memory inputs      15.2 ps     15.0 ps
=================  ==========  ==========

Hold repair added about 4,300 buffers on f3.

Global routing (g1 to g5)
-------------------------

Signals route on M2 to M7 and the clocks on M5 to M7, with 30% of every layer held back for detailed routing.
Global routing takes about 4 s and uses 27% of the tracks. About 100 gcell edges end one track over the
reduced capacity, and the router reports free tracks on all of them, so none is over the real track count.
The crowded edges of g3 (f3 after c8) by 20 um tile, which g4 (after c9) repeats with 88 edges:

==============  =====  ==============================================================================
Tile (um)       Edges  What lies there
==============  =====  ==============================================================================
80, 60          36     dense logic of the parser (2,300 cells and 3 registers in the tile)
100, 260        21     the crossing bus's north pins and its second flop stage
60, 60          15     the parser's logic beside it
80, 80          12     the same
140, 20         8      the pin side of the placement unit's staging memory
==============  =====  ==============================================================================

On h (g5, 108 edges) the parser's logic lies further north, and the most crowded tiles are at 80, 160 and
80, 180 um (31 and 20 edges).

A congestion picture from OpenROAD was tried. Without the GUI the heat map stays empty (GUI-0066), and with
the GUI, also under Xvfb, save_image writes no file (GUI-0078), so the table above stands in for it.

Why detailed routing was not started
------------------------------------

clk_core misses setup by 229 ps on f3 and 303 ps on h after the tree, far outside the 50 ps at which detailed
routing is worth its time. The worst paths are the ones that placement already showed, in the placement unit
(``u_plc.cur_todo`` to ``u_plc.cache`` and ``pb_hold``), the parser and the CRC unit. On h a further miss has
nothing to do with the tree. ``rst_fab_n`` reaches the outputs ``ahb_hreadyout`` and ``ahb_hresp`` through
logic, and the 1,000 ps bound on reset paths less the output delay leaves -250 ps of budget in the functional
mode (slack -474 ps) and -1,500 ps in shift mode (slack -1,712 ps). Either the outputs must come from a register
or the constraints must bound that path apart.

Stage times
-----------

On 8 threads, for f3 (c9, g4): clock trees with repair and placement 29 s (of which repair 13 s), the clock
report 3 s a corner, and global routing 15 s.

Not checked
-----------

The figures rest on placement and global-route estimates, not on extraction. Clock slew at the typical corner,
which sign-off limits to 60 ps, read 45 ps on c8 and 49 ps on c7 on the same estimates. Setup was repaired in
the functional mode only, and shift-mode setup was not read beyond the reset path above. The report failing on
a bad input was shown by running it on the placed layout, which has no tree::

  clock: all         17372     356.6   10086.4   16310.5   15953.9
  clock: FAIL, 7 rows over 350 ps of insertion or 80 ps of skew

Neither layout has been through equivalence or sign-off after the tree.
