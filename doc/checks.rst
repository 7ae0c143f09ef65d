Cervia-RA project checks
========================

The sign-off command judges the testbench, equivalence, timing of each level,
layout and power. The checks below cover what it does not measure. Each is a
make target in checks.mk, writes its log to build/checks, and has a bad input
in tests/cases on which it must fail.

.. list-table::
   :header-rows: 1

   * - target
     - what is checked
     - on
   * - ``check-scan``
     - a random pattern shifted through every chain, with ``scan_en`` and
       ``test_mode`` at 1, arrives at each ``scan_out`` after the chain's
       length, inverted by the parity of its inversions
     - the final netlist of the slice, and of the top with the slice's
       netlist in each slice
   * - ``check-xprop``
     - no control output is unknown in any cycle from the eighth ``clk``
       edge of reset (the sixteenth at the top), in four states from an
       all-x start
     - the RTL and the synthesized netlists of both levels
   * - ``check-latency``
     - pass/fail latency from the capture pins to ``pf_valid`` and
       ``pf_fail``, for a failing and a passing beat on each channel
     - the top's RTL and synthesized netlists
   * - ``check-flat-timing``, ``check-flat-timing-b``
     - setup and hold slack of the flat design, each mode (func, shift) at
       SS and at FF, one corner a session, for stepping A and for stepping
       B on its own constraints
     - the sign-off's final netlists and parasitics of both levels, the
       slice's read once for each instance
   * - ``check-targets``
     - utilization, aspect, keep-outs, macro places and orientations, pin
       sides and ball order, the AHB pins' window, channels between
       slices, chains, routing layers, SLVT share and hold-buffer share;
       at the top (``check-drop-in-top``) the mean clock arrival at its
       registers within 10 ps of release 1.0's as released
       (runs/released_arrivals.txt) at slow, typical and fast, with the
       arrivals' spread at most 30 ps
     - the final DEF of each level, and the top's routed database,
       extracted, one corner a session
   * - ``check-grade-targets``
     - the 1.1 GHz grade: the targets of ``check-targets`` at each level, its
       spare cells (share of the cell area, at least the settings' clearance
       from every macro, inputs on their cluster's tie cell, outputs open),
       release 1.0's die and signal pins, and at the top the mean clock
       arrival at its registers within 10 ps of release 1.0's as released
       at slow, typical and fast, with the arrivals' spread at most 30 ps
     - the final DEF of each grade level against release 1.0's, and each
       top's routed database, extracted, one corner a session
   * - ``check-scan-g11``, ``check-latency-netlist-g11``,
       ``check-xprop-netlist-g11``, ``check-flat-timing-g11``
     - the checks of the same names above, on the grade
     - the grade's final and synthesized netlists, its sign-off's netlists
       and parasitics, and its constraints
   * - ``check-case-bridge``, ``bad-case-bridge-unmended``
     - the bridge's cases (``bridge_stale_answer``,
       ``bridge_reset_clk_stop``) pass, and each fails on the bridge and
       reset synchronizers of releases 1.0 to 1.2, which
       tests/cases/bridge_unmended.patch restores in a copy of the RTL
     - the RTL of the top and of the shipped top
   * - ``check-cases-m1``, ``bad-cases-m1-on-1.1``
     - the interrupt's bench cases (``budget_passes``, ``budget_irq``)
       pass on the shipped top, and each fails on release 1.1, which lacks
       the bit
     - the shipped top's RTL and routed netlist; release 1.1's RTL and the
       routed netlist of the grade's top, each with the grade's slices
   * - ``check-revision-mutants``
     - each of 18 edits of the interrupt's logic (tests/cases/
       revision_mutants.txt) makes one of those cases fail, except one
       listed with the reason why no case can catch it, which must survive
     - the shipped top's RTL, one edit a run
   * - ``check-scan-a1``, ``check-latency-netlist-a1``,
       ``check-xprop-netlist-a1``, ``check-flat-timing-a1``,
       ``check-drop-in-top-a1``
     - the grade's checks of the same names, on the shipped top
     - its final netlist and database, with the grade's slices
   * - ``check-spare-reach-a1``, ``bad-spare-reach-1.1``
     - every register output, solver net, decode, reset and read-path net
       has a spare buffer's input within its driver's reach at 75 ps and SS,
       unless its reach is under 1.5 um (listed); each new spare flop has a
       leaf of its clock in reach within 60 ps and the leaf's hold; clusters
       hop within their buffers' reach (Cervia-RA plan, Spare plan by reach)
     - the shipped top's final database; the grade's routed top, on
       release 1.1's clusters, must fail at the budget-bit flops and at the
       read-path nets that hold buffers drive
   * - ``record-spare-reach-slice``
     - the same rule, recorded and not judged, since the slice's spares are
       not changed; only a run that gives no verdict fails
     - the grade's routed slice
   * - ``check-budget-proof``, ``bad-budget-proof``
     - the listed survivor of ``check-revision-mutants`` changes neither
       ``IRQ_STATUS`` nor the interrupt: k-induction over the clk domain of
       the top with four slices' RTL, for ``clk_reset`` pulses of three
       cycles or more; any result but a proof fails
     - the shipped top's RTL; a false property must give a counterexample
   * - ``check-gds-released``, ``bad-gds-moved-shape``
     - the GDS of the seven delivered configurations, written without
       timestamps, match the SHA-256 in runs/released_gds.sha256, which
       ``make gds-checksums`` writes from a release's whole run
     - the run's layouts; the released slice with one M2 wire moved 4 nm
       must be refused
   * - ``check-survivors``
     - the mutants that survive the sign-off's draw change no output of
       their units under the port rules (Surviving mutants)
     - the RTL, one unit or group of units a mutant
   * - ``check-bad-inputs``
     - each check above fails on its bad input, for the expected reason
     - tests/cases

