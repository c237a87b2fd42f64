Current RTL through global routing (f4, c11, g6)
================================================

This run took commit 5f96e1e from a clean clone through the landing checks
(``.ci/run``, 8 minutes 51 seconds) and then through ``make cts groute
picture`` (1 minute 16 seconds, 8 threads). It is the first run of the full
RTL after the placement unit's hold was taken from registered state and the
parser's remainder and digest loops were shortened.

What changed since f3
---------------------

In f3 the placement unit's path from ``cur_todo`` to ``pb_hold`` missed by
380 ps at synthesis, and synthesis then relaxed the whole clock, so the
parser's sums came out slow too. With the hold formed from a three-item
queue's registered count, synthesis misses by about 13 ps and relaxes
nothing, and every unit improves together.

============================  =========  ==========  =========
Figure                        f3         f4 / c11    Change
============================  =========  ==========  =========
clk_core WNS at placement     -234 ps    -55 ps      +179 ps
clk_core TNS at placement     -344 ns    -1.06 ns
Failing endpoints, u_prs      2,966      64
Failing endpoints, u_plc      426        3
clk_core WNS after the tree   -229 ps    -47 ps      +182 ps
Cells after synthesis         103,141    112,272     +9%
Flops                         18,810     19,068
============================  =========  ==========  =========

Lines from the logs::

  place: clk_core worst setup slack -54.9 ps, u_prs.p3[38]$_DFFE_PP_/QN to u_prs.old3[40]$_DFFE_PP_/D
  place: clk_core failing endpoints in u_prs: 64, worst -54.9 ps
  place: clk_core failing endpoints in u_plc: 3, worst -6.0 ps
  groute: clk_core worst setup slack -46.5 ps, u_prs.p3[37]$_DFFE_PP_/QN to u_prs.old3[40]$_DFFE_PP_/D
  groute: worst hold slack at a memory input 15.0 ps, u_ing.g_payload[0].u_regfile.u_macro/wdata_in[38]
  [INFO GRT-9010] 125 gcell edges exceed the adjusted capacity by 127 tracks; all have free tracks.

The worst path is the parser's boundary loop (state, first start, the chain
through the next-start one-hots, last piece, select of the precomputed
remainder, state). The plan's review asks for positive slack on it at
placement; it is 55 ps short and is the next RTL fix.

Clock tree
----------

The per-region report (``make clock-report``) on the tree of c11::

  clock: Branch      Sinks    Min ps   Mean ps    Max ps   Skew ps
  clock: parse        5017     251.3     261.6     272.0      20.7
  clock: crc           186     256.5     257.4     286.5      30.0
  clock: place        6033     254.9     260.8     276.1      21.1
  clock: recall       4946     266.9     268.9     270.9       3.9
  clock: ungated       883     261.0     276.8     288.4      27.3
  clock: crossing      576     261.2     274.2     287.5      26.3
  clock: all         17641     251.3     264.5     288.4      37.1
  clock: pass, insertion at most 350 ps and skew at most 80 ps

At FF the overall figures are 138.3 to 179.3 ps with 41.0 ps of skew. These
rest on placement parasitics and the macros' typical-only views, so they are
estimates until extraction.

Not done
--------

Detailed routing was not started, since setup is still 47 ps short. Four scan
inputs of ``u_ing.side`` are over the slew limit after global routing
(by up to 70 ps) and need repair in the routing stage. Sign-off was not run
beyond its lock, design, bench and early checks.
