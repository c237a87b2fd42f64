First syntheses and placements
==============================

These runs took the flow from the first units to a placed design at full size. The flow itself (floorplan,
macros, pins, power grid, scan swap, stitching and placement) ran unchanged in all of them. Placed timing is
at SS with ideal clocks at the planned insertion (280 ps at the leaves, 60 ps at the regional gates), 5% OCV and
the specification's uncertainty. Until the placement and recall units existed, the runs held their place with
throwaway blocks of the same ports in the build folder, so only the figures of the other units count there.
The figures of every run stand in ``runs.csv``.

Digest lanes in one cycle (p1)
------------------------------

The first placement missed clk_core by 3.9 ns. Every failing path ran from the parser's stage-4 registers
through the CRC unit's lanes and back into the parser::

  place: clk_core worst setup slack -3887.8 ps, u_prs.s4_count[0] to u_prs.pb_end_ddgst_ok[0]
  place: clk_core failing endpoints in u_prs: 29, worst -3802.9 ps

The lanes formed the start and end of each digest run from the stage-4 count, folded 32 bytes through a long
XOR chain and compared the result, all between two registers. The parser and digest units were rebuilt with
constant XOR matrices and one add for the per-offset starts, which removed these paths (p2).

Gate insertion model (p2, p3)
-----------------------------

The next run showed -102 ps on paths from the FIFO macros into the parser's stage-3 registers, with the capture
clock at 60 ps. The functional SDC put the gates' early arrival on the gates' clock pins, and a pin latency
holds for the whole fan-out, so every gated flop was clocked 220 ps early. The gates' outputs now take the
leaves' 280 ps again, and the enable paths alone see the early edge. The same netlist then read 10 ps of slack
on that path. The next synthesis, which now saw the mended model, placed at -57 ps.

Full adder carries (p4)
-----------------------

The remaining misses were the parser's per-offset remainders, built from ``FAx1`` carry chains on the FIFO
macro's read data (240 ps access with the 10% macro derate). With the full adder cell barred, synthesis built
the sums from faster gates, for 2% more cell area:

============  ========  ========  ==========
Run           WNS (ps)  TNS (ps)  Cell area
============  ========  ========  ==========
p3 with FAx1  -57       -80,813   8,247 um2
p4 without    +0.3      0         8,432 um2
============  ========  ========  ==========

Full size (f1, f2)
------------------

The first syntheses with every unit came while the placement and recall units were still changing. Each needed
more scan chains than the package gave, so these runs used a copy of the package with 64 (f1) and 80 (f2)
chains in the build folder. The figures at the first full-size synthesis (f1) and at the last one (f2):

==========================================  ==================  ==================
Figure                                      f1                  f2
==========================================  ==================  ==================
Cells after synthesis                       97,060              112,046
Flops                                       17,755              21,258
Cell area                                   13,592 um2          15,750 um2
Die                                         194.1 x 271.9 um    202.6 x 283.8 um
clk_core flops behind a regional gate       not read            18,355
clk_core flops ungated                      not read            1,455 (7.3%)
Scan chains on clk_core, clk_mac, clk_fab   58, 5, 1            74, 5, 1
Placed WNS on clk_core                      -257 ps             -239 ps
==========================================  ==================  ==================

The ungated clk_core flops are the 576 of the crossing bus, the FIFO read side, the register block and its
counters, the synchronizers and the port registers, well under the quarter that the targets allow. f2 has
more than twice the planned 50,000 cells, and the placement unit (8,409 flops) and the recall unit (4,298) hold
most of the growth.

Synthesis missed clk_core by 380 to 480 ps on the path from ``u_plc.cur_todo`` to ``u_plc.pb_hold`` and then
relaxed the whole clock, so the parser's per-offset remainders came out as ripple chains again. The placed
misses of f2, by unit:

=====  =========  =========  ==================================================================
Unit   Failing    Worst      Path
=====  =========  =========  ==================================================================
plc    564        -239 ps    ``cur_todo`` through the piece selection and bank cache to ``pb_hold``
prs    2,966      -208 ps    FIFO macro read data through the remainder subtract to ``s3_rem``
crc    64         -142 ps    ``u_prs.s4_lane`` and ``partial`` through a lane's XOR matrix into ``partial``
rcl    2          -17 ps     record queue head through the 32-entry select to ``cpl_data``
ing    1          -5 ps      ``rptr`` through the 64-entry sideband select to ``look_qid``
=====  =========  =========  ==================================================================

With 64 chains in the package (f3: 103,141 cells, 18,810 flops) the chains just fit: 58 on clk_core, 5 on
clk_mac and 1 on clk_fab, the clk_core ones at exactly 300 flops. The next synthesis, with 18,863 flops,
needed 65 and stopped at stitching.

Not checked
-----------

Hold is not judged before the clock tree. Routing, overflow and DRC are for later stages.
