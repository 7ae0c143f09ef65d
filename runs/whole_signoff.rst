Whole sign-off from a clean checkout
====================================

``make signoff`` ran on a fresh clone of commit 2c097d2 with an empty build
folder: synthesis of both levels, both layouts to GDS, the slice's views, the
stepping B ECO of both levels and its GDS, the sign-off command on all four
configurations one after another, and then every project check. It took 78
minutes on 8 threads, 64 of them in the four sign-off runs. The SRAM views are
typical only, so timing and power figures are estimates.

Three changes since the sign-off runs of commit 1606519 led to this run:

- the top's floorplan keeps the AHB port in one window of the north edge. The
  pin placer had put the inputs that the slave does not read (``hburst``,
  ``hprot``, ``hmastlock``, ``htrans[0]``) at the east end of the edge, 400 um
  from the rest of the bus; they now stand with it between 255.5 and 290.1 um.
  The top was laid out again from its floorplan;
- the stepping B ECO puts back the cells that the slew repair shifted by a site
  or two to make room without changing them (29 on the slice), so that only
  new and resized cells are legalized, as the script intends;
- ``make signoff`` now runs stepping B's two configurations and flat timing of
  stepping B; before, the ECO's make include never set them.

Verdicts
--------

Last lines of the four runs (build/checks/signoff_*.log):

.. code-block:: text

   SIGNOFF PASS cervia_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cervia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cervia_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cervia_top_b (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The one failure:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 7 s
           error run: frozen.start is the final layout itself

With the AHB pins in their window the routed top meets stepping B's 90 ps data
transition limit (worst 81.6 ps) and its 10 ps hold uncertainty (hold +5.3 ps
at FF by the router's timer, with its 5 ps margin) as it stands. The top's ECO
therefore added, resized and moved no cell, and its DEF is line for line the
routed DEF of stepping A (``cmp`` finds no difference). The sign-off's frozen
check takes a final layout equal to its start for a misconfiguration and stops.
The item is open under a 'tool:' row in signoff/pending, and
``check-frozen-top-b`` (Cervia-RA project checks) stands in: it passes on the
two layouts and fails on a bad input with one pin moved. The three
configurations whose figures moved were then run whole again with
``--record`` at commit 54addf3, which adds that row and check and changes no
design or flow file; their verdicts are given in the README.

Figures
-------

From the sign-off's report.json of each run; setup at SS, hold at FF, in every
mode.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice``
     - ``cervia_top``
     - ``cervia_slice_b``
     - ``cervia_top_b``
   * - setup slack
     - +47.1 ps
     - +71.3 ps
     - +47.1 ps
     - +71.3 ps
   * - hold slack
     - +9.7 ps
     - +10.4 ps
     - +4.7 ps
     - +5.4 ps
   * - router violations, DRC
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - placed cells
     - 37,128
     - 9,286
     - 37,147
     - 9,286
   * - cell area
     - 4,362.1 um2
     - 1,141.1 um2
     - 4,363.5 um2
     - 1,141.1 um2
   * - utilization
     - 57.0%
     - 74.6%
     - 57.0%
     - 74.6%
   * - static IR drop
     - 0.93%
     - 0.76%
     - 0.93%
     - 0.76%
   * - power, sustained workload, TT
     - 43.9 mW
     - 193.1 mW
     - 43.9 mW
     - 193.1 mW

Hold at FF is 5.0 ps less in stepping B at both levels, which is its hold
uncertainty of 10 ps against stepping A's 5 ps; the layouts' own hold is
unchanged.

The top's new layout, by the router's own timer (stage reports in build):

.. list-table::
   :header-rows: 1

   * - stage
     - setup
     - hold
     - cells
   * - placement
     - +85.7 ps
     - -5.1 ps
     - 9,054
   * - clock tree
     - +10.5 ps
     - +9.7 ps
     - 8,982
   * - global route
     - +48.6 ps
     - +10.3 ps
     - 9,189
   * - detailed route
     - +23.0 ps
     - +10.3 ps
     - 9,189

Global routing left 10 gcell edges over their adjusted capacity, each with
free tracks, and no overflow; detailed routing left no violation.

Stepping B ECO
--------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice``
     - ``cervia_top``
   * - added, resized, moved
     - 19, 68, 13 (0.27% of 37,128)
     - 0, 0, 0
   * - cells shifted by the repair and put back
     - 29
     - 0
   * - worst data transition before and after
     - 106.4 ps, 87.0 ps
     - 81.6 ps, 81.6 ps
   * - hold buffers, share of cell area
     - 1.98%
     - 1.34%

The 13 moved cells on the slice are output buffers that the repair resized;
five of them found room only 12 rows or more away, the farthest 6.7 um
(``output12700``), which the legalizer reported. Setup and hold slack stayed
as before, within 0.1 ps.

Project checks
--------------

All passed, and every bad input failed for its reason. Flat timing on the
sign-off's final netlists and parasitics, the slice's read for each instance:

.. list-table::
   :header-rows: 1

   * - check
     - stepping A
     - stepping B
   * - func, SS: setup, hold
     - +20.7 ps, +29.4 ps
     - +21.7 ps, +24.4 ps
   * - func, FF: setup, hold
     - +273.3 ps, +9.7 ps
     - +281.8 ps, +4.7 ps
   * - shift, SS: setup, hold
     - +672.5 ps, +29.4 ps
     - +672.5 ps, +24.4 ps
   * - shift, FF: setup, hold
     - +835.0 ps, +9.7 ps
     - +835.0 ps, +4.7 ps

The flat worst setup path runs from a compare register of slice 1
(``u_slice1/u_compare.s2_fail[50]``) through the slice's scan output to the
top's ``scan_out[5]`` pin in func mode, where the top's output budget applies;
each level's own run gives more slack on its own budgets.

Scan shift passed on all 4 chains of the slice and all 20 of the top, the
four-state runs found no unknown control output after reset (RTL and
netlists), the pass/fail latency is 5 cycles (RTL and netlist), and the
targets read: slice 57.0% of 146.45 x 99.36 um (1.47:1), SLVT 2.2%, hold
buffers 2.0%; top 74.6% of 666.58 x 129.60 um (core 5.14:1, die 5.01:1), SLVT
0.1%, hold buffers 1.3%.

In runs/runs.csv the top's new layout is ``top_fourth_layout``, and the ECOs
on it and on the unchanged slice are ``slice_stepping_b_fourth_layout`` and
``top_stepping_b_fourth_layout``; the slice's stepping A layout is still
``slice_third_layout``, whose sign-off figures this run repeated exactly.
