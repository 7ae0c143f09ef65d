Release 1.0
===========

Release 1.0 is commit 8cbb1df, the hand-off of both steppings at both levels.
Nothing in the design changed for it. Its build is the fifth whole sign-off
(run record Fifth whole sign-off from a clean checkout): ``make signoff
THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of that commit with an
empty build folder, 101 minutes on 8 threads. ``signoff run --release`` then
ran on each of the four configurations, one after another, on that run's
databases, each with an output folder of its own.

Release runs
------------

Last lines as printed:

.. code-block:: text

   SIGNOFF PASS cervia_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cervia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cervia_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF FAIL cervia_top_b (not signed off): 30 passed; failed: frozen; not applicable: antenna, rebuilt, faults

The runs took 14, 20, 12 and 20 minutes. Each also passed the record check
against runs/signoff.csv, which a run with ``--record`` leaves out. At a
release the bars for coverage and mutants bind on the design's own testbench
alone, without the slice's testbench. The slice met them there with 99.7% of
lines, 99.1% of branches, 27 of 30 mutants over all modules and 17 of 20 in
control logic. Two mutants that the slice's testbench catches in the whole
run survive the top-level testbench alone (``u_compare.s2_valid`` stuck at 1
in the pass/fail output, and ``u_regs.read_answer`` stuck at 1). They are
within the bars, and no proof was run for them.

``cervia_top_b`` fails on its frozen check alone, because a release allows
no open item and its 'tool:' row cannot be taken as a pass:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 5 s
           error run: frozen.start is the final layout itself

Its other 30 checks pass. The project's ``check-frozen-top-b``, which passed
in the whole run, stands in, and the release goes on with that
configuration listed as open.

What was built
--------------

The run wrote 48 views into build/handoff, twelve for each stepping and
level: the GDS, the LEF, Liberty at the slow, typical and fast corners, the
netlist without and with supplies, SPEF at the three corners, and the SDC of
modes func and shift. Each Liberty view was written in a session of its own,
from the functional constraints without driving cells. ``make`` (or ``make
handoff``) rebuilds the same views from the checkout alone, through the same
targets.

Figures that moved
------------------

None of the design's figures moved since the fourth whole run (commit
d16f44c). The RTL, constraints and layout scripts are unchanged since commit
a6444a3, the layouts came out the same, and runs/signoff.csv was recorded
byte for byte as it stood. What is new is the judgement against the limits
of RTL freeze: the die areas (15,631.6 um2 for the slice, between 14,800 and
15,700; 89,846.4 um2 for the top, at most 90,500) and the top's cells limit of
9,400, which the sign-off reads as allowing 14,100 synthesized cells against
the 4,408 of the netlist.

Two figures of the integration notes were corrected to this run's views and
reports. The top's ``clk`` insertion delay at the slow corner now reads
412.7 to 475.6 ps, as the clock-tree arcs of the delivered views give it for
a rising edge at the smallest transition; the notes had 420 to 486 ps, which
the views do not give. The top's worst data transition before and after the
ECO now reads 81.5 ps, as the ECO's change report gives it, in place of
81.6 ps.

Not run
-------

No parent design read the views, and the chip was not timed with them. The
DRC deck ran on a sample of windows at each level, as the sign-off draws
them, and LVS traced metal only, since ASAP7 has no LVS deck. The release
bars of ``cervia_top_b`` cannot be met while its frozen check cannot judge a
layout that equals its start, so that configuration is released with its
'tool:' row open.