The controls checked for unknowns are ``pf_valid``, ``pf_fail``,
``rec_valid``, ``ahb_hreadyout``, ``ahb_hresp`` and ``irq`` at the top, and
``pf_valid``, ``pf_fail``, ``rec_valid``, ``cfg_ack`` and ``cfg_err`` at the
slice. The benches sweep each slice, clear its bands and enable capture
before beats are sent, because the state memories are unknown until swept.
They then reset each domain alone in mid-traffic.

Gate-level simulations take their cell models from the kit's Liberty, read by
Yosys into build/checks/cells.v. Liberty gives the clock gates no plain
function, so tb/cells/kit_cells.v models them, and that model serves every
drive strength and flavour of ICG.

Hold buffers are counted by name. The hold repair of the router names each
buffer it inserts ``hold`` and a number, so a buffer or delay cell whose
instance name starts with ``hold`` is counted, and its area is taken against
the area of all standard cells except fillers, decaps and taps.

Flat timing reads the top's SDC of each mode, with the port budgets counted
from the mean clock arrival over all registers of the flat design. The slices'
memories have typical views only, so they get the same 10% derate as the
top's. A loaded net without parasitics fails the run, because a slice that
``read_spef -path`` missed would otherwise be timed without wires.
The worst setup and hold paths of each run are printed with their start and
end points, split into launch clock, data and capture clock, each with the
delay in the top and in the slice. A pin's delay counts to the level that
holds the pin, and a report that cannot be split that way fails the run.

The mean clock arrival is the mean, over the rising-edge registers of the
level that are not macros, of the midpoint of each register's early and late
arrival, as the sign-off's port budgets count it. Its spread is the latest of
those midpoints less the earliest.

Landing checks
--------------

``.ci/run`` runs the sign-off command's lock, design, bench, coverage and
mutant checks on the slice, the top and the shipped top, the slice through
global placement (``make ci-flow``), the equivalence of that placed netlist
with the RTL, the early sign-off run of each level (the placed slice, the
synthesized top, the grade's synthesized netlists and the shipped top's),
the checks of unknowns, latency and scan shift on the placed slice, the
bridge cases and their failure on the old bridge, and for the shipped top
its synthesis, its equivalence with its RTL, the interrupt's cases on its RTL
and on release 1.1's, and the interrupt's mutants. A failing check stays in
the run and fails it, unless signoff/pending lists it.

