Release 1.3, the mended configuration bridge
============================================

These runs mend two faults of the configuration bridge, which every top
since release 1.0 carries, and lay every top out again with the mend, on the
commits of 2026-12-22 from 14cd38e to the one that adds this record, 8
threads. Figures are the flow's own after extraction unless a line names the
sign-off. The SRAM views are typical only, so timing figures are estimates.

The faults
----------

Both need ``clk`` to stop, which the interface allows at any time while
``rst_n`` is high.

- After ``hresetn``, the bridge's ``hclk`` side left RETURN as soon as its
  synchronized acknowledge was low. With ``clk`` stopped, the ``clk`` side
  could still hold an access taken before the reset, with ``armed`` at 0 and
  the request never seen low. The next request then looked like the old
  one: the old access's answer ended the new transfer, and the new access
  never ran (a read returned 0, a write was answered OKAY and lost).
- The ``hclk`` side saw the ``clk`` domain's reset as ``rst_n`` through its
  own synchronizer, which falls four ``hclk`` edges after the release even if
  ``clk`` stopped in the two cycles before the ``clk`` domain's own reset was
  released. The next request went into a ``clk`` side that left reset with
  ``armed`` at 0 and the request already high. It was never taken nor
  abandoned, and ``ahb_hreadyout`` stayed low until ``hresetn``.

The mend synchronizes ``armed`` into ``hclk`` and leaves RETURN only with the
acknowledge low and either ``armed`` high or the ``clk`` domain seen in
reset, and the ``hclk`` view of the ``clk`` domain's reset (``HSTATUS[0]``)
becomes the OR of the ``rst_n`` synchronizer and the ``clk`` domain's own
reset carried into ``hclk`` by a two-stage synchronizer.

A first form of the mend kept ``armed`` set through a ``clk`` reset where
the request was already low, so that the bridge could leave RETURN during a
long ``rst_n``. The proof of the listed survivor of release 1.2's mutants
(``check-budget-proof``) then failed in its base case: with the bridge's
synchronizers free in the proof, a request seen in the first cycle after
the reset was taken and reached a slice before its reset had settled. The
``clk`` reset clears ``armed`` again, as in releases 1.0 to 1.2, and RETURN
also ends while the ``clk`` domain is seen in reset, which drops any access.

Cases
-----

Both cases are written by the model's case script (model/make_cases.py),
the second one after a review of the mended plan (Cervia-RA design review,
B-1 and B-2). ``bad-case-*-unmended`` runs each on the bridge and reset
synchronizers of release 1.2, which tests/cases/bridge_unmended.patch
restores in a copy of the RTL.

