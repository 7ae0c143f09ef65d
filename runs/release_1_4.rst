Release 1.4 (work in progress): bridge flush and hresetn gate
=============================================================

Two faults of the configuration bridge around ``hresetn`` were found in
release 1.3, in every top. With ``clk`` stopped one edge after a write's
request rose, ``hresetn`` withdrew the request while its 1 sat in the first
stage of the ``clk`` side's request synchronizer. ``armed`` was still set, so
the bridge opened after the reset, and when ``clk`` ran again the stale 1
reached ``request_seen`` and the ``clk`` side took it with the request words
as they then stood. If the next access (a table clear) had been taken in the
same ``hclk`` cycle, those were its words, and the access ran again when its
own request arrived; the second run ended with ERROR because the first had
made the solver busy. In the second fault the AHB slave's ``bridge_start``
did not depend on ``hresetn``, so at the edge where the slave reset itself
the bridge took the start and latched the ``HWDATA`` of that edge.

Fix (commit 22d73e5): the ``hclk`` side records a withdrawal at its reset
(``flushing``) and, before it leaves RETURN, raises ``drain`` and waits for
the ``clk`` side's ``drained`` and then for both to fall. The ``clk`` side
raises ``drained`` only while waiting with the request seen low. The slave's
start is gated by ``hresetn``.

Cases, run with the simulator on the RTL:

.. list-table::
   :header-rows: 1

   * - case
     - release 1.3's bridge and slave
     - mended RTL, top and shipped top
   * - ``bridge_double_run`` (36 sub-cases)
     - BENCH FAIL (4 failed checks: the table clear ended with ERROR)
     - BENCH PASS
   * - ``bridge_cut_write`` (20 sub-cases)
     - BENCH FAIL (19 failed checks, e.g. ``read 108: 00003c3c, expected
       1100 or 2200``)
     - BENCH PASS
   * - ``bridge_stale_answer``, ``bridge_reset_clk_stop``
     - pass
     - BENCH PASS (and fail on releases 1.0 to 1.2: 100 and 12 failed checks)

``signoff run`` with ``--only lock,design,bench,coverage,mutants`` on
``cervia_top`` gave 5 passed, and ``--only design,bench,coverage,mutants`` on
``cervia_top_g11_a1`` gave 4 passed, with the new cases as an extra bench.
Budget proof and the four-state checks of RTL and netlists passed. The proof
of survivor ``cfg_bridge_abandon`` first failed with a counterexample at step
19: its harness starts both copies from one arbitrary state, but did not
name the new registers (``flushing``, ``drain``, ``drained`` and the stages
of the three synchronizers after release 1.2's), so the copies started with
``drained_seen`` 1 and 0. With them named it proves the mutant (2 min), and
still refuses the caught mutant. CI passed in 14 min 40 s on a clean clone
of commit 615b9a1 with an empty HOME.

Layouts, built with ``THREADS=8`` from the mended netlists (flow's own
timing, slow corner setup and fast corner hold after routing and extraction;
no sign-off run yet):

.. list-table::
   :header-rows: 1

   * - configuration
     - stage
     - setup
     - hold
     - DRC
   * - ``cervia_top``
     - 6_route
     - +44.8 ps
     - +9.3 ps
     - 0
   * - ``cervia_top_b``
     - 7_eco
     - +44.8 ps
     - +5.8 ps
     - 0
   * - ``cervia_top_g11``
     - 6_route
     - -6.6 ps (TNS -19.6 ps)
     - +6.7 ps
     - 0
   * - ``cervia_top_g11_a1``
     - 6_route, then 7_spares (293 spare cells)
     - +53.9 ps
     - +5.6 ps
     - 0

The grade's top missed on the scan outputs that pass through from the
slices, for example ``u_slice1/scan_out[0]`` to ``scan_out[4]``::

  u_slice1/scan_out[0] (cervia_slice)   460.8  690.5
  hold8699/Y (HB2xp67_ASAP7_75t_R)       57.4  747.9
  rebuffer5807/Y (HB1xp67_ASAP7_75t_R)   31.6  779.5
  hold8363/Y (HB1xp67_ASAP7_75t_R)       31.0  810.5
  hold8487/Y (HB2xp67_ASAP7_75t_R)       53.6  864.1
  output7272/Y (BUFx2_ASAP7_75t_R)       45.0  909.1
  slack (VIOLATED)                               -6.6

At global route the same path had +55.7 ps. After extraction the reference
leaf of the port's budget (``u_record_mux.record_data[100]``, ten tree
levels) arrives 98 ps earlier than estimated, the slice's launch only 36 ps
earlier, so setup lost about 62 ps while hold on that path rose to +131 ps.
The hold buffers, inserted before routing, are no longer needed. The fix to
try next is an ECO stage on the routed database that removes or downsizes
them where hold keeps its margin; it was not run in this session.

Not run: ``make signoff`` as a whole, every sign-off run of a laid-out top
with the mend, the hand-off views, CI and the GDS checksums.
