Hand-off views and their check (v1)
===================================

Run v1 built the layout with ``make final`` from commit 3c8e8f2 (RTL of
commit aa8403b) in a fresh build folder, in about 12 minutes on 4 threads,
then ran ``make views``, ``make clock-report-final RUN=v1`` and ``make
check-views``. The layout is the one of sign-off run s3: read with the
flow's own extraction, its clock report gives the same clk_core insertion,
264.6 to 307.5 ps at SS with 42.9 ps of skew. The six timing models, the
abstract, three SPEF files, both SDC files, the netlist and the GDS took
3.7 minutes, and the check 25 seconds.

Timing models
-------------

The earlier views script extracted the wires but never handed them to the
timer, which in this router takes an extraction only through a SPEF file or
at once with ``-for_timing``. Its models were written as if the block had no
wires: the same session read clk_core insertion as 111 to 206 ps at SS,
against 222 to 301 ps with the wires. Each functional session now writes its
corner's SPEF and reads it back before the model is written, and the shift
session of that corner reads the same file. The SDC of each mode is written
from the slow session after the port drivers, left out for the model, are
read back in.

The first check of the abstract read the outputs 20 to 34 ps better than
flat timing, and the inputs within 4.4 ps. The model's setup and hold tables
carry the constraints' 5% derates, but its delay arcs and insertion tables
do not, so a top must apply its own derate to them, as any chip-level timing
with OCV does. With the 5% cell derate in the top every group came within
4.4 ps:

=====================  ===========================  ===========================
Output slack at SS     abstract, no derate in top   abstract, 5% cell derate
=====================  ===========================  ===========================
``s_axis`` setup       460.2 (flat 438.9) ps        436.6 ps
``m_axi`` setup        162.4 (flat 132.5) ps        132.3 ps
``m_axi`` hold         135.8 (flat 115.8) ps        116.0 ps
``txrd`` setup         181.0 (flat 154.6) ps        154.3 ps
=====================  ===========================  ===========================

Clock report
------------

The per-region report now names each region's gate with its arrival, lists
the ungated branch by its buffer, shows the south and north crossing-bus
stages as rows of their own (and fails if one of their flops hangs behind a
gate), adds the early arrivals, and lists the FIFO memories' write clocks
apart from the ``clk_mac`` flops. On the final layout it reads the hand-off
SPEF. The router's own extraction had read the insertion 5 to 7 ps shorter
(307.5 against 314.3 ps at most at SS), and the check would not have matched
the models to it. ``runs/v1-clock-report.txt`` holds the report of both
modes at SS, TT and FF, as ``make clock-report-final`` wrote it::

  clock: Branch      Head                       Head  Sinks   Early  E mean     Min    Mean     Max    Skew
  clock: parse       u_crg.u_cg_parse.u_icg     89.8   5020   249.8   255.2   292.2   300.3   310.4    18.2
  clock: ungated     clk_core_free1             94.2   1460   232.4   248.3   269.7   289.2   304.7    35.0
  clock: txrd_south  -                                  288   242.6   245.3   284.5   287.0   289.2     4.6
  clock: all         -                                21820   232.4   255.9   269.7   300.2   314.3    44.6

clk_core stays within 350 ps of insertion and 80 ps of skew at every corner:
269.7 to 314.3 ps with 44.6 ps of skew at SS, 202.6 to 240.2 ps with 37.6 ps
at TT, and 158.7 to 202.2 ps with 43.5 ps at FF.

View check
----------

``make check-views`` passed::

  views: pass  every pin's layer, side and shapes equal the DEF's (0 differ)
  views: pass  clk_core insertion: model 232.9 to 314.5 ps, report 232.4 to 314.3 ps, within 5 ps
  views: pass  clk_mac insertion: model 248.3 to 294.7 ps, report 243.9 to 292.9 ps, within 5 ps
  views: pass  clk_fab insertion: model 253.8 to 294.6 ps, report 253.6 to 294.5 ps, within 5 ps
  views: Group    Side         In set  In hold  Out set Out hold
  views: s_axis   abstract      234.3     57.7    436.6    173.0
  views:          flat          229.9     59.1    438.9    168.7
  views: m_axi    abstract       45.9     96.3    132.3    116.0
  views:          flat           45.5     96.1    132.5    115.8
  views: PASS

========  ==============  =========================================
Group     Largest gap     Where
========  ==============  =========================================
s_axis    4.4 ps          input setup and output hold
ahb       0.3 ps
m_axi     0.3 ps
cmd_cpl   1.1 ps          input hold
txrd      0.6 ps
========  ==============  =========================================

The clock insertion matches within 0.5 ps on ``clk_core`` and ``clk_fab``.
``clk_mac`` reads 4.4 ps late on its early edge, because its port net
carries about 16 fF and the model holds it as one pin capacitance, so the
top's driver sees it without resistance. The tolerance of 5 ps is set for
that. The model's ``clk_mac`` insertion leaves out the four FIFO memories'
write clocks, which reach 307.7 ps at SS; the report lists them apart, and
the check compares the flops alone.

The check was seen to fail on three bad inputs, all kept in
``build/views/bad/``:

.. list-table::
   :header-rows: 1

   * - Input
     - Result
   * - The abstract with ``txrd_in[5]`` moved 1 um east along the south
       edge
     - exit 2, ``FAIL every pin's layer, side and shapes equal the DEF's
       (1 differ)``, naming ``txrd_in[5]``
   * - A model file that does not exist
     - exit 2, ``FAIL, cannot read build/views/bad/missing.lib``
   * - The FF model given as the slow one
     - exit 2, 8 failures: the insertion of every clock and the slack of
       every port group (235 to 349 ps apart)

OpenROAD 26Q2 read the abstract and each of the six models alone without a
warning. Sign-off's slack check, run alone on the same layout (``signoff run
--only clocks,slack -j 4``), passed 42 of 42 items.

Not checked
-----------

Only the abstract and the slow functional model are checked against the
layout. The TT, FF and shift models, the two SDC files, the netlist and the
copied GDS are written but not compared with anything. The models leave out
the exceptions with ``-to`` or ``-through``, so the scan outputs carry their
plain clock-to-output in functional mode, and no chip-level timing was run
with the views.