Sign-off
--------

``make signoff`` deletes every build, rebuilds every configuration to GDS
with the stepping B ECO, the 1.1 GHz grade and the shipped top, runs the
sign-off command on the slice and then the top of stepping A, of stepping B,
of the grade and of the shipped top, and then every check above, flat timing
for each. It goes on past failures and lists them at the end. The stepping
B, grade and shipped-top configurations and layouts join the run through
``ECO_SIGNOFF_CONFIGS``, ``ECO_SIGNOFF_GDS``, ``GRADE_SIGNOFF_CONFIGS``,
``GRADE_SIGNOFF_GDS``, ``REVISION_SIGNOFF_CONFIGS`` and
``REVISION_SIGNOFF_GDS``, which their make includes set, and the shipped
top's checks through ``REVISION_CHECKS``. ``make signoff
SIGNOFF_FLAGS=--record`` also writes each configuration's figures to
runs/signoff.csv. The design is signed off when all seven configurations
give SIGNOFF PASS and every check passes. The metal-only revision
(``cervia_top_g11_m1``), its checks and ``bad-patch-no-spare`` stay outside
the run and run at commit 7bffab0.

Surviving mutants
-----------------

The sign-off's mutant check leaves the eight mutants below alive. Each is
proved to change no output of its unit, or group of units, in any state that
the design reaches under the rules of its ports, so no test can tell it
apart. ``check-survivors`` repeats the proofs, and ``bad-survivors`` gives
each harness a mutant of the same unit that the testbench catches, which
must end in a counterexample.

Release 1.4's draw at the tops leaves one more alive, which is not among
them: ``drained_seen`` taken as 0 at the bridge's exit from RETURN. It is
neither proved nor caught by a case, and stays listed as open.

For each case, tests/cases/survivors holds the mutation as a patch of the
RTL, and checks/survivors holds a harness and a proof script.
checks/survivor_proof.sh applies the patch to a copy of rtl/, renames the
mutated modules and runs the proof. The harness places the original and the
mutated units side by side on the same inputs and asserts in every cycle
that every output agrees. Units that feed the group are single copies driven
by the original, and everything else in the slice or top is a free input,
which can only add behaviour. Both copies start from one state, arbitrary
or all zero, with reset in the first cycle, except registers that the
mutation leaves without reset, which start free. The port rules and a model
of the kit's clock gate are shared by the harnesses in
checks/survivors/slice_rules.sv. Memory read data is a free input shared by both
copies, which is sound because every output toward the memories is
compared. Clock gates are modelled as enabled flops, which is exact for
their synchronous enables. Only a proof that ends in PASS passes; an
undecided proof or a time-out fails.

