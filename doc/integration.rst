Stannite-NRX integration notes
==============================

Stannite-NRX is the NVMe/TCP receive engine of one 200G port, delivered as
the flat hard block ``nrx`` in ASAP7 at 1.0 GHz. The NIC holds one instance
for each of its two ports. The die is 212.760 x 298.080 um, fixed at RTL
freeze. These notes give what you need to place, connect, time and power the
block in the chip. Its function, ports and registers are specified in the
Stannite-NRX interface, and its inside in the Stannite-NRX plan. Figures
named with run s19 come from the final layout of the closing sign-off run
s19 (commit de9c4ad, RTL of commit 89eb63e), the current layout. Figures
named with run s15 come
from release 1.1's layout (commit fc6cea1, RTL of commit df95b2a), and those
named with run s11 from the layout of release 1.0 (commit 2b6f00a), where
they were not measured again. The pin table is that of the current layout.
The block is not signed off: sign-off ends open on the mutant score (run
s19), and the latency and line-rate limits in section Known limits stand
open.

Hand-off
--------

The flow runs from the RTL to a routed, filled and streamed layout:
synthesis, floorplan with the power grid and the scan flops, placement with
scan stitching, the clock trees, global and detailed routing with repair on
extracted wires, fill, an ECO stage that repairs hold of shift mode at the
fast corner alone as sign-off times it, and the GDS stream. ``make final``
runs all of it
(about 4.5 minutes on 8 threads in run s11), and ``make views`` writes the
views below from its result into ``build/views/``. None of the views is
committed.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Built by
   * - GDS, the cells' layouts merged
     - ``nrx.gds``
     - ``make build/views/nrx.gds``
   * - Abstract: outline, pins as placed with their layers, an obstruction
       over the whole block on every layer from M1 to M9, and the VDD and
       VSS pins on M9
     - ``nrx.lef``
     - ``make build/views/nrx.lef``
   * - Timing model, one a mode and corner
     - ``nrx_func_SS.lib``, ``nrx_func_TT.lib``, ``nrx_func_FF.lib``,
       ``nrx_shift_SS.lib``, ``nrx_shift_TT.lib``, ``nrx_shift_FF.lib``
     - ``make build/views/nrx_func_SS.lib`` and so on
   * - Routed netlist, scan chains stitched, without taps and fill
     - ``nrx.v``
     - ``make build/views/nrx.v``
   * - Parasitics, one a corner
     - ``nrx_SS.spef``, ``nrx_TT.spef``, ``nrx_FF.spef``
     - ``make build/views/nrx_SS.spef`` and so on
   * - Constraints of each mode, as applied to the flat netlist
     - ``nrx_func.sdc``, ``nrx_shift.sdc``
     - ``make build/views/nrx_func.sdc`` and ``make build/views/nrx_shift.sdc``
   * - Per-region clock report, every mode and corner
     - ``build/flow/final/clock_report.txt``
     - ``make clock-report-final``

The ten memories are placed in the GDS as references to cells of their own
names that hold no layout, because the kit's memories have none. Merge your
memory layouts under those names. Each timing model is written in a session
that holds its corner alone, from the mode's constraints without the port
drivers, so that no driver delay goes into the model's arcs. The kit has one
set of extraction rules, so the three SPEF files carry the same wires. The
SDC files name the block's own register pins as references for the port
budgets and are meant for timing the block flat.

``make check-views`` checks the abstract and the slow functional model
against the final layout (section View check).

Ports by edge
-------------

Every input is registered next to its pin inside the block, behind a port
buffer, and every output comes from a register next to its pin. Five
handshake outputs (``cmd_ready``, ``cpl_valid``, ``m_axi_awvalid``,
``m_axi_wvalid`` and ``m_axi_bready``) pass one to three gates between their
register and the port buffer, which the timing models count in their
clock-to-output. ``s_axis_tready`` comes straight from its register, which
falls on ``clk_mac`` edges in reset as well. Pins on the west and east
edges are on M4, and those on the south and north edges on M5, with the odd
bits of the crossing bus on M7. The table gives each port's place as the
centre of its pin along the edge, in um from the die's lower-left corner (y
on the west and east edges, x on the south and north edges). It is generated
by ``make port-table RUN=s19`` from the final DEF. Buses whose bits are not in
bit order were placed by wire length, so take each pin from the LEF.

