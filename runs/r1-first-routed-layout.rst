First routed layout and first sign-off run (r1, s1)
===================================================

Run r1 took the RTL of commit 225318b through the new routing stage: global
routing again, a last repair on the routed estimate, detailed routing,
repair on extracted wires, row fill and the GDS stream (``make final``).
Sign-off run s1 (``signoff run -j 4``) then read that layout. It was stopped
after 62 minutes, once the RTL of commit aa8403b had made every bench run
pass, so the deck, routing, drop and gate-simulation checks of s1 did not
report. The layout checks of this record are repeated in run s2.

Routing
-------

The first try stopped in the router: none of the 1,541 macro pins had an
access point. Each macro stood on a row edge, 1.08 um above a multiple of the
M4 track pitch, so its west or east pins lay half a pitch off the tracks.
The macro placement now picks the row edge nearest the planned place that
also lies on the track grid (every 2.16 um), and the floorplan check allows
a macro to stand that far off its edge. The second try routed.

=================================  ===============  ===============
Figure                             g7 (global)      r1 (extracted)
=================================  ===============  ===============
clk_core WNS, SS                   +24 ps           +14.5 ps
Worst hold, both modes, SS and FF  +15.0 ps         +11.5 ps
Router violations                                   0
Wiring faults (opens, dead ends)                    0
Insertion, clk_core, SS            264-304 ps       264-301 ps
Skew, clk_core, SS                 40 ps            37.7 ps
=================================  ===============  ===============

Plain fillers alone took 961,198 instances. Decap cells first, widest
first, cut that to 193,654, and a second pass of the router over the filled
rows left no violation. The router writes the clock wires of the double
width rule as tapers near pins (DRT-9919, 8.6 mm of 98 nets), so those ends
keep the layer's least width.

What s1 reported
----------------

::

  PASS  equiv        6 of 6 items passed
  PASS  lvs          7 of 7 items passed
  PASS  rtl          7 of 7 items passed
  PASS  power        5 of 5 items passed
  FAIL  structure    fail unread_input: 3 unread inputs not listed: ahb_htrans[0], cmd_data[30], cmd_data[31]
  FAIL  grid         fail pins: 387308 supply pins are on no net of their kind: FILLER_0_112/VDD, ...
  FAIL  crossings    fail unlisted/func: 2616 crossings with no [[crossing]] entry
  FAIL  electrical   fail port_buffers: 287 ports meet logic with no buffer or pad between
  FAIL  slack        fail hold/shift/FF: -0.00399 ns, scan_in[32] to u_txrd.txrd_stage1[125]$_DFF_P_/SI

Each has a fix on main since:

- The three unread inputs are listed with their reasons: an AHB-Lite slave
  reads only ``HTRANS[1]``, and bits 31:30 of a command belong to no field.
- The fillers' supply pins were on no net because the routing step read a
  DEF, which does not carry the floorplan's global connection rules. The
  step gives the rules again before it ties the fillers.
- The crossings are listed by scheme with their reasons in the sign-off
  configuration: the FIFO's Gray pointers, its enable flag and the register
  bridge's toggle handshake as synchronizers, the bridge's held access and
  response and the FIFO's sideband words as qualified data, the resets, and
  the scan outputs, which carry no function in the functional mode.
- Every switching port now has a buffer, placed after the chains are
  stitched, by the buffering command and, for the scan inputs that it leaves
  out under case analysis, by hand (81 ports).
- The hold miss was a scan input wired straight to a flop's scan pin. Its
  new port buffer gives the path delay.

The scan-chain tracer also failed on the final netlist. Repair on extracted
wires had put a ``CKINVDCx20`` on a chain, which the tracer did not follow.
It follows clock inverters now, and all 80 chains trace as stitched.

Not checked
-----------

drc, routing, macros, ir, gatesim, clocks, sdc, constrained and exceptions
had not reported when s1 was stopped. Timing rests on the macros'
typical-only views, so macro paths are estimates.
