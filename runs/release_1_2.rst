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

Full mask set: spare cells placed by reach
------------------------------------------

The metal-only form missed because of the top's spare plan: eight clusters
counted by an area share (1.8% of the netlist's cell area), spread evenly at
least 5 um from every macro, and made of the weakest cells of their kinds.
Release 1.2 became a full mask set, ``cervia_top_g11_a1``, with the
interrupt on new cells and the top's spare cells placed by reach (Cervia-RA
plan, Spare plan by reach). These runs were made on commit 7fb4033 with
``THREADS=8``, and the whole run below rebuilt them from a clean checkout.

The plan
~~~~~~~~

The plan reads a query of the revision's logic laid out without spares
(build/g11_a1_logic) and gives 97 clusters of 359 cells (runs/top_a1_spare_plan.txt):

.. code-block:: text

   plan: 1931 required nets, 1813 beyond release 1.1's spare buffers
   plan: 73 tap points
   plan: 13 full clusters, each tap point within 25.8 um of one (tap buffer hop 51.5 um)
   plan: full cluster on hclk at 274.806 124.200
   plan: full cluster on hclk at 249.750 131.490
   plan: hop point at 626.292 116.910 between old1 and old7 (100.8 um, reach 51.5)
   plan: 97 clusters (15 full, 73 tap, 9 hop), 359 cells, 0 required nets left uncovered

The first plan, on release 1.1's top without the interrupt, left 12 nets
uncovered in the laid-out revision, because the nets that the patch taps
carry the patch's load there (``_01290_``, a tapped register output, had a
reach of 1.5 um there, and its nearest tap point stood 2.2 um away). The plan was therefore made on the revision's own logic, planned 0.5 um
inside each reach, and a net whose reach is under 1.5 um counts as having
no room for a tap. The planned place of one tap point was taken by a patch
cell and slid 1.7 um east, within its nets' reach.

.. image:: top_a1_spares.png

The top with the plan's clusters lit (release 1.1's eight clusters in grey):
most tap points stand in the rows of the solver and the register block, the
full clusters along the south edge of the north strip, in the channels and
at the south-west corner, and the hop points at the east end and in the west
column.

Cover
~~~~~

The spare-reach check on release 1.1's routed top (``bad-spare-reach-1.1``)
and on release 1.2's (``check-spare-reach-a1``), at 75 ps and SS:

.. list-table::
   :header-rows: 1

   * - nets
     - release 1.1
     - release 1.2
   * - register outputs
     - 68 of 1,116 (6.1%)
     - 1,116 of 1,116, 2 without room
   * - solver state
     - 0 of 229
     - 228 of 228, 2 without room
   * - decodes
     - 21 of 90
     - 101 of 101, 54 without room
   * - reset tree
     - 27 of 92
     - 92 of 92, 2 without room
   * - read path
     - 12 of 391
     - 393 of 393, 65 without room
   * - other logic (recorded)
     - 2,173 of 7,366 (29.5%)
     - 5,682 of 7,366 (77.1%)
   * - hops over their reach
     - 7 (91 to 180 um against 51.5 um)
     - 0
   * - verdict
     - ``spare reach: FAIL (1797 misses)``
     - ``spare reach: PASS (0 misses)``

On release 1.1's top the check fails at the eight budget-bit flops (reach 7.0
to 27.0 um, nearest spare buffer 51.4 to 58.1 um away) and at ``net4512``
(HB1xp67, reach 7.5 um, nearest 56.4 um). The nets without room, listed by
name in the check's log, are mostly the read multiplexer's xp33 gates and
the register block's decodes, at 42 to 70 ps already.

Every new flop has a ``clk`` leaf in reach, and the two among the hclk
registers an ``hclk`` leaf too: added clock wire 0.6 to 43.3 um, clock
transition 25.9 to 44.2 ps against 60 ps, and an arrival shift of 0.4 to
5.4 ps at the leaf's other sinks, whose hold slack at FF is 9.2 ps or more.
Release 1.1's clusters 1, 5 and 7 have no ``clk`` leaf in reach for their
flops; the check lists them and does not count them.

