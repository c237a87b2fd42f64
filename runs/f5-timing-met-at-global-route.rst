Setup met through global routing (f5, c12, g7)
==============================================

This run took commit 3342095 from a clean clone through the landing checks
(``.ci/run``, 10 minutes 29 seconds, passed) and then through ``make cts
groute picture latency scan-flush``. It is the first run in which clk_core
meets setup at the slow corner at placement and after the clock tree.

What changed since f4
---------------------

Two RTL changes decided it. The parser's boundary loop now works out its next
state for each of the 32 possible first starts from stage 3 registers, so the
loop is the state, a first-start one-hot, one 32-way AND-OR and a 2:1 mux.
The write port keeps the first beats of a write stall in flop rings behind
the AW and W port registers, which also took the staging drain off the
write-stall bench run (199 to 200 Gb/s), for 3,191 more flops.

=============================  ==========  ==========
Figure                         f4 / c11    f5 / c12
=============================  ==========  ==========
clk_core WNS at placement      -55 ps      +20 ps
clk_core TNS at placement      -1.06 ns    0
clk_core WNS after the tree    -47 ps      +24 ps
Worst hold after the tree      +13.5 ps    +15.0 ps
Insertion at SS                251-288 ps  264-304 ps
Skew at SS / FF                37 / 41 ps  40 / 23 ps
Cells after synthesis          112,272     124,389
Flops                          19,068      22,259
clk_core flops behind a gate   91.7%       93.0%
SLVT share of cells (placed)   13.1%       10.6%
=============================  ==========  ==========

Lines from the logs::

  place: clk_core worst setup slack 20.1 ps, u_prs.u_tracker.u_macro/rd_out[2] to u_prs.s3_might_split$_DFFE_PP_/D
  groute: clk_core worst setup slack 24.3 ps, u_rcl.request_valid$_DFFE_PP_/QN to u_plc.cache[1][124]$_DFFE_PP_/D
  groute: worst hold slack at a memory input 15.0 ps, u_ing.g_payload[2].u_regfile.u_macro/wdata_in[25]
  clock: all         20832     263.8     285.9     303.8      40.0
  clock: pass, insertion at most 350 ps and skew at most 80 ps
  [INFO GRT-9010] 129 gcell edges exceed the adjusted capacity by 131 tracks; all have free tracks.
  scan-flush: PASS, 80 chains and 22259 flops as stitched
  latency: 5442 beats measured, worst first W 10 cycles, worst byte 11 cycles, bound 10

The boundary loop, worst in f4 at -55 ps (``u_prs.p3`` to ``u_prs.old3``),
is no longer among the failing or worst paths: the placement's worst path is
the tracker macro's read into ``u_prs.s3_might_split`` at +20 ps. In the
parser's own placement run of the loop change, its worst loop endpoint
(``u_prs.old3[20]``) read +33.3 ps.

Not done
--------

All figures rest on placement and global-route parasitics and on the macros'
typical-only views, so they are estimates. Detailed routing, extraction, GDS
and the whole sign-off run were not started in this session. One scan input
(``u_regs.rdata_q[27]/SI``) is 53 ps over the slew limit and needs repair in
the routing stage. The latency bench still fails on 4 beats.
