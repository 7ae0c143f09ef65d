Top, first placement
====================

The first top netlist (4,574 cells of its own, 1,501 registers, the slice as
a black box) was placed against views of the slice written from its clock
tree stage, one corner a session, from the slice SDC without driving cells.
The slice views rest on estimated parasitics and typical SRAM views, so the
figures are estimates.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice (die)
     - 149.04 x 101.52 um
   * - slice pitch, channel
     - 159.408 um, 10.368 um
   * - core
     - 659.664 x 131.760 um (west zone 30 um, south lift 2.16 um, north strip about 28 um)
   * - die
     - 663.984 x 136.080 um, 4.88:1
   * - slices (lower left)
     - x = 32.16, 191.568, 350.976, 510.384 um, y = 4.32 um, all R0
   * - record FIFO, repair table
     - x = 3.16 um, y = 4.32 and 91.92 um, both MY

The die is narrower than the first estimate of 690 um because the slice
came out 149 um wide rather than 152.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - worst slew slack (ps)
     - utilization
     - runtime (s)
   * - placement
     - +64.9
     - 0
     - -25.7
     - +20.7
     - 71.9%
     - 9

Utilization counts the slices as macros. The worst setup path runs from the
repair table's read data (``u_repair_table.u_table.u_macro``) into
``u_repair_table.read_data[12]``. The chains hold 448, 448 and 447 flops on
``clk`` and 146 on ``hclk``.

The worst hold figure is not a data path: it is the removal check of the
reset synchronizer's first stage (``u_reset_sync.g_domain[1].u_first``,
SETN) against ``hresetn``, which has an input delay of 0 on ``hclk``. That
asynchronous assertion needs an exception in the top SDC, not hold buffers.

Not run: the top's clock tree and routing, and any check of flat timing
across the slice boundary.
