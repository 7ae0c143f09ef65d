Top, first layout and first sign-off
====================================

The top netlist of c1810d0 (4,414 cells of its own, 1,362 registers, two
SRAMs) was taken from floorplan to detailed route against the routed slice's
views, merged to GDS with the four slices, and signed off whole. The slice
views rest on the slice's extracted layout, but its SRAM views and the top's
are typical only, so the figures are estimates.

Floorplan
---------

The slices set the outline, not the top's cells, which fill about 5% of the
core outside the macros. The width follows from the west zone, four slices
and three channels. The north strip then takes the height that leaves the die
at 5:1, which is 23.76 um rather than the 28 um of the first estimate.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - slice (die)
     - 151.2 x 103.68 um
   * - slice pitch, channel
     - 161.568 um, 10.368 um
   * - north strip
     - 23.76 um
   * - core
     - 668.304 x 129.600 um
   * - die
     - 672.624 x 133.920 um, 5.02:1
   * - slices (lower left)
     - x = 32.16, 193.728, 355.296, 516.864 um, y = 4.32 um, all R0
   * - utilization, slices counted as macros
     - 74.7%

Clock tree
----------

The slices stay in the tree, which balances each slice's ``clk`` pin by the
insertion delay of its view (231 to 267 ps at SS), and the two SRAMs hang on
the register tree as in the slice. The tree of ``clk`` has 12 levels. The
slices' pins are reached at about 282 ps and the top's registers at a mean
of 548.1 ps, so the slices' own registers land within about 20 ps of the
top's. The record FIFO is clocked at 551.6 ps and the repair table at
546.3 ps. ``hclk`` has a two-level tree with 1.1 ps of skew.

Constraints
-----------

The hold miss of the first placement (-25.7 ps, then -30.7 ps) was the
removal check of the bridge's reset synchronizer against ``hresetn``, whose
input delay is 0 on ``hclk``. Both modes now cut the removal check from
``hresetn`` to the two asynchronous pins of ``u_reset_sync.g_domain[1]``,
with the reason above it, and keep its recovery bound. The early sign-off on
the placed top passed lock, placement, exceptions, constrained and sdc.

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
   * - placement
     - +124.5
     - 0
     - -4.6
     - 1,096.6
   * - clock tree
     - +12.9
     - 0
     - +8.0
     - 1,121.3
   * - global route
     - +93.0
     - 0
     - +9.8
     - 1,170.7
   * - detailed route, extracted
     - +84.0
     - 0
     - +6.7
     - 1,170.7

Global routing left 12 gcell edges over the adjusted capacity, all with free
tracks, in the north strip between slices 1 and 2, where the slice buses meet
the pass/fail registers. Detailed routing left no violation, on M2 to M7.
Hold buffers are 3.6% of the cell area. The worst setup path runs from
``u_slice3`` to ``u_record_mux.record_data[105]`` at the west end (+84.0 ps),
and the worst hold paths from the capture pins of channel 0 into ``u_slice0``
(+6.7 ps), whose pin is clocked early by the slice's insertion delay. The GDS holds the kit's cells and the four routed slices, whose
memories stay empty cells.

Sign-off
--------

The whole run on this layout, against the slice views and GDS of the slice's
third sign-off run:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail unread_input: 9 unread inputs not listed under [[allow]] what = "unread_input": ahb_hburst[0], ahb_hburst[1], ahb_hburst[2], ahb_hmastlock, ahb_hprot[0] and 4 more
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 3.7569 % (at most 1), 26.3 mV at u_slice1 (269.328, 55.977)
           fail drop/VSS: 3.7561 % (at most 1), 26.3 mV at u_slice2 (430.896, 55.593)
   FAIL  levels       0 of 1 items passed
           fail cervia_slice: build/signoff/cervia_slice/report.json says FAIL, but changed since: rtl/bank_pipe.v, rtl/coalesce.v
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for cervia_top: run once with --record, and commit it
   SIGNOFF FAIL cervia_top (not signed off): 26 passed; failed: structure, ir, levels, record

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func at SS; shift at SS
     - +91.1 ps; +613.2 ps
   * - hold slack, func and shift at FF
     - +6.2 ps
   * - clock latency, skew at the registers, skew at port registers
     - 497.3 ps, 35.2 ps, 16.6 ps
   * - worst clock slew
     - 25.7 ps
   * - static drop, against 1.0%
     - 3.76% (26.3 mV)
   * - DRC markers beyond those of stock blocks, router violations
     - 0, 0
   * - power on the workload
     - 193.2 mW (190.1 mW in the slices and SRAMs)
   * - cell area, utilization
     - 1,174.9 um2, 74.7%
   * - cells at all levels
     - 110,298

Timing, clocks, electrical, routing, DRC, LVS and the grid passed. The unread
inputs are the AHB-Lite burst, protection and lock signals, which the slave
ignores by design. They need an ``[[allow]]`` entry with that reason. The
levels check failed because the slice's run had failed on its constant
outputs, and because the slice RTL has changed since that run.

Static drop
-----------

The drop analysis takes each slice's 63 mA (43.9 mW at 0.7 V) at the middle
of its M6 supply pins. The current files show 3.6 mA in each M6 segment
between the nearest M7 strap, 4.4 um away at the 10.8 um pitch, and that
point (``M6,588.0320,93.7770,M6,592.4640,93.7770,3.616e-03`` for slice 3),
behind a V6 array of 6 cuts. The same analysis on the floorplan alone, with
only the slices' power, gave:

.. list-table::
   :header-rows: 1

   * - M7 straps over the slices
     - V6 cuts a via
     - drop, VDD and VSS
   * - 10.8 um pitch, as built
     - 6
     - 3.75%
   * - 10.8 um pitch
     - 21
     - 3.36%
   * - 10.098 um pitch (16 to a slice pitch), a pair over each slice's middle
     - 6
     - 1.41%
   * - 10.098 um pitch, a pair over each slice's middle
     - 21
     - 0.76%, 0.33%

The top's M7 straps now follow the slices, sixteen to a slice pitch, and the
vias onto the slices' pins have 21 cuts at a pitch of 0.08 um. The denser
cuts stand 48 nm apart, which the V6 spacing rules of the deck allow.

Rebuild and the next drop
-------------------------

With the new straps, and on the slice rebuilt for the new bank selection
(41e750e), the top was laid out again (die 670.896 x 133.920 um, 5.01:1).
Detailed routing left no violation, with +29.5 ps of setup (``u_slice1`` to
``scan_out[5]``) and +11.3 ps of hold after extraction, and hold buffers at
2.6% of the cell area. The grid and drop checks were run alone on it:

.. code-block:: text

   PASS  grid         7 of 7 items passed
   PASS  drc          3 of 3 items passed
   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.6261 % (at most 1), 18.4 mV at u_record_fifo.u_ram.u_macro (7.34, 21.264)
           fail drop/VSS: 2.7234 % (at most 1), 19.1 mV at u_record_fifo.u_ram.u_macro (7.34, 20.88)

That run took no power for the slices, whose own run no longer matches their
RTL, so it does not confirm the fix above. It shows the next fault, at the
record FIFO (8.5 mW), whose M4 supply pins are reached only by the M5 straps
at 5.4 um. M5 straps at 1.08 um over the west zone's memories, joined to M6,
halved that drop on the floorplan (3.7% to 1.8% at 12 mW), which is not yet
enough. The deck passed the denser V6 arrays (drc 3 of 3 items, on 191 of the
die's 952 windows).