.. list-table::
   :header-rows: 1
   :widths: 22 34 26 18

   * - mutant and case
     - why no output can differ
     - harness and assumptions
     - proof
   * - ``coalesce``: lost reset of entry 2's ``word``, ``column`` and
       ``update`` (slice); ``coalesce_entry_reset``
     - They are read only while ``entry_valid[2]`` is set. That flag is
       reset, and the allocation that sets it loads all three on the same
       edge.
     - ``coalesce`` alone, no assumption; helper assertion that entry 2
       agrees while valid
     - ``abc scorr`` and ``pdr``, 25 s
   * - ``tally``: ``arrival_valid[0]`` stuck at 1 in the slot match
       (slice); ``tally_arrival_valid``
     - With no arrival the arrival count is 0 or no slot is open, so a
       false match adds 0. The unmatched flag keeps the true valid.
     - ``tally`` alone, no assumption; helper assertions for the zero count
       and for slot counts that agree while valid
     - k-induction, depth 2, 5 s
   * - ``bank_pipe`` 2: ``host_store`` inverted for ``write_address``
       (slice); ``bank_pipe_host_store``
     - The address follows ``host_addr`` while quiet and holds during the
       store. A merge or sweep write just before a request would differ,
       but then the access is refused or breaks the port's rule.
     - bank 2 with the real ``slice_regs`` and ``sweep``; ``test_mode`` 0
       and no new ``cfg_req`` before ``cfg_ack`` (Cervia-RA interface, Top
       ports and Slice ports)
     - ``abc pdr``, 7 s
   * - ``rowcount``: ``~host_write`` stuck at 1 in ``host_read`` (slice);
       ``rowcount_host_read``
     - A row-memory write also starts a host read, which meets the write on
       the memory port. Its extra ``host_ack`` comes while ``host_wait`` is
       clear, so the port sees nothing unless a request is raised before
       ``cfg_ack``.
     - ``slice_regs`` and ``rowcount`` doubled, the real ``sweep`` and four
       bank pipes; the two port rules above. The memory's address and write
       pins are compared only while it is enabled, and its write data only
       while it writes, as the macro reads them.
     - k-induction, depth 5, 324 s
   * - ``sweep`` of slice 1: ``clear_address[7]`` stuck at 0 while neither
       a sweep nor a band clear runs (top); ``sweep_clear_address``
     - The address is 0 whenever both are idle, because each pass starts
       from 0 and ends by wrapping 0xFF to 0.
     - ``sweep`` alone, no assumption
     - ``abc pdr``, under 1 s
   * - ``rowcount`` of slice 2: ``idle`` low during a host read of the row
       memory (top); ``rowcount_idle_read``
     - The dip reaches ``STATUS[4]`` and the refusal checks two cycles after
       the read's own decode, before its ``cfg_ack``, and no request can be
       in decode then.
     - ``slice_regs`` and ``rowcount`` doubled, the real ``sweep``; the two
       port rules above; every output compared except ``idle`` itself
     - k-induction, depth 5, 378 s
   * - ``cfg_bridge``: ``abandon`` in every state during a ``clk`` reset
       (top); ``cfg_bridge_abandon``
     - It changes ``done`` and ``error`` only while the bridge is idle or
       returning, and the AHB slave reads them only in its wait state, which
       it enters with the bridge requesting or refused.
     - ``ahb_slave`` and ``cfg_bridge`` doubled with their synchronizers,
       the real ``reset_sync``, ``clk`` and ``hclk`` free and unrelated;
       ``test_mode`` 0, and ``hresetn`` released on ``hclk`` after at least
       4 cycles low (Cervia-RA integration notes, Resets)
     - ``abc pdr`` on both clocks, 104 s
   * - ``tally`` of slice 2: data stage left out of ``idle`` (top);
       ``tally_idle_data``
     - Every tally update comes with a row update of the same event, and
       both units issue on the same rule, so while the tally's data stage
       holds an update the row counter or the tally's write stage is busy.
     - tally doubled, with the real ``slice_regs``, ``sweep``,
       ``rowcount``, four bank pipes and capture path; the two port rules
       above. Split in two proofs: the coalescer reads no bank from an
       accepted memory access or clear until its answer (with the other
       units' idle cut free), and, assuming that, the slice's pipeline idle
       and every tally output agree
     - k-induction (depth 3) that the tally registers agree, then ``abc
       pdr``, 89 s

Each harness was also run once with a port rule taken out, and then a
counterexample appeared (``bank_pipe_host_store``, ``rowcount_host_read``,
``rowcount_idle_read``, ``cfg_bridge_abandon`` with ``hresetn`` free), so
the rules are what the proofs rest on. Those runs are not repeated by make.
The times are from one ``make -j8 check-survivors bad-survivors`` on the
files of the commit that added the proofs, one core a proof. The whole set
takes about 7 minutes that way, so it runs in ``make signoff`` and not in
every landing. Removing the queue term from the tally's ``idle`` also passes
the ``tally_idle_data`` harness. No mutant of the draw makes that change, and
it is not a case.
