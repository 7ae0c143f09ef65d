Third whole sign-off from a clean checkout
==========================================

``make signoff SIGNOFF_FLAGS=--record`` ran on a fresh clone of commit
a6444a3 with an empty build folder, in 80 minutes on 8 threads. The design,
constraints and layout scripts are those of the second whole run (commit
848f7ea). The testbench changed for the mutants that the second run left
alive:

- ``+test=collisions`` reads ``STATUS[4]`` at each cycle around the last row
  write, once with the tally memory finishing with the row memory and once
  before it. This catches the row update's ``write_merge`` stuck at 0;
- the slice has a testbench of its own (``cervia_slice_tb``, one run of
  about 4,900 cycles), an extra bench of both slice configurations. It checks
  the slice's ports in every cycle, among them ``pf_fail`` only with
  ``pf_valid`` and ``cfg_err`` and ``cfg_rdata`` at 0 outside ``cfg_ack``.
  This catches ``s2_valid`` stuck at 1 in ``pf_fail`` and ``read_answer``
  stuck at 1, which the top masks.

Verdicts
--------

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record

``cervia_top_b`` is open on the frozen check under its 'tool:' row, as in the
second run. Every figure written to runs/signoff.csv equals the second run's,
and every project check gave the same figures and passed, with each bad input
failing.

Mutants
-------

.. list-table::
   :header-rows: 1

   * - configuration
     - all modules, caught
     - control logic, caught
     - survivors
   * - ``cervia_slice``, ``cervia_slice_b``, second run
     - 26 of 30
     - 17 of 20
     - 7
   * - ``cervia_slice``, ``cervia_slice_b``, this run
     - 29 of 30
     - 17 of 20
     - 4
   * - ``cervia_top``, ``cervia_top_b``, both runs
     - 29 of 30
     - 17 of 20
     - 4

The coverage check notes that the slice's 99.7% of lines and 99.1% of
branches are reached by the top-level testbench alone. The eight survivors
are discussed in Cervia-RA project checks (Surviving mutants).
