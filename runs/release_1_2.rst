Release 1.2, the repair budget interrupt
========================================

These runs patched release 1.1's routed top (build/g11/cervia_top, rebuilt
byte for byte from the grade's settings) with the repair-budget interrupt:
onto its spare cells, metal only (``make m1-gds``, configuration
``cervia_top_g11_m1``), and onto new cells beside the logic
(``make a1-gds``, ``cervia_top_g11_a1``), 8 threads, on the commits of
2026-12-21 up to the one that adds this record. Figures are the flow's own
after extraction unless a line names the sign-off. The SRAM views are
typical only, so timing figures are estimates.

The patch
---------

The revision's synthesis (``make synth-cervia_top_g11_m1``) has 4,478 cells
and 1,364 registers against release 1.1's 4,417 and 1,362. Its netlist is the
equivalence reference, not the patch: the patch is the logical difference
written against the released netlist, 24 taps traced from released
registers and 24 cells (6 NAND2, 5 NOR2, 5 INV, 4 AOI22, 2 OAI22, 2 DFF).
Every tap resolved to the net that the reading of the released cells
predicted:

.. code-block:: text

   tap done_n           _01298_      driven by u_solver.done_event$_DFF_P_ SDFHx1_ASAP7_75t_R at 250.43 127.84
   tap row_n0           _00306_      driven by u_solver.row_over\[0\]$_DFFE_PP_ SDFHx2_ASAP7_75t_R at 262.12 117.31
   tap reset            net7954      driven by rebuffer8011 BUFx3_ASAP7_75t_R at 254.93 116.23
   tap enable_write     _02829_      driven by _05884_ OAI21x1_ASAP7_75t_R at 264.01 122.44
   tap read2_n          net4512      driven by rebuffer4512 HB1xp67_ASAP7_75t_R at 262.44 121.36
   drive u_top_regs.irq$_DFF_P_/D (now net6112) from irq_d
   drive _05564_/A1 (now net4512) from read2_next_n

Metal only: reach
-----------------

The taps sit between x = 250 and 271 um, y = 116 and 128 um. The nearest
spare cluster (cluster 0, at x = 311 um) holds 13 logic cells, the next
(clusters 4 and 6) stand at x = 145 and 399 um. Each mapping below placed 13
gates in cluster 0, 8 in cluster 4 and 3 in cluster 6, and was estimated from
the placement at the slow corner before routing:

.. list-table::
   :header-rows: 1

   * - mapping
     - taps
     - nets over 90 ps
   * - nearest spare to each gate's pull
     - at the registers
     - 41 of 49
   * - the same
     - after the buffers that the netlist has (``column_mode``, ``done_event``, ``host_write``)
     - 40 of 49, but ``net1157`` runs on M6, a kept layer, so the patch stops
   * - spares by cluster, nearest the taps first
     - at the registers
     - 41 of 49
   * - the same
     - after the buffers
     - 40 of 49, stops on ``net1157``

The budget-bit flops are the bound. Even into cluster 0, 50 um away, their
nets miss by far, and no mapping can take them nearer:

.. code-block:: text

   net _00306_                SDFHx2_ASAP7_75t_R           5 pins    50.8 um   106.1 ps MISS
   net _00307_                SDFHx2_ASAP7_75t_R           5 pins    54.3 um   108.3 ps MISS
   net _00308_                SDFHx1_ASAP7_75t_R           4 pins    49.4 um   161.4 ps MISS
   net _00309_                SDFHx1_ASAP7_75t_R           4 pins    53.1 um   173.5 ps MISS
   net _01309_                SDFHx1_ASAP7_75t_R           5 pins   153.9 um   484.8 ps MISS
   net patch_both_y           NOR2xp33_ASAP7_75t_R         2 pins   252.7 um  2050.6 ps MISS
   reach: 41 of 49 nets over 90 ps at the slow corner

The plan's fallback applies: the metal-only revision stays open. Its layout
was made all the same, to have the sign-off measure the miss.

Metal only: layout
------------------

