Cervia-RA integration notes
===========================

Cervia-RA is handed to chip integration as one hard block, ``cervia_top``,
which contains four hardened channel slices (``cervia_slice``, instances
``u_slice0`` to ``u_slice3``). Its ports and registers are specified in
Cervia-RA interface, and its structure, floorplan and budgets in Cervia-RA
plan. Both steppings are delivered. Stepping B is stepping A after a timing
ECO that changes standard cells only, so both have the same outline, pins,
clock tree and power grid, and either can stand in the chip.

Deliverables
------------

``make`` builds every configuration to GDS and writes the views below into
build/handoff/SET/LEVEL, with LEVEL ``cervia_slice`` or ``cervia_top``. Set
``a`` and set ``b`` are the two steppings at 1.0 GHz, set ``g11`` the 1.1 GHz
grade's slice and its top without the repair-budget interrupt, and set
``a1`` the grade's shipped top with the interrupt, with the grade's slice
views beside it. ``make handoff`` (or ``handoff-SET`` for one set) builds
only what the views need. Stepping A's views are taken from the routed
database, stepping B's from the database after its ECO, the grade's top's
from its database after the closing ECO, and the shipped top's from its
database after the spare cells are laid.

.. list-table::
   :header-rows: 1

   * - release
     - views
     - configuration bridge
   * - 1.0, commit 8cbb1df
     - sets ``a`` and ``b``, as ``make signoff`` wrote them on a clean
       checkout of that commit (run record Release 1.0)
     - the faults of Releases 1.3 and 1.4 below
   * - 1.1, commit ae2c26b
     - set ``g11``, as ``make signoff`` wrote it on a clean checkout of that
       commit (run record Sixth whole sign-off from a clean checkout)
     - the same faults
   * - 1.2, commit 7fb4033
     - none written; its layout is the GDS of ``cervia_top_g11_a1`` from the
       whole run of that commit, and its outline, pins and port timing are
       those of release 1.1's top
     - the same faults
   * - 1.3, commit 0be512b
     - sets ``a``, ``b``, ``g11`` and ``a1``, as ``make signoff`` wrote them
       on a clean checkout of that commit (run record Release 1.3)
     - the two faults of Release 1.4 below
   * - 1.4, the commit named in the README
     - sets ``a``, ``b``, ``g11`` and ``a1``, as ``make signoff`` writes them
       on a clean checkout of that commit (run record Release 1.4)
     - mended

Each set of release 1.4 replaces the set of the same name, and set ``a1``
replaces the earlier releases' shipped top. The top's LEF is the same file in
every set of release 1.4, with release 1.0's outline and pins. Its Liberty views
keep release 1.0's ports and arcs, with the values of each layout.

.. list-table::
   :header-rows: 1

   * - view
     - files
     - contents
   * - layout
     - LEVEL.gds
     - the routed layout with the kit's cells. The top's GDS holds the four
       slices. The SRAMs have no layout in the kit and stay empty cells.
   * - abstract
     - LEVEL.lef
     - outline, pins and obstructions. M1 to M6 (slice) or M1 to M7 (top)
       are blocked over the whole die.
   * - timing
     - LEVEL_slow.lib, LEVEL_typical.lib, LEVEL_fast.lib
     - one corner a file, each written in a session of its own from the
       functional constraints without driving cells, with ``scan_en`` and
       ``test_mode`` left free
   * - netlist
     - LEVEL.v, LEVEL.pg.v
     - the final netlist without supplies and without taps, fillers and
       decaps, and the same netlist with every cell and its VDD and VSS
   * - parasitics
     - LEVEL_slow.spef, LEVEL_typical.spef, LEVEL_fast.spef
     - extracted from the final database with the flow's extraction rules
   * - constraints
     - LEVEL_func.sdc, LEVEL_shift.sdc
     - each mode's constraints as the timer holds them on the final layout

