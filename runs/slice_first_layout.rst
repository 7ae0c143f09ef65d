Slice, first layout
===================

The first synthesized slice netlist (COALESCE_ENTRIES 8, 24,690 cells, 4,545
registers) was taken through floorplan, scan, placement, clock tree, global
and detailed routing with the flow as it stands, against the slice's
functional SDC. Every stage ran with four threads. Setup figures are at SS
with OCV, the SRAM derate and 30 ps uncertainty, hold at FF. The SRAM views
are typical only, so every figure here is an estimate.

Floorplan
---------

The core is sized from the netlist with every flop counted as its scan twin.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cell area with scan twins
     - 3,312.4 um2
   * - macro area (five fakeram_256x64, one fakeram7_128x64)
     - 3,872.4 um2
   * - core area at 52%
     - 13,816.9 um2
   * - width at 1.5:1
     - 144.0 um, below the macro tier (144.3 um), so the tier sets it
   * - core after snapping (height to 2.16 um, width to 0.432 um)
     - 144.72 x 97.20 um, 51.1% utilization
   * - die (2.16 um margin)
     - 149.04 x 101.52 um

The area is about 900 um2 below the first estimate of 4,200 um2, so the
macro tier and not the utilization now sets the width. The macros stand flush
with the north edge (lower edges at y = 57.36 um, the row memory at 77.76 um):

.. list-table::
   :header-rows: 1

   * - macro
     - x (um)
     - orientation
   * - ``g_bank[0].u_ram.u_macro``
     - 3.564
     - MY
   * - ``g_bank[1].u_ram.u_macro``
     - 32.284
     - R0
   * - ``u_tally.u_macro``
     - 51.840
     - MY
   * - ``u_rowmem.u_macro``
     - 80.560
     - R0
   * - ``g_bank[2].u_ram.u_macro``
     - 100.062
     - MY
   * - ``g_bank[3].u_ram.u_macro``
     - 128.782
     - R0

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
     - +45.9
     - 0
     - -9.6
     - +16.0
     - 55.8%
     - 17
   * - clock tree
     - +42.1
     - 0
     - +6.9
     - +9.9
     - 57.6%
     - 23
   * - global route
     - +35.3
     - 0
     - +9.0
     - +7.7
     - 58.0%
     - 8
   * - detailed route, extracted
     - +49.2
     - 0
     - +7.0
     - +4.3
     - 58.0%
     - 12

Detailed routing left no violation, and global routing no overflow beyond
the layer adjustments. The tree has 226 buffers, 230.6 to 248.6 ps of
latency and 18.0 ps of skew at the registers. SLVT cells are 4.2% of the
total. The four chains hold 1,137, 1,137, 1,137 and 1,134 flops.

The worst paths at placement all run in the 32-bit event counters of
``slice_regs`` (``u_regs.g_counter[5].count[1]`` to ``count[6]``, 45.9 ps),
a ripple of full adders followed by the saturation OR tree. No path misses.

Fixes on the way
----------------

Three faults of the first runs were mended before the figures above.

- Slew. After placement 22 nets were over 120 ps (worst 161 ps), driven by
  OAI22xp33 and similar cells that synthesis chose and that the flow could
  not resize, because the platform's list of cells not to use bars every
  ``xp`` cell. The flow now bars only flops without a scan twin and the
  asynchronous flops, and mends slews again after legalizing: 0 violations.
- Memory clock slew. Hung directly on a leaf of the register tree, each
  SRAM clock pin (25 fF) overloaded the leaf: 147 ps at the pin and 119 ps
  at the leaf's registers, against 60 ps. A single BUFx12 at the leaf still
  gave 78 ps, because the pins lie at the north ends of the channels, 25 to
  36 um from the nearest free-running leaf. A BUFx4 at the leaf now drives
  a BUFx12 placed at the pin: 0 violations.
- Gated leaf. The row memory was first hung on a leaf behind a clock gate.
  Leaves are now taken only where no clock gate lies above them.

Open points
-----------

- The memories are clocked through two extra buffers, so their clock comes
  later than that of their registers and ``report_clock_skew`` reads 173 ps.
  Setup into and out of the SRAMs still meets, but the two buffers should
  be balanced against the leaf in the next run.
- The static IR drop was not analysed. The grid (M5 straps 0.12 um at
  5.4 um, M6 straps 0.288 um at 10.8 um, fed over every M6 pin) is sized by
  hand against 1.0% of the supply, 18 mW of SRAM power and the logic's.
- The sign-off command was not run on these layouts, nor the equivalence
  check after placement, nor a GDS merge.