The slice (``record-spare-reach-slice``, judged nowhere, since the slice is
not changed) covers 3,453 of its 5,077 register outputs (68.0%, 18 without
room) and 49.6% of its other nets, and fails the rule with 1,627 misses. It
is open for the slice's next base revision (signoff/pending).

Routed trials
~~~~~~~~~~~~~

Release 1.1's routed top with the plan's clusters alone (``cervia_top_g11_t0``,
359 cells added, none moved, 97 tie nets routed) is the base. Each trial is
mapped by the metal-only stage, routed on M1 to M5 with every other net held,
extracted and timed by the flow. The mapping now takes the plan's x1 masters
besides the released ones, and puts a spare BUFx2 on every tap or gate output
whose readers lie beyond 12 um, with BUFx6f hops every 90 um.

.. list-table::
   :header-rows: 1

   * - trial
     - nets
     - over 90 ps at SS, routed
     - routed over estimated
     - WNS, hold
   * - release 1.1's metal-only form (for comparison)
     - 49
     - 41 before routing, 140 pins after
     - 
     - -1.51 ns, +7.2 ps
   * - (a) release 1.2's patch, ``cervia_top_g11_ta``
     - 82
     - 4
     - mean 0.99, worst 1.30
     - -102.2 ps, +6.8 ps
   * - (b) solver to the pass/fail register in the channel between slices 1
       and 2, ``cervia_top_g11_tb``
     - 7
     - 0
     - mean 0.80, worst 1.01
     - +44.2 ps, +6.8 ps
   * - the same mapping on release 1.1's top alone, ``cervia_top_g11_ta0``
     - 
     - stops: ``no spare buffer left near 239.26 122.89``
     - 
     - 

Trial (a)'s misses, from build/g11_ta/cervia_top/trial.txt:

.. code-block:: text

   net                      driver                   pins  span um estimated ps  routed ps  ratio
   patch_budget_enable_hop0 BUFx2_ASAP7_75t_R           4     55.5        105.6       98.5   0.93  over
   patch_budget_status_hop0 BUFx2_ASAP7_75t_R           4     62.0        112.8       99.9   0.89  over
   patch_irq_next_n_hop0    BUFx2_ASAP7_75t_R           2     57.4         95.7       90.7   0.95  over
   patch_read2_hop0         BUFx2_ASAP7_75t_R           3     50.5         93.7      121.9   1.30  over

Trial (a) misses. Its gates spread over five full clusters (81, 83, 92, 94
and 95) 9 to 54 um apart, since the solver's rows hold no free run of 5.7 um for a full cluster
within an x1 gate's reach, and the outputs of the two new flops and of two
gates are buffered by BUFx2 cells that reach 51.5 um while their far readers
stand 50 to 62 um away. This revises the plan, which was not done in this
job: the full cluster should be split into gate groups small enough for the
gaps in the solver's and the register block's rows, and a hop beyond a
BUFx2's reach should start on a BUFx6f. Trial (b) passes; its solver tap hops
71.6 um on a BUFx2 to release 1.1's cluster 0 in the north strip, and the
gate's output 57.9 um on another BUFx2 into the channel. The worst ratio of
routed to estimated transition, 1.30, is ``patch_read2_hop0``. The 75 ps bound keeps a net estimated at it
within 90 ps up to a ratio of 1.2, so the bound leaves the margin that F-2
asked for on 81 of the 82 nets.