.. list-table::
   :header-rows: 1

   * - corner
     - kit corner
     - supply
     - temperature
   * - slow
     - SS
     - 0.63 V
     - 100 C
   * - typical
     - TT
     - 0.70 V
     - 25 C
   * - fast
     - FF
     - 0.77 V
     - 0 C

The top's netlist instantiates ``cervia_slice`` four times and does not
define it, so it is completed by the slice's netlist of the same stepping.
The top's SPEF covers the top's own nets, and each slice instance takes the
slice's SPEF (``read_spef -path u_slice0``). The top's timing views and LEF
cover the whole block, with the slices timed through the slice's views. The
slice's views are the ones that the top was built and repaired against.

The kit's SRAM views are typical only and are read at every corner, so all
figures that rest on them (setup and hold at the SRAM pins, paths through
them, power) are estimates. ASAP7's extraction rules hold one RC corner, so
the three SPEF files carry the same parasitics.

Every port delay in the constraints counts from a register clock pin near the
mean clock arrival at the slow and fast corners (``-reference_pin``), which
is how the budgets are defined. Times are in ps and capacitances in fF. The
assumed driver names the kit's SS library, which must be loaded to time at
another corner. The top's timing views leave out the exceptions that name
inner pins, so the removal check of ``hresetn`` at the bridge's reset
synchronizer, which the constraints cut, can read tighter in the views than
in the block.

Outline and pins
----------------

.. list-table::
   :header-rows: 1

   * - level
     - die
     - placed
   * - ``cervia_top``
     - 670.896 x 133.920 um (5.01:1)
     - by the parent, south edge toward the pin-electronics neighbor
   * - ``cervia_slice``
     - 150.768 x 103.680 um
     - in the top, unmirrored, from x = 32.16 um at a pitch of 161.136 um,
       y = 4.32 um

All signal pins are on M5 at the die edge. The capture pins face the
pin-electronics neighbor on the south edge, in its ball order (Cervia-RA
interface, Ball order), so the block must not be mirrored east to west. The
pass/fail and record pins are on the south edge as well, and everything else
enters north. Positions are measured from the lower left corner of the top.
The LEF gives the place of each pin.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - x (um)
   * - ``cap0_*`` (233 pins)
     - south
     - 34.6 to 180.5, under slice 0
   * - ``cap1_*``
     - south
     - 195.7 to 341.6, under slice 1
   * - ``cap2_*``
     - south
     - 356.9 to 502.7, under slice 2
   * - ``cap3_*``
     - south
     - 518.0 to 663.9, under slice 3
   * - ``pf_valid``, ``pf_fail``
     - south
     - 346.8 to 348.1, in the channel between slices 1 and 2
   * - ``rec_valid``, ``rec_ready``, ``rec_data``
     - south
     - 12.0 to 21.0, at the west end
   * - ``clk``
     - north
     - 335.4, the centre
   * - ``hclk``, ``hresetn``, AHB-Lite (the inputs that the slave does not
       read included)
     - north
     - 255.5 to 290.1, a window that ends 45 um west of ``clk``
   * - ``rst_n``, ``irq``, ``scan_en``
     - north
     - 261.3 to 276.3, among the AHB-Lite pins
   * - ``test_mode``
     - north
     - 298.3
   * - ``scan_in``, ``scan_out``
     - north
     - spread along the edge, a slice's chains above that slice

Capture pins stand 0.624 to 0.672 um apart, and each of the top's capture
pins lies straight below the slice pin that it feeds.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - functional mode
     - shift mode
     - enters
   * - ``clk``
     - 1.0 GHz
     - 100 MHz
     - north edge, centre
   * - ``hclk``
     - 250 MHz, asynchronous to ``clk``
     - 100 MHz
     - north edge, among the AHB-Lite pins

