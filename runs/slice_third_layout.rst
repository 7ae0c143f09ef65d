Slice, third layout and second sign-off
=======================================

The third layout is the slice rebuilt for the new bank selection (41e750e),
described at the end of the slice's second layout record: 26,274 cells from
synthesis, core 146.448 x 99.36 um, die 150.768 x 103.68 um. It was signed off
whole, as built in build/, with ``--record``. The SRAM views are typical only,
so every timing figure that touches a memory is an estimate.

First run
---------

The constant record fields now stand under an ``[[allow]]`` entry with their
reason, and structure passed (``note: constant outputs that are listed: 31``).
Every check but mutants passed. The testbench's generated cases had been
extended in the meantime, and the mutants check passed its bars, so only the
pending row for mutants was left with nothing under it:

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 2329 s
           fail pending/*: nothing fails under the pending row cervia_slice:mutants: remove the row
   SIGNOFF FAIL cervia_slice (not signed off): 27 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The bench caught 26 of 30 mutants (86.7%, at least 85) and 17 of 20 in the
control logic (85%, at least 70, one more proved equivalent). The row was
taken from the pending list, and the slice was run whole again, because the
top's levels check needs a run of the slice that says PASS.

Second run
----------

The second run, on the same layout and again with ``--record``, passed every
check and wrote the same figures to runs/signoff.csv:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2651 s
   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Seven mutants still survive, four of the 30 and three of the 20 in the
control logic (for example ``rtl/rowcount.v:345``, ``write_merge`` stuck at
0), and are listed in the run's mutants.csv.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - second layout (c1810d0)
     - third layout
   * - setup slack, func at SS
     - +110.7 ps
     - +47.1 ps
   * - hold slack, func and shift at FF
     - +8.5 ps
     - +9.7 ps
   * - clock latency, skew at the registers, skew at port registers
     - 232.1 ps, 23.3 ps, 15.8 ps
     - 225.4 ps, 39.7 ps, 14.1 ps
   * - worst clock slew
     - 29.5 ps
     - 30.9 ps
   * - static drop, against 1.0%
     - 0.96% (6.7 mV)
     - 0.93% (6.5 mV)
   * - DRC markers beyond those of stock blocks, router violations
     - 0, 0
     - 0, 0
   * - power on the workload
     - 43.9 mW (34.9 mW in the SRAMs)
     - 43.9 mW (34.9 mW in the SRAMs)
   * - cell area, utilization
     - 4,333.5 um2, 56.6%
     - 4,362.1 um2, 57.0%
   * - wire length
     - 201,460 um
     - 199,602 um
   * - mutants caught, all and control
     - 70%
     - 86.7%, 85%

Setup lost 64 ps against the second layout. The worst path runs from
``u_regs.record_seen`` into the event counter ``u_regs.g_counter[6].count[26]``,
and the 32-bit counters of ``slice_regs`` hold the worst paths, as they did
after routing (+36.8 ps there). The static drop leaves 0.07% of the slice's share of 1.0%.