M6, M7, V5 and V6 were chosen as the masks to keep before the patch, and the
1,092 nets with wires there were refused as taps or clock leaves. The patch
touched 52 nets: its 23 new nets, 24 taps, the two pins that it drives
(``net6112``, ``net4512`` lose a load), the three clusters' tie nets and the
clock leaf ``clknet_leaf_54_clk`` for its two flops. In the scratch DEF the
other 12,283 signal nets were special, with their wires as special wires of
the same rectangles (a regular wire's ends extended by half its width), and
the 52 nets were routed on M1 to M5 in 9 s with no violation, then spliced
into the patched DEF.

.. code-block:: text

   hold_nets: 12283 nets held as special, 52 patch nets free
   [INFO DRT-0199]   Number of violations = 0.
   hold_nets: 52 patch nets spliced into 12335

Against release 1.1's routed DEF, the spliced DEF differs in the wiring of
28 nets and has 24 new ones, exactly the 52 of the patch's list (compared
net by net with the scratch tool's parser), and the sign-off's frozen check
counts the same 52 nets rerouted.

.. list-table::
   :header-rows: 1

   * - figure (flow, extracted)
     - release 1.1
     - metal only
   * - WNS
     - +44.2 ps
     - -1,636.1 ps
   * - TNS
     - 0
     - -2,374.0 ps
   * - hold
     - +6.8 ps
     - +6.8 ps
   * - worst transition slack
     - +15.3 ps
     - -1,285.0 ps (147 pins)

.. image:: m1_patch.png
   :width: 100%
   :alt: the metal-only patch's wires on M1 to M5 from the solver and the registers to spare clusters 4, 0 and 6

On new cells
------------

The same patch with new cells (NOR2xp67, AOI22x1 and OAI22x1 where the spares
have xp33 and xp5) placed where their nets pull them, legalized with every
other cell locked, fillers out and back, and the touched nets routed again
incrementally. The stage takes 7 s. Every net reaches within 75 ps before
routing, the project's own bound for new cells:

.. code-block:: text

   reach: 0 of 50 nets over 75 ps at the slow corner
   cells: 24 added, 0 removed, 0 resized, 0 moved
   nets routed again: 50
   [INFO DRT-0199]   Number of violations = 0.
   wns_ps 44.2
   hold_ps 6.8
   worst_slew_slack_ps 14.9

The router's incremental pass also moved two neighbouring nets (``_02466_``
and ``net1115``), so 52 nets differ from release 1.1's DEF. On every layer
that is allowed; a metal-only patch holds the other nets as special nets for
that reason.

.. image:: a1_patch.png
   :width: 100%
   :alt: the new cells beside the solver and the registers, with the patch's wires

Checks of the revision
----------------------