The ``clk`` tree runs along the north strip of the top and drops to each
slice's ``clk`` pin at the centre of its north edge (Cervia-RA plan,
Clocks). ``hclk`` has a small tree in the north strip. The two clocks need
no phase relation, because every path between them passes a synchronizer or
the bridge's held words. Clock transition at the pins must not exceed 60 ps.

Insertion delay from each clock pin to the register clock pins, as the
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the delivered
timing views give it for a rising edge at the smallest input transition of
their tables. The figures come from the views of the run record Fifth whole
sign-off from a clean checkout. The top's figures include the slices' trees.

.. list-table::
   :header-rows: 1

   * - level, clock
     - stepping
     - slow
     - typical
     - fast
   * - ``cervia_top``, ``clk``
     - A and B
     - 412.7 to 475.6 ps
     - 295.6 to 342.2 ps
     - 227.7 to 265.4 ps
   * - ``cervia_top``, ``hclk``
     - A and B
     - 72.6 to 79.5 ps
     - 51.4 to 56.2 ps
     - 39.2 to 43.0 ps
   * - ``cervia_slice``, ``clk``
     - A and B
     - 179.3 to 230.5 ps
     - 128.1 to 166.4 ps
     - 98.6 to 129.8 ps

Stepping B keeps the clock tree, and its views give the same figures within
0.01 ps.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain, both
active low. ``rst_n`` can be asserted asynchronously. It reaches only the
reset synchronizers, within 1.0 ns of the pin and with no hold check, and each
clock domain releases it on its own clock. Reset registers take their values
at clock edges, so ``clk`` and ``hclk`` must run while ``rst_n`` is low. It
must stay low for at least 16 ``clk`` cycles, as in the reset simulations.

``hresetn`` must be released synchronously to ``hclk``, as AHB-Lite does,
within the AHB-Lite input budget, because the AHB slave takes it as a
synchronous reset and registers a transfer in the first cycle after the
release. It must stay low for at least 4 ``hclk`` cycles, as in the reset
simulations.

What each reset alone does at the ports is given in Cervia-RA interface,
Reset of one domain alone. In short, with ``rst_n`` low the slices and the
``clk`` logic are reset, beats are ignored and ``pf_valid`` and
``rec_valid`` are 0, while AHB-Lite accesses that need the ``clk`` domain end
with ERROR. With ``hresetn`` low, capture, pass/fail and records go on.

Port timing
-----------

The budgets below are the time outside the block, counted from the mean
clock arrival at the block's registers. The parent's registers at the other
end of each port must therefore be clocked at the block's insertion delay,
or the difference taken from the budget. Timing the chip with the delivered
views checks the actual figures. The time left inside the block is derived
in Cervia-RA plan, Port budgets.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input delay
     - output delay
   * - ``capK_valid``, ``capK_actual``, ``capK_expect``, ``capK_mask``,
       ``capK_tag``
     - ``clk``
     - 400 ps
     -
   * - ``pf_valid``, ``pf_fail``
     - ``clk``
     -
     - 550 ps
   * - ``rec_valid``, ``rec_data``
     - ``clk``
     -
     - 450 ps
   * - ``rec_ready``
     - ``clk``
     - 450 ps
     -
   * - AHB-Lite inputs, ``hresetn``
     - ``hclk``
     - 1.8 ns
     -
   * - ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``, ``irq``
     - ``hclk``
     -
     - 1.8 ns
   * - ``scan_in[18:0]``, ``scan_out[18:0]``
     - ``clk``
     - 400 ps (shift 4.0 ns)
     - 400 ps (shift 4.0 ns)
   * - ``scan_in[19]``, ``scan_out[19]``
     - ``hclk``
     - 1.6 ns (shift 4.0 ns)
     - 1.6 ns (shift 4.0 ns)

The minimum input and output delay is 0 on every port with a budget. In
shift mode the functional ports keep the budgets above against the 10 ns
clocks. ``rst_n`` has a maximum delay of 1.0 ns to the synchronizers and no
hold check, and ``scan_en`` and ``test_mode`` are held constant in each mode.

