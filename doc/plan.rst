Cervia-RA plan
==============

Cervia-RA captures the compare results of one DRAM wafer-sort site of four
channels, folds the failing bits into 128-bit on-die-ECC codewords, counts the
codewords that on-die ECC cannot correct, and finds the rows and column groups
that must be repaired. It is closed on ASAP7 at 1.0 GHz (stepping A) and then
re-margined by a timing ECO for stepping B. The ports, the registers and the
outcome of every request are specified in Cervia-RA interface. This manual
gives the structure behind them, the floorplan, the clocking and the budgets.

Data flow
---------

Each channel delivers one 64-bit beat a cycle, with expected data, a mask and
a 40-bit address tag, to a slice (``cervia_slice``). Four copies,
``u_slice0`` to ``u_slice3``, stand under ``cervia_top``. A slice compares the
beat, maps its failing lanes to codeword bits through a programmable crossbar,
and merges them into the state of the current repair region. A codeword
that becomes uncorrectable is an event, which adds to the tally of its column
group and the count of its row and produces a fail record.

The top ORs the four pass/fail results for the pattern generator, gathers the
fail records into a FIFO toward the ``rec`` stream, and runs the must-repair
solver into the repair table. Software reaches the top and the slices over
AHB-Lite on ``hclk``, through a bridge into the ``clk`` domain.

.. list-table::
   :header-rows: 1

   * - level
     - cells, first estimate
     - cells, planned from the first synthesis
     - SRAMs
   * - ``cervia_slice``, each of four
     - 26,000
     - 26,000
     - 4 fakeram_256x64 state banks, 1 fakeram_256x64 tally memory,
       1 fakeram7_128x64 row memory
   * - ``cervia_top``, without the slices
     - 16,000
     - 4,700
     - 1 fakeregfile_128x64 record FIFO, 1 fakeram7_256x32 repair table
   * - whole block
     - 120,000
     - 108,700
     - 26

The first estimate of the top was not reached: its function needs about
4,700 cells, which is its planned size from the first synthesis on (Outline
from the first synthesis).

The slice is a hardened partition, placed four times unmirrored, so that the
capture pins of all channels keep the same ball order.

Slice
-----

Pipeline
~~~~~~~~

Cycle numbers count clock edges after the edge that samples a beat at the
capture pins.

.. list-table::
   :header-rows: 1

   * - stage
     - unit
     - work
   * - 1
     - ``capture``
     - registers under the south pins
   * - 2
     - ``compare``
     - fail = (actual xor expect) and not mask, beat fail = OR of the 64 bits,
       region match from the tag
   * - 3
     - ``passfail_out``, ``descramble``
     - slice ``pf`` register, first half of the lane crossbar
   * - 4
     - ``descramble``
     - second half of the lane crossbar, address crossbar
   * - 5
     - ``encode``
     - one 8-bit update code for each of the beat's two codewords
   * - 6
     - ``coalesce``
     - look up the state word, merge, allocate, or drop when full
   * - R, D, M, W
     - ``bank_pipe`` (four)
     - read, register the read data, merge, write
   * - after M
     - ``tally``, ``rowcount``
     - pending-increment queues and read-modify-write of the tally and row
       memories
   * - after M
     - ``records``
     - 4-entry record queue toward the top
   * -
     - ``sweep``, ``slice_regs``
     - clearing sequencer, configuration, counters and host access to the
       memories

The lane crossbar has 64 outputs. Each selects one of the 64 input lanes by
its ``LANE_MAP`` entry, and the 64-to-1 selection is split over stages 3 and
4. The address crossbar picks each bit of ``row[17:0]``, ``group[9:1]`` and
``beat[1:0]`` from the tag by its ``ADDR_MAP`` entry (Cervia-RA interface,
Descramble). A beat reaches stage 6 only when it is applied: valid, sampled
while capture is enabled, in region and failing in at least one lane.
Pass/fail leaves at stage 3 and depends on neither enable nor region.

The update code and the merge table are those of Cervia-RA interface, Codeword
state and events. One merge circuit serves the coalescing buffer and the bank
pipes, and it is associative and commutative, so the memory result does not
depend on how beats were grouped on the way.

Memories
~~~~~~~~

All slice memories are single port and have no write mask, so an update is
always a read-modify-write of a whole word.

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - contents
     - word address
   * - ``u_bank0`` to ``u_bank3``
     - fakeram_256x64
     - codeword state of the region, 8 codewords of 8 bits a word
     - see below
   * - ``u_tally``
     - fakeram_256x64
     - four 16-bit saturating tallies a word, 1,024 column groups
     - ``group[9:2]``
   * - ``u_rowmem``
     - fakeram7_128x64
     - uncorrectable count (bits 15:0) and lowest failing column group
       (bits 25:16) of each row of the band
     - ``row[6:0]``

The region holds 128 rows by 64 codewords, which is 1,024 state words
``{row[6:0], group[5:3]}``. They are spread over the four banks with

- bank = ``row[1:0] xor group[4:3]``,
- bank address = ``{row[6:2], group[5:3]}``.

Consecutive rows, and consecutive words of one row, fall in different banks.
Host access to the state memory uses the word address of the interface and the
same mapping.

The kit ships no usable behavioural model of fakeram7_128x64 or of
fakeregfile_128x64, so the project writes them, with the pins of the LEF.

Coalescing buffer
~~~~~~~~~~~~~~~~~

The buffer has ``COALESCE_ENTRIES`` entries (8 planned, 4 to 16 accepted).
Each entry holds a state word address, ``group[9:6]`` of the beat that
allocated it, a pending 64-bit update and the state of its read-modify-write.
At stage 6 a beat compares its word address with all entries that can still
take a hit, and takes the newest match.

The rules follow from the bank pipe's timing. An entry allocated in cycle
``t`` reads its bank no earlier than ``t+2``, so its merge falls at ``t+4`` or
later and all four beats of a burst (``t`` to ``t+3``) reach it.

- A beat hits an entry only up to the cycle before that entry's merge. Its
  update is merged into the entry's pending update and registered in time for
  the merge.
- A beat that meets an entry in the entry's merge cycle or later allocates a
  new entry. The new entry's read comes after the old entry's write, or is
  answered from the pending write.
- A miss allocates the lowest free entry.
- A beat that finds no free entry is dropped, counted in ``COALESCE_DROPS``
  and flagged in ``STATUS[8]``.

An entry is freed in the cycle after its write. Under the burst contract no
more than two entries are ever in use, so all accepted sizes have room.

Bank pipes
~~~~~~~~~~

Each bank has a pipe, which runs the read-modify-write of one entry at a
time through four stages.

.. list-table::
   :header-rows: 1

   * - stage
     - cycle, for an entry allocated at ``t`` with its bank free
     - work
   * - R
     - ``t+2``
     - address and chip enable to the bank
   * - D
     - ``t+3``
     - read data registered
   * - M
     - ``t+4``
     - merge of read data and pending update into the write register, events
       found
   * - W
     - ``t+5``
     - write register to the bank