.. include:: integration-ports.rst

Each port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, so
a driver or load far from these must be buffered at the chip level. The
unread inputs ``ahb_htrans[0]``, ``cmd_data[30]`` and ``cmd_data[31]`` sit
at the low ends of their edges, away from their buses.

Crossing bus
------------

``txrd_out`` is ``txrd_in`` of exactly two ``clk_core`` cycles earlier, in
functional mode and through every reset. The block holds two flop stages
without reset, one within 15 um of the south pins and one within 15 um of
the north pins, both on the ungated clock branch. In shift mode both stages
are on the scan chains, so the bus passes no data then.

Bit ``i`` of each bus is the ``i``-th pin from the west on its edge, which
is the order of the neighbours' pins. Even bits are on M5 and odd bits on
M7, each on a track of its layer, and ``txrd_in[i]`` and ``txrd_out[i]``
stand at the same x. In run s11 the 288 pins of each edge span x 107.676 to
126.032 um, 0.020 to 0.108 um apart. Place the neighbours' pins at the same x
positions, taken from the LEF, so that the bus runs straight.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Entry, west edge (run s11)
     - Source and relation
     - Setup uncertainty
   * - ``clk_core``
     - 1.0 GHz
     - y 149.052 um, mid-height
     - NIC core PLL, the main clock
     - 30 ps
   * - ``clk_mac``
     - 781.25 MHz
     - y 94.188 um
     - MAC PCS clock, asynchronous to the others
     - 30 ps
   * - ``clk_fab``
     - 400 MHz
     - y 51.372 um
     - SoC fabric clock, asynchronous to the others
     - 75 ps
   * - ``scan_clk``
     - 100 MHz
     - the three clock ports together
     - Tester shift clock, shift mode only
     - 100 ps

Hold uncertainty is 8 ps on every clock. Timing is closed at SS (0.63 V,
100 C), TT and FF, with 5% OCV derates on cells and nets and 10% on the
memories, which have a typical view only. The block drives no clock out and
has no clock multiplexer. In shift mode the chip's clock controller must
apply the shift clock to ``clk_core``, ``clk_mac`` and ``clk_fab`` together.

``clk_core`` enters at a root buffer by its pin. Four regional gates
(``u_cg_parse``, ``u_cg_crc``, ``u_cg_place``, ``u_cg_recall``) and the
buffer of an ungated branch stand within about 10 um of it, and each heads a
tree of its own. The ungated branch holds the crossing-bus flops, the FIFO
read side, the register bridge's ``clk_core`` half and the ready and
response registers of the ports. ``clk_mac`` and ``clk_fab`` have small trees
near the west edge, brought to about the middle arrival of ``clk_core``.
Insertion must stay at or below 350 ps and ``clk_core`` skew at or below
80 ps, at every corner.

Balance your clock spine against the mean arrival below. The port budgets
count from it, and the crossing-bus neighbours see the block's bus registers
at it, within the block's skew. The figures come from the per-region report
of run s11, functional mode, on the hand-off parasitics. They count from each
clock port with the port's ``BUFx4_ASAP7_75t_R`` driver and with OCV, so the
mean is of the late (setup) arrival and the early mean of the early (hold)
arrival. For ``clk_mac`` they are of the flops; the FIFO memories' write
clocks span 315.6 to 320.7 ps at SS.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Early mean
     - Mean
     - Late range
     - Skew
   * - ``clk_core``
     - SS
     - 258.8 ps
     - 302.7 ps
     - 289.1 to 324.7 ps
     - 35.5 ps
   * - ``clk_core``
     - TT
     - 193.7 ps
     - 225.3 ps
     - 206.5 to 245.4 ps
     - 38.9 ps
   * - ``clk_core``
     - FF
     - 158.9 ps
     - 184.0 ps
     - 159.5 to 207.2 ps
     - 47.7 ps
   * - ``clk_mac``
     - SS
     - 279.5 ps
     - 324.1 ps
     - 320.5 to 329.7 ps
     - 9.2 ps
   * - ``clk_mac``
     - TT
     - 207.3 ps
     - 239.2 ps
     - 235.6 to 243.7 ps
     - 8.2 ps
   * - ``clk_mac``
     - FF
     - 167.3 ps
     - 192.1 ps
     - 188.6 to 196.5 ps
     - 7.9 ps
   * - ``clk_fab``
     - SS
     - 267.9 ps
     - 309.1 ps
     - 308.2 to 310.0 ps
     - 1.8 ps
   * - ``clk_fab``
     - TT
     - 198.3 ps
     - 227.8 ps
     - 226.7 to 228.7 ps
     - 2.0 ps
   * - ``clk_fab``
     - FF
     - 159.1 ps
     - 181.9 ps
     - 180.9 to 182.9 ps
     - 2.1 ps