.. code-block:: text

   check-case-m1-budget_passes          BENCH PASS (revision RTL)
   check-case-m1-budget_irq             BENCH PASS
   check-case-a1-netlist-budget_passes  BENCH PASS (routed netlist on new cells, with the grade's slices)
   check-case-a1-netlist-budget_irq     BENCH PASS
   bad-case-m1-on-1.1-budget_passes     BENCH FAIL (4 failed checks)   release 1.1 RTL
   bad-case-m1-on-1.1-budget_irq        BENCH FAIL (10 failed checks)
   bad-case-m1-on-1.1-netlist-...       BENCH FAIL (4 and 10)           release 1.1 routed netlist
   revision_mutants: 17 of 18 caught, 1 listed as uncatchable
   bad-patch-no-spare                   patch: no spare cell of type XNOR2 left for gate parity

The mutant check first had two survivors. Dropping bit 15 from the column
budget survived because no case had a column pass over budget in slice 3
alone, so ``budget_passes`` gained one. Dropping the slice-error term
survives by reasoning: a slice refuses only the hold write, before any word
is read, so a stopped pass always leaves its kind's budget bits at 0. It is
listed in the mutant list with that reason and has no proof.

Whole sign-off
--------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 48e94e8 with an empty build folder, from 06:28 to 09:54, 206 minutes (8 threads;
CI ran beside it for its first 15 minutes). An earlier start on ef92533 was
stopped after 20 minutes: the metal-only patch's input sum read its list of
nets on kept layers before any rule had made it, so no configuration was
signed off; 48e94e8 mends that and also makes the revisions' synthesized
reference a prerequisite of the sign-off.

.. code-block:: text

   SIGNOFF PASS cervia_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_b: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 29 passed; open: frozen; not applicable: antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_top_g11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_top_g11_a1: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_g11_m1 (not signed off): 28 passed; open: slack, electrical; not applicable: antenna, rebuilt, faults, record
   failed:
   nothing

The metal-only revision's open items, from its report:

.. code-block:: text

   slew/func/SS fail 140 pins over; worst spare_4_9/B1 1.315 ns (at most 0.09), spare_6_3/Y 1.297 ns (at most 0.09)
   capacitance/func/SS fail 2 pins over; worst spare_6_3/Y 28.46 fF (at most 23.04), spare_6_1/Y 27.25 fF (at most 23.04)
   setup/func/SS fail -1.51 ns (at least 0), u_solver.clearing$_DFFE_PP_/QN to spare_0_14/D; 3 of 3954 endpoints miss, by 2.153 ns in all
   frozen: ports, placement, base_layers, pins, pin_order, outline, clock_tree, layer/V5, layer/M6, layer/V6, layer/M7: 0 changes

Release 1.0's and 1.1's layouts and netlists came out byte for byte as in
release 1.1's whole run (routed DEFs of both levels of stepping A, the ECO
DEFs of stepping B, the grade's routed DEFs, and the four synthesized
netlists, compared file by file), and their rows of runs/signoff.csv were
rewritten unchanged. Every hand-off view equals release 1.1's run's but the
GDS files, which differ in their bytes; their geometry was not compared in
this run. Both revisions' DEFs equal those of the runs above.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 top
     - metal only (m1)
     - new cells (a1)
   * - setup slack, SS
     - +39.8 ps
     - -1,510.0 ps
     - +39.8 ps
   * - hold slack, FF
     - +7.2 ps
     - +7.2 ps
     - +7.2 ps
   * - worst data transition, SS
     - 69.2 ps
     - 1,315 ps (140 pins over 90 ps)
     - 72.1 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
     - 0, 0
   * - cells added, removed, resized, moved
     - 
     - 0, 0, 0, 0
     - 24, 0, 0, 0
   * - nets rerouted
     - 
     - 52
     - 52
   * - IR drop
     - 0.81%
     - 0.81%
     - 0.81%
   * - utilization
     - 74.7%
     - 74.7%
     - 74.7%

The revision's own checks in the same run:

.. code-block:: text

   check-flat_g11_a1-func-SS    worst setup u_slice0/u_coalesce.entry_valid[7] to merge_update[166], slack 42.3 ps
   check-flat_g11_a1-func-FF    worst hold ahb_haddr[17] to u_ahb_slave.bridge_address[15], slack 7.0 ps
   check-scan-a1                scan_shift: pass, 20 chains of cervia_top
   check-latency-netlist-a1     FIGURE pf_latency_cycles 5
   check-xprop-netlist-a1       4018 cycles checked, 0 with an unknown control output
   check-drop-in-top-a1         clk -2.6, +0.5, +2.9 ps; hclk -6.6, -4.1, -2.5 ps (slow, typical, fast); drop_in: pass
   check-drop-in-top-m1         clk -2.0, +0.9, +3.2 ps; hclk -6.4, -4.0, -2.4 ps; drop_in: pass
   check-cases-m1               BENCH PASS on the revision's RTL and on a1's routed netlist
   bad-cases-m1-on-1.1          BENCH FAIL (4 and 10 failed checks) on release 1.1's RTL and routed netlist
   check-revision-mutants       revision_mutants: 17 of 18 caught, 1 listed as uncatchable
   equiv-cervia_top_g11_m1, -m1-routed, -a1-routed   Verdict: EQUIVALENT (exit 0)

Not run: ``signoff run --release`` on either revision. The metal-only one
cannot pass it while its items are open.