A bank takes one access a cycle, and a write takes the port ahead of a read. A
read of a word whose write is still pending is answered from the write
register. The merge in M compares the old and the new code of each of the
eight codewords. A codeword that changes to 0x40 is an event, so one write
carries at most eight events, in two tally words and one row word.

The tally queue, the row queue and the record queue take the events of all
four bank pipes in the same cycle, so a cycle can bring up to eight tally
words, four row words and 32 records. Under the burst contract writes are at
least four cycles apart, and a cycle brings at most one write's events.

Tally and row pipelines
~~~~~~~~~~~~~~~~~~~~~~~

Each of the tally and row memories has a pending-increment queue of four
entries in front of it. An entry holds a word address and the increments for
that word, and a new increment for a word already queued is merged into its
entry. An entry takes one merge a cycle, and increments left over open
entries of their own. A full queue drops the increment, counts it
(``TALLY_DROPS``, ``ROW_DROPS``) and sets its sticky flag.

From the queue head, each memory runs R, D, M and W stages. A new update
starts at most every second cycle and never three cycles after the last one,
so a read never meets a write on the single port. The merge compares its
word address with the write register and, on a match, takes the write register
in place of the read data, before the saturating addition.
Only the update started just before can still be in the write register when a
later update to the same word reads, and all earlier ones have been written.
The result is therefore exact for any order of words, including three updates
to words A, B and A in a row.

The tally merge adds each of the four increments to its 16-bit tally and
saturates at 0xFFFF. The row merge adds to the 16-bit count with saturation
and keeps in bits 25:16 the lower of the stored group and the lowest group of
the update. The stored group counts only while the stored count is non-zero,
so the first event after a band clear writes its group. The compare, the
select and the 16-bit saturating addition must fit one cycle.

Records
~~~~~~~

Each event queues a 64-bit record in a 4-entry record queue (fields in
Cervia-RA interface, Fail-record stream). Events of one cycle are numbered
bank by bank from bank 0, and within a write in ascending codeword order
(``group[2:0]``). A full queue drops the record and
counts it in ``RECORD_DROPS``, and the sequence number still advances, so a
gap in the numbers shows the loss. Records leave over the credit link of the
top (see Record link).

Rates
~~~~~

The sustained rate is stated for DRAM read bursts (BL16 on x16). A burst is
four beats that carry one codeword pair, and one entry serves it. At one burst
every four cycles, any fail pattern and any order of bursts:

- at most one state read-modify-write starts every four cycles,
- each bank is at most half busy (a read and a write in four cycles),
- the tally and row memories are at most half busy, against a capacity of one
  update every two cycles,
- nothing is dropped in the coalescing buffer or the queues.

Traffic outside this contract, such as a new state word on each beat, is
still processed. Four banks give two read-modify-writes a cycle against the
one needed, but a run of new words to one bank, or events on each beat, can
fill the coalescing buffer or a queue. Such a loss is counted and flagged.
The state memory is exact when no beat was dropped by the coalescing buffer
since the last sweep, and the tally and row memories when no increment was
dropped since the last band clear.

Records are a diagnostic log. A slice gets a credit at most every fourth cycle
(Record link), while a burst can bring two events, so records can drop under
the contract too. They are counted like the other losses.

Repair domain
~~~~~~~~~~~~~

Spare rows and spare column groups belong to a row band of 128 rows by 1,024
column groups, which is 16 repair regions side by side (``group[9:6]`` is the
region column). The state banks hold the current region only, while the row
memory and the tallies accumulate over the whole band.

- The region sweep writes zero to the 1,024 words of the four banks, all four
  in parallel, in 256 cycles. It runs before each region.
- The band clear writes zero to the 256 tally words and the 128 row words in
  256 cycles. It runs before each band.

Both set the slice's busy flag, and neither runs while capture is enabled or
the pipeline is busy (Cervia-RA interface, Busy flag and refusals). After
``rst_n`` the status marks the memories as unswept and uncleared.

Top
---

Units
~~~~~

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - work
   * - ``reset_sync``
     - both
     - three reset synchronizers (wrapper), each followed by two ordinary
       flip-flops, and a two-stage synchronizer (wrapper) of the ``clk``
       domain's reset into ``hclk``
   * - ``ahb_slave``
     - ``hclk``
     - AHB-Lite slave, 32-bit, OKAY and ERROR responses, ``hclk`` registers
   * - ``cfg_bridge``
     - both
     - four-phase request and acknowledge between ``hclk`` and ``clk``,
       request words held stable, two-stage synchronizers (wrapper)
   * - ``top_regs``, ``slice_bus``
     - ``clk``
     - top registers, address decode, one ``cfg`` master a slice, used by both
       AHB and the solver
   * - ``passfail``
     - ``clk``
     - a register near each slice's ``pf`` pins, OR of the four into the
       output register
   * - ``record_mux``, ``record_fifo``
     - ``clk``
     - credits, channel number, 128x64 two-port FIFO (fakeregfile_128x64,
       mask tied high), registered output stage with a prefetch word
   * - ``solver``, ``repair_table``
     - ``clk``
     - must-repair solver, 256x32 repair table (fakeram7_256x32)

All slice ports except the capture bus, the clock and the scan and test
inputs are registered on both sides of the boundary, in the slice and in the
top. The capture bus runs from the top's pins straight to the slice's capture
registers.

Pass/fail
~~~~~~~~~

Pass/fail of a capture cycle leaves the ``pf`` pins five cycles after its beats
were sampled: stage 1 capture, 2 compare, 3 slice ``pf`` register, 4 top
register near the slice, 5 OR and output register. All four paths have the
same depth, so the OR combines beats of one capture cycle. The bound is seven
cycles. If the layout needs a sixth stage, it is added to all four paths (a
second register on each way to the OR) or after the OR, not to one path
alone.

Record link
~~~~~~~~~~~

A ready signal registered on both sides of the boundary would judge two
different cycles, so the slice-to-top record link uses credits. Each credit is
valid for one fixed cycle.

.. list-table::
   :header-rows: 1

   * - edge
     - register
   * - ``g+1``
     - the top's credit register near slice k, loaded by the grant of cycle
       ``g``, drives ``rec_credit``
   * - ``g+2``
     - slice input register sees the credit and takes the head of its record
       queue, if there is one
   * - ``g+3``
     - slice output register drives ``rec_valid`` and ``rec_data`` for one
       cycle
   * - ``g+4``
     - the top's record register near slice k
   * - ``g+5``
     - FIFO write register in ``record_mux``, with the channel number added