.. list-table::
   :header-rows: 1

   * - constraint
     - stepping A
     - stepping B
   * - clock uncertainty, setup
     - 30 ps
     - 30 ps
   * - clock uncertainty, hold
     - 5 ps
     - 10 ps
   * - maximum transition, data
     - 120 ps
     - 90 ps
   * - maximum transition, clock
     - 60 ps
     - 60 ps
   * - on-chip variation
     - 5% on cells and nets, 10% on SRAM cells
     - the same

The slice's ports, which only the top connects, keep 400 ps outside the slice
on every signal port and 4.0 ns on the scan ports in shift mode.

What the parent provides
------------------------

The budgets were closed with every input driven by ``BUFx4f_ASAP7_75t_R``
(RVT) and every output loaded with 4 fF. The parent must drive each input at
least as strongly and load each output with no more, or time the ports again
with its own driver and load. Beyond that it provides:

- ``clk`` and ``hclk`` with at most 60 ps of transition at the pins, and its
  port registers clocked at the block's insertion delay,
- ``rst_n`` and ``hresetn`` as given under Resets,
- ``scan_en`` and ``test_mode`` at 0 in functional use,
- VDD and VSS on every M7 strap of the top, reached from M8,
- its own routing over the block on M8 and M9 only.

Scan
----

The block has 20 scan chains, each within one clock domain, with no lockup
latch. ``scan_in[4K]`` to ``scan_in[4K+3]`` feed the four chains of slice K
through buffers only, and bits 16 to 19 feed the top's own chains. Shift runs
at 100 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
``test_mode`` opens every clock gate, and it takes the reset synchronizers out
of the path, so ``rst_n`` and ``hresetn`` reach the reset registers through
plain scan flops.

ASAP7's scan flop has an inverting output only, and the next flop's scan
input takes it, so each stage inverts. ``scan_out`` gives the bit shifted in
L clocks earlier, inverted when the chain length L is odd. No other inverter
lies on a chain.

.. list-table::
   :header-rows: 1

   * - scan bits
     - chain
     - clock
     - flops
     - ``scan_out``
   * - 4K, 4K+1, 4K+2 (K = 0 to 3)
     - slice K, chains 0 to 2
     - ``clk``
     - 1,274 each
     - as shifted in
   * - 4K+3
     - slice K, chain 3
     - ``clk``
     - 1,273
     - inverted
   * - 16, 17
     - top
     - ``clk``
     - 400 each
     - as shifted in
   * - 18
     - top
     - ``clk``
     - 399
     - inverted
   * - 19
     - top
     - ``hclk``
     - 151
     - inverted

The chains are stitched by location after placement, so these lengths are
those of the delivered layouts. Each level's build lists every chain's flops
in order (scan_chains.txt).

Power
-----

The block has one supply, VDD and VSS. The top's supply pins are M7 straps,
0.544 um wide, which run north to south over the core in pairs of VDD and VSS
every 10.071 um. Inside, the straps drop onto the slices' M6 supply pins and
onto the top's own grid.

The static IR drop of the specification, 2% of the supply per rail, is shared
between the levels because their drops add. The top may drop 1.0% from its M7
straps to its cells, SRAMs and slice pins, and each slice 1.0% from its M6
pins. The analysis feeds the top at its M7 straps, so the chip grid must hold
those straps at the supply, within its own budget.

.. list-table::
   :header-rows: 1

   * - level
     - power, sustained workload at the typical corner
   * - ``cervia_slice``, each
     - 43.9 mW (estimate)
   * - ``cervia_top``
     - 193.1 mW (estimate), its four slices included

The four slices alone thus draw about 176 mW. Each SRAM counts the power of
its typical view on the workload (2.8 mW for each memory of a slice) with the
specification's 3 mW added. The figures come from the run record Fifth whole
sign-off from a clean checkout, and they rest on typical SRAM views.

