Sign-off run of the RTL at freeze (s2)
======================================

Run s2 took commit 0759622 (the RTL of commit aa8403b, the first on which
every bench run passes) from a clean clone through ``make final``, 4 minutes
45 seconds from synthesis to GDS, and then through ``signoff run -j 4``. The
run was stopped after 100 minutes, with drc, mutants and the constraint
audits (clocks, sdc, constrained, exceptions) still running, once its drop
figure had asked for a new grid. Those checks report in the ``make signoff``
run that follows.

=======================  =======================================================
Check                    s2
=======================  =======================================================
size, structure          pass (the three unread inputs listed)
placement, macros, grid  pass
crossings                pass, 10 of 10
equiv, rtl               pass (rtl: 483 of 72,124 points rest on random cycles)
lvs, routing             pass
slack, electrical        pass, 42 of 42 and 13 of 13
power, corners           pass
gatesim                  pass, 24 of 24 (synthesized and final netlists)
bench, coverage          pass, but fail on pending rows that no longer fail
ir                       fail, 6.97% on VDD and 6.07% on VSS (bar 2.5%)
=======================  =======================================================

Worst slack as sign-off read it, extracted, with 5% OCV::

  func/SS  setup +32.6 ps (m_axi_bvalid to u_rcl.b_errors[0])   hold +37.0 ps
  func/TT  setup +181 ps                                         hold +26.2 ps
  func/FF  setup +244 ps                                         hold +13.6 ps (s_axis_tdata[96] to u_ing.in_data[96])
  shift/FF                                                       hold +15.7 ps (u_txrd.txrd_stage2[17] to [28]/SI)

The port buffers and the fillers' supply ties cleared the electrical and grid
failures of run s1, and the scan input's hold miss is gone.

Static drop
-----------

::

  FAIL  ir  fail drop/VDD: 6.9729 % (at most 2.5), 48.8 mV at u_ing.g_payload[2].u_regfile.u_macro (5.26, 126.24)
            fail drop/VSS: 6.0709 % (at most 2.5), 42.5 mV at u_ing.g_payload[2].u_regfile.u_macro (5.26, 126.24)
            note: static, with ideal supplies: VDD over its 7 pin shapes on M9; VSS over its 7 pin shapes on M9

The block draws 128 mW at the workload's activity, about 2 W/mm2, and the
four FIFO macros add 3 mW each in one column at the west edge. The average
drop of the cells was 9.25 mV (1.3%) and the worst cell beside the FIFO
column about 29 mV, so the upper grid, not only the macros' straps, is too
thin. M7 was strapped every 21.6 um and M8 and M9 every 32.4 um, so each via
stack fed a tile of about 1,000 um2, 3 mA.

The grid now straps M7, M8 and M9 every 10.8 um. An own grid analysis of
both layouts (OpenROAD's, at an activity of 0.2 on every net and without the
macros' power, so only the ratio counts) read 4.39% before and 1.92% after,
and the average drop fell from 8.36 to 2.42 mV. Global routing of the new
grid had 180 crowded gcell edges against 215, and the routed clk_core slack
was +7.5 ps against +14.3 ps on the flow's own extraction.

Not checked
-----------

drc, mutants, clocks, sdc, constrained and exceptions did not report in s2.
The deck's window reports that had been written list spacing markers on the
grid's via layers (V4 to V7), among others, whose verdict the next run gives.
Paths through the memories rest on their typical-only views, and their power
on the sign-off configuration's macro figures, so both are estimates.