A first revision of the plan was tried after the whole run had started, and
is not in release 1.2. With the full clusters within a quarter of a tap
buffer's hop (12.9 um) of every tap point (``make trials``, base
``cervia_top_g11_t0n``, trial ``cervia_top_g11_tan``), the plan gives 108
clusters (27 full, 73 tap, 8 hop points) of 513 cells, and reports two tap
points in the solver's rows without a full cluster that near and 14 hclk
registers without a full cluster on ``hclk`` in reach. Release 1.2's patch
then takes its gates from five clusters within 12 um of each other and
leaves 1 of 73 nets over 90 ps after routing: ``_00312_``, the SDFHx1 of
``column_over[2]``, at 90.4 ps (88.7 ps estimated), whose readers stand
within the mapping's 12 um, so that it took no tap point although its net
reaches only 7.0 um on release 1.1's top. WNS is +15.1 ps and hold +6.8 ps. The
next revision therefore needs the smaller gate groups for the solver's rows
and a mapping that buffers a tap by its net's own reach.

The eighteenth mutant
~~~~~~~~~~~~~~~~~~~~~

``check-budget-proof`` proves with SymbiYosys (Yosys with read_slang, abc pdr
and yices) that dropping the slice-error term of the budget event changes
neither ``IRQ_STATUS`` nor the interrupt. The harness is the clk domain of
the top with four ``cervia_slice`` instances in functional mode, and
``top_regs`` beside the mutated copy on the same inputs. The invariant is
that a slice that accepts the solver's hold write stays quiet until its
release, so a pass can stop only at a refused hold, before any count of its
kind is incremented, and the kind's budget bits stay 0.

.. code-block:: text

   idle: PASS      abc pdr, Property proved (the slice's idle rule, on a whole slice with free ports and reset)
   budget: PASS    smtbmc yices, successful proof by k-induction, depth 6
   reach: PASS     cover of a pass stopped by a slice error, reached at step 21
   budget proof: PASS
   bad-budget-proof: budget proof: FAIL (counterexample in inverted, ...)

The SRAMs' read data, the fail-record unit, the bridge's synchronizer flops
and hclk-side request fields, each slice's configuration read data and the
units behind the slice's register block other than capture and sweep are
left free, which only adds behaviour. The proof assumes ``clk_reset`` pulses
of three cycles or more. A two-cycle pulse, which the reset synchronizers can
give after a short ``rst_n`` pulse, is not proved: a cover found a pass that
reads a slice which is not held (step 43), from a late memory answer left
over from before the reset, and the step to a differing budget bit lies
beyond 1,000 cycles and was not run. The mutant therefore stays listed, with
that reason.

GDS
~~~

The GDS is written without timestamps since commit 83b0818, and the SHA-256
of releases 1.0's and 1.1's six layouts stand in runs/released_gds.sha256.
They were written from the seventh whole run's DEFs (commit 48e94e8), and a
flat XOR of each of those timestamp-free layouts against the same run's
hand-off GDS, in 50 um tiles on every layer, found 0 differing shapes for all
six (the slice in about 66 s, each top in 280 to 310 s). That XOR ran on the
machine of the seventh whole run, whose logs did not survive its
replacement; the checksums are its result, and ``check-gds-released`` holds
every later run to them. ``bad-gds-moved-shape`` moves one M2 wire of the
released slice by 4 nm and is refused (``5 of 6 match, MISMATCH
cervia_slice``).

Eighth whole sign-off
~~~~~~~~~~~~~~~~~~~~~

``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of
commit 7fb4033 with an empty build folder, from 13:30 (8 threads; CI
ran beside it for its first 21 minutes, and the routed trials of the next
plan during its sign-off runs). The clone stood outside the project's folder,
so the sign-off found no lock to compare and gave ``lock`` as not applicable
in every run; the ``--release`` run below, from a checkout of the same commit
beside the lock, compared it.

.. code-block:: text

   SIGNOFF PASS cervia_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_b: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_slice_g11: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_b (not signed off): 28 passed; open: frozen; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_top_g11: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS cervia_top_g11_a1: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
   SIGNOFF OPEN cervia_top_g11_m1 (not signed off): 27 passed; open: slack, electrical; not applicable: lock, antenna, rebuilt, faults, record

The sign-off runs ended at 16:47 and the whole run at 17:25, 235 minutes,
with ``failed: nothing``: every project check passed and every bad input
failed as it must. Among them:

.. code-block:: text

   check-gds-released       gds checksums: 6 of 6 match
   bad-gds-moved-shape      FAIL gds checksums: 5 of 6 match, MISMATCH cervia_slice
   check-spare-reach-a1     spare reach: PASS (0 misses)
   bad-spare-reach-1.1-*    MISS at u_solver.row_over[0..3] and column_over[0..3], MISS net4512
   record-spare-reach-slice spare reach: FAIL (1627 misses), recorded
   check-budget-proof       idle: PASS, budget: PASS, reach: PASS, budget proof: PASS
   bad-budget-proof         budget proof: FAIL (counterexample in inverted, ...)
   check-drop-in-top-a1     clk -2.6, +0.5, +2.9 ps; hclk -6.6, -4.1, -2.5 ps (slow, typical, fast); drop_in: pass

``signoff run signoff/cervia_top_g11_a1.toml --release``, from a checkout of
7fb4033 beside the lock on the whole run's build, passed 30 items (lock and
levels among them) and failed one, ``record``: the committed runs/signoff.csv
still held the cell area of the run before the spare plan (1,258.1 um2
against 1,291.3). The whole run's recorded figures were committed (1b0c870),
and the run from that commit, whose configuration and flow for the revision
are 7fb4033's, gave ``SIGNOFF PASS cervia_top_g11_a1: 31 passed; not applicable:
antenna, rebuilt, faults``.