The crossing-bus flops arrive at 297.8 ps on average at SS in the south
stage and 317.7 ps in the north stage (227.1 and 243.1 ps at TT, 189.1 and
203.0 ps at FF). The port driver and the wire to the first buffer account
for 5.8 ps of every ``clk_core`` figure at SS, 4.6 ps of every ``clk_mac``
figure and 2.0 ps of every ``clk_fab`` figure. The whole report, with each
region and its gate, the ungated branch, both crossing-bus stages and both
modes at every corner, is ``runs/s11-clock-report.txt``.

Each timing model gives the insertion of each clock pin as
``min_clock_tree_path`` and ``max_clock_tree_path`` tables over the slew at
the pin. Like the model's other delay arcs, these carry no derate, so your
timing applies its own. The model's ``clk_mac`` insertion leaves out the
FIFO memories' write clocks, which have no clock-to-output arc.

Resets
------

``rst_core_n``, ``rst_mac_n`` and ``rst_fab_n`` are active low. Each is
asserted asynchronously and released through a synchronizer inside the block
in its own clock, so the chip needs no synchronizer of its own. Each must be
held for at least 40 ns with every clock running, and each may be asserted
alone or together with the others. The logic itself needs about 3 ns of
``rst_core_n``, 1.3 ns of ``rst_mac_n`` and 6.5 ns of ``rst_fab_n``, so the
40 ns covers each of them six times or more. Their paths into the block are
bounded to 1.0 ns from the pin and have no hold check, in both modes.

``rst_core_n`` is also the reset of the peers on ``m_axi_*``, ``cmd_*`` and
``cpl_*``, so drive those peers from the same reset. After ``rst_core_n``
the block clears its memories for up to 300 ``clk_core`` cycles, and it
accepts no stream beat until software sets ``CONTROL.ENABLE``.

``rst_mac_n`` resets the stream FIFO. The beats that it holds are lost, and
so are the beats taken at the ``clk_mac`` edges before ``s_axis_tready``
falls at the third edge after assertion. ``BEATS`` counts none of them.
Every open queue is stopped. For about 512 ``clk_core`` cycles after the
assertion the block parses no beat, while ``s_axis`` takes beats again as
soon as the FIFO has left reset. A queue command accepted behind such beats
waits until they are parsed, so send ``OPEN`` for each queue that you want
open again before its new connection's segments arrive (interface, section
Resets).

``rst_fab_n`` touches the AHB side alone. ``ahb_hreadyout`` is 1 and
``ahb_hresp`` 0 from the first ``clk_fab`` edge after it asserts, and an
access that starts in the first edges after its release is held and served.
A write cut in its first cycle changes no register, but one cut later may
already have reached ``clk_core`` and land. ``s_axis_tready`` does not
follow ``rst_fab_n``. What each reset does and what every port does during
it is given in the Stannite-NRX interface, section Resets.

Port budgets
------------

