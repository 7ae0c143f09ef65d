Release 1.1
===========

Release 1.1 is commit ae2c26b, the 1.1 GHz speed grade at both levels, beside
release 1.0's two steppings. Its build is the sixth whole sign-off (run
record Sixth whole sign-off from a clean checkout): ``make signoff THREADS=8
SIGNOFF_FLAGS=--record`` on a fresh clone of that commit with an empty build
folder, 144 minutes on 8 threads. ``signoff run --release`` then ran on the
grade's two configurations, one after the other, on that run's databases,
each with an output folder of its own.

Release runs
------------

Last lines as printed:

.. code-block:: text

   SIGNOFF PASS cervia_slice_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cervia_top_g11: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The runs took 20 and 28 minutes. Each also passed the record check against
runs/signoff.csv. At a release the
bars for coverage and mutants bind on the design's own testbench alone. The
grade's slice met them there with 27 of 30 mutants over all modules and 17 of
20 in control logic, as release 1.0's slice did, with the same survivor in
the pass/fail output (``u_compare.s2_valid`` stuck at 1), which the slice's
own testbench catches in the whole run.

What was built
--------------

The run wrote 72 views into build/handoff, twelve for each of stepping A,
stepping B and the grade at each level: the GDS, the LEF, Liberty at the
slow, typical and fast corners, the netlist with and without supplies, SPEF
at the three corners, and the SDC of modes func and shift. The grade's top
views are built on the grade's slice.
