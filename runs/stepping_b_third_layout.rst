Stepping B ECO on the third layouts
===================================

The stepping B ECO ran in build/stepping_b on the third layouts of both levels
(``make slice-eco slice-eco-abstract slice-eco-gds top-eco top-eco-gds``):
the slice rebuilt for the new bank selection, and the top with its memory
grid. These are the stepping A databases now under sign-off, so unlike the
first ECO runs the results belong to the layout that ships. The top was
repaired on the slice's stepping B views. The SRAM views are typical only,
so every figure is an estimate.

Flow figures are the router's own after extraction, setup at SS and hold at
FF, and standard cells are all cells but fill, decap, taps and macros.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - standard cells
     - 37,128
     - 37,147
     - 9,647
     - 9,647
   * - cells added
     -
     - 19 (13 HB1xp67, 6 BUFx2 and BUFx3)
     -
     - 0
   * - cells resized
     -
     - 68
     -
     - 1
   * - cells moved
     -
     - 41
     -
     - 0
   * - share of standard cells changed
     -
     - 0.34%
     -
     - 0.01%
   * - worst data transition
     - 106.4 ps
     - 88.1 ps
     - 105.6 ps
     - 81.0 ps
   * - pins over 90 ps
     - 93
     - 0
     - 2
     - 0
   * - hold buffers, share of cell area
     - 1,273, 1.98%
     - 1,273, 1.98%
     - 511, 2.64%
     - 511, 2.64%
   * - WNS, TNS at SS
     - +36.8, 0 ps
     - +36.9, 0 ps
     - +29.6, 0 ps
     - +29.6, 0 ps
   * - hold, TNS at FF
     - +5.2, 0 ps
     - +5.2, 0 ps
     - +6.3, 0 ps
     - +6.3, 0 ps

Both levels met the 5 ps hold margin under the stepping B uncertainty before
the ECO, so hold repair added no buffer, and the work was slew repair alone.
The slice's 19 buffers and 68 resized cells mended 93 pins over 90 ps, and
the top needed one resized inverter (``_05178_``, now INVx1). Detailed routing
after the ECO left no violation at either level. The ECO took 18 s for the
slice and 14 s for the top.

Of the slice's 41 moved cells, 12 were resized and 29 were not. Those 29
(buffers, inverters, hold buffers and two of the constant outputs' tie cells)
moved one site sideways, for example ``_26796_`` from (78.840, 98.820) to
(78.786, 98.820). The ECO is meant to move only new and resized cells, and
the first ECO runs moved none. The frozen check does not hold placement, so
it passed, but the cause has not been found.

Sign-off
--------

For lack of time both levels were signed off with ``--only
timing,layout,logic``, beside the whole runs of stepping A. Not run on these
results: lock, the function group (bench, coverage, mutants, gate-level
simulation), DRC, LVS, levels, goals, faults and record.

.. code-block:: text

   SIGNOFF PARTIAL cervia_slice_b (not signed off): 20 passed; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

   FAIL  structure    6 of 7 items passed, 65 s
           fail unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": ahb_htrans[0]
   SIGNOFF FAIL cervia_top_b (not signed off): 19 passed; failed: structure; not applicable: antenna; not run: lock, design, bench, coverage, mutants, gatesim, drc, lvs, rebuilt, levels, goals, faults, record

The slave decodes a transfer from ``ahb_htrans[1]`` alone and leaves
``htrans[0]`` unread on purpose, since it only tells SEQ from NONSEQ and BUSY
from IDLE. The ``[[allow]]`` entry for the ignored AHB-Lite inputs named the
burst, protection and lock signals but not this bit, in both steppings. It
now lists ``ahb_htrans[0]`` with that reason, and structure alone then passed
on the stepping A top (9 listed unread inputs).

.. list-table::
   :header-rows: 1

   * - figure
     - slice, stepping B
     - top, stepping B
   * - setup slack, func at SS
     - +47.1 ps
     - +79.0 ps
   * - hold slack, func and shift at FF
     - +4.7 ps
     - +6.2 ps
   * - worst data transition at SS, against 90 ps
     - 86.7 ps (``rebuffer5645/A``)
     - 80.2 ps (``_07528_/C``)
   * - clock latency, skew at the registers, worst clock slew
     - 225.4 ps, 39.7 ps, 30.9 ps
     - 501.4 ps, 22.6 ps, 25.0 ps
   * - static drop, against 1.0%
     - 0.93% (6.5 mV)
     - 0.39% (2.7 mV)
   * - power on the workload
     - 43.9 mW
     - 17.4 mW (14.3 mW in the two SRAMs), slices not counted
   * - changes counted by the frozen check
     - 19 added, 68 resized, 41 moved, 266 nets rerouted
     - 1 resized, 2 nets rerouted

Hold is 5 ps under stepping A's at both levels, because the stepping B
uncertainty is 10 ps rather than 5. The top's setup is timed on the slice's
views, and its drop was taken without the slices' power, because no whole
run of the slice's stepping B exists.

Whole sign-off of stepping B
----------------------------

Both stepping B configurations were then run whole with ``--record``, the
slice first:

.. code-block:: text

   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.047079 hold_slack_ns=0.004705 power_mw=43.937
   SIGNOFF PASS cervia_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
     setup_slack_ns=0.07898 hold_slack_ns=0.006239 power_mw=193.18

The frozen check passed at both levels (ports, logic, clock tree, pins, pin
order, outline). Hold is timed with stepping B's 10 ps of uncertainty from
its constraints; the configurations cannot lock that value tighter than
stepping A's, as the pending list says.