A port's budget is the share of its clock's cycle that the chip may use
outside the block, counted from the mean clock arrival above, for inputs
and outputs alike. In functional mode:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input / output delay
     - Worst slack inside at SS, setup in / out
     - Worst slack inside at SS, hold in / out
   * - ``s_axis_*``
     - ``clk_mac``, 1,280 ps
     - 576 / 576 ps
     - 216.0 / 387.6 ps
     - 68.4 / 227.7 ps
   * - ``ahb_*``
     - ``clk_fab``, 2,500 ps
     - 1,250 / 1,250 ps
     - 528.7 / 730.8 ps
     - 102.8 / 293.8 ps
   * - ``m_axi_*``
     - ``clk_core``, 1,000 ps
     - 500 / 500 ps
     - 42.1 / 131.2 ps
     - 54.5 / 143.5 ps
   * - ``cmd_*``, ``cpl_*``
     - ``clk_core``, 1,000 ps
     - 450 / 450 ps
     - 147.2 / 184.6 ps
     - 62.0 / 163.6 ps
   * - ``txrd_*``
     - ``clk_core``, 1,000 ps
     - 550 / 550 ps
     - 155.1 / 160.5 ps
     - 71.9 / 146.1 ps

The slack figures are flat timing of the final layout of run s11 at SS on
its SPEF (``make check-views``), with the port drivers and loads above, the mean arrival as the
reference for setup and the early mean for hold (section View check). The
inputs of ``m_axi_*`` keep only 42 ps inside and those of ``cmd_*``/``cpl_*``
about 147 ps, so their budgets must be kept as given. The scan outputs get
no budget in this mode, and their paths are bounded by a maximum delay of
1.0 ns instead.

In shift mode every port, the scan ports included, has 2,500 ps, a quarter
of the 10 ns shift period, on ``scan_clk``. The resets are bounded as in
functional mode.

AXI tie-offs
------------

The write master has one ID and no burst signals. Tie the missing AXI4
signals at the interconnect as follows.

.. list-table::
   :header-rows: 1

   * - Signal
     - Value
   * - ``AWLEN``
     - 0 (one beat a write)
   * - ``AWSIZE``
     - 5 (32 bytes)
   * - ``AWBURST``
     - INCR
   * - ``WLAST``
     - 1
   * - ``AWID``, ``BID``
     - one fixed ID, so that B responses return in AW order

``AWCACHE``, ``AWPROT``, ``AWLOCK`` and ``AWQOS`` are not ports either, and
take the values that the chip uses for writes into host memory. A write
never crosses a 32-byte aligned block, so it never crosses a 4 KB boundary.

Clock-domain crossings
----------------------

Every crossing lies inside the block. Each port is synchronous to the one
clock named for it above, so the chip adds no crossing at the block's
edge. Inside, every crossing path is bounded with ``set_max_delay
-ignore_clock_latency`` of 1.0 ns and has no hold check, and sign-off checks
each against its scheme.

.. list-table::
   :header-rows: 1

   * - Scheme
     - Signals
     - Between
   * - Synchronizer
     - FIFO write and read pointers, Gray-coded (``u_ing.wptr_gray``,
       ``u_ing.rptr_gray``)
     - ``clk_mac`` and ``clk_core``
   * - Synchronizer
     - Stream permission flag (``u_ing.allow_core``)
     - ``clk_core`` to ``clk_mac``
   * - Synchronizer
     - Request and acknowledge toggles of the register bridge
       (``u_regs.request``, ``u_regs.acknowledge``)
     - ``clk_fab`` and ``clk_core``
   * - Qualified, data held
     - AHB access: word, write flag and write data (``u_regs.word_fab``,
       ``write_fab``, ``wdata_fab``), taken when the synchronized request
       changes
     - ``clk_fab`` to ``clk_core``
   * - Qualified, data held
     - Read data and response (``u_regs.rdata_hold``, ``error_hold``),
       taken when the synchronized acknowledge matches the request
     - ``clk_core`` to ``clk_fab``
   * - Qualified, data held
     - FIFO sideband words (``u_ing.side``), read only at entries that the
       synchronized write pointer shows written
     - ``clk_mac`` to ``clk_core``
   * - Reset
     - ``rst_core_n``, ``rst_mac_n``, ``rst_fab_n``, each through a two-stage
       synchronizer in every domain it reaches. The FIFO write side's reset
       is synchronized into ``clk_mac`` on assertion too. The register
       bridge's release marker (``u_regs.bridge_awake``) is a single flop
       cleared by ``rst_fab_n`` and read on one ``clk_fab`` edge (design
       review R44)
     - all
   * - Other
     - Scan outputs, which show the last flop of a chain and are read only
       in shift mode
     - any to ``scan_out``