A slice with no record lets its credit lapse. The top counts a credit as in
flight from its grant until ``g+4``, when the record register near the slice
shows whether a record came back, and reclaims a credit that brought none. It
grants a credit only while the FIFO has room for all credits in flight, and
grants at most one a cycle, round robin over the four slices.
The four links have the same number of registers, so records arrive in the
order of their credits and at most one a cycle, which the FIFO's single write
port takes. A repeater register that the layout needs on the longest link is
added to all four.

The FIFO is read through a registered output stage with a prefetch word, so
both ``rec_valid`` and the registered ``rec_ready`` meet the port budget.

Configuration bridge
~~~~~~~~~~~~~~~~~~~~

An AHB access to a ``clk``-domain register, the repair table or a slice window
raises the bridge's request, with the request words held stable until the
acknowledge returns. The ``clk`` side runs the access on ``top_regs`` or on
the slice's ``cfg`` port, stores the answer and raises the acknowledge, and
the ``hclk`` side completes the transfer. The ``clk`` side takes a request
only once it has seen the request low since it took the last one, which a flag
(``armed``) records. An access during which it sees the request low is
finished without an acknowledge, and its answer is dropped. After every
access, and after a reset of either domain, the ``hclk`` side raises no new
request until it sees the ``clk`` side idle: the synchronized acknowledge low
and either the synchronized ``armed`` high or the ``clk`` domain seen in
reset, which drops any access. A low acknowledge alone does not show
this, since with ``clk`` stopped the ``clk`` side may still hold an access
from before a reset. An acknowledge of an access from before a reset therefore
cannot be taken as the answer to a new one.

``armed`` does not show a request that the bridge reset withdrew while it was
still in the ``clk`` side's synchronizer, which with ``clk`` stopped can stay
there. The ``hclk`` side therefore records such a withdrawal (``flushing``)
and, before it raises the next request or changes the request words, raises
``drain`` and waits for the ``clk`` side's ``drained``, then for both to fall.
``drain`` rises at least one ``hclk`` cycle after the request fell, so once
the ``clk`` side sees it the request synchronizer holds no stale request
behind the one it shows. The ``clk`` side raises ``drained`` only while
waiting with the request seen low, by which time a stale request has been
taken with its own words and its answer dropped. The ``clk`` domain seen in
reset clears the record, since its reset drops every access. The AHB slave
passes no transfer to the bridge at an edge where it sees ``hresetn`` low.

Solver
~~~~~~

The solver runs on ``clk``, once a band and on command, and only while capture
is disabled in all four slices. It holds all four slices (``HOLD``), which sets
their busy flags, and keeps the repair table's port for the whole pass, so AHB
accesses to the table end with ERROR.

- The row pass reads the 128 row words of each slice and finds a row repair
  where the count exceeds ``spare_cols``.
- The column pass, a separate command, reads the 256 tally words of each slice
  and finds a column repair where a tally exceeds ``spare_rows``.

To place a repair, the solver reads the entry at its next-free pointer and
writes only an entry that reads zero, so entries written earlier over AHB are
kept. A ``cfg_err`` from a slice stops the pass with a status bit. A full
table only stops placing: the pass goes on, counts the repairs not placed, and
counts every repair against the budget, placed or not. The table clear is a
separate command and is not tied to a sweep.

This is first-pass must-repair. A repair that becomes necessary only once the
spare rows are used (the iterated analysis) needs the column list of each row,
which the region sweep has already discarded. The solver therefore reports
the spare rows and columns used against the budget, and software makes the
final allocation.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - domain
   * - ``clk``
     - 1.0 ns
     - slices, capture, pass/fail, records, solver, top registers, the
       bridge's ``clk`` side
   * - ``hclk``
     - 4.0 ns, asynchronous to ``clk``
     - AHB slave, ``hclk`` registers, the bridge's ``hclk`` side (top only)

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``hclk`` 4.0 ns
   * - ``shift``
     - 1
     - 1
     - both clocks at 10 ns (100 MHz)

``clk`` enters at the centre of the top's north edge. The top's tree runs
along the north strip and drops to each slice's ``clk`` pin at the centre of
its north edge, balanced against the insertion delay in the slice's timing
view. The same tree serves the top's registers, the west zone and the
pass/fail output register at the south end of its channel. SRAM clock pins
hang on the register tree, not on a separate macro tree. ``hclk`` enters
north beside the AHB pins and has a small tree in the north strip.

A path between the two clocks always passes a synchronizer or the bridge's
held request and answer words. Each crossing, and each reset path into a
synchronizer, has a maximum delay of 1.0 ns, taken without clock latency, and
no hold check.

Resets
------

``rst_n`` resets the ``clk`` domain and ``hresetn`` the ``hclk`` domain, both
active low. ASAP7's scan flops have no asynchronous reset, so all registers
take a synchronous reset, and only the synchronizers use an asynchronous pin.

.. list-table::
   :header-rows: 1

   * - synchronizer
     - clock
     - its output, after two ordinary flip-flops, resets or informs
   * - ``rst_n`` into ``clk``
     - ``clk``
     - the top's ``clk`` logic and the four slices' ``rst_n`` ports
   * - ``rst_n`` into ``hclk``
     - ``hclk``
     - ``HSTATUS[0]`` and the bridge's refusal of ``clk``-domain accesses,
       together with the ``clk`` domain's reset (below)
   * - ``hresetn``
     - ``hclk``
     - the bridge's ``hclk`` side

A reset synchronizer asserts its output asynchronously. That output would
change inside the setup windows of the registers that it feeds, so it passes
two ordinary flip-flops of the destination domain before any use as a
synchronous reset or as data. Assertion therefore takes effect at clock edges,
and the clock must run for a reset to act. In the slice, ``rst_n`` is
registered at the port like the other north inputs and then fans out to the
reset registers.

The ``hclk`` domain's view of the ``clk`` domain's reset is the OR of the
``rst_n`` synchronizer into ``hclk`` and the ``clk`` domain's own reset,
carried into ``hclk`` by a two-stage synchronizer. The first sees ``rst_n``
even with ``clk`` stopped, but is released before the ``clk`` domain leaves
reset, which needs ``clk`` to run. The second holds the view from the time
that the ``clk`` domain has taken the reset until it has left it.

The AHB slave takes ``hresetn`` itself, which AHB-Lite releases synchronously
to ``hclk``, as a timed synchronous reset with the AHB input budget. A
transfer in the first cycle after the release is therefore registered. The
bridge's ``hclk`` side leaves reset a few cycles later, through its
synchronizer, and the slave holds such a transfer with wait states until then
and until the bridge sees its ``clk`` side idle (Configuration bridge).

What each reset alone does at the ports is given in Cervia-RA interface, Reset
of one domain alone. In short, with ``rst_n`` low the slices and the top's
``clk`` logic are reset and ignore beats, and ``hclk`` sees the reset through
a synchronizer of its own even with ``clk`` stopped, so accesses that need the
``clk`` domain end with ERROR. With ``hresetn`` low the slave and the bridge's
``hclk`` side are reset, and capture, pass/fail and records go on. No port
accepts a transfer while the logic behind it is in reset.

