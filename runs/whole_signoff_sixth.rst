Sixth whole sign-off from a clean checkout
==========================================

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a fresh clone of
commit ae2c26b with an empty build folder, in 144 minutes on 8 threads. It
rebuilt release 1.0's two levels of both steppings and the 1.1 GHz grade's
two levels to GDS, ran the sign-off command on the six configurations one
after another, then every project check, and then wrote every hand-off view
of both steppings and of the grade. The SRAM views are typical only, so
timing and power figures are estimates.

This is the first whole run with the grade. ``--record`` wrote
runs/signoff.csv byte for byte as it stood: release 1.0's rows as recorded by
the fifth run, and the grade's rows as recorded by its own runs (run record
Speed grade 1.1, sign-off). Release 1.0's layouts are therefore those of
release 1.0, and the grade's those of its sign-off record.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_top_g11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   failed:
   nothing

``cervia_top_b`` is open on the frozen check alone, under its 'tool:' row,
as in the fifth run, and the project's ``check-frozen-top-b`` passed in its
place (``unchanged layout: all 408596 lines alike``).

Figures
-------

Release 1.0's figures are those of the run record Fifth whole sign-off from a
clean checkout, to the last digit recorded. The grade's, worst over both
modes and the SS, TT and FF corners:

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice_g11``
     - ``cervia_top_g11``
   * - setup WNS, TNS
     - +44.8 ps, 0
     - +39.8 ps, 0
   * - hold (FF, 10 ps uncertainty)
     - +8.9 ps
     - +7.2 ps
   * - DRC violations, router violations
     - 0, 0
     - 0, 0
   * - die area, utilization
     - 15,631.6 um2, 59.7%
     - 89,846.4 um2, 74.7%
   * - static IR drop
     - 0.63%
     - 0.81%
   * - power, sustained workload at TT
     - 46.8 mW
     - 205.8 mW

Flat timing
-----------

.. code-block:: text

   release 1.0   func SS  setup +20.7 ps  u_slice1/u_compare.s2_fail[50] -> scan_out[5]
   release 1.0   func FF  hold  +9.7 ps   (stepping B +4.7 ps)
   grade         func SS  setup +42.3 ps  u_slice0/u_coalesce.entry_valid[7] -> u_slice0/u_coalesce.merge_update[166]
   grade         func FF  hold  +7.0 ps   ahb_haddr[17] -> u_ahb_slave.bridge_address[15]
   grade         shift    setup +629.3 ps at SS, hold +7.0 ps at FF

The project's checks all passed: scan shift through every chain of release
1.0 and of the grade, the four-state runs, pass/fail latency (5 cycles), flat
timing of both steppings and of the grade, the floorplan targets of every
level, the grade's drop-in check (die, pins and mean clock arrival within
2.9 ps for ``clk`` and 6.6 ps for ``hclk`` of release 1.0's), the eight
survivor proofs, and every bad input refused.