Scan
----

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_en``
     - 0 in functional mode, 1 in shift mode
   * - ``scan_in[79:0]``
     - Chain inputs, south edge
   * - ``scan_out[79:0]``
     - Chain outputs, north edge, above their inputs

Every functional flop is a mux-D scan flop, 23,584 in all in run s11. The 80
chains are stitched by location after placement, each within one clock
domain and of at most 300 flops. The flops of the reset synchronizers keep
their asynchronous reset and are not on the chains. In run s11 the chains
are:

.. list-table::
   :header-rows: 1

   * - Domain
     - Chains
     - Flops a chain
   * - ``clk_core``
     - 74: 2 to 9, 11, 13 to 17 and 19 to 78
     - 299 or 300
   * - ``clk_mac``
     - 5: 0, 1, 10, 12 and 18
     - 272 or 273
   * - ``clk_fab``
     - 1: 79
     - 84

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. Shift at 100 MHz on
all three clock ports at once with ``scan_en`` at 1. ``scan_en`` drives the
test enable of every regional clock gate, so it holds every gate open while
it is 1, and each gate follows its own enable again once it is 0. The chain
numbering follows the stitching, so it can change with the layout.

Power
-----

The block's supply pins, VDD and VSS, are its stripes on M9, which run the
whole height of the core. In run s11 there are 19 VDD and 20 VSS stripes, each
1.6 um wide, each net every 10.8 um; the LEF gives their shapes. Signals use
M1 to M7, and M8 and M9 carry power only, so route no chip signal over the
block on M8 or M9. Connect the chip grid to every M9 stripe along the whole
height, and most closely over the column of four FIFO macros near the west
edge, which draw 12 mW of the 27 mW counted for the memories.

The block holds its own static IR drop to 2.5% of the supply on each rail,
measured from its M9 pins (17.5 mV at the nominal 0.7 V). The drop of the
chip grid up to those pins adds to it, so budget the chip's drop on top of
the block's: leave 2.5% to the block on each rail and keep the chip grid's
drop within the rest. In sign-off run s11 the block drew 128.0 mW at the
sustained workload's activity (TT), and its static drop was 1.41% on VDD
(9.8 mV) and 1.52% on VSS (10.7 mV). The grid adds an M5 pair in each gap
that a macro's halo cuts into the core's M5 straps, since without them the
rows beside the output staging macro dropped 2.55% on VDD and 2.71% on VSS
(run s5), and it keeps the memories' grid 0.5 um clear of the rows above and
below each macro, since at 1 um the first row above the header staging macro
had no via up and dropped 2.80% on VDD (run i3). The worst points of both
rails lie at clock buffers of the ungated branch, for VDD at 149.5, 213.0 um
and for VSS near the south edge at 116.0, 13.5 um, above the crossing bus's
south stages.

Known limits
------------

