Fifth whole sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit 8cbb1df with an empty build folder, in 101 minutes on 8 threads. It
rebuilt both levels of both steppings to GDS, ran the sign-off command on the
four configurations one after another, then every project check, and then
wrote every hand-off view of both steppings. The SRAM views are typical only,
so timing and power figures are estimates.

The run judged the design against the limits of RTL freeze for the first
time. They add the outline as bounds on the die area (slice 14,800 to
15,700 um2, top at most 90,500 um2), lock the 1.8 ns input budget of
``hresetn`` in mode func, and set the top's cells limit to 9,400. The
project's configuration now gives ``hresetn`` only its shift-mode budget,
flat timing prints its worst paths split between the levels, and ``make
signoff`` writes the hand-off views. The RTL, constraints and layout scripts
are those of commit a6444a3, so the layouts are those of the fourth run, and
``--record`` wrote runs/signoff.csv byte for byte as it stood.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   failed:
   nothing

The new goals, from the slice's and the top's runs:

.. code-block:: text

   cervia_slice  die_area_um2/min        15632 (at least 14800)
   cervia_slice  die_area_um2/max        15632 (at most 15700)
   cervia_top    die_area_um2            89846 (at most 90500)

``cervia_top_b`` is open on the frozen check alone, under its 'tool:' row,
which this run tried again with the same message:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed, 8 s
           error run: frozen.start is the final layout itself

The project's ``check-frozen-top-b`` stands in for it and passed:

.. code-block:: text

   unchanged layout: all 408596 lines alike, so every frozen item holds

Figures
-------

From each configuration's report. Setup and hold are the worst over both
modes and the SS, TT and FF corners, with extracted parasitics and 5% OCV.
Overflow is that of global routing at the end of its stage, against the
layers' capacity. The last pass left 31 gcell edges of the slice and 10 of
the top over the capacity that the layer adjustments leave, all with free
tracks. The ECO reroutes only its own nets and reports no overflow.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice``
     - ``cervia_top``
     - ``cervia_slice_b``
     - ``cervia_top_b``
   * - setup WNS, TNS
     - +47.1 ps, 0
     - +71.3 ps, 0
     - +47.1 ps, 0
     - +71.3 ps, 0
   * - hold WNS (FF)
     - +9.7 ps
     - +10.4 ps
     - +4.7 ps
     - +5.4 ps
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0
   * - global-route overflow
     - 0
     - 0
     - not reported
     - not reported
   * - die area
     - 15,631.6 um2
     - 89,846.4 um2
     - 15,631.6 um2
     - 89,846.4 um2
   * - utilization
     - 57.0%
     - 74.6%
     - 57.0%
     - 74.6%
   * - worst data transition at SS
     - 104.6 ps (of 120)
     - 77.3 ps (of 120)
     - 87.0 ps (of 90)
     - 80.5 ps (of 89.1 at a slice pin)
   * - static IR drop
     - 0.93%
     - 0.76%
     - 0.93%
     - 0.76%
   * - power, sustained workload at TT
     - 43.9 mW
     - 193.1 mW
     - 43.9 mW
     - 193.1 mW

Flat timing
-----------

Flat timing reads both levels' final netlists and parasitics, one corner a
session. Its worst paths, with each part's delay on each level (a pin's
delay counts to the level that holds it):

.. list-table::
   :header-rows: 1

   * - path
     - slack
     - launch clock, top + slice
     - data, top + slice
     - capture clock, top + slice
   * - setup, func, SS: ``u_slice1/u_compare.s2_fail[50]`` to ``scan_out[5]``
     - +20.7 ps
     - 264.5 + 219.4 ps
     - 32.7 + 466.3 ps
     - 230.1 + 197.6 ps
   * - hold, func and shift, FF: ``u_slice0/u_compare.s2_tag[4]`` to
       ``u_slice0/u_regs.g_lane_map[28].entry[3]`` (pin SI)
     - +9.7 ps (stepping B +4.7 ps)
     - 127.7 + 101.7 ps
     - 0 + 39.6 ps
     - 144.0 + 133.4 ps
   * - hold, func, SS: ``ahb_haddr[2]`` to ``u_ahb_slave.held_id``
     - +29.4 ps (stepping B +24.4 ps)
     - 75.4 + 0 ps
     - 56.4 + 0 ps
     - 89.5 + 0 ps

The worst setup path is a scan chain's last register, in the south band of
slice 1, to the top's ``scan_out`` pin in functional mode, where the port
has 400 ps outside. Almost all of its data delay (466 ps) lies in the slice,
on the way from the compare stage to the slice's north edge. The worst
functional paths follow at +44.5 ps (flat) and +47.1 ps (slice alone): the
32-bit event counters of ``u_regs`` in each slice, such as
``tally_drops_seen[0]`` to ``g_counter[4].count[20]``, whose data path
(868 ps) lies wholly in the slice. A faster speed grade would start with the
counters' carry chain and the scan-out path across the slice.

The worst hold path is the scan link from a compare register to a map
register behind a clock gate, wholly inside slice 0. The gate delays the
capture clock by 48 ps, which the reconvergence credit (28.5 ps) does not
cover. The figure equals the slice's own, so flat timing takes none of the
slice's 6 ps of hold margin.

Project checks
--------------

.. code-block:: text

   scan_shift: pass, 4 chains of cervia_slice
   scan_shift: pass, 20 chains of cervia_top
   FIGURE pf_latency_cycles 5            (RTL and netlist)
   flat timing func slow: setup 20.7 ps, hold 29.4 ps
   flat timing func fast: setup 273.3 ps, hold 9.7 ps
   flat timing (stepping B) func slow: setup 20.6 ps, hold 24.4 ps
   flat timing (stepping B) func fast: setup 277.1 ps, hold 4.7 ps
   slvt 833 of 37128 cells (2.2%); hold buffers 1273, 86.5 of 4362.1 um2 (2.0%)
   slvt 13 of 9286 cells (0.1%); hold buffers 254, 15.2 of 1141.1 um2 (1.3%)
   proved sweep_clear_address, coalesce_entry_reset, tally_arrival_valid,
     tally_idle_data, bank_pipe_host_store, rowcount_host_read,
     rowcount_idle_read, cfg_bridge_abandon

The four-state reset simulations passed on the RTL and the netlists of both
levels, the floorplan targets passed at both levels, and every check refused
its bad input for the expected reason. The draw left the fourth run's eight
survivors, and each was proved again.

Not checked
-----------

The DRC deck ran on 36 of the slice's 176 windows and 191 of the top's 952,
as the sign-off draws them; the router's own check covered every net. ASAP7
has no LVS deck, so the GDS's metal was traced to the cells' pins and no
device was extracted. The kit has no antenna rules. Six compare points of the
slice's RTL check rest on 20,000 random cycles rather than a proof. SRAM
timing and power rest on typical views.
