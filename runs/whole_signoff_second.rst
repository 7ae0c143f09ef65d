Second whole sign-off from a clean checkout
===========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
848f7ea with an empty build folder. It rebuilt both levels to GDS, the
slice's views and the stepping B ECO of both levels, ran the sign-off command
on all four configurations one after another with ``--record``, and then every
project check. It took 84 minutes on 8 threads. The SRAM views are typical
only, so timing and power figures are estimates.

One change since the first whole run (commit 2c097d2) led to this run. The
stepping B ECO had legalized five output buffers of the slice, which the slew
repair had resized, 12 rows or more from where they stood (6.7 um at most),
because the repair's own legalization had carried them into the nearest gap
of a crowded row of port buffers. The ECO now puts each resized cell back
where the routed slice had it. A cell that then lands over 1 um away is
retried with the unchanged cells within 1 um of it free to move.

.. code-block:: text

   eco: 29 cells shifted by the repair and not changed put back
   eco: 14 new or resized cells legalized over 1.0 um away
   eco: 115 cells freed around them; farthest new or resized cell now 0.97 um
   eco: 170 of 37128 standard cells added, resized or moved (0.46%)

.. list-table::
   :header-rows: 1

   * - slice, stepping B ECO
     - before (commit 2c097d2)
     - after (commit 848f7ea)
   * - added, resized, moved
     - 19, 68, 13 (0.27%)
     - 19, 68, 83 (0.46%)
   * - farthest new or resized cell from its place
     - 6.7 um
     - 0.97 um
   * - farthest moved cell from its routed place
     - 6.7 um
     - 2.43 um
   * - worst data transition
     - 87.0 ps
     - 88.4 ps
   * - setup at SS, hold at FF (router's timer)
     - +36.9 ps, +5.2 ps
     - +36.9 ps, +5.2 ps

Of the 83 moved cells, 15 are resized output buffers and 68 are neighbours
that gave way, by a site to a few rows. The transition limit of stepping B is
90 ps, so 1.6 ps remain at the worst pin.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

The top's stepping B ECO again changed no cell, and the frozen check of
``cervia_top_b`` again stopped on a final layout equal to its start, now
under its 'tool:' row in signoff/pending:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself

``check-frozen-top-b`` found all 408,596 lines of the two DEFs alike. The
record item is not applicable because ``--record`` writes the figures to
runs/signoff.csv instead of comparing them; only the cell area, power and
wire length of ``cervia_slice_b`` moved.

Figures
-------

From each run's report.json; setup at SS, hold at FF, every mode.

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
   * - cell area
     - 4,362.1 um2
     - 1,141.1 um2
     - 4,363.5 um2
     - 1,141.1 um2
   * - wire length
     - 199,602 um
     - 135,652 um
     - 199,645 um
     - 135,652 um
   * - power, sustained workload, TT
     - 43.9 mW
     - 193.1 mW
     - 43.9 mW
     - 193.1 mW

The mutant check caught 26 of 30 mutants drawn over all modules and 17 of 20
in control logic at the slice, and 29 of 30 and 17 of 20 at the top. The
survivors are listed in the README as open.

Project checks
--------------

All passed, and every bad input failed for its reason. Flat timing on the
sign-off's final netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - check
     - stepping A
     - stepping B
   * - func, SS: setup, hold
     - +20.7 ps, +29.4 ps
     - +20.6 ps, +24.4 ps
   * - func, FF: setup, hold
     - +273.3 ps, +9.7 ps
     - +277.1 ps, +4.7 ps
   * - shift, SS: setup, hold
     - +672.5 ps, +29.4 ps
     - +672.5 ps, +24.4 ps
   * - shift, FF: setup, hold
     - +835.0 ps, +9.7 ps
     - +835.0 ps, +4.7 ps

The worst flat setup path of stepping B is the one of stepping A, from
``u_slice1/u_compare.s2_fail[50]`` to the top's ``scan_out[5]`` in func mode.
Scan shift, the four-state runs, the latency (5 cycles) and the floorplan
targets gave the figures of the first whole run.

In runs/runs.csv the slice's ECO is ``slice_stepping_b_near_legalization``;
the other three layouts are those of the first whole run.