Each limit names the run and RTL that measured it, and each stands open in the
sign-off's pending list unless it is said otherwise.

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Source
   * - Line rate of short C2HData PDUs (32 to 48 bytes) when B responses
       come late
     - 200 Gb/s for one command with responses within 44 cycles; after 10
       to 100 cycles the rates of the plan, section Line rate, Late B
       responses (pending as ``line_rate_late_b``, design review R23). The
       record queue bounds one command (B within about 48 cycles) and the
       run table two taking turns (about 45). Keep the write path's B
       latency within 44 ``clk_core`` cycles for line rate with such PDUs
     - run ``line_rate_short_c2hdata`` with ``+b_delay_max=44`` and
       ``+b_delay_max=100`` (``make line-rate``, RTL of commit 68bd8d6)
   * - Line rate of short PDUs of two or more commands taking turns on one
       queue, and of segments of two and three beats that switch queues
     - Missed with B within 44 cycles, at the lowest over the variants
       measured once the FIFO is full: two commands on one bank run at
       179.6 to 194.2 Gb/s at 32 and 40 bytes, three or four on one bank at
       109.6 to 153.5, four or eight on both banks at 182.6 to 200, and
       two-beat segments at 146.7 and three-beat ones at 171.6 (plan,
       section Line rate; pending as ``line_rate_two_commands``,
       ``line_rate_many_commands`` and ``line_rate_queue_switch``)
     - ``make line-rate``, RTL of commit 89eb63e
   * - Relayed PDUs (every type but C2HData)
     - Each posts a ``HEADER`` record that takes four cycles of the
       completion channel, so a stream of them keeps line rate only when
       they average at least 100 bytes (3.125 full beats). One a segment,
       PDUs of 32, 64, 68 and 96 bytes run at 64.0, 128.0, 192.0 and 191.9
       Gb/s (not pending)
     - run ``line_rate_relayed`` (``make line-rate``, RTL of commit 89eb63e)
   * - AW and W stalls in mid-stream
     - Stalls of up to 56 cycles keep ``s_axis_tready`` high, and a stall
       of up to 80 cycles can hold it low for up to 24 ``clk_mac`` cycles
       after it ends (16 in the run named here, not pending)
     - run ``line_rate_isolated_stalls`` (``make line-rate``, RTL of commit
       68bd8d6)
   * - FIFO read to the last byte's W beat, without backpressure
     - With the read admission, 11 cycles for 2 beats of 20 seeds of the
       latency bench's stream alone, up to 12 cycles for 853 beats with
       commands and write errors mid-stream, and up to 60 cycles for 5,517
       beats read soon after W or AW stalls; with short PDUs of two commands
       taking turns on four queues, 642 to 663 beats of about 2,200 to 2,800
       over the bound, up to 20 cycles (plan, section Latency)
     - ``make latency``, ``make latency-short``
   * - One-beat segments that switch queues
     - 129 Gb/s with the read admission (RTL of commit 68bd8d6), at the
       parser's stated rate of one beat every two cycles (128 Gb/s); 123 to
       127 Gb/s when every beat switches among five or more queues and 84
       Gb/s for two queues in turn before it (run record One-beat segments
       with the write-order fix; not pending)
     - bench run ``segments`` (``make bench``)
   * - Mutants caught by the bench
     - 26 of 30 over all modules (86.7%, bar 85%) and 15 of 20 in control
       logic (75%, bar 70%) with the draw of the RTL of commit df95b2a; of
       the survivors, one inverts the recall gate's test enable and changes
       no port (``make gates`` catches it)
     - run record Mutant survivors
   * - Size
     - 137,625 cells after synthesis (plan, section Size), 2.8 times the
       first estimate of 50,000; sign-off's size bar of 150,000 is met
     - synthesis of commit df95b2a

The views have limits of their own. The timing models leave out exceptions
that name ``-to`` or ``-through``, so the scan outputs carry their plain
clock-to-output in functional mode without the 1.0 ns bound. Every path
through a memory rests on its typical view and is an estimate.

View check
----------

``make check-views`` reads ``nrx.lef`` and ``nrx_func_SS.lib`` in a session
of their own, places the block in a top of one instance and times its ports
with the budgets above, with the port drivers and loads and the 5% cell
derate that your timing would apply. A second session times the final
layout flat on ``nrx_SS.spef`` with the same budgets. The check fails unless
each port group's setup and hold slack on the abstract lie within 10 ps of
the flat figure, every pin's name, layer, side and shape in the LEF equal
the final DEF's, and each clock's insertion in the model lies within 5 ps of
the per-region report. On the layout of run s19 it passes: the groups lie
0.5 to 3.4 ps apart (``s_axis`` the widest, its setup slack 3.4 ps better on
the abstract), and the insertion within 3.4 ps (the earliest ``clk_mac``
arrival). ``VIEW_LEF`` and ``VIEW_LIB`` take
other views. The run record Hand-off views and their check (v1) describes
the method on the earlier layout and the failures seen on bad inputs.