Routing layers
--------------

.. list-table::
   :header-rows: 1

   * - level
     - layers
     - signal
     - clock
     - signal pins
     - supply pins
   * - ``cervia_slice``
     - M1 to M6
     - M2 to M6
     - M4 to M6
     - M5
     - M6
   * - ``cervia_top``
     - M1 to M7
     - M2 to M7
     - M4 to M7
     - M5
     - M7

M1 and M2 also carry the cell rails. The top's LEF blocks M1 to M7 over the
whole die, so M8 and M9 are free for the parent.

Stepping B
----------

Stepping B raises the hold uncertainty to 10 ps and lowers the data
transition limit to 90 ps (Cervia-RA plan, Stepping B ECO). The ECO runs on
each level's routed stepping A database, the slice first and then the top on
the slice's stepping B views. Clock tree, flops, macros, pins and power grid
are frozen. Stepping A is the routed database before the ECO and stepping B
the database after it. The figures below are those of the change report that
each ECO run writes, and are the router's own after extraction: release
1.0's from the run record Fifth whole sign-off from a clean checkout, and
release 1.4's top from the run record Release 1.4. Release 1.4's slice is
release 1.0's, byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice``
     - ``cervia_top``, release 1.0
     - ``cervia_top``, release 1.4
   * - standard cells at stepping A
     - 37,128
     - 9,286
     - 9,221
   * - added, resized, moved
     - 19, 68, 83 (0.46%)
     - none
     - 1, 0, 0 (0.01%)
   * - hold buffers, share of cell area, stepping A and B
     - 1.98%, 1.98%
     - 1.34%, 1.34%
     - 2.36%, 2.36%
   * - worst data transition, stepping A and B
     - 106.4 ps, 88.4 ps
     - 81.5 ps, 81.5 ps
     - 81.0 ps, 81.0 ps
   * - pins over 90 ps, stepping A and B
     - 93, 0
     - 0, 0
     - 0, 0
   * - setup WNS at SS, stepping A and B
     - +36.8 ps, +36.9 ps
     - +23.1 ps, +23.1 ps
     - +44.8 ps, +44.8 ps
   * - hold at FF with 10 ps uncertainty, stepping A and B
     - +5.2 ps, +5.2 ps
     - +5.3 ps, +5.3 ps
     - +4.3 ps, +5.8 ps

The sign-off of the same run reads stepping B's worst data transition as
87.0 ps in the slice and 80.5 ps in the top, and its hold at 10 ps
uncertainty as +4.7 ps and +5.4 ps. Each resized cell is legalized from the
place that the routed database gave it; where it would land over 1 um away,
the unchanged cells within 1 um of it are freed to give way. Every new or
resized cell then stands within 0.97 um of its place, and every moved cell
within 2.43 um of its routed place; 15 of the moved cells are resized ones
and 68 are neighbours. The ECO stays within the 4% of changed cells, and both
steppings within the 8% of hold-buffer area, that the specification allows.
Release 1.0's top needed no change, so its stepping B layout was its
stepping A layout around the slices' stepping B layouts. Release 1.4's top
takes one hold buffer, and the sign-off reads its worst data transition as
81.7 ps and its hold at 10 ps uncertainty as +5.0 ps.

Speed grade 1.1
---------------

The 1.1 GHz grade is the same block closed at 909 ps (Cervia-RA plan, Speed
grade 1.1). It replaces release 1.0 without change in the chip: the same
ports and cycle behaviour (pass/fail five cycles from capture pin to output
pin, one beat a cycle on every channel), the same outlines, pins, pin order
and ball order, the same port budgets in ns, and the top's mean clock arrival
within 10 ps of release 1.0's at every corner. It is built with stepping B's
10 ps of hold uncertainty and 90 ps data transition limit. ``make`` writes
its views into build/handoff/g11/LEVEL, with the same files and contents as
the views of the steppings (``make handoff-g11`` alone); the top's views are
built on the grade's slice.

