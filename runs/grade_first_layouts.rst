Speed grade 1.1, first layouts
==============================

These runs built the 1.1 GHz grade's two levels from synthesis to routing in
build/g11 (``make g11-slice-route g11-top-route``, 8 threads) on commit
d514c4b and its parents, and decided the grade's settings for the slice's
clock root, the top's clock tree and the placement of spare cells. Figures
are the router's own after extraction (setup at SS, hold at FF, stepping B's
10 ps of hold uncertainty) unless a line says otherwise. The SRAM views are
typical only, so every figure is an estimate.

Synthesis at 909 ps
-------------------

.. code-block:: text

   Note: [FLOW-040] 26687 cells, 5095 of them registers, area 6994.5; the clock of 909 ps is met with 2 ps to spare
   Note: [FLOW-040] 26280 cells, 5095 of them registers, area 6966.9; the clock of 1000 ps is met with 1 ps to spare

The slice's netlist grew by 407 cells against release 1.0's, and its SLVT
share from 2.2% to 4.9%. Release 1.0's netlist, synthesized again by the
same rule, came out byte for byte as released.

Worst paths at placement
------------------------

At placement the slice had +59.6 ps at 909 ps. Its worst paths run from the
coalescing buffer's entry phase to its pending update
(``u_coalesce.entry_phase[0]`` to ``u_coalesce.merge_update[219]``), the
lookup that the plan names among the long paths, followed by the drop flags
of the tally queue into ``slice_regs``. The event counters and the
forwarding merges of the tally and row pipelines were not among the 20
worst. The top had +75.8 ps at placement.

Clock insertion
---------------

The top's mean clock arrival at its registers is what every port budget
counts from, and the grade must keep it within 10 ps of release 1.0's at
each corner. The project's insertion-delay measurement (mean of the
registers' early and late arrival, as the sign-off's port budgets count it,
after extraction) gave these figures for ``clk``:

.. list-table::
   :header-rows: 1

   * - layout
     - slow
     - typical
     - fast
   * - release 1.0
     - 453.2 ps
     - 321.6 ps
     - 245.8 ps
   * - grade, release 1.0's tree settings
     - 469.2 ps (+16.0)
     - 329.6 ps (+8.0)
     - 250.0 ps (+4.2)
   * - same, after the slice's root buffer change (another placement)
     - 496.1 ps (+42.9)
     - 348.0 ps (+26.4)
     - 263.3 ps (+17.5)
   * - LVT tree, delay at the root to 1.0's mean at slow
     - 454.2 ps (+1.0)
     - 330.5 ps (+8.9)
     - 259.5 ps (+13.7)
   * - BUFx8 and larger, delay at the root to both corners (kept)
     - 450.5 ps (-2.7)
     - 322.1 ps (+0.5)
     - 248.7 ps (+2.9)

The first grade slice's own tree came 9 ps later than 1.0's in its timing
view (minimum clock tree path 188.8 against 179.3 ps at slow), and a BUFx16f
root brought it back (183.9 ps; the maximum path went from 230.5 to
229.3 ps). The top still moved by up to 43 ps between runs. The tree's path
to the west zone, 340 um from the clock pin, had 11 stages, four of them
BUFx4 with loads of 1 to 7 fF, against 10 in release 1.0's tree, and the
tree balances every other register to that path. Bounding the skew that the
tree may spend on data paths changed nothing (the tree reported it had none
to spend).

Four trees were then built on the same placement and measured as placed
(mean arrival at slow and fast, against 1.0's 487.4 and 265.4 ps):

.. list-table::
   :header-rows: 1

   * - buffers
     - slow
     - fast
   * - BUFx4, x8, x12 RVT, root BUFx12 (release 1.0's)
     - 526.9 ps
     - 280.7 ps
   * - BUFx4, x8, x12 LVT
     - 448.6 ps
     - 260.5 ps
   * - BUFx8, x12, x16f RVT, root BUFx16f
     - 453.9 ps
     - 251.4 ps
   * - BUFx12, x16f, x24 RVT, root BUFx24
     - 459.3 ps
     - 262.5 ps

Delay can only be added at a root, so the tree must come out early. The LVT
tree did, but LVT cells slow down less from fast to slow than the RVT cells
of release 1.0's tree, so a delay that matched slow left fast 13.7 ps late.
The RVT tree of BUFx8 and larger kept 1.0's scaling and came out 33 ps early
at slow and 14 ps at fast. The flow now adds RVT delay cells at each root
while they bring the mean arrival nearer release 1.0's at both corners, and
then tries each added cell's and the root buffer's flavour. One BUFx12 on
``clk`` brought it to -6.8 ps at slow and +0.3 ps at fast as placed, and
-2.7, +0.5 and +2.9 ps after routing at slow, typical and fast. ``hclk``
needed none (-6.6, -4.1 and -2.5 ps).

Spare cells
-----------

A plain grid of cluster places, at a pitch from the free area, put no
cluster in the top: its free area is a strip about 23 um high above the
slices, and every grid row missed it. The clusters now go to the free places
one at a time, each to the one farthest from those already taken, so they
spread over whatever shape the free area has.

.. code-block:: text

   spare cells: 28 clusters of 16 cells, 43.7 um2 (1.22% of 3581.6 um2 of cells)
   spare cells: 8 clusters of 16 cells, 12.5 um2 (1.73% of 722.1 um2 of cells)

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup, router
     - +32.8 ps
     - +44.2 ps
   * - hold, router
     - +9.2 ps
     - +6.8 ps
   * - utilization
     - 59.7% (release 1.0 57.0%)
     - 74.7% (release 1.0 74.6%)
   * - cells placed
     - 41,597
     - 10,762
   * - SLVT
     - 4.3%
     - 8.1%
   * - hold buffers, share of cell area
     - 2.0%
     - 1.2%
   * - spare cells, share of the other cells' area
     - 0.93%
     - 1.00%

The slice's utilization rose by 2.7 points against release 1.0's at the same
outline. Setup repair at 909 ps added 12,261 buffers against 8,953 at
1.0 GHz, and hold repair 1,393 against 1,273. The floorplan check allows 51
to 60% for a target of 52%, and the slice stands at its top end.

Release 1.0's layouts were rebuilt after each change of the shared flow
scripts and came out byte for byte as released (DEF, LEF and Liberty; the
GDS geometry equal, its header's date aside).
