Stannite-NRX integration notes
==============================

Stannite-NRX is the NVMe/TCP receive engine of one 200G port, delivered as
the flat hard block ``nrx`` in ASAP7 at 1.0 GHz. The NIC holds one instance
for each of its two ports. These notes give what you need to place, connect,
time and power the block in the chip. Its function, ports and registers are
specified in the Stannite-NRX interface, and its inside in the Stannite-NRX
plan.

Ports by edge
-------------

Every port is registered next to its pin inside the block, and every output
comes from a register, the AHB outputs included. The external
budget is the share of the cycle that the chip may use outside the block,
counted from the mean clock arrival at the block's port registers, for
inputs and for outputs alike.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Clock
     - External budget
   * - West, mid-height
     - ``clk_core`` from the NIC clock spine, with ``s_axis_*`` around it,
       ``clk_mac`` and ``rst_mac_n`` beside them
     - ``clk_mac`` for ``s_axis_*``
     - 576 ps
   * - West, lower part
     - ``ahb_*``, ``clk_fab``, ``rst_fab_n``, and ``rst_core_n``
     - ``clk_fab`` for ``ahb_*``
     - 1,250 ps
   * - East, upper two thirds
     - ``m_axi_aw*``, ``m_axi_w*``, ``m_axi_b*``
     - ``clk_core``
     - 500 ps
   * - East, lower third
     - ``cmd_*``, ``cpl_*``
     - ``clk_core``
     - 450 ps
   * - South
     - ``txrd_in[287:0]``, ``scan_en``, ``scan_in[79:0]``
     - ``clk_core`` for ``txrd_in``
     - 550 ps
   * - North
     - ``txrd_out[287:0]``, ``scan_out[79:0]``
     - ``clk_core`` for ``txrd_out``
     - 550 ps

Pins on the west and east edges are on M4, and on the south and north edges
on M5, with the odd bits of the crossing bus on M7. The LEF view will give
every pin's place. Each
port is timed with a ``BUFx4_ASAP7_75t_R`` driver and a 5 fF load, so a
driver or load far from these must be buffered at the chip level.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source and relation
     - Setup uncertainty
   * - ``clk_core``
     - 1.0 GHz
     - NIC core PLL, the main clock
     - 30 ps
   * - ``clk_mac``
     - 781.25 MHz
     - MAC PCS clock, asynchronous to the others
     - 30 ps
   * - ``clk_fab``
     - 400 MHz
     - SoC fabric clock, asynchronous to the others
     - 75 ps
   * - ``scan_clk``
     - 100 MHz
     - Tester shift clock, shift mode only
     - 100 ps

Hold uncertainty is 8 ps on every clock. Timing is closed at SS (0.63 V,
100 C) with OCV for setup and hold, and at FF for hold. The block drives no
clock out and has no clock multiplexer. In shift mode the chip's clock
controller must apply the shift clock to ``clk_core``, ``clk_mac`` and
``clk_fab`` together.

``clk_core`` insertion is held to at most 350 ps from the port to every flop
and SRAM clock pin, with at most 80 ps of skew. The clock trees of run c12 give
264 to 304 ps with 40 ps of skew at SS, and 156 to 179 ps with 23 ps at FF,
on placement and global-route estimates. ``clk_mac`` and
``clk_fab`` are brought to the same middle arrival as ``clk_core``. The
Liberty view will give the latency after extraction, and the chip balances
its spine to it. The crossing-bus registers are on the block's ungated branch and lie
within that skew, so the two neighbours on the bus see the same arrival.

Resets
------

``rst_core_n``, ``rst_mac_n`` and ``rst_fab_n`` are active low. Each is
asserted asynchronously and released through a synchronizer inside the block
in its own clock, so the chip needs no synchronizer of its own. Each must be
held for at least 40 ns with every clock running, and each may be asserted
alone or together with the others. The logic itself needs about 3 ns of
``rst_core_n``, 1.3 ns of ``rst_mac_n`` and 6.5 ns of ``rst_fab_n``, so the
40 ns covers each of them six times or more.