``check-drop-in-slice-g11`` and ``check-drop-in-top-g11`` compare the grade's
routed layouts with release 1.0's: the die, and every signal pin on the same
layer, shape and place. The top's check also holds the mean clock arrival at
its registers, which the port budgets count from, to within 10 ps of release
1.0's at each corner, and the spread of those arrivals to 30 ps. The figures
below come from the grade's sign-off run (run record Speed grade 1.1,
sign-off), and the whole run of release 1.1 gave the same.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.0
     - grade
   * - ``clk``, slow
     - 453.2 ps
     - 450.5 ps
   * - ``clk``, typical
     - 321.6 ps
     - 322.1 ps
   * - ``clk``, fast
     - 245.8 ps
     - 248.7 ps
   * - ``hclk``, slow
     - 83.2 ps
     - 76.6 ps
   * - ``hclk``, typical
     - 58.2 ps
     - 54.1 ps
   * - ``hclk``, fast
     - 44.2 ps
     - 41.7 ps

Insertion delay as the delivered views give it, in the way of the table under
Clocks:

.. list-table::
   :header-rows: 1

   * - level, clock
     - slow
     - typical
     - fast
   * - ``cervia_top``, ``clk``
     - 410.7 to 466.5 ps
     - 296.9 to 338.1 ps
     - 231.5 to 266.4 ps
   * - ``cervia_top``, ``hclk``
     - 65.2 to 71.1 ps
     - 46.4 to 50.9 ps
     - 35.8 to 39.5 ps
   * - ``cervia_slice``, ``clk``
     - 183.9 to 229.3 ps
     - 133.0 to 163.6 ps
     - 103.9 to 128.4 ps