Scan
----

Each slice has four chains and the top four more, three on ``clk`` and one on
``hclk``, so ``scan_in`` and ``scan_out`` are 20 bits wide. Bits 4K to 4K+3
run through slice K and bits 16 to 19 through the top. Chains stay within one
clock domain and need no lockup latch. They are stitched by location after the
first global placement, with lengths balanced within each level.

The synchronizers' stages are plain flip-flops inside their wrappers and stay
off the chains, so no chain ends on a synchronizer's first stage. The two
ordinary flip-flops behind each reset synchronizer are scan flops on the chain
of their domain.

ASAP7's scan flops have an inverting output only, and the next flop's scan
input takes it, so a chain inverts at each stage. The scan shift simulation
predicts each chain's output from the parity of its length. In shift mode
``test_mode`` opens all clock gates and ``scan_en`` selects the scan inputs,
so the synchronous resets do not disturb the shift.

Clock gating
------------

Clock gates are ICG cells with a test enable, behind the ``clock_gate``
wrapper. They gate:

- the descramble maps (``LANE_MAP``, ``ADDR_MAP``),
- each slice's region registers, capture enable, and configuration request
  and holding registers,
- the payload of idle coalescing entries, while the valid bits stay on the
  free clock.

The top's registers (``SPARE``, ``BAND`` and the interrupt registers among
them) are flops with an enable on the free clock.

A gate in front of registers with a reset value is enabled by the write
strobe or the reset, so that those registers take their reset value. The test
enable is ``test_mode``.

Power grid
----------

The slice has M1 and M2 rails along the rows, M5 straps (0.12 um wide every
5.4 um) over cells and macros, and M6 straps (0.288 um wide every 10.8 um)
that are its supply pins. The macros' supply pins are M4 stripes, which the M5
straps above them reach.

The top has the same rails outside the slices and M7 straps over the whole die,
which are its supply pins. Over a slice they drop onto the slice's M6 pins,
and elsewhere onto the top's rails and onto M5 straps over its two macros.

Static IR drop is 2% per rail, split into 1.0% for the slice and 1.0% for the
top, because the drops of the two levels add. Each SRAM counts 3 mW.

.. list-table::
   :header-rows: 1

   * - level
     - load in the drop analysis
     - limit
   * - slice
     - six SRAMs (18 mW) and the slice's cells, fed at its M6 pins
     - 1.0%
   * - top
     - two SRAMs (6 mW) and the top's cells, plus the four slices, each with
       its six SRAMs (72 mW in all) and its cells, fed at the M7 straps
     - 1.0%

The top's figure is only valid if it carries the slices' load. The sign-off
is expected to take a hardened block's power from the block's own run, and the
first top run must show that the slices' power is in the top's figure.

The slice drops 0.93% against its 1.0% (run record Fifth whole sign-off from a
clean checkout). That margin rests on three inputs. The load is the
testbench's sustained workload, 69,242 ns with every pin's activity taken from
its simulation, glitches left out, at the typical corner and 0.70 V. The kit's
typical SRAM views give 2.8 mW for each SRAM on that workload, and the
sign-off adds the specification's 3 mW to it, so each SRAM counts 5.8 mW. The
worst point is the row memory. It is half as tall as the banks, so its 28 M4
supply stripes meet the three M5 straps above it in half as many vias, and it
drops 6.4 mV against 3.3 to 3.6 mV for the banks and 2.3 mV for the worst
cell.

At the present pitch the slice can take about 7% more current before it
reaches 1.0%. A layout with the M5 straps at 2.7 um instead of 5.4 um read
0.60% in the same analysis, with the row memory at 4.2 mV, and routed
without violations (run record Slice strap pitch). It takes twice the M5 area
for supply, 8.9% against 4.4%, on the layer that carries the north pins and
the routes over the macros. The 5.4 um pitch is kept, because its margin is
already taken against nearly twice the specification's SRAM power. The
tighter pitch is the first step if a later SRAM view raises the load, and the
1.1 GHz grade takes it (Speed grade 1.1).

Floorplan
---------

The sizes below are derived from the first estimate of about 26,000 cells a
slice and 16,000 for the top without its slices. The outline is re-derived
from the first synthesis and fixed at RTL freeze. Utilization is standard-cell
and macro area over core area, as the flow's core utilization and the sign-off
figure count it.

Slice floorplan
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - cells
     - 26,000 cells, flops counted as their scan twins
     - about 4,200 um2
   * - state banks and tally memory
     - 5 fakeram_256x64, 16.72 x 42.0 um
     - 3,511 um2
   * - row memory
     - 1 fakeram7_128x64, 16.72 x 21.6 um
     - 361 um2
   * - core at 52%
     - (4,200 + 3,872) / 0.52
     - about 15,500 um2
   * - outline at 1.5:1
     - sqrt(15,500 x 1.5) by 15,500 / 152
     - 152 x 102 um (15,504 um2, 52.1%)
   * - macro tier
     - 6 x 16.72 + 3 x 12 channels + 4 x 2 halo
     - 144.3 of 152 um wide, 44 of 102 um high
   * - south band
     - 102 - 44
     - 58 um high, 8,800 um2

The slice's outline is its core, with rows up to the edge and pins on it, so
the slice occupies 152 by 102 um in the top.

All six macros stand in one tier along the north edge of the core, as three
facing pairs: (bank 0 mirrored, bank 1), (tally memory mirrored, row memory),
(bank 2 mirrored, bank 3). The kit's memories have all signal pins on one
edge, and a mirrored macro has them on its east edge, so each pair faces a
12 um channel that holds its two read-modify-write pipelines. The pairs are
centred at one sixth, one half and five sixths of the width, which puts the
tally and row pair under the ``clk`` pin. Each macro has a 2 um halo. The
channel's rows are then 8 um wide and 42 um tall (336 um2), and the pipelines
spread into the channel's mouth in the south band. The rows below the row
memory (about 17 by 18 um inside the halos) hold the tally and row queues and
the record queue.

The south band holds the capture registers under their pins, the compare, the
crossbar across the whole width and the coalescing buffer at the centre, under
the middle pair. The 233 capture pins stand on the south edge in the
pin-electronics ball order (Cervia-RA interface, Ball order), 0.65 um apart on
M5. The 162 other pins stand on the north edge on M5, ``clk`` at the centre,
and the top reaches them over the macros.

Top floorplan
~~~~~~~~~~~~~

The four slices stand unmirrored in a row, their south edges 2 um above the
core's south edge and 10 um channels between them, so each channel's capture
pins lie straight below those of the slice.