The frozen item of ``cervia_top_b`` was tried again with signoff 1.6d in this
run and stops as before ("frozen.start is the final layout itself"), so its
'tool:' row stands. Release 1.0's and 1.1's six configurations give the same
verdicts and recorded figures as in the seventh whole run (release 1.1's top:
setup +39.8 ps, hold +7.2 ps, IR drop 0.81%, 1,255.6 um2 of cells), , and
``check-gds-released`` finds their GDS equal to the committed checksums, so
their geometry is that of release 1.1's hand-off (GDS above).
The layout of ``cervia_top_g11_a1`` equals, byte for byte, the one that the plan's runs
above made (7_patch.def, and the plan file).

Release 1.2's figures against release 1.1's top in the same run:

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - release 1.1 top
     - release 1.2 (a1)
   * - setup slack, SS (TNS)
     - +39.8 ps (0)
     - +39.6 ps (0)
   * - hold slack, FF, 10 ps uncertainty
     - +7.2 ps
     - +7.2 ps
   * - worst data transition, SS
     - 69.2 ps
     - 74.5 ps (``patch_both/B``)
   * - DRC, beyond the stock markers
     - 0
     - 0
   * - static IR drop
     - 0.81%
     - 0.81%
   * - cells added, removed, resized, moved
     - 
     - 383 (24 of the interrupt, 359 spare), 0, 0, 0
   * - nets routed again
     - 
     - 180
   * - cell area, utilization
     - 1,255.6 um2, 74.7%
     - 1,291.3 um2, 74.8%
   * - power, with four slices
     - 205.8 mW
     - 205.8 mW

The 180 nets routed again are the 26 nets that the interrupt taps, its 24
output nets and the 97 tie nets of the new clusters, which the patch stage
routes, and 33 neighbouring nets that the router moved with them. The frozen
check finds ports, placement, pins, pin order, outline and clock tree
unchanged, with the two interrupt flops and the 15 spare flops
(``spare_*_12``) excepted, and no excepted name unmatched.

The sign-off's DRC checks 191 windows of 10 um on this die, a fifth of them,
as its rule gives. Judged by the extent of the devices in each window's
layout, 74 of the 97 new clusters lie wholly in a checked window and 13 in
part. The windows of clusters 55, 76, 77 and 80 (tap points), 90 and 93
(full clusters) and 97, 100, 101 and 104 (hop points) went unchecked.