.. list-table::
   :header-rows: 1

   * - case
     - sub-cases
     - RTL of releases 1.0 to 1.2
     - release 1.3, top and shipped top
   * - ``bridge_stale_answer``: ``hresetn`` with ``clk`` stopped 8 to 13 ns
       into a write, both orders, then a write or read in the first cycle
       after the release (12); a request withdrawn in the ``clk`` side's
       synchronizer and the next one raised 0 to 2 ``hclk`` cycles after
       the restart (72); ``clk`` running three cycles while the ``clk`` side
       still holds a slice access (42)
     - 126
     - BENCH FAIL, 104 failed checks (8 before the review's sub-cases)
     - BENCH PASS
   * - ``bridge_reset_clk_stop``: ``rst_n`` low 20 cycles, ``clk`` stopped 0
       to 2 cycles after the release, a read 3 or 6 ``hclk`` cycles later,
       answered within 40 ``hclk`` cycles of the restart
     - 6
     - BENCH FAIL, 12 failed checks (all six hang)
     - BENCH PASS

With the first form of the mend, each half of it was also taken out alone:
release 1.2's ``cfg_bridge.v`` with the mended ``reset_sync.v`` failed only
the first case's sub-cases, and the mended ``cfg_bridge.v`` with release
1.2's ``reset_sync.v`` failed only the second (four of six hung). The
review's 72 sub-cases of a withdrawn request pass on both bridges, because
the ``clk`` side drops the answer of an access during which it saw the
request low. Where the next request is already up at the restart, the stale
synchronizer stage makes the ``clk`` side run the new access twice, the
first answer dropped; a command written that way can be refused the second
time and end with ERROR although it started (listed in the README). The ten
locked cases regenerate byte for byte, and ``ahb_reset`` and ``clk_reset``
pass on the mended RTL.

Layouts
-------

The bridge and the reset synchronizers are top units, so the slices'
netlists and layouts did not change: their GDS match release 1.2's recorded
checksums. Every top was laid out again, and each step below was found on
the way.

- The shipped top was release 1.1's routed top with the interrupt's 24
  cells traced onto it, pin by pin of the released netlist. The mended
  synthesis of the grade's top maps ``IRQ_STATUS[0]``'s next state to an
  AOI321 behind a hold buffer, so the trace ``D <A2 <B`` found no pin and the
  patch stopped. The shipped top is now laid out from its own netlist by the
  grade's stages, and the spare plan is made on that routed top and laid
  onto it (7_spares).
- The 1.0 GHz top's pin placer put 180 of 1,161 signal pins elsewhere than
  in release 1.0 (the AHB window, the record stream, pass/fail, scan and
  test pins), and the grade's tops copied them from it.

  .. code-block:: text

     FAIL pins moved or reshaped: 180, such as ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[12]
     die and 981 of 1161 signal pins as released

  The top's floorplan now places those pins from release 1.0's routed
  pins, written from release 1.0's top built again at commit 7bffab0 (its
  GDS matched the released checksum); the same comparison then gives ``die
  and 1161 of 1161 signal pins as released``.
- The 1.0 GHz top has no clock trim, and its mean ``clk`` arrival came out
  at 458.0 ps at SS in one placement and 494.0 ps in the next, against
  release 1.0's 453.2 ps. The grade's tops were compared with that moving
  reference. The grade's tree settings now serve every top, and every top's
  mean arrival is compared with release 1.0's as released
  (runs/released_arrivals.txt).
- The trim added the largest delay cell first. On the grade's top it
  brought SS from -17.4 to -1.1 ps and FF from -3.3 to +8.3 ps as placed,
  and 261.1 ps at FF after routing, 15.3 ps over release 1.0's. It now tries
  every cell each round and
  keeps the nearest. A tree that came out 9.1 ps late at FF then stopped
  the run; it is now left as it is, and gave -7.6, -3.4 and +0.4 ps at slow,
  typical and fast after routing.
- The arrival spread counted the memories' clock pins (the kit's SRAM
  Liberty sets ``is_memory`` but not ``is_macro``), 20 to 40 ps before the
  registers; it now counts registers only, as its description says.
- The spare plan dropped a net for which it found no free place inside the
  0.5 um margin and still reported every required net covered. One such
  net (``_02419_``, reach 1.8 um) then missed in the spare-reach check by
  0.1 um. It now takes a place within its whole reach (1.4 um away), and the
  check passes with no miss.
- ``bad-spare-reach-1.1-hold`` named ``net4512``, a net of the old layout;
  it now looks for a read-path net on a hold buffer by kind.
- The top's stepping B ECO now adds hold buffers and resizes cells, so
  stepping B's top differs from stepping A's and the sign-off's frozen check
  judges it. The project's stand-in, which required the two layouts to be
  alike, and its pending tool row are retired.
- ``bad-patch-no-spare`` had lost its rule in commit e6568bb and stood in
  ``check-bad-inputs`` as a target that made nothing, so the seventh and
  eighth whole runs passed it without running it. Its rule is back, with the
  metal-only revision, outside the whole run.

The ninth whole sign-off
------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone in the
project's folder with an empty build folder, from 03:22 to 05:08. The
layouts and the sign-off runs of the first six configurations are those of
commit ceeee39. The shipped top's bench then had 14 runs, which the
sign-off's design check refuses (at most 12, seen in CI on ceeee39), so
commit 928d5ee, which takes the bridge cases out of that bench list and
changes nothing that the build reads, was pulled into the clone before the
shipped top's sign-off and the project's checks.

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top_b: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top_g11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_top_g11_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   failed:
   nothing