.. list-table::
   :header-rows: 1

   * - item
     - derivation
     - value
   * - width
     - 3 margin + 30 west zone + 10 channel + 4 x 152 slices + 3 x 10
       channels + 6 east end + 3 margin
     - 690 um
   * - height
     - 3 margin + 2 + 102 slice + 28 north strip + 3 margin
     - 138 um
   * - aspect
     - 690 / 138
     - 5.0
   * - core
     - 684 x 132 um
     - 90,288 um2
   * - cells
     - 16,000 cells at the slice's average of 0.16 um2
     - about 2,600 um2
   * - utilization
     - (2,600 um2 of cells + 632 um2 of SRAMs + 4 x 15,504 um2 of slices)
       / 90,288
     - about 72%

The west zone, 30 um wide, holds the record FIFO (fakeregfile_128x64,
8.36 x 33.6 um) at the south, near the ``rec`` pins, and the repair table
(fakeram7_256x32, 8.36 x 42.0 um) above it. Both stand flush with the west
edge, mirrored so that their pins face east. The stack is 33.6 + 2 + 42.0 =
77.6 um of the zone's 104 um, and the 19.6 um of rows east of the halos take
the record mux, the FIFO's output stage and the solver. A 10 um channel
separates the zone from slice 0.

The north strip, about 28 um high, holds the AHB slave, the bridge, the
registers, the slice buses, the clock trunk and the boundary registers above
each slice. The top routes north to south over the slices on M7 and through
the channels, and east to west only in the strip, on M4 and M6. The strip's
height comes from that traffic. The worst cut, just east of the west zone,
carries the four record links (4 x 66 wires) and the solver's bus to the slice
buses (about 84), about 350 wires. M4 and M6 give 36 tracks a micron, and with
half of them left to local wiring 350 wires need about 20 um. The cells of the
strip, about 2,000 um2 along 684 um, need a few rows more, and the rest is
margin.

The ``pf`` pins stand at the south end of the channel between slices 1 and 2,
beside the pass/fail output register. The ``rec`` pins stand at the west end
of the south edge, under the west zone and its channel. AHB, clocks, resets
and scan enter north. The AHB port, ``hresetn`` and ``hclk`` keep one 35 um
window of the north edge that ends 45 um west of ``clk``, with the AHB
inputs that the slave does not read (Cervia-RA interface, AHB-Lite); the
floorplan check allows a spread of 40 um.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - item
     - plan
     - limit or need
     - margin
   * - slice utilization
     - 52.1%
     - 52%
     - re-derived at first synthesis
   * - slice aspect
     - 1.49
     - about 1.5
     -
   * - macro tier width
     - 144.3 um
     - 152 um
     - 7.7 um
   * - channels between slices
     - 10 um
     - at most 12 um
     - 2 um
   * - top aspect
     - 5.0
     - about 5
     -
   * - west zone stack
     - 77.6 um
     - 104 um
     - 26 um
   * - north strip routing
     - 350 wires in 28 um
     - 20 um at half the tracks
     - 8 um
   * - capture pin pitch
     - 0.65 um
     - 0.048 um M5 track
     - 13 tracks a pin
   * - free area for the ECO
     - density target 62%
     - 4% of cell area in each region
     - see below

Placement, tree buffers and timing repair are expected to add 8 to 24% to the
cell area of the synthesized netlist, which brings the slice to about 54 to 59%
by the sign-off figure. The placement density target is 62%, so each region
keeps at least 4% of its area free for the stepping B ECO. The channels are
the densest region. Their two pipelines (about 200 flops each, with the merge
logic) and the hold buffers of the SRAM inputs fill about two thirds of the
channel rows, and the rest spreads into the south band.

Tap cells are placed in every row, the short rows beside the macros included,
so that no cell lies further than the kit's 30 um from a tap.

Outline from the first synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first synthesis at SS gave 26,510 cells a slice with ``COALESCE_ENTRIES``
at 8 (23,884 at 4 and 30,666 at 16), so 8 is kept as the value nearest the
planned 26,000. The netlist is 3,198 um2, or 3,554 um2 with its flops counted
as scan twins, well under the estimate of 4,200 um2. At 52% the core would be
144.0 um wide at 1.5:1, which is less than the macro tier, so the tier and
the aspect set the outline.

.. list-table::
   :header-rows: 1

   * - level
     - core
     - die
     - utilization
   * - slice
     - 146.448 x 99.360 um (1.47:1)
     - 150.768 x 103.680 um, 2.16 um margin
     - 51.0% at the floorplan, 57.0% routed
   * - top
     - 666.576 x 129.600 um
     - 670.896 x 133.920 um (5.01:1)
     - 74.6% routed, slices counted as macros

The top's own logic came to 4,674 cells against the 16,000 planned, so its
outline follows from the slices: four slice dies with channels of 10.368 um
(48 placement sites), the west zone, and the height that 5:1 gives, which
leaves a north strip of 23.76 um instead of 28. The margin 2.16 um is eight
rows and also a whole number of M4 tracks, so macros flush with the core's
edge stay on track. These figures come from the layouts of commit 41e750e,
whose runs are recorded in runs/.

Timing
------

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so those
registers are balanced closely around it.

.. list-table::
   :header-rows: 1

   * - path
     - budget
     - left for the design
   * - capture pin to slice stage 1
     - 1.0 ns less 0.4 input delay and 0.03 uncertainty
     - 570 ps less setup
   * - ``pf`` output register to pin
     - 1.0 ns less 0.55 output delay and 0.03
     - 420 ps
   * - ``rec`` output register to pin, ``rec_ready`` pin to its register
     - 1.0 ns less 0.45 and 0.03
     - 520 ps
   * - AHB inputs and outputs, and ``hresetn`` into the AHB slave
     - 4.0 ns less 1.8 and 0.03, each way
     - 2,170 ps
   * - slice north ports, slice side
     - 1.0 ns less 0.4 input or output delay and 0.03
     - 570 ps

The slice keeps 60% of the cycle for its side of each registered boundary
port, so its north ports carry 400 ps of input and output delay, and the top
has the other 400 ps for its register and wire. Each side subtracts the
uncertainty, so the flat path keeps 30 ps for the skew between the slice's and
the top's registers. The slice's capture ports take the top's 400 ps
unchanged, because the top's part of that path is a 5 um wire. Flat timing
checks the sum. Hold inside a block can read a few ps worse in flat
timing than alone, so the slice keeps 6 ps of hold margin.

Pass/fail latency
~~~~~~~~~~~~~~~~~

The latency is five cycles against a bound of seven. The farthest slice sets
it. From the top register above slice 0 or slice 3 to the output register at
the south end of the channel between slices 1 and 2 is about 245 um across and
125 um down, in one full cycle. The output register sits beside the pins,
because the port budget leaves only 420 ps after it. A sixth stage, if the
layout needs it, goes on all four paths or after the OR.

Long paths
~~~~~~~~~~

Long paths are fixed in the RTL at the first placement. The expected ones
are these:

- the lane crossbar, which drags 64 lanes across the slice past the bank
  halos, since the ball order does not group bits by codeword,
