Cervia-RA design review
=======================

The plan (Cervia-RA plan) was reviewed twice by reading it against the
requirements, and each finding came with a concrete failing case. Nothing was
run in either review. The plan was fixed after each review. Rows DR-1 to DR-9
come from the first review, and rows R2-1 to R2-6 from the second, which read
the fixed plan. Row M-1 comes from the sign-off's mutant check of the frozen
RTL. Rows G-1 to G-5 come from the review of the 1.1 GHz speed grade's plan
(Cervia-RA plan, Speed grade 1.1), which read it against the requirements and
release 1.0's records. Rows MR-1 to MR-5 come from the review of the plan of
release 1.2, the metal-only revision of the grade's top (Cervia-RA plan,
Release 1.2), where they were numbered M-1 to M-5; it read the plan against
the requirements, the interface, the top's RTL, the locked bench cases and
the grade's records. Rows F-1 to F-5 come from the review of the plan of
release 1.2 on a full mask set, with the top's spare cells placed by reach
(Cervia-RA plan, Spare plan by reach); it read the plan against the
requirements, the records of releases 1.1 and 1.2, the spare and patch stages
and the frozen check's rules. Rows B-1 to B-5 come from the review of the
mended configuration bridge of release 1.3 (Cervia-RA plan, Configuration
bridge and Resets; Cervia-RA interface, Reset of one domain alone), which
read the plan, the interface and the integration notes' reset rules against
the requirements, without the RTL, and worked each case in a cycle model.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - test or run
   * - DR-1
     - An entry allocated at t with its bank idle read at t+1 and merged at
       t+3, the cycle in which beat 3 of the burst arrives. With bit 2 failing
       in beat 0 and bit 98 of the same codeword in beat 3, the second bit is
       lost (no event, tally, row count or record), or a second entry doubles
       the tally and row traffic.
     - high
     - An entry reads no earlier than t+2 and merges at t+4 or later. Beats hit
       only up to the cycle before the merge. A later beat allocates a new
       entry, whose read is answered from the pending write.
     - ``+test=coalesce``: two bits of one codeword in two beats of a burst,
       and bursts back to back to one state word.
   * - DR-2
     - Only the farthest slice had a second pass/fail register (six cycles
       against five). A fail on channel 3 alone shows pass for its cycle and
       fail for the next, and ``pf_valid`` doubles.
     - high
     - All four paths have the same depth. A further stage goes on all four
       or after the OR.
     - The pass/fail monitor of every run, which checks the latency, and
       ``+test=coalesce``, in which one channel fails only on its last
       beat.
   * - DR-3
     - A ready registered on both sides of the slice boundary judged a stale
       cycle: record A0 arrived twice and A3 never, and no counter saw it.
     - high
     - Credit link with ``rec_credit``. At most one credit a cycle, only with
       FIFO room for all credits in flight, and ``rec_valid`` alone is a
       transfer.
     - ``+test=records``: ``rec_ready`` held low and toggled at random
       under heavy events, each record delivered once or counted as
       dropped.
   * - DR-4
     - A sweep was accepted and capture enabled 40 cycles later. A beat set
       word 200, the sweep then zeroed it and a later uncorrectable codeword
       was lost. A sweep during a solve zeroed what the solver read, and the
       solver overwrote a table entry that AHB had just written.
     - high
     - Busy flag a slice (sweep, band clear, hold). Capture enable and
       commands end with ``cfg_err`` while it is set. The solver holds all
       four slices and the table port, and AHB table accesses during a pass
       end with ERROR.
     - ``+test=collisions``: capture enable during a sweep, a sweep and
       table accesses during a solver pass, each refused with memory
       unchanged. ``STATUS[4]`` read at each cycle around the last row
       write agrees whether the tally memory finishes with the row memory
       or before it.
   * - DR-5
     - Map and region registers behind clock gates enabled only by the write
       strobe got no clock during ``rst_n``, so they never reset, and gate
       simulation from a random start failed.
     - high
     - A gate in front of registers with a reset value is enabled by the
       write strobe or the reset.
     - ``+test=maps``: the maps and region registers read their reset
       values after a reset. Gate simulation of every run from random
       starts in the sign-off.
   * - DR-6
     - With ``rst_n`` low alone, perhaps with ``clk`` stopped, an AHB read of
       a slice register waited for an acknowledge that never came, so the
       fabric hung, and the stale request ran after the release.
     - high
     - ``rst_n`` is also synchronized into ``hclk``. While it is seen,
       accesses that need ``clk`` end with ERROR, and the bridge waits for
       its acknowledge to be low before the next request.
     - ``+test=clk_reset``: ``rst_n`` alone during traffic and during a
       bridged access, with ``clk`` running and stopped, and an access right
       after the release.
   * - DR-7
     - Tallies outlive the region sweep, so a column pass after each region
       found the same column again (four duplicates a solve, a full table
       after 64). A table clear tied to the sweep erased entries loaded over
       AHB.
     - high
     - The repair domain is a row band of 16 regions, with tallies and row
       counts cleared by a band clear. The solver runs once a band with
       separate row and column commands, and the table clear is a command of
       its own.
     - ``+test=band``: three regions of one band with a column fault across
       them, one column repair, and entries preloaded over AHB kept.
   * - DR-8
     - ``spare_rows`` 2, ``spare_cols`` 1. Rows 3 and 5 fail in groups 0 and
       1 and take both spare rows. Rows 9 and 11 fail in group 4 (tally 2,
       not over 2), so no column repair is listed, although one is now
       needed.
     - medium
     - None in hardware. The iterated analysis needs the column list of each
       row, which the region sweep discards. The solver is specified as
       first-pass must-repair and reports the spares used against the budget.
     - ``+test=repair``: this case, expecting the first-pass result and the
       reported usage.
   * - DR-9
     - A new state word on every beat, with two failing bits in each
       codeword, gives events in one tally word and one row word every cycle,
       twice the capacity of a single-port memory. The plan had no queue or
       counter for events.
     - high
     - Pending-increment queues with drop counters and sticky flags. The
       sustained rate is stated for BL16 bursts, under which each memory is
       at most half busy. Any loss outside that is counted.
     - ``+test=density``: bursts at full uncorrectable density with no
       drops, then a new word on every beat with counters and memories as
       the model gives. ``+test=workload`` measures the sustained rate.
   * - R2-1
     - Credits that never expired collected in idle slices. With one failing
       channel, after about 42 records the three idle slices held all 128
       credits and every further record was dropped. Stored credits also let
       four slices send in one cycle into a FIFO with one write port.
     - high
     - A credit is valid for one fixed cycle and lapses if the slice has no
       record. The top reclaims it after the round trip, and all four links
       have the same latency.
     - ``+test=records``: channel 0 alone for 300 events, every record
       delivered, and all four channels sending, each record written
       once.
   * - R2-2
     - Tally or row updates to words A, B, A in successive cycles: the second
       A read before the first A was written and merged while the write
       register held B, so an increment was lost with all drop counters at
       zero.
     - high
     - Fixed in the tally and row pipelines. Updates start on alternate
       cycles and a same-word update takes the write register, which is
       exact for any sequence.
     - ``+test=coalesce``: events on tally and row words in successive
       cycles, memories against the model with the drop counters at zero.
   * - R2-3
     - Asynchronously asserted synchronizer outputs were used as synchronous
       resets and as the ``hclk`` status, so they changed inside other
       registers' setup windows. A lost access could get OKAY, and
       ``rec_valid`` and ``pf_valid`` could go metastable toward the
       neighbours.
     - high
     - Each reset synchronizer is followed by two ordinary flip-flops of the
       destination domain before any use.
     - The sign-off's crossings check, and ``+test=clk_reset`` and
       ``+test=ahb_reset`` (resets during traffic and bridged accesses).
   * - R2-4
     - The top's IR-drop check had no load for the four slices (72 mW of
       SRAMs plus their cells), so its figure would be far too low.
     - high
     - The sign-off takes each slice's power from the slice's own passing
       run (43.9 mW each) into the top's drop analysis. With that load the
       first top run read 3.76% at the slices' pins, and the top's M7 straps
       were moved over each slice's supply pins with 21-cut vias. If the
       slice's run does not pass on the same RTL, the slices count as no
       load, so the top's drop is judged only after a passing slice run.
     - Top sign-off, ir check: 0.76% with the four slices' 175.7 mW in
       the load.
   * - R2-5
     - An AHB write in the first cycle after ``hresetn`` rose was lost with
       an OKAY response, because the slave was still held by its reset
       synchronizer.
     - high
     - The AHB slave takes ``hresetn`` as a timed synchronous reset and holds
       such a transfer with wait states until the bridge leaves reset.
     - ``+test=ahb_reset``: a write in the first cycle after an ``hresetn``
       release, checked by a read back.
   * - R2-6
     - The first failing column group of a row cannot follow beat order once
       beats are coalesced and written in any order, so the stored group
       depended on timing.
     - medium
     - Fixed in the specification: the lowest-numbered failing group of the
       row, kept as a minimum in every update.
     - ``+test=coalesce``: events on one row in either group order, the
       lowest group kept.
   * - M-1
     - With ``pf_fail`` taken from the beat-fail register alone, the slice
       raised ``pf_fail`` in idle cycles after a failing beat. With the read
       data enabled in every cycle, ``cfg_rdata`` held the last register read
       outside ``cfg_ack``. The top samples ``pf_fail`` with ``pf_valid`` and
       ``cfg_rdata`` with ``cfg_ack``, so its testbench saw neither.
     - low
     - None in the RTL, which meets the interface. The slice is handed over
       as a block of its own and has a testbench of its own.
     - Slice testbench (``cervia_slice_tb``, one run): failing data in idle
       capture cycles, ``pf_fail`` against ``pf_valid`` and ``cfg_err`` and
       ``cfg_rdata`` against ``cfg_ack`` in every cycle.
   * - G-1
     - The top had +71.3 ps at 1.0 GHz, about -20 ps at 909 ps, on paths that
       are mostly wire (pass/fail from the far slices, record links from
       slice 3). An extra pass/fail stage would change the 5-cycle latency
       that the locked testbench checks.
     - high
     - The grade keeps release 1.0's pipeline depths and cycle behaviour and
       closes the top by implementation.
     - ``cervia_top_g11`` sign-off at 909 ps (run record Speed grade 1.1,
       sign-off), and ``check-latency-netlist-g11``: 5 cycles on the grade's
       netlists.
   * - G-2
     - A new clock tree moves the top's insertion delay, from which every
       port budget of the chip counts. A 40 ps shift takes 40 ps of the
       capture budget, or makes a hold miss in the neighbour's registers.
     - high
     - The top's mean ``clk`` and ``hclk`` arrival stays within 10 ps of
       release 1.0's at each corner: a tree that comes out early, and delay at
       each root.
     - ``check-drop-in-top-g11``: mean arrival and its spread at slow,
       typical and fast against release 1.0's (run record Speed grade 1.1,
       first layouts).
   * - G-3
     - The flat worst path at 1.0 GHz (``u_slice1/u_compare.s2_fail[50]`` to
       ``scan_out[5]``, +20.7 ps) booked the outside budget of the scan
       output twice, once in the slice and once at the top, about -70 ps at
       909 ps.
     - high
     - The slice's scan budgets add up with the top's (500 ps outside in
       func, 4.5 ns in shift), and chains end near their ``scan_out`` pins.
     - ``check-flat-timing-g11``: setup and hold across both levels in modes
       func and shift, at SS and FF, after routing.
   * - G-4
     - Spare cells at 1 to 2% of the area, spread into the channels between
       macros, crowd the read-modify-write pipelines that the grade must
       speed up, inside a locked outline.
     - medium
     - About 1% of the cell area, at least half a channel from every macro;
       layout cells that count toward no size.
     - ``check-grade-targets``: spare cells' share, distance from the macros,
       tied inputs and open outputs, and utilization against release 1.0's.
   * - G-5
     - Grade-only RTL behind a parameter of shared files changes release
       1.0's file lists and mutant draw, and a parameter override on the
       hardened slice cannot be signed off.
     - medium
     - An RTL change, should three implementation attempts miss, goes into
       files of the grade's own; none was needed.
     - Release 1.0's layouts rebuild byte for byte after the grade's flow
       changes (run record Speed grade 1.1, first layouts), and its
       configurations keep their verdicts in the whole run.
   * - MR-1
     - The other kind's budget bits stay set from its last pass, and a table
       clear also raises the done pulse. Logic that sees only the done pulse
       and ``SOLVER_STATUS`` sets the new bit again after a column pass
       within budget and after every table clear.
     - high
     - The bit is set from the budget bits of the kind of the pass that
       ended, taken from the solver's own state (``column_mode``,
       ``clearing``), never from a ``SOLVER_CMD`` write.
     - Case ``budget_passes``: row pass over budget then column pass within,
       column over then row within, a table clear after an over-budget pass,
       and pass commands refused while a pass runs.
   * - MR-2
     - A pass stopped by a slice error: the RTL recomputes the budget bits of
       its kind from the counts found before the stop, the reference model
       kept the old bits. A rule that reads those bits would differ between
       model and RTL.
     - high
     - A stopped pass never sets the new bit. The interface states the
       budget bits and ``USED_K`` after a stopped pass as the RTL computes
       them, and the model follows; the ten locked cases are written byte for
       byte. A weakness of releases 1.0 and 1.1's specification and model.
     - Case ``budget_passes``: a row pass and a column pass stopped by a
       slice error, ``SOLVER_STATUS`` and ``USED_K`` read under the full
       mask.
   * - MR-3
     - Synthesis and equivalence read every file in rtl/, so a revision file
       there changes what releases 1.0 and 1.1 synthesize.
     - high
     - rtl/ stays as released. The revision's solver, top and register files
       stand in rtl_m1/, read only by the revision's synthesis, simulation
       and equivalence.
     - Release 1.0's and 1.1's netlists and layouts rebuilt byte for byte
       after the change, and their configurations keep their verdicts in the
       whole run (run record Release 1.2).
   * - MR-4
     - Several dozen cells copied from a new synthesis against 104 spare
       logic cells in 8 clusters 88 to 167 um apart; at the slow corner a
       BUFx2 drives about 66 um within 90 ps, a NAND2xp5 about 20 um.
     - high
     - The patch is the logical difference: 22 gates and 2 flops on nets
       traced from the released registers, mapped by cell type, and each net
       estimated against the transition limit before routing.
     - Patch record: 41 of 49 nets out of reach on the spares, because the
       budget-bit flops stand 50 um and more from the nearest cluster. The
       metal-only revision stays open; the same patch on new cells is
       ``cervia_top_g11_a1`` (run record Release 1.2).
   * - MR-5
     - The router moves neighbouring nets and clock trunks even when they
       are fixed, and the frozen check keeps whole layers only. Layers chosen
       after the patch would pass whatever moved.
     - high
     - M6, M7, V5 and V6 are chosen before the patch. The patch's nets are
       routed on M1 to M5 in a scratch DEF where every other net is special,
       and spliced into the patched DEF; the start is release 1.1's routed
       DEF.
     - The frozen check of ``cervia_top_g11_m1``: cells added, removed,
       resized and moved, nets rerouted, the kept layers, and the insertion
       delay against release 1.0's.
   * - F-1
     - A cover counted over register outputs alone misses most taps of a
       real change. Ten of the 24 taps of release 1.2's patch are decodes,
       the reset net (``net7954`` on a BUFx3), the read path (``net4512`` on
       the hold buffer HB1xp67) and the interrupt register's D net, and one
       reach figure per cell type ignores the load that a net already
       carries.
     - high
     - Cover is measured over every signal net of the top's own logic with
       its present driver and load. Register outputs, the solver's state,
       decodes, reset and read path must all be covered unless a net has no
       room for a tap, and such nets are listed by name.
     - ``check-spare-reach-a1`` passes on release 1.2's top;
       ``bad-spare-reach-1.1`` sees it fail on release 1.1's at the
       budget-bit flops and at ``net4512``.
   * - F-2
     - A reach limit at the sign-off's own 90 ps, judged on a placement
       estimate, leaves no margin for the route. A net estimated at 88 ps is
       counted covered and misses after routing.
     - high
     - Reach is set at 75 ps before routing, the project's bound for new
       cells, and the plan keeps a further 0.5 um inside each net's reach.
     - The routed trials' tables of estimated against routed transition
       (ratio 0.99 on average, 1.30 at worst, run record Release 1.2).
   * - F-3
     - The patch's taps lie in one 21 by 12 um window, so a plan revised
       until the replay of that one patch passes is fitted to the known
       change. The metal-only stage maps only the weak masters and never
       inserts a buffer, so hops are never tried.
     - high
     - The cover rule over the whole top places the clusters. The mapping
       takes the plan's x1 masters and puts a spare buffer on every tap or
       gate output whose readers lie beyond 12 um. A second trial joins the
       solver to the pass/fail register in the channel between slices 1 and
       2 through hops.
     - Trials ``cervia_top_g11_ta`` (release 1.2's patch, 4 of 82 nets over
       90 ps after routing, open), ``cervia_top_g11_tb`` (0 of 7) and
       ``cervia_top_g11_ta0`` (the same mapping on release 1.1's top runs
       out of spare buffers).
   * - F-4
     - A spare flop's clock comes only from the nearest ``clk`` leaf without
       wires on the kept layers, and never from an ``hclk`` leaf, so a change
       in the AHB slave or the bridge has no usable flop. Nothing bounds the
       added branch against 60 ps or the shift at the leaf's other sinks
       against hold, the mix has no delay cell, and the frozen check counts
       every added flop as a clock-tree change.
     - medium
     - Each full cluster's flop has a ``clk`` leaf in reach, and the clusters
       among the hclk registers an ``hclk`` leaf as well, with the added wire,
       the clock transition and the arrival shift estimated. An HB1xp67 is in
       the mix. The spare flops (``spare_*_12``) are named in
       ``frozen.except``.
     - The spare-reach check's flop lines; the frozen check of
       ``cervia_top_g11_a1``; hold at FF in the routed trials.
   * - F-5
     - A whole run starts from a clean checkout with an empty build folder
       and no GDS is committed, so a comparison with the GDS built before has
       nothing to compare with, and the GDS bytes differ by their timestamps.
     - medium
     - The GDS is written without timestamps, the SHA-256 of each released
       configuration's GDS is committed with its generator, and the whole
       run compares against it. A layout XOR against the released hand-off
       is recorded once.
     - ``check-gds-released`` in the whole run, ``bad-gds-moved-shape``
       (one M2 wire moved 4 nm is refused), and the XOR in run record
       Release 1.2.
   * - B-1
     - A request is withdrawn by ``hresetn`` while its first synchronizer
       stage on the ``clk`` side holds it and ``clk`` is stopped. The bridge
       leaves reset and sees its ``clk`` side idle. When ``clk`` runs, the
       stale stage makes the ``clk`` side take the old request with the old
       request words, and the plan did not say what becomes of that
       access's answer once the next request is raised. If the next
       request is already raised, the ``clk`` side takes the stale one with
       the next access's words and then takes that access again.
     - high
     - The bridge remembers a request that its reset withdrew and, before it
       raises the next, runs a four-phase flush with the ``clk`` side
       (``drain`` and ``drained``). The ``clk`` side answers only when it is
       waiting and sees the request low, so a stale request has by then been
       taken with its own words and its answer dropped. The cut access may
       still take effect, with its own data, and no access runs twice.
     - ``bridge_double_run`` (a table clear raised as ``clk`` restarts, over
       one ``hclk`` period), which fails on release 1.3's bridge, and
       ``bridge_stale_answer``.
   * - B-2
     - A slice access is taken, ``clk`` stops, ``hresetn`` comes, ``clk``
       runs for three cycles and stops again. The ``clk`` side sees the
       request low and sets ``armed`` while the access still runs, so the
       bridge raises the next request, and the old access ends after it.
     - high
     - The same rule: the old access ends without an acknowledge, and the
       ``clk`` side then takes the new request. Text only.
     - ``bridge_stale_answer``, sub-cases with ``clk`` running three cycles
       between two stops (run record Release 1.3).
   * - B-3
     - ``hresetn`` falls during the data phase of a write to the ``clk``
       domain. The AHB slave is reset at the edge that ends the data phase,
       while the bridge's ``hclk`` side leaves its idle state on that edge
       and launches the write with the ``HWDATA`` that it samples there.
     - high
     - The AHB slave passes no transfer to the bridge at an edge where it
       sees ``hresetn`` low, so a write cut by ``hresetn`` in the first
       cycle of its data phase never starts.
     - ``bridge_cut_write`` (``SPARE`` and a slice ``LANE_MAP`` word, with
       other data on the bus from the reset on), which fails on release
       1.3's slave.
   * - B-4
     - With ``clk`` stopped just after the ``rst_n`` release, the interface
       said both that ``HSTATUS[0]`` stays set, so accesses end with ERROR,
       and that accesses wait until ``clk`` runs.
     - low
     - The waiting rule now applies with ``HSTATUS[0]`` clear. Text only.
     - ``bridge_reset_clk_stop`` accepts either outcome and bounds the wait.
   * - B-5
     - The requirements ask for an access in the first cycle after each
       reset ends, and the interface gave no end of the ``clk`` domain's
       reset as seen from AHB.
     - low
     - That end is ``HSTATUS[0]`` clearing, now stated in the interface.
     - ``clk_reset`` writes in the first cycle after each release (taken or
       refused), polls ``HSTATUS[0]`` until it clears and then reads the
       ``clk`` domain.


The lesser points of that review went into the plan as well. The new term
enters the D input of the interrupt register that the synchronizer reads
(the patch drives that pin, and both equivalence checks prove it). A spare
flop's clock comes from a leaf of the top's ``clk`` tree other than the
slices' drops, and hold is read again. The revision's cases belong to its
own design description. The interface states the reserved-bit rule of the
top's registers. Spare cells are picked by master name, not by their place in
a cluster. The plan's remark that ``SPARE`` and ``BAND`` sit behind a clock
gate did not match the RTL and was mended.

The lesser points of the full mask set's review went into the plan too. At
the top the slices are black boxes, so a slice error is a free input there,
and the proof of the listed survivor of release 1.2's mutants takes the
slices' RTL. A new implementation of the top, had the all-layer change not
closed, would keep only pins, pin order, outline and ports under
``[frozen]``. The sign-off's DRC deck checks a sample of windows on this kit,
so the windows that hold new clusters are written down.
