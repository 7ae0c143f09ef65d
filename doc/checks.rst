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
       slices, chains, routing layers, SLVT share and hold-buffer share
     - the final DEF of each level
   * - ``check-frozen-top-b``
     - the top's stepping B layout is line for line stepping A's routed
       layout, so that every frozen item holds; it stands in for the
       sign-off's frozen check, which refuses a final layout equal to its
       start (signoff/pending), and fails on any difference
     - the routed DEF of stepping A and the ECO's DEF of stepping B, top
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

Landing checks
--------------

``.ci/run`` runs the sign-off command's lock, design, bench and mutant checks
on both levels, the slice through global placement (``make ci-flow``), the
equivalence of that placed netlist with the RTL, the early sign-off run of
each level (the placed slice, the synthesized top), and the checks of unknowns,
latency and scan shift on the placed slice. A failing check stays in the run
and fails it, unless signoff/pending lists it.

Sign-off
--------

``make signoff`` deletes both levels' builds, rebuilds them to GDS with the
stepping B ECO, runs the sign-off command on the slice and then the top of
stepping A and then of stepping B, and then every check above, flat timing
for each stepping. It goes on past failures and lists them at the end. The
stepping B configurations and layouts join the run through
``ECO_SIGNOFF_CONFIGS`` and ``ECO_SIGNOFF_GDS``, which the ECO's make include
sets. ``make signoff SIGNOFF_FLAGS=--record`` also writes each
configuration's figures to runs/signoff.csv. The design is signed off when
all four configurations give SIGNOFF PASS and every check passes.

Surviving mutants
-----------------

The sign-off's mutant check leaves the mutants below alive. Each changes no
port in any state that the design reaches under its interface rules, by the
reasoning given. The proofs and probes in the table were run once on the RTL
of commit 848f7ea with the top-level testbench's ten runs, as scratch work
that make does not repeat. None of these mutants has a test, because no
legal input sequence tells it apart.

.. list-table::
   :header-rows: 1
   :widths: 26 54 20

   * - mutant
     - why no port can differ
     - evidence
   * - ``coalesce``: lost reset of entry 2's ``word``, ``column`` and
       ``update`` (slice)
     - They are read only while ``entry_valid[2]`` is set. That flag is
       reset, and the allocation that sets it loads all three registers on
       the same edge, so their reset value is never seen.
     - reasoning
   * - ``tally``: ``arrival_valid[0]`` stuck at 1 in the slot match (slice)
     - With no arrival, both masks and the arrival count are 0, so a false
       match adds 0 to a slot. The unmatched flag keeps the true valid, and
       a second arrival needs a first.
     - reasoning
   * - ``bank_pipe`` 2: ``host_store`` inverted for ``write_address``
       (slice)
     - The address follows ``host_addr`` while quiet and holds during the
       store, which gets the right address. A merge or sweep write in the
       cycle before a request would differ, but a merge there means the
       pipeline was busy and the access is refused, and a sweep there needs
       a second request before ``cfg_ack``, which the port forbids.
     - reasoning
   * - ``rowcount``: ``~host_write`` stuck at 1 in ``host_read`` (slice)
     - A row-memory write also starts a host read, which meets the write on
       the memory port and leaves its pins unchanged. Its extra
       ``host_ack`` comes when ``host_wait`` is clear, so ``cfg_ack`` and
       ``cfg_rdata`` do not change unless a request is raised before
       ``cfg_ack``.
     - reasoning
   * - ``sweep`` of slice 1: ``clear_address[7]`` stuck at 0 while neither
       a sweep nor a band clear runs (top)
     - The address is 0 whenever both are idle, because each pass starts
       from 0 and ends by wrapping 0xFF to 0.
     - unbounded equivalence proof of the mutated and the original
       ``sweep`` on all outputs, reset in the first cycle
   * - ``rowcount`` of slice 2: ``idle`` low during a host read of the row
       memory (top)
     - The dip reaches ``STATUS[4]`` and the refusal checks of the decode
       stage two cycles after the read's own decode, before its
       ``cfg_ack``, and no request can be in decode then.
     - probe in all ten runs: 180 to 1,200 dips a run, the nearest request
       11 cycles away
   * - ``cfg_bridge``: ``abandon`` in every state during a ``clk`` reset
       (top)
     - It changes ``done`` and ``error`` only while the bridge is idle or
       returning. The AHB slave reads them only in its wait state, which it
       enters with the bridge in its request state or refused. A
       ``hresetn`` pulse that misses every ``hclk`` edge could break this,
       and the integration notes (Resets) forbid it.
     - probe: ``done`` differs on 10 to 100 cycles a run, never in the
       slave's wait state
   * - ``tally`` of slice 2: data stage left out of ``idle`` (top)
     - Every tally update comes with a row update of the same event, and
       both units issue on the same rule, so while the tally's data stage
       holds an update the row counter or the tally's write stage is busy.
     - probe: 0 cycles with a changed ``pipeline_idle`` in all ten runs;
       bounded proof to 21 cycles from reset, the unbounded proof did not
       finish in 20 minutes