- the coalescing lookup at 16 entries (a word compare on each entry, newest
  match, hit or allocate),
- the forwarding merge of the bank pipes and of the tally and row pipelines
  (compare, select, merge or 16-bit saturating addition), which must fit one
  cycle because an update to the same word can follow at once,
- in the top, the record link from slice 3 to the west zone, about 600 um in
  one cycle, and the pass/fail path above.

SRAM views
~~~~~~~~~~

The SRAM views are typical only, so their cells carry 10% derate in place of
5%, and all figures that rest on them (the memories' setup and hold, the
paths through them, their power) are estimates. The kit's memory inputs are
expected to need about 50 ps of hold delay at each corner, about five hold
buffers an input. For the 443 inputs of the six macros of a slice that is
about 130 um2, nearly 40% of the 8% hold-buffer limit (336 um2 of about
4,200 um2).

Stepping B ECO
--------------

Stepping B's aging review raises the hold uncertainty from 5 to 10 ps and
cuts the data transition limit from 120 to 90 ps. The clock transition limit
stays at 60 ps. Stepping A ships as signed off, and both steppings are
delivered at each level.

The ECO is a script on stepping A's routed database. The RTL and the scripts
of stepping A stay as they are, so that make rebuilds that database, and any
RTL or test change is a patch that make applies to a copy. Each level's ECO
has a sign-off configuration of its own, with the same limits, a frozen table
and stepping B's targets.

.. list-table::
   :header-rows: 1

   * - item
     - stepping B
   * - frozen
     - clock tree, flops, macros, pins, power grid
   * - allowed
     - up to 4% of a level's standard cells added, resized or moved (about
       1,040 in a slice, 640 in the top)
   * - timing
     - setup met in all modes, hold at 10 ps uncertainty, data transition at
       most 90 ps
   * - hold buffers
     - under 8% of cell area
   * - order
     - the slices first, then the top on the slices' stepping B views

The hand-off notes of each level give the cells added and moved, the
hold-buffer share and the worst transition before and after the ECO. The
hold-buffer room left at stepping A, and the 4% of free area kept in each
region, are what the ECO spends.

Sign-off
--------

Each level has a sign-off configuration for each stepping, and each includes
the level's limits as they were fixed at RTL freeze. The outline joins them as
bounds on the die area. The slice's die must lie between 14,800 and
15,700 um2, which is the frozen netlist and the macros at 52% of the core and
about 1.5:1, and the top's may be at most 90,500 um2, which is four slice dies
with their channels, the west zone and the north strip at about 5:1. The
layouts of Outline from the first synthesis give 15,631.6 and 89,846.4 um2.

The cells limit of each level is twice its planned size, 52,000 for the slice
and 9,400 for the top. The sign-off reads the limit as the planned size and
allows 1.5 times it, which is 78,000 and 14,100 synthesized cells. The
synthesized netlists hold 26,274 and 4,408 cells, under either reading.

The locked input budget of ``hresetn``, 1.8 ns like the other AHB-Lite
inputs, applies in mode func. The project's configuration adds the same
budget in mode shift, as it does for the other functional ports.

Stepping B's configurations include the same limit files as stepping A's.
The locked clock entries and the data transition limit bind first, and an
entry of the project's can tighten neither. Stepping B's 10 ps of hold
uncertainty and 90 ps of data transition therefore stand in its constraints,
from which the ECO repairs and the sign-off times and checks transitions, but
the sign-off's check of those constraints holds them only to stepping A's
5 ps and 120 ps. The limits thus misstate stepping B's requirements, which
signoff/pending records with the figures that the layouts reach.

Speed grade 1.1
---------------

The speed grade is the same design closed at 1.1 GHz (909 ps), to replace
release 1.0 in the same chip without change there. Its configurations are
``cervia_slice_g11`` and ``cervia_top_g11``. The RTL, the pipeline depths and
the cycle behaviour at the ports are release 1.0's, and so are the outlines,
the pins, their order and the ball order. Stepping B's 10 ps of hold
uncertainty and 90 ps data transition limit hold for every layout made after
its aging review, so the grade is closed with them. The port budgets stay in
ns, and crossings between ``clk`` and ``hclk`` are bounded at 909 ps.

Each level is synthesized again from the same RTL against the grade's
constraints, and laid out with release 1.0's settings except for those below.
The floorplan reads release 1.0's abstract of the level and keeps its die and
every signal pin on the same layer, shape and place. The top is built, timed
and laid out on the grade's slice views, and its GDS holds the grade's slice.

.. list-table::
   :header-rows: 1

   * - setting
     - release 1.0
     - grade
     - reason
   * - slice M5 straps
     - every 5.4 um
     - every 2.7 um
     - the drop grows with the clock (Power grid below)
   * - slice clock root
     - BUFx12
     - BUFx16f
     - the grade's slice tree came 9 ps later than 1.0's
   * - top clock tree
     - BUFx4 to BUFx12
     - BUFx8 to BUFx16f, and delay at each root
     - the mean clock arrival stays at 1.0's (Clock insertion below)
   * - scan chain order
     - bands from north to south
     - south along the strip's west half, north along its east half
     - each chain ends near its ``scan_out`` pin
   * - slice scan port budget, outside
     - 400 ps (func), 4.0 ns (shift)
     - 500 ps (func), 4.5 ns (shift)
     - the budgets add up across the levels (Scan ports below)
   * - spare cells
     - none
     - about 1% of the cell area
     - metal-only fixes (Spare cells below)

Clock insertion
~~~~~~~~~~~~~~~

Every port budget of the chip counts from the top's mean clock arrival at its
registers, so the grade keeps it within 10 ps of release 1.0's at each corner.
A tree built with 1.0's settings came out 40 ps later at SS, with one stage
more on its way to the registers of the west zone, 340 um from the clock pin.
The grade's tree is built of BUFx8, BUFx12 and BUFx16f, which comes out
earlier, and the flow then adds delay cells at the root of each clock, ahead
of the whole tree, while they bring the mean arrival as placed nearer release
1.0's at the slow and the fast corner together. The targets were measured on
release 1.0's tree stage in the way that the port budgets count arrival:
487.4 and 265.4 ps for ``clk``, 86.5 and 45.6 ps for ``hclk``. The slices'
own insertion delay comes from their views, and the grade's slice tree is
held near 1.0's by its larger root buffer.

Scan ports
~~~~~~~~~~

In release 1.0 the slice kept 400 ps outside its scan ports, and the top
another 400 ps outside its pins, to which the slices' chains run straight.
The path from a slice chain's last flop to ``scan_out`` thus booked the
outside budget twice, and it was the flat worst path at 1.0 GHz. The grade's
slice keeps 500 ps outside its scan ports in mode func, the top's 400 ps and
100 ps for the top's wire between the pins, and 4.5 ns in mode shift. The
path was long because each chain was walked from north to south and so ended
at the south edge, about 100 um from its ``scan_out`` pin on the north edge.
The grade walks each chain's strip south along its west half and back north
along its east half, so that the chain ends near the north edge.

