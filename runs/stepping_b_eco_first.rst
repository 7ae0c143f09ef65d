Stepping B ECO, first runs
==========================

The stepping B ECO (``make slice-eco``, ``make top-eco``) reads a level's
routed stepping A database and its extracted parasitics, loads the stepping B
constraints (hold uncertainty 10 ps, data transition limit 90 ps), repairs
slew and hold with every unchanged cell locked while new and resized cells
are legalized, and routes the touched nets again. Its results stand in
build/stepping_b/LEVEL beside stepping A's.

These runs were made on copies of stepping A databases while stepping A was
still being closed, so none of them is the database that ships. The SRAM
views are typical only, so every figure is an estimate. Flow figures are the
router's own after extraction, setup at SS and hold at FF, and standard cells
are all cells but fill, decap, taps and macros. Sign-off ran only
the groups named below, through the ``-D layout`` and ``-D start`` variables
of the stepping B configurations.

Hold repair pads only the misses
--------------------------------

The first run took the slice of the first layout (36,274 standard cells).
Under the stepping B constraints it had 23 pins over 90 ps (worst 115.7 ps at
``_36607_/D``) and 34 endpoints under the 5 ps hold margin at FF, the worst at
+2.0 ps. Hold repair with its defaults also padded the endpoints that met the
margin narrowly, and inserted 872 hold buffers. With ``-hold_missed_only`` it
inserted 34, one for each endpoint.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - worst data transition
     - 115.7 ps
     - 84.8 ps
   * - pins over 90 ps
     - 23
     - 0
   * - hold at FF
     - +2.0 ps
     - +5.0 ps
   * - cells added, resized, moved
     -
     - 36, 10, 0 (0.13%)
   * - hold buffers, share of cell area
     - 5.83%
     - 5.87%

The frozen check passed (ports, logic, clock tree, pins, pin order, outline)
and counted the same changes, with 109 nets rerouted. Setup was not judged on
this database. Since stepping A's port delays count from the tree, its
capture inputs miss setup by 59 ps (``cap_mask[1]``), before and after the
ECO alike.

Constant nets
-------------

On the slice of the next stepping A run the router's timer found nothing to
repair (worst data transition 83.7 ps, hold +5.6 ps at FF), but the sign-off's
electrical check failed::

    fail slew/func/SS: 65 pins over; worst rec_data[17] 0.1754 ns (at most 0.09), _48238_/Y 0.1752 ns (at most 0.09)
    fail port_buffers: 2 ports meet logic with no buffer or pad between: cap_valid, cfg_req

The router's timer gives a net that is held constant no slew at all. 31 of
the ``rec_data`` outputs are zero by specification and were driven from tie
cells through ``HB1xp67`` buffers, which the sign-off reads at 175 ps into the
port's 4 fF. The ``test_mode`` tree, which is constant in both modes, reached
91 to 92 ps at three buffers. The ECO now moves such outputs onto their tie
cells and removes the buffers, buffers each switching input that meets logic,
and repairs slew with ``test_mode`` free. That run added 5 cells, resized 3 and
removed 31, and moved none. Sign-off then passed the timing group (setup
+88.3 ps, hold +5.7 ps), frozen, placement, grid, macros, routing and equiv.

The structure check still fails on the same 31 outputs::

    fail constant_output: 31 constant outputs not listed under [[allow]] what = "constant_output": rec_data[17], rec_data[18], rec_data[19], rec_data[20], rec_data[21] and 26 more

They are constant in stepping A too, so both configurations need the same
``[[allow]]`` entry.

Both levels
-----------

The last runs took a slice and a top of one stepping A run each, through
``make slice-eco slice-eco-abstract top-eco`` in a scratch build folder. The
top was repaired on the slice's stepping B views. The table gives the second
of these runs. In the first, the top's ``test_mode`` net into the four slices
was still unbuffered at 352.8 ps, and 11 added cells mended it.

.. list-table::
   :header-rows: 1

   * - figure
     - slice before
     - slice after
     - top before
     - top after
   * - standard cells
     - 36,446
     - 36,451
     - 9,879
     - 9,919
   * - cells added
     -
     - 5
     -
     - 40
   * - cells resized
     -
     - 25
     -
     - 22
   * - cells moved
     -
     - 0
     -
     - 0
   * - share of standard cells changed
     -
     - 0.08%
     -
     - 0.63%
   * - worst data transition
     - 100.9 ps
     - 87.5 ps
     - 112.3 ps
     - 85.3 ps
   * - pins over 90 ps
     - 21
     - 0
     - 29
     - 0
   * - hold buffers, share of cell area
     - 1.80%
     - 1.81%
     - 3.55%
     - 3.69%
   * - WNS, TNS at SS
     - +99.5, 0 ps
     - +99.6, 0 ps
     - +84.2, 0 ps
     - +85.1, 0 ps
   * - hold, TNS at FF
     - +3.2, 0 ps
     - +5.5, 0 ps
     - +1.7, 0 ps
     - +5.2, 0 ps
   * - sign-off setup, hold
     -
     - +110.8, +5.2 ps
     -
     - +91.5, +4.7 ps

The top's 40 cells are 29 hold buffers for 27 endpoints and 11 slew buffers.
The ECO took 13 to 21 s a level.

Sign-off passed the timing group and frozen at both levels, and the layout
group (placement, grid, macros, routing) on the first of these runs at both
levels. The top's slack check is timed on the slice's views, not flat. Not run
on these results: power, IR drop, DRC, LVS, gate-level simulation and the rtl
check.

Configuration
-------------

Stepping B's targets could not be written into its configurations. A
``[[timing.clock]]`` entry for ``clk`` with ``uncertainty_ns = [0.010,
0.030]`` is accepted, but the locked limits name ``clk`` first and that entry
binds: the sdc check passed stepping A's 5 ps SDC under it. ``max_slew_ns`` is
set by the locked limits and can't be set again. The sign-off therefore
times the layout to the stepping B SDC, and holds the SDC only to stepping A's
figures.

Holding the power grid through ``[frozen] layers = ["M1"]`` failed on the
router's own vias (``fail layer/M1: 96 changes: _00491_ (VIA12 new at 88.317
21.753)``), and the grid's other layers carry signal wires, so the grid is
kept by the script alone: it adds no supply shape, and the grid check passed.