Inside the block the slice's scan ports now keep 500 ps outside in mode func
(the top's 400 ps and 100 ps for its wire), so that the budgets of a chain
that passes from a slice to the top's pin add up. Nothing changes at the
block's own pins.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice``
     - ``cervia_top``
   * - standard cells placed, spare cells aside
     - 41,229
     - 10,739
   * - SLVT share of cells
     - 4.3%
     - 8.1%
   * - hold buffers, share of cell area
     - 2.0%
     - 1.2%
   * - worst data transition (limit 90 ps)
     - 82.8 ps
     - 69.2 ps

Spare cells
~~~~~~~~~~~

Both levels of the grade carry spare cells for metal-only fixes, in clusters
of 16 abutted cells, in this order from west to east: a TIELOx1, two
NAND2xp5, two NOR2xp33, two INVx1, an INVx2, two AOI22xp5, two OAI22xp5, an
XOR2xp5, a BUFx2 and two DFFHQNx1 (plain flops without scan). The slice has
28 clusters (448 cells, 43.7 um2)
and the top 8 (128 cells, 12.5 um2), each about 1% of the level's routed
cell area. The clusters are spread evenly over the standard-cell area at
least 6 um (slice) or 5 um (top) from every macro, so none stands in a
channel between macros or in the rows beside one. Each level's
build/g11/LEVEL/spares.rpt lists the place of every cluster, and its cells are
named ``spare_N_K``, cluster N and cell K in the order above (K = 0 is the
TIELOx1, 14 and 15 are the flops). Pick a spare by its master, since the
order is the placement script's.

Every input of a cluster's cells is tied to the cluster's TIELOx1 through the
net ``spare_N_low``, and every output is open. A metal-only fix takes the
cells of the nearest cluster: it cuts the tied inputs off ``spare_N_low``,
wires them and the chosen outputs into the logic to be changed, reroutes
only the changed nets on the existing layers, and leaves the unused cells of
the cluster tied. A spare flop's clock input then goes to a leaf net of the
``clk`` tree near the cluster. The cells are fixed and marked don't-touch, so
no repair took them, and the sign-off's structure, equivalence and timing
checks pass with them in place.

Release 1.2 and the shipped top
-------------------------------

Release 1.2 adds ``IRQ_ENABLE[2]`` and ``IRQ_STATUS[2]``, repair budget
exceeded, to the grade's top. Software tells the revisions apart by writing
1 to ``IRQ_ENABLE[2]`` and reading it back: releases 1.0 and 1.1 read 0
there, releases 1.2 to 1.4 read 1. ``TOP_ID`` and every other register,
port and cycle behaviour are those of release 1.1, and the ten locked bench
cases pass on the revision unchanged.

The revision was planned as metal only on the top's spare cells
(``cervia_top_g11_m1``), and that form is not released: the spare cells stand
too far from the logic that they must tap to meet the 90 ps transition limit
(Cervia-RA plan, Release 1.2). Nothing of it is handed off.

The shipped top is ``cervia_top_g11_a1``, a full mask set. Since release 1.3
it is laid out from the revision's netlist by the grade's stages, over the
grade's slices, with release 1.0's pins and outline and its mean clock
arrival within 10 ps of release 1.0's (Release 1.4 below). Its two new flops
are scan flops on the top's chains like every other register; the
synchronizer stages stay off the chains as before. Set ``a1`` holds its
views.

Spare cells of the shipped top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The shipped top keeps the grade's eight clusters (0 to 7) and adds 86,
numbered 8 to 93, of three kinds (Cervia-RA plan, Spare plan by reach).
build/g11_a1/cervia_top/spare_plan.rpt lists each one's number, place, row
orientation and kind, and runs/top_a1_spare_plan.txt holds the plan of
release 1.4's run.

.. list-table::
   :header-rows: 1

   * - kind
     - count
     - cells, west to east (``spare_N_K``, K from 0)
     - where
   * - tap point
     - 67 (8 to 74)
     - TIELOx1, BUFx2
     - 50 in the solver's and the register block's rows (x 230 to 300 um,
       y above 105 um), 14 along the south edge of the north strip and three
       at the west end
   * - full cluster
     - 11 (75 to 85)
     - TIELOx1, NAND2x1, NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, INVx2,
       XOR2x1, BUFx2, HB1xp67, BUFx6f, DFFHQNx1 (K = 12)
     - three among the solver and the register block (75, 76, 85), seven
       along the south edge of the north strip from x 66 to 470 um, and one
       at the south edge of the die at the west end (77)
   * - hop point
     - 8 (86 to 93)
     - TIELOx1, BUFx6f
     - the west end (87, 91 to 93) and the east half of the strip (86, 88
       to 90)

Every register output, solver net, decode, reset net and read-path net of
the top's logic has a spare buffer's input within the reach of its driver at
75 ps and SS, except the nets listed by the spare-reach check as having no
room for any tap. The reach of the spare masters at SS is about 47 um for
BUFx2 and 94 um for BUFx6f at 1 fF, 15 to 19 um for the x1 gates and 15 um
for the flop; a buffer hops 51.5 um (BUFx2) or 94.2 um (BUFx6f) to the next
buffer's input.

A metal-only change uses them as follows. Each gate of the change takes the
nearest free spare of its type to where its nets pull it. A tap whose driver
stands more than 12 um from the gates that read it first goes through the
tap point beside the driver, and any tap or gate output that must run
farther hops on BUFx2 and BUFx6f cells, each within its reach. A new flop
takes the DFFHQNx1 of a full cluster (``spare_N_12``) and the leaf that the
spare-reach check names for it, with the added wire and arrival shift that
the check gives. Every input of a cluster is tied to its TIELOx1 through the
net ``spare_N_low``, every output is open, the cells are fixed and
don't-touch, and the change cuts only the inputs that it uses off that net.
M6, M7, V5 and V6 are kept in such a change, and its nets are routed on M1 to
M5 with every other net held, as the metal-only revision's were.

Release 1.3
-----------

Release 1.3 mends two faults of the configuration bridge (Cervia-RA
interface, Reset of one domain alone), which releases 1.0, 1.1 and 1.2 carry.
Both need ``clk`` to stop. After ``hresetn`` with ``clk`` stopped, the first
transfer could end with the answer of an access from before the reset, so
that a read returned other data and a write was answered OKAY and never
done. With ``clk`` stopped in the first cycles after the ``rst_n`` release,
an access to the ``clk`` domain could hold ``ahb_hreadyout`` low until
``hresetn``. A chip that never stops ``clk`` while the AHB master is active
meets neither. Every top of release 1.3 carries the mend, and nothing else of
the function changes.

Every top of release 1.3 was a new layout with release 1.0's pins and LEF.

Release 1.4
-----------

Release 1.4 mends two more faults of the configuration bridge (Cervia-RA
interface, Reset of one domain alone; Cervia-RA design review, B-1 and B-3),
which every earlier release carries. After ``hresetn`` withdrew a request
while ``clk`` was stopped one edge after it rose, the ``clk`` side could take
it from its synchronizer when ``clk`` ran again, with the next access's
words, and that access then ran twice: a command ended with ERROR although
it ran, and a counter clear run twice would drop the counts taken between
the runs. A write cut by ``hresetn`` in the first cycle of its data phase
could be launched with the ``HWDATA`` of the reset edge. A chip that never
stops ``clk`` while the AHB master is active, and never resets the AHB
master alone during a write, meets neither. Every top of release 1.4
carries the mend, and nothing else of the function changes.

Every top of release 1.4 is a new layout, with release 1.0's pins and LEF.
The grade's top ends with a closing ECO on its routed database, which
changes the ``clk`` root buffer to bring the tree's mean arrival back within
the tolerance, takes hold buffers off the scan outputs and widens the setup
and hold margins, since flat timing with the slices counts the port budgets
from an earlier mean arrival than the top alone. Its mean clock arrival at
the registers lies within 10 ps of release 1.0's at each corner, by the
project's insertion-delay measurement after extraction (figures from the
eleventh whole run):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - release 1.0
     - ``cervia_top``
     - ``cervia_top_g11``
     - ``cervia_top_g11_a1``
   * - ``clk``, slow
     - 453.2 ps
     - 449.0 ps
     - 451.8 ps
     - 444.8 ps
   * - ``clk``, typical
     - 321.6 ps
     - 325.4 ps
     - 325.1 ps
     - 319.6 ps
   * - ``clk``, fast
     - 245.8 ps
     - 254.5 ps
     - 252.8 ps
     - 248.2 ps
   * - ``hclk``, slow
     - 83.2 ps
     - 80.5 ps
     - 78.0 ps
     - 76.4 ps
   * - ``hclk``, typical
     - 58.2 ps
     - 56.9 ps
     - 55.1 ps
     - 54.0 ps
   * - ``hclk``, fast
     - 44.2 ps
     - 43.9 ps
     - 42.5 ps
     - 41.7 ps

Stepping B's top keeps stepping A's clock tree (its frozen check), so its
arrivals are stepping A's.

Its Liberty views keep release 1.0's pins and arcs, with the values of each
layout. The slices are release 1.2's, byte for byte, so their views are
unchanged.

Open items
----------

Every configuration of release 1.4 gives SIGNOFF PASS (run record Release
1.4). Stepping B's hold uncertainty and transition limit are held by its
constraints rather than by the locked limits, and stand in signoff/pending
with their figures. The metal-only form of release 1.2
(``cervia_top_g11_m1``) gave SIGNOFF OPEN on electrical and slack, both from
the patch's long nets to the spare clusters, and is not handed off. One
mutant of the bridge's flush survives the tops' own benches and has neither
a case nor a proof, and stays listed as open.