Power grid
~~~~~~~~~~

The slice dropped 0.93% at 1.0 GHz. Its cells' power and the SRAMs' own power
grow with the clock, so the same grid would come to about 1.0% at 1.1 GHz,
its whole share. M5 straps at 2.7 um read 0.60% at 1.0 GHz and routed without
violations or overflow (run record Slice strap pitch), so the grade's slice
takes that pitch, at twice the M5 area for supply. The top's grid is release
1.0's.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells for metal-only fixes, in clusters of 16 cells
(1.56 um2) from which small logic changes and a few registers can be made.

.. list-table::
   :header-rows: 1

   * - cells of a cluster
     - use
   * - TIELOx1
     - ties every input of the cluster low
   * - 2 NAND2xp5, 2 NOR2xp33, 2 AOI22xp5, 2 OAI22xp5, XOR2xp5
     - gates of a logic change
   * - 2 INVx1, INVx2, BUFx2
     - inversion, buffering
   * - 2 DFFHQNx1
     - registers, without scan

The count is a share of the netlist's cell area at the floorplan: 1.2% in the
slice, whose repair adds about a third, and 1.8% in the top, whose repair of
the long wires adds about three quarters, which gives about 1% of each
routed level's cell area. The clusters are placed at the floorplan, each
abutted in one row, spread evenly over the free standard-cell area at least
6 um (slice) or 5 um (top) from every macro. That keeps them out of the
channels between macros, which are 12 and 10 um wide, and out of the rows
beside the macros. Their inputs are tied, their outputs are open, and they are
fixed and marked don't-touch, so that no repair takes them. They are layout
cells, not logic, and count toward no size.

The grade's configurations include limits of their own, locked like release
1.0's: the period of 909 ps, 10 ps of hold uncertainty in both modes, 90 ps
of data transition, a longest ``set_max_delay`` of 909 ps, 1.0% of static
drop a level, 3 mW a SRAM, and release 1.0's die-area goals. The cells
limits are read as for release 1.0 (Sign-off). The grade's port budgets
stand in its configurations and constraints, as release 1.0's do.

Release 1.2
-----------

Release 1.2 adds the repair-budget interrupt (``IRQ_ENABLE[2]`` and
``IRQ_STATUS[2]``, Cervia-RA interface, Repair budget interrupt) to the
grade's top, as a late change of release 1.1's routed layout. Its planned
form is a metal-only revision on the top's spare cells, configuration
``cervia_top_g11_m1``: no cell is added, removed, moved, resized or
reoriented, and only metal and via layers change. The slice is the grade's
and is not touched.

The revision's RTL stands in rtl_m1/ (the solver, the top and its
registers), whose files replace their namesakes in rtl/ for the revision's
synthesis, simulation and equivalence alone. The solver exports the kind of
its last command, and the registers set the new bit from the done event, the
pass's kind and the budget bits of that kind, unless the pass stopped on a
slice error. The two new bits take the synchronous clear that every top
register uses.

Patch
~~~~~

The patch is the logical difference between release 1.1's netlist and the
revision's, written by hand against the released netlist and checked by the
equivalence of the patched layout with the revision's RTL. It taps 24
existing nets, each traced from a register of the released netlist (the
solver's ``done_event``, ``clearing``, ``slice_failed``, ``column_mode`` and
budget bits, and the register block's write and select decodes, reset and
read path), and adds 22 gates and 2 flops.

.. list-table::
   :header-rows: 1

   * - logic
     - cells
   * - budget bits of each kind, reduced and selected by ``column_mode``
     - 4 NAND2, 2 NOR2, INV, AOI22
   * - end of a pass that neither cleared the table nor stopped
     - NAND2, NOR2
   * - ``IRQ_STATUS[2]``: set, write-1 clear, synchronous reset
     - INV, NAND2, INV, AOI22, NOR2, DFF
   * - ``IRQ_ENABLE[2]``: write, synchronous reset
     - OAI22, DFF
   * - ``irq``: the new term into the interrupt register's D input
     - NOR2, AOI22, INV
   * - bit 2 of the read data of both registers
     - OAI22, INV, AOI22

Each gate is placed where its nets pull it and mapped onto the nearest free
spare cell of its type. Before routing, every net that the patch makes or
loads is estimated from the placement at the slow corner against the 90 ps
transition limit. The masks to keep are chosen before the patch: M6, M7 and
the vias V5 and V6. Taps and clock leaves with wires there are refused. The
patch's nets are routed on M1 to M5 in a scratch DEF in which every other
signal net is a special net with its wires as special wires, and their
wiring is spliced into the patched DEF, so that no other net moves.

The spare cells do not reach. The budget-bit flops (SDFHx1 and SDFHx2) stand
50 um and more from the nearest cluster (cluster 0, 13 logic cells), whose
cells hold only half of the patch, and the rest go to clusters 4 and 6, 110
to 150 um away. An SDFHx1 drives about 27 um of wire within 90 ps at the slow
corner, a NAND2xp5 about 18 um. Of the patch's 49 nets, 41 miss the limit
before routing, whichever mapping was tried (run record Release 1.2). The
metal-only revision is laid out all the same, so that the sign-off measures
what the miss costs, and it stays open.

The shipped top, configuration ``cervia_top_g11_a1``, is the revision's
synthesized netlist laid out anew by the grade's stages and settings, over
the grade's slice views. It is a full mask set. It keeps the ports, pins, pin
order and outline of the grade's top, which are release 1.0's, and its mean
clock arrival stays within 10 ps of release 1.0's at each corner (Release
1.3). Its two new flops are scan flops on the top's chains like every other
register. The grade's limits hold for it.

Spare plan by reach
~~~~~~~~~~~~~~~~~~~

The metal-only form missed because of the top's spare plan, not the patch.
Its eight clusters were counted by an area share and spread evenly at least
5 um from every macro, none lies beside the top's registers, and their cells
are the weakest of their kinds. The shipped top is therefore a full mask set
(``cervia_top_g11_a1``), with spare cells placed so that the next functional
change of the top can be metal-only. The grade's eight clusters of release
1.1's share rule stay as they are placed by the grade's floorplan.

A net is covered when a spare buffer's input lies within the reach of its
driver, which is the longest tap with which the net stays within 75 ps at SS.
The reach is computed from the kit's SS Liberty at the net's present load and
input transition, with the tap's wire (32.3 ohm and 0.173 fF a micron) and the
buffer's pin, and the Elmore delay of the wire added in quadrature. Every
signal net of the top's own cells is counted, by kind.

