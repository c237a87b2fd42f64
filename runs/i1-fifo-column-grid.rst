Supply grid of the FIFO column (i1)
===================================

Run s3 missed the static drop limit on VDD alone: 3.13% (21.9 mV) at the FIFO
macro ``u_ing.g_payload[3]``, against the limit of 2.5%. Its current map
showed why. Each FIFO macro's 4.3 mA left its M5 straps through the core's M6
straps, and all of it went up through one V6 array into the single M7 strap
above the column (x = 5.75 um)::

  M6 (5.752, 100.664) to M7 (5.752, 100.664)   4.843 mA
  M6 (5.752, 165.464) to M7 (5.752, 165.464)   4.823 mA
  M6 (5.752,  89.864) to M7 (5.752,  89.864)   4.806 mA

The four macros draw 12 mW in one column, so the grid above them carried far
more current per strap than anywhere else in the core.

Fix
---

``flow/power.tcl`` now sorts the macros by master and gives the FIFO's
register files a grid of their own: the M5 straps as before, M6 straps every
2.16 um and M7 straps every 4.32 um, joined to each other and to the core's M8.
The other memories keep the M5-only grid. The floorplan step prints the M7
tracks that supply straps take: 12.2% over the core and 19.4% over the FIFO
column (the crossing bus runs in its own column at 55% of the core width and
loses no track).

Run i1 is ``make final`` on a clean clone of commit b8e2dc2 with this
grid copied in
(RTL of commit aa8403b) followed by ``signoff run --only ir`` in its own
folder. The flow's own worst routed slack was +21.6 ps (s3: +7.5 ps).

Result
------

::

  FAIL  ir           2 of 3 items passed, 2357 s
          fail pending/*: nothing fails under the pending row nrx:ir: remove the row
          note: static, with ideal supplies: VDD over its 19 pin shapes on M9; VSS over its 20 pin shapes on M9

The only failing item was the pending row itself, which is now removed.

=====================================  ===========  ===========
Figure                                 s3           i1
=====================================  ===========  ===========
Static drop, VDD                       3.13%        2.09%
Static drop, VSS                       2.39%        1.98%
Worst VDD point                        FIFO macro   cell at (165.6, 31.6)
Drop at the four FIFO macros (VDD)     15.8-21.9 mV 5.4-6.6 mV
M7 tracks under supply straps, core    12.0%        12.2%
M7 tracks, FIFO column                 15.2%        19.4%
=====================================  ===========  ===========

The s3 column of the M7 share was computed with the same lines on a
floorplan built with s3's grid.

The worst VDD point is now a standard cell in the south-east of the core
(14.6 mV). Only the ir check ran here; the whole sign-off of this grid is the
closing run.
