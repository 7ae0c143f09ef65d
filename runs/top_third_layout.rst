Top, third layout and second sign-off
=====================================

The top of the second layout (slice straps and 21-cut vias, on the slice
rebuilt for the new bank selection) was laid out again with a power grid of
its own over the two memories, and signed off whole against the slice's views
and GDS. The SRAM views are typical only, so the figures are estimates.

Drop at the memories
--------------------

The grid and drop checks alone on the second layout, with the slices at no
power, read:

.. code-block:: text

   FAIL  ir           0 of 2 items passed
           fail drop/VDD: 2.6261 % (at most 1), 18.4 mV at u_record_fifo.u_ram.u_macro (7.34, 21.264)
           fail drop/VSS: 2.7234 % (at most 1), 19.1 mV at u_record_fifo.u_ram.u_macro (7.34, 20.88)

The memory grid only joined the core's straps to the memories' M4 supply
pins. Over the record FIFO (8.36 x 33.6 um) that left one M5 strap a net,
0.12 um wide, which met the 44 horizontal M4 pins of the net with a two-cut
via each and reached M6 only where the 10.8 um M6 straps crossed it. The
current file shows 3.45 mA in each V5 via at those three crossings
(``M5,8.0520,13.8570,M6,8.0520,13.8570,3.452e-03``). The FIFO takes 8.5 mW,
or 12.2 mA, spread as 0.36 mA a micron along the strap. With M5 at 0.463 ohm a
square the strap has 3.86 ohm a micron, and a 10.8 um segment fed at both ends
drops 0.36 mA/um x 3.86 ohm/um x (10.8 um)^2 / 8 = 20 mV at its middle, which
is close to the 18.4 mV that was read.

The memory grid now has straps of its own: M5 at 1.08 um (0.12 um wide, eight
a net across a memory) over the M4 pins, and M6 at 2.16 um (0.288 um wide,
16 a net over the FIFO), joined to the M7 strap above by vias of 21 cuts at
0.08 um, as on the slices. Each M5 strap then carries an eighth of the current
over 2.16 um segments, which leaves about 0.1 mV along M5, and each V6 array
carries 0.76 mA. The core's straps stop at the memories' halo. The offset
keeps the last M5 strap 0.4 um clear of the east edge, where the signal pins
are.

.. list-table::
   :header-rows: 1

   * - over the record FIFO, each net
     - second layout
     - third layout
   * - M5 straps, M4 to M5 vias
     - 1, 44
     - 8 (7 on VSS), 352 (308 on VSS)
   * - M6 straps, M5 to M6 vias
     - 3, 3
     - 16, 128
   * - M6 to M7 vias, cuts each
     - 3, 6
     - 16, 21
   * - drop at the FIFO, VDD and VSS, slices at no power
     - 18.4 mV, 19.1 mV
     - 1.8 mV, 1.7 mV
   * - drop at the repair table, VDD and VSS
     - 12.4 mV, 12.9 mV
     - 1.0 mV, 0.9 mV

The same checks on the third layout passed the drop (both nets), the grid (7
of 7 items) and DRC (3 of 3 items, on 191 of the die's 952 windows), so the
denser M5 straps and the new V5 and V6 arrays break no rule of the deck. The
worst point of the drop moved to the north strip's registers at
(253.6, 129.6), 0.39% (2.7 mV) on VSS. The placement, routing and timing
figures of the third layout equal those of the second at every stage (setup
+29.5 ps and hold +11.3 ps after detailed routing, no router violation).

Unread inputs
-------------

The ``[[allow]]`` entry for the ignored AHB-Lite inputs named the burst,
protection and lock signals (8 bits), but structure counted 9 unread inputs
on the first top. The ninth is ``ahb_htrans[0]``, which the slave leaves
unread on purpose (``unused_sequential`` in the slave), since a transfer is
decoded from ``htrans[1]`` alone and bit 0 only tells SEQ from NONSEQ and
BUSY from IDLE. A run of the stepping B top failed on it, and the entry now
lists it with that reason in both steppings' configurations. Structure alone
then passed on this layout (``note: unread inputs that are listed: 9``).

Sign-off
--------

The whole run was made with ``--record`` after the slice's second whole run,
which passed, so that levels and the slices' power rest on a passing run of
the slice. The drop with the slices' current in it passed:

.. list-table::
   :header-rows: 1

   * - point
     - VDD
     - VSS
   * - worst, against 1.0%
     - 0.76% (5.3 mV), at the slices' M6 pins
     - 0.39% (2.7 mV), at the north strip's registers
   * - record FIFO
     - 1.8 mV
     - 1.7 mV
   * - slice 1
     - 5.3 mV
     - 2.3 mV

That run was stopped at DRC window 34 when its session ended. It was made
again whole with ``--record`` on the same files (commit 1606519 and later
comment-only changes) and ended:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1197 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        1 of 1 items passed, 0 s
   figures: bench_beats_per_kcycle=1000 synth_cells=4408 die_area_um2=89846
     core_area_um2=86388 cell_area_um2=1161.1 power_mw=193.18 period_ns=1
     setup_slack_ns=0.078977 hold_slack_ns=0.011239 timed_endpoints=8158
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

Every check passed, DRC on 191 of the die's 952 windows (53,881 markers in
15 rules that stock blocks also break, which are not judged). Mutants caught
29 of 30 and 17 of 20. Its figures are in runs/signoff.csv.
