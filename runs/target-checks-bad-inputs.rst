Target checks on bad inputs
===========================

Each of the project's own placement checks was run once on a layout that is
wrong on purpose, to see it fail. The inputs were edited copies of the placed
DEF of run f3 (``build/flow/place/nrx.def``), kept only in the build folder.
The checks were run with the flow's environment (``PLATFORM_DIR``,
``DONT_USE``, ``MACROS`` from the make include).

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - ``scripts/check_floorplan.tcl``
     - The westmost FIFO macro turned from MY (FN in the DEF) to R0, so its
       pin edge faces the die edge
     - exit 1, ``FAIL u_ing.g_payload\[0\].u_regfile.u_macro R0 at 1.1
       173.3: pin channel outside the core``
   * - ``scripts/check_netlist.tcl``, threshold mix
     - Every LVT and RVT cell renamed to its SLVT twin
     - exit 1, ``FAIL SLVT at most 28% of cells (100.0%)``
   * - ``scripts/check_netlist.tcl``, gated share
     - The four regional gates' outputs moved onto the root buffer's net, so
       no flop is behind a gate
     - exit 1, ``FAIL at least 75% of clk_core flops behind a regional gate
       (0.0%)``

On the unedited DEF both scripts pass (91.6% of clk_core flops gated, 11.1%
SLVT). The per-region clock report was seen to fail on the placed layout,
which has no tree, as its own record says. In the third case the flops that
lost their gate trace to no port and drop out of the count, so the share
reads 0% rather than the 8% a plain bypass would give; the check failed as
it should either way.