``rst_core_n`` is also the reset of the peers on ``m_axi_*``, ``cmd_*`` and
``cpl_*``, so drive those peers from the same reset. After ``rst_core_n``
the block clears its memories for up to 300 ``clk_core`` cycles, and it
accepts no stream beat until software sets ``CONTROL.ENABLE``.

``rst_fab_n`` touches the AHB side alone. ``ahb_hreadyout`` is 1 and
``ahb_hresp`` 0 from the first ``clk_fab`` edge after it asserts, and an
access that starts in the first edges after its release is held and served.
A write cut in its first cycle changes no register, but one cut later may
already have reached ``clk_core`` and land. ``s_axis_tready`` does not
follow ``rst_fab_n``. What each reset does and what every port does during
it is given in the Stannite-NRX interface, section Resets.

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

Crossing bus
------------

``txrd_out`` is ``txrd_in`` of exactly two ``clk_core`` cycles earlier, in
functional mode and through every reset. The block holds two flop stages
without reset, one within 15 um of the south pins and one within 15 um of
the north pins. In shift mode both stages are on the scan chains, so the bus
does not pass data then.

Bit ``i`` of each bus is the ``i``-th pin from the west on its edge, which
is the order of the neighbours' pins. Even bits are on M5 and odd bits on
M7, 0.064 um apart, in one span of 18.4 um centred at 55% of the core width
(about x 99.4 to 117.9 um on the current outline of 197.7 x 277.0 um). Place
the neighbours' pins at the same x positions so that the bus runs straight.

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
     - Chain outputs, north edge

Every functional flop is a mux-D scan flop. The 80 chains are stitched by
location after placement, and each stays within one clock domain and holds
at most 300 flops. There are 73 chains in ``clk_core``, 6 in ``clk_mac``
and 1 in ``clk_fab``. ``scan_en``
also holds every regional clock gate open. The flops of the reset
synchronizers keep their asynchronous reset and are not on the chains. The
block has two timing modes, ``func`` and ``shift``, and an SDC for each.

Hand-off views
--------------

The flow runs today through placement, the clock trees (``make cts``) and
global routing (``make groute``), and ``make clock-report`` reports the
trees. Detailed routing is the next stage (setup is met by 24 ps after global
routing in run g7), so the views below are still planned, except the clock
report. Each planned target will write into ``build/flow/handoff/``.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
     - Target
   * - GDS
     - Final layout with the macros merged
     - ``make gds``
   * - LEF
     - Outline, pins, blockages on M1 to M7, supply pins on M9
     - ``make lef``
   * - Liberty
     - Timing abstract at SS and at FF, one corner a file, functional mode
     - ``make lib``
   * - Netlist
     - Routed Verilog netlist with the scan chains stitched
     - ``make netlist``
   * - SPEF
     - Extracted parasitics at each corner
     - ``make spef``
   * - SDC
     - Constraints for ``func`` and for ``shift``
     - ``make sdc``
   * - Clock report
     - ``clk_core`` insertion and skew for each branch and overall, and
       ``clk_mac`` and ``clk_fab``, at SS and at FF
     - ``make clock-report`` (exists, into ``build/flow/cts/``)

``make handoff`` is planned to build them all. The Liberty views are written
from an SDC without driving cells, so that the chip reads the block's own
clock-to-output and hold. Every SRAM has a typical view only, so any timing
figure that rests on one is an estimate.

Power
-----

The block's supply pins, VDD and VSS, are its stripes on M9. Signals use M1
to M7, and M8 and M9 carry power only, so route no chip signal over the block
on M8 or M9. Connect the chip grid to the M9 stripes along the whole height,
and most closely over the column of four FIFO macros near the west edge,
which draw 12 mW of the 27 mW counted for the macros.

The block holds its own static IR drop to 2.5% of the supply on each rail,
measured from its M9 pins (17.5 mV at the nominal 0.7 V). The drop of the
chip grid up to those pins adds to it, so the chip's budget for each rail
must leave 2.5% to the block and keep its own drop within the rest. The
block's total power is not measured yet. It will come from the activity of
the sustained workload.