.. list-table::
   :header-rows: 1

   * - kind
     - nets
     - rule
   * - register outputs, the solver's state, the register block's write and
       select decodes, its reset tree and its read path
     - required
     - every net covered, unless its reach is under 1.5 um (about the wire
       from a pin to a buffer in the next free sites), which leaves no room
       for any tap; such nets are listed by name
   * - other logic
     - recorded
     - share covered

The plan is made from a query of the shipped top as routed, before the
plan's clusters are laid, so that every net is planned at its final load.
Each net is planned 0.5 um inside its reach for the tap's pin and the route,
and a net with no free place there takes the nearest free place within its
whole reach. Three kinds of cluster are placed in free sites of the rows,
fillers giving way, and the routed top then takes them with their tie nets
routed on every layer.

.. list-table::
   :header-rows: 1

   * - kind
     - cells
     - placed
   * - tap point (0.43 um)
     - TIELOx1, BUFx2
     - hardest net first: of the free places within its reach, the one that
       covers most nets still uncovered
   * - full cluster (5.67 um)
     - TIELOx1, 2 NAND2x1, NOR2x1, AOI22x1, OAI22x1, AO22x1, INVx2, XOR2x1,
       BUFx2, HB1xp67, BUFx6f, DFFHQNx1
     - within half a tap buffer's hop (25.8 um) of every tap point, and among
       the hclk registers of the AHB slave and the bridge, where each flop
       has a ``clk`` or ``hclk`` leaf in reach
   * - hop point (0.70 um)
     - TIELOx1, BUFx6f
     - where two neighbouring clusters stand beyond 95% of the reach of the
       weaker one's strongest buffer

The full cluster holds what a late change is made of. Release 1.2's patch
(22 gates and 2 flops) used NAND2, NOR2, AOI22, OAI22 and INV for its terms,
an AO22 with an INV makes a mux, XOR2 a parity or compare, BUFx6f a hop,
HB1xp67 a hold fix and DFFHQNx1 a register. Every gate is x1 or stronger,
since the released clusters' xp33 and xp5 cells reach only 1 to 10 um. The
tap points carry the signal of a register or decode to the gates, and every
tap or gate output whose readers lie beyond 12 um takes a spare buffer.

.. list-table::
   :header-rows: 1

   * - master
     - reach at 1 fF, SS
     - reach at 4 fF, SS
   * - SDFHx1 (the top's register)
     - 14.8 um
     - none
   * - SDFHx2
     - 32.5 um
     - 15.5 um
   * - NAND2x1, NOR2x1
     - 17.2, 19.2 um
     - 0.0, 2.0 um
   * - AOI22x1, OAI22x1, AO22x1
     - 15.8, 14.5, 18.8 um
     - none, none, 1.5 um
   * - INVx2, XOR2x1
     - 48.8, 17.2 um
     - 32.5, 0.0 um
   * - BUFx2, BUFx6f
     - 46.8, 93.8 um
     - 30.5, 89.5 um
   * - HB1xp67, DFFHQNx1
     - 10.0, 14.8 um
     - none, none
   * - hop, buffer to buffer
     - BUFx2 51.5 um, BUFx6f 94.2 um
     -

The reach is counted on M1 to M5, the layers that a metal-only change may
use, since M6, M7, V5 and V6 are kept as in release 1.2's metal-only form.
Clusters may stand in the channels between slices, where the plan found tap
and hop points. The plan gives 92 clusters (10 full, 72 tap points, 10 hop
points) of 294 cells and 25.6 um2, 2.0% of the cell area of the top's logic
(1,294.4 um2, the ninth whole run, commit ceeee39). The count and the share
follow from the cover, which replaces the 1% share of release 1.1; the dense
rows of the solver and the register block take most of the tap points.
Spare inputs and clock pins are tied to the cluster's TIELOx1, outputs are
open, and the cells are fixed and don't-touch.

Each spare flop is estimated on the leaf that it would join: the added
clock wire (51.4 ohm and 0.145 fF a micron), the leaf's transition against
60 ps, and the arrival shift at the leaf's other sinks against their hold
slack at FF with 10 ps of uncertainty. Leaves with wires on the kept layers
and the slices' drops are not used. The spare flops (``spare_N_12``, N from
8) keep their clock pins tied until a change uses them. The spare-reach check
(``flow/lib/spare_reach.py check``) reports the cover by kind, the flops
without a leaf in reach and the hops over their reach. The flops of release
1.1's clusters 1, 5 and 7 have no ``clk`` leaf in reach, and are listed but
not counted, since those clusters stay where they are.

Release 1.3
-----------

Release 1.3 carries the mended configuration bridge (Configuration bridge,
Resets) in every top: ``cervia_top`` and its stepping B ECO, the grade's
``cervia_top_g11`` and the shipped ``cervia_top_g11_a1``. The bridge and the
reset synchronizers are top units, so the slices and their layouts are those
of release 1.2, byte for byte. Each top is laid out anew from its
synthesized netlist by its own stages, and stepping B's ECO runs again on the
new stepping A top.

Each top must still drop into release 1.0's place in the chip. Its pins are
placed from a table of release 1.0's routed pins
(flow/cervia_top/released_pins.txt), the capture buses by ball order as
before. Its clock tree is built of BUFx8 and larger and trimmed at the root
to release 1.0's mean arrival as placed, as the grade's was in release 1.1,
and after routing its mean ``clk`` and ``hclk`` arrival at the registers
must lie within 10 ps of release 1.0's as released at slow, typical and fast
(runs/released_arrivals.txt). The trim adds, in each round, the delay cell
that brings the arrival nearest, and leaves a tree that comes out late as it
is.

Release 1.4
-----------

Release 1.4 adds the bridge's flush of a request withdrawn by ``hresetn``
and the AHB slave's ``hresetn`` gate (Configuration bridge) to every top.
Both are top units again, so the slices and their layouts stay those of
release 1.2. Each top is laid out anew by the same stages and under the
same drop-in rules as in release 1.3, and stepping B's ECO runs again on the
new stepping A top.

The grade's top then takes a closing ECO on its routed database (7_close).
Flat timing with the slices counts each port budget from the mean arrival of
all registers, which the slices' registers bring 10 to 20 ps before the
top's own, so the top alone must keep wider margins than its own timing
asks: 35 ps of setup on every endpoint, and 12 ps of hold with ``rec_ready``
arriving 25 ps earlier than its budget. In rounds that are each placed,
routed and extracted, the ECO gives the ``clk`` root buffer the master that
brings the routed tree's mean arrival nearest release 1.0's (or a delay cell
ahead of it) where the tree is over 5 ps early, takes off the scan outputs
the slowest hold buffer while setup there is under 35 ps and FF hold keeps
40 ps, and repairs setup and hold by sizing and buffering without moving
placed cells.

The metal-only revision (``cervia_top_g11_m1``) and the patch that placed the
interrupt beside release 1.1's routed logic are not part of releases 1.3 and
1.4. Their scripts stay in the tree and run at commit 7bffab0.