.. list-table::
   :header-rows: 1

   * - configuration
     - setup at SS
     - hold at FF
     - worst data transition
     - IR drop
     - cell area
   * - ``cervia_slice``, ``_b``, ``_g11``
     - +47.1, +47.1, +44.8 ps
     - +9.7, +4.7, +8.9 ps
     - 104.6, 87.0, 82.8 ps
     - 0.93, 0.93, 0.63%
     - as release 1.2
   * - ``cervia_top``
     - +51.1 ps (release 1.0: +71.3)
     - +8.9 ps
     - 94.4 ps
     - 0.76%
     - 1,176.4 um2
   * - ``cervia_top_b``
     - +51.1 ps
     - +4.6 ps (10 ps uncertainty)
     - 87.7 ps
     - 0.76%
     - 1,177.0 um2
   * - ``cervia_top_g11``
     - +39.8 ps (release 1.1: +39.8)
     - +9.9 ps
     - 63.6 ps
     - 0.81%
     - 1,293.5 um2
   * - ``cervia_top_g11_a1``
     - +58.3 ps (release 1.2: +39.6)
     - +7.2 ps
     - 74.9 ps
     - 0.81%
     - 1,332.5 um2

The shipped top's frozen check compares it with the grade's top: ports,
pins, pin order and outline, 0 changes each. ``cervia_top_b``'s frozen check
finds 10 cells added and 12 resized against stepping A, none removed or
moved, and 37 nets routed again. Flat timing across both levels (setup at
SS, hold at FF): stepping A +23.0 and +6.1 ps, stepping B +22.9 and +1.2 ps,
the grade +42.3 and +8.9 ps, the shipped top +42.3 and +7.2 ps. The worst
setup path at SS in func mode is still the chain end to ``scan_out[5]``.

.. code-block:: text

   gds checksums: 7 of 7 match
   spare reach: PASS (0 misses)
   cover read path          389 of   389 (100.0%), 78 without room for a tap
   budget proof: PASS
   bad-case-bridge_stale_answer-unmended     BENCH FAIL (104 failed checks)
   bad-case-bridge_reset_clk_stop-unmended   BENCH FAIL (12 failed checks)

Before the record was written again, the slices' GDS of this session's first
build matched release 1.2's recorded checksums, and the three tops did not
(``FAIL gds checksums: 3 of 6 match, MISMATCH cervia_top cervia_top_b
cervia_top_g11``). The record now holds release 1.3's seven layouts, and the
whole run rebuilt all seven byte for byte.

Against release 1.0's hand-off, rebuilt at commit 7bffab0: release 1.3's top
LEF is the same file in sets ``a``, ``b``, ``g11`` and ``a1``, and equals
release 1.0's byte for byte; each top Liberty view of the four sets has
release 1.0's 1,163 pins and 2,308 arcs of the same types, at each corner.
These comparisons ran on this session's development build, whose GDS the
whole run matched.

``signoff run --release`` from commit 0be512b (this run's figures recorded
in runs/signoff.csv) on the whole run's build, one configuration at a time,
06:12 to 06:33 for the last:

.. code-block:: text

   SIGNOFF PASS cervia_top_g11_a1: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cervia_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cervia_top_b: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS cervia_top_g11: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS cervia_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS cervia_slice_b: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS cervia_slice_g11: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

CI (.ci/run) passed in 17 min 16 s on a clean clone of commit 0be512b with an
empty HOME. On commit ceeee39 it had failed only the shipped top's design
check (14 bench runs), which commit 928d5ee mended.

Not run or open: the metal-only revision and the trials (outside the whole
run, at commit 7bffab0); the floorplan target script on the shipped top
(release 1.1's spare rule); a layout XOR against release 1.2's hand-off
(its GDS was not kept on this machine); a test of a write whose data phase
ends with ``hresetn`` (Cervia-RA design review, B-3).
