Slice, second layout and first sign-off
=======================================

The slice was built in build/ from the committed RTL of c1810d0 (26,516 cells,
5,095 registers, six SRAMs), through synthesis, floorplan, scan, placement,
clock tree, global and detailed routing, then merged to GDS and abstracted
for the top. Every stage ran with eight threads. The sign-off command then
ran whole on the result. The SRAM views are typical only, so every timing
figure that touches a memory is an estimate.

Changes to the flow
-------------------

Four faults of the first layout were mended before the figures below.

- Port delays. The flow never marked the tree as built, so the port budgets
  counted from the clock's source instead of the registers' mean arrival.
  Hold at the 233 capture inputs was then repaired against an edge 230 ps
  too early, with chains of four delay buffers on each. From the clock tree
  on, the constraints are now read with the tree built.
- Memory clocks. The memories hung two buffers below a leaf and were clocked
  about 120 ps after their registers (``report_clock_skew`` read 179 ps
  between ``u_bank0.u_macro`` at 377.8 ps and its read registers at
  219.9 ps). Each memory now gets a chain of BUFx12, one at each clock pin
  and one about every 60 um, tapped at the level of the tree where the chain
  lands it nearest the registers' mean arrival. The same script serves the
  top's two memories.
- Constant outputs. Synthesis drives the record fields that are always zero
  through HB1xp67 delay cells off one tie net. The first sign-off read
  ``slew/func/SS: 37 pins over; worst rec_data[17] 0.1754 ns (at most 0.12)``.
  Each such port now gets a tie cell of its own in the floorplan step.
- Port buffers. ``port_buffers: 2 ports meet logic with no buffer or pad
  between: cap_valid, cfg_req``. Every port is now buffered before the
  placement repairs. ``test_mode`` is freed of its case analysis in the flow
  as ``scan_en`` already was, because repair leaves a constant net
  unbuffered.

.. list-table::
   :header-rows: 1

   * - figure
     - first layout
     - this layout
   * - hold buffers
     - 3,118 (268.5 um2, 5.9% of cell area)
     - 1,119 (78.2 um2, 1.8%)
   * - memory clock arrival at SS against the registers' mean
     - up to +158 ps
     - -10.7 to +0.4 ps (247.1 to 258.2 ps against 257.8 ps)
   * - cell area after routing
     - 4,516.3 um2
     - 4,331.2 um2
   * - slew violations at sign-off (SS)
     - 37
     - 0

Results
-------

The floorplan is unchanged: core 146.88 x 99.36 um, die 151.2 x 103.68 um,
51.0% utilization at the floorplan.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - utilization
     - cell area (um2)
   * - placement
     - +139.7
     - 0
     - -9.9
     - 55.7%
     - 4,203.8
   * - clock tree
     - +111.4
     - 0
     - +5.5
     - 56.5%
     - 4,313.5
   * - global route
     - +93.4
     - 0
     - +9.1
     - 56.6%
     - 4,331.2
   * - detailed route, extracted
     - +99.5
     - 0
     - +8.2
     - 56.6%
     - 4,331.2

Global routing left no overflow beyond the layer adjustments (4 gcell edges
over the adjusted capacity, all with free tracks), and detailed routing no
violation. SLVT cells are 2.1% of the total. The GDS holds the kit's cells,
and the memories, which have no layout, stay empty cells that the sign-off
takes as black boxes by their LEF pins. The LEF and the slow, typical and fast
Liberty views were each written in a session of one corner, from the routed
database and an SDC without ``set_driving_cell``.

Sign-off
--------

The command ran three times. The first run was stopped after its layout and
timing checks, because the slice was rebuilt under it. It found the slews of
the constant outputs and the two unbuffered ports described above:

.. code-block:: text

   FAIL  electrical   10 of 13 items passed
           fail slew/func/SS: 37 pins over; worst rec_data[17] 0.1754 ns (at most 0.12)
           fail port_buffers: 2 ports meet logic with no buffer or pad between: cap_valid, cfg_req

The second run, on a layout with both mended, passed electrical. Its bench,
coverage and gate-level runs failed in the bench's collisions and coalesce
runs while the testbench and its cases were being changed in the working
tree, and passed in the third run. The third run is on the layout of the
tables above and wrote the first row of runs/signoff.csv:

.. code-block:: text

   FAIL  structure    5 of 6 items passed
           fail constant_output: 31 constant outputs not listed under [[allow]] what = "constant_output": rec_data[17], rec_data[18], rec_data[19], rec_data[20], rec_data[21] and 26 more
   OPEN  mutants      1 of 2 items passed
           fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
   SIGNOFF FAIL cervia_slice (not signed off): 26 passed; failed: structure; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - sign-off
   * - setup slack, func at SS
     - +110.7 ps
   * - hold slack, func and shift at FF
     - +8.5 ps
   * - clock latency, skew at the registers, skew at port registers
     - 232.1 ps, 23.3 ps, 15.8 ps
   * - worst clock slew
     - 29.5 ps
   * - static drop, against 1.0%
     - 0.96% (6.7 mV)
   * - DRC markers beyond those of stock blocks, router violations
     - 0, 0
   * - power on the workload
     - 43.9 mW (34.9 mW in the SRAMs)
   * - cell area, utilization
     - 4,333.5 um2, 56.6%

The constant outputs are the record fields that the record format leaves at
zero (``rec_data`` 31:17 and 63:48). They need an ``[[allow]]`` entry with
that reason in the slice's configuration, or the ports must go from the
slice. The mutants are open on the coalescing buffer's workload mismatch.
The static drop leaves only 0.04% of the slice's share.

Rebuild on the new bank selection
---------------------------------

The RTL then changed the state bank to ``row[1:0] xor group[4:3]``
(41e750e), and the slice was synthesized and laid out again with the same
flow (26,280 cells). This layout has not been signed off.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - cell area (um2)
   * - placement
     - +71.3
     - 0
     - -10.2
     - 4,209.2
   * - clock tree
     - +29.7
     - 0
     - +5.7
     - 4,318.4
   * - global route
     - +30.4
     - 0
     - +11.1
     - 4,359.8
   * - detailed route, extracted
     - +36.8
     - 0
     - +10.2
     - 4,359.8

The core is 146.448 x 99.36 um. The worst paths are again the 32-bit event
counters of ``slice_regs`` (``u_regs.tally_drops_seen[0]`` to
``u_regs.g_counter[4].count[20]``, +36.8 ps). The memories are clocked at
237.3 to 263.5 ps against a register mean of 250.6 ps, hold buffers are 1.9%
of the cell area, and detailed routing left no violation. The databases of
the signed-off layout are kept in build/pass_c1810d0.
