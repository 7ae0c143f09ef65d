Cervia-RA interface
===================

Cervia-RA receives the compare data of four DRAM channels, one channel per
``cervia_slice``, and is controlled over AHB-Lite. This manual gives what is
seen at the ports and through the registers, to the level needed to verify the
design from outside. The floorplan, clocking and budgets are in the plan
(Cervia-RA plan).

Terms
-----

A *beat* is one cycle of one channel: 64 lanes of actual, expected and mask
data and a 40-bit address tag. A *codeword* is a 128-bit on-die-ECC codeword.
Four beats carry two codewords (a codeword pair). A *column group* is the
column address of one codeword, ``group[9:0]``. A *repair region* is 128 rows
by 64 column groups. A *row band* is 128 rows by 1,024 column groups, which is
16 regions side by side (``group[9:6]`` is the region column).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - signal
     - use
   * - ``clk``
     - main clock, 1.0 GHz; capture, slices, pass/fail, records, solver
   * - ``hclk``
     - AHB-Lite clock, 250 MHz, asynchronous to ``clk``
   * - ``rst_n``
     - reset of the ``clk`` domain, active low, asynchronous assertion
   * - ``hresetn``
     - reset of the ``hclk`` domain, active low; AHB-Lite releases it
       synchronously to ``hclk``

Top ports
---------

Channel ``K`` is 0 to 3.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - meaning
   * - ``capK_valid``
     - in
     - 1
     - clk
     - beat present
   * - ``capK_actual``, ``capK_expect``, ``capK_mask``
     - in
     - 64 each
     - clk
     - read data, expected data, lanes not compared (1 = masked)
   * - ``capK_tag``
     - in
     - 40
     - clk
     - address tag of the beat
   * - ``pf_valid``, ``pf_fail``
     - out
     - 1, 1
     - clk
     - pass/fail of one capture cycle over the four channels
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - clk
     - fail-record stream
   * - ``rec_ready``
     - in
     - 1
     - clk
     - fail-record stream ready
   * - ``ahb_*``
     - in/out
     - AHB-Lite
     - hclk
     - 32-bit AHB-Lite slave: ``ahb_hsel``, ``ahb_haddr`` (32),
       ``ahb_htrans`` (2), ``ahb_hwrite``, ``ahb_hsize`` (3), ``ahb_hburst``
       (3), ``ahb_hprot`` (4), ``ahb_hmastlock``, ``ahb_hwdata`` (32),
       ``ahb_hready`` in; ``ahb_hrdata`` (32), ``ahb_hreadyout``,
       ``ahb_hresp`` out
   * - ``irq``
     - out
     - 1
     - hclk
     - interrupt, active high, level
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - in
     - 1 each
     -
     - clocks and resets
   * - ``scan_en``, ``test_mode``
     - in
     - 1 each
     -
     - scan shift enable, test mode; both 0 in functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 20, 20
     -
     - scan chains; bits 4K to 4K+3 belong to slice K, bits 16 to 18 to the
       top's ``clk`` chains and bit 19 to its ``hclk`` chain

Capture
~~~~~~~

A beat is sampled at a rising edge of ``clk`` when ``capK_valid`` is high.
There is no ready: every beat is taken. Lane ``l`` fails when
``capK_actual[l] != capK_expect[l]`` and ``capK_mask[l]`` is 0. A beat fails
when any lane fails.

Pass/fail
~~~~~~~~~

For the beats sampled at edge ``n``, ``pf_valid`` and ``pf_fail`` are driven
from a register loaded at edge ``n+4`` (five register stages, the capture
register being the first) and hold for one cycle. ``pf_valid`` is the OR of
the four ``capK_valid``. ``pf_fail`` is the OR over channels of valid and
failing. Pass/fail depends neither on capture enable nor on the repair region.
While the ``clk`` domain is in reset both are 0.

Fail-record stream
~~~~~~~~~~~~~~~~~~

``rec_valid``, ``rec_data`` and ``rec_ready`` form a valid/ready stream. A
record is transferred at a rising edge of ``clk`` where ``rec_valid`` and
``rec_ready`` are both high. Once ``rec_valid`` is high it stays high, with
``rec_data`` stable, until the transfer. ``rec_ready`` may change in any
cycle. The top never drops a record: a slice sends one only against a credit
that reserved room in the top's 128-entry FIFO.

.. list-table:: Fail record
   :header-rows: 1

   * - bits
     - field
   * - 9:0
     - column group of the codeword, ``group[9:0]``
   * - 16:10
     - region row, ``row[6:0]``
   * - 31:17
     - 0
   * - 47:32
     - event sequence number: the count of events of this slice before this
       one since the last counter clear, modulo 65,536
   * - 61:48
     - 0
   * - 63:62
     - channel

Records of one channel leave in the order of their sequence numbers. Events
found in one cycle are numbered bank by bank in ascending bank order, and
within a state write in ascending codeword order. The order between channels
is free.

AHB-Lite
~~~~~~~~

The slave takes 32-bit (``ahb_hsize`` = 2), word-aligned transfers. Every
other size, an unaligned address and an unmapped address end with a two-cycle
ERROR response. ``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are
ignored, so a burst is taken as a sequence of single transfers. IDLE and BUSY
transfers get a zero-wait OKAY. Registers in the ``hclk`` domain answer with no
wait state, except in the first cycles after ``hresetn`` (see "Reset of one
domain alone"). Every other access crosses to the ``clk`` domain through the
configuration bridge and is answered with wait states (about 6 ``hclk``
cycles, more for a slice memory).

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - block
   * - 0x0000_0000 to 0x0000_00FF
     - ``hclk`` registers
   * - 0x0000_0100 to 0x0000_01FF
     - top registers (``clk`` domain)
   * - 0x0000_1000 to 0x0000_13FF
     - repair table, 256 entries
   * - 0x0001_0000 + K x 0x0001_0000, 64 KB each
     - slice K; byte address bits 15:2 are the slice's ``cfg_addr``

``hclk`` registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x000
     - ``TOP_ID``
     - RO
     - 0xC5A0_0001
   * - 0x004
     - ``HSTATUS``
     - RO
     - [0] ``clk`` domain in reset (see Reset of one domain alone); [1] bridge
       busy: set while the bridge is in reset and from the request of a
       bridged access, clear once the bridge sees its ``clk`` side idle, a few
       ``hclk`` cycles after the response

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - bits
   * - 0x100
     - ``SOLVER_CMD``
     - WO
     - 1 row pass, 2 column pass, 4 table clear; any other value, or a
       command while the solver is busy, ends with ERROR; reads return 0
   * - 0x104
     - ``SOLVER_STATUS``
     - RO
     - [0] busy, [1] done, [2] table full, [3] slice error, [5:4] slice that
       answered with an error, [6] table not cleared since reset,
       [11:8] row budget exceeded (a bit a slice), [15:12] column budget
       exceeded
   * - 0x108
     - ``SPARE``
     - RW
     - [7:0] ``spare_rows``, [15:8] ``spare_cols``
   * - 0x10C
     - ``BAND``
     - RW
     - [7:0] band number written into repair entries
   * - 0x110
     - ``NOT_PLACED``
     - RO
     - [15:0] repairs found but not placed in the last pass
   * - 0x114
     - ``NEXT_FREE``
     - RO
     - [8:0] next entry that the solver tries (256 when the table is full)
   * - 0x120 + 4K
     - ``USED_K``
     - RO
     - [15:0] row repairs of slice K in the last row pass, [31:16] column
       repairs of slice K in the last column pass
   * - 0x130
     - ``IRQ_ENABLE``
     - RW
     - [0] solver done, [1] solver error, [2] repair budget exceeded (from
       release 1.2)
   * - 0x134
     - ``IRQ_STATUS``
     - RW1C
     - [0] solver done, [1] solver error (set when a slice error stops a
       pass, and at the end of every pass that leaves the table full, even
       with nothing left unplaced), [2] repair budget exceeded (from release
       1.2)

``irq`` is high while any bit of ``IRQ_STATUS`` and ``IRQ_ENABLE`` is set in
both. Reset values are zero except where stated. A write to a read-only
register ends with ERROR. ``SOLVER_STATUS[1]`` clears when the next command
starts, and bits 3 to 5 and ``NOT_PLACED`` at the start of each pass. The
budget bits are recomputed at the end of each pass of their kind, against
``SPARE`` at that time; the other kind's bits keep the value of its last pass.

Reserved bits of the top's registers are ignored on writes and read as 0.
``SOLVER_CMD`` has no reserved bits: a value other than 1, 2 or 4 ends with
ERROR.

Repair budget interrupt (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``IRQ_STATUS[2]`` is set at the end of a row pass that leaves any of
``SOLVER_STATUS[11:8]`` set, and at the end of a column pass that leaves any
of ``SOLVER_STATUS[15:12]`` set, in the cycle in which ``IRQ_STATUS[0]`` is
set. Only the bits of the kind of the pass that ended count. A table clear
never sets it, nor does a pass stopped by a slice error. As for bits 0 and 1,
an event and a write of 1 to the bit in the same cycle leave it set. The
enable resets to 0.

Releases 1.0 and 1.1 have neither bit: bit 2 of both registers reads 0 there
and writes to it are ignored. Software tells the revisions apart by writing 1
to ``IRQ_ENABLE[2]`` and reading it back; ``TOP_ID`` is the same on all
three. Every other register, port and cycle behaviour is the same on all
three releases.

Repair table
~~~~~~~~~~~~

Entry ``i`` is at 0x1000 + 4i. A zero entry is empty.

.. list-table:: Repair entry
   :header-rows: 1

   * - bits
     - field
   * - 31
     - 1 (entry in use)
   * - 30
     - kind: 0 spare row, 1 spare column
   * - 29:28
     - channel
   * - 27:24
     - 0
   * - 23:16
     - ``BAND``
   * - 15:10
     - 0
   * - 9:0
     - region row ``row[6:0]`` (row repair) or column group ``group[9:0]``

After ``rst_n`` the table content is unknown, ``SOLVER_STATUS[6]`` is set and
software must issue a table clear. AHB reads and writes of the table are
refused with ERROR while the solver is busy.

Solver
~~~~~~

The solver runs on ``clk``, once a band, on command. A pass first writes
``HOLD`` = 1 to slices 0 to 3 in order; the write is refused by a slice whose
capture is enabled, whose pipeline is not idle or which is sweeping. It then
reads its memory words, slice by slice in ascending order and word by word in
ascending address, and finally writes ``HOLD`` = 0 to every slice that
accepted its ``HOLD`` = 1 write, including a slice whose hold software had set
before the pass.

- Row pass: for each of the 128 row words, a row repair is found when the
  uncorrectable count is greater than ``spare_cols``.
- Column pass: for each of the 256 tally words and each of its four tallies in
  ascending order, a column repair is found when the tally is greater than
  ``spare_rows``.

A found repair is placed as follows: the entry at ``NEXT_FREE`` is read; a
non-zero entry is kept and ``NEXT_FREE`` advances; a zero entry is written with
the repair and ``NEXT_FREE`` advances. When ``NEXT_FREE`` reaches 256 the
table is full: ``SOLVER_STATUS[2]`` is set, the pass goes on reading the
slices, and every further repair found counts in ``NOT_PLACED``. Entries
written before, over AHB or by an earlier pass, are never overwritten.

``USED_K`` counts the repairs found for slice K in the last pass of each kind,
placed or not. ``SOLVER_STATUS[11:8]`` bit K is set when the row repairs of
slice K exceed ``spare_rows``, and ``[15:12]`` bit K when its column repairs
exceed ``spare_cols``. This is first-pass must-repair: the iterated analysis is
left to software.

A ``cfg_err`` from a slice stops the pass at once: the slice number and
``SOLVER_STATUS[3]`` are recorded, the holds already set are released, and
``IRQ_STATUS[1]`` is set. At the end of every pass and every table clear,
``SOLVER_STATUS[1]`` and ``IRQ_STATUS[0]`` are set, and the busy bit clears.
A pass stopped by a slice error ends like any other pass: ``USED_K`` of its
kind holds the repairs counted before the stop (0 for the slices not yet
read), and the budget bits of its kind are recomputed from those counts.

A table clear writes zero to the 256 entries, sets ``NEXT_FREE`` to 0 and
clears ``SOLVER_STATUS[2]`` and ``[6]``. It does not touch the slices. While
the solver is busy, AHB accesses to the slice windows end with ERROR.

Slice registers
---------------

Each slice has its own register space, reached through the top at its window
or, for the slice level alone, through its ``cfg`` port. Over AHB, an access
that the slice answers with ``cfg_err`` ends with ERROR. Word addresses are
``cfg_addr`` values; the AHB byte address is the window base plus four times
the word address.

.. list-table::
   :header-rows: 1

   * - word
     - name
     - access
     - bits
   * - 0x000
     - ``ID``
     - RO
     - [31:16] 0xC51C, [7:0] ``COALESCE_ENTRIES``
   * - 0x001
     - ``CTRL``
     - RW
     - [0] capture enable
   * - 0x002
     - ``CMD``
     - WO
     - [0] region sweep, [1] band clear, [2] clear counters and sticky flags
   * - 0x003
     - ``HOLD``
     - RW
     - [0] solver hold
   * - 0x004
     - ``STATUS``
     - RO
     - [0] busy, [1] sweep active, [2] band clear active, [3] hold,
       [4] pipeline idle, [5] state memories unswept, [6] tally and row
       memories uncleared, [8] coalescing drop, [9] tally queue drop,
       [10] row queue drop, [11] record drop
   * - 0x008
     - ``REGION_MASK_LO``
     - RW
     - ``region_mask[31:0]``
   * - 0x009
     - ``REGION_MASK_HI``
     - RW
     - [7:0] ``region_mask[39:32]``
   * - 0x00A
     - ``REGION_MATCH_LO``
     - RW
     - ``region_match[31:0]``
   * - 0x00B
     - ``REGION_MATCH_HI``
     - RW
     - [7:0] ``region_match[39:32]``
   * - 0x010
     - ``BEATS``
     - RO
     - valid beats sampled while capture was enabled
   * - 0x011
     - ``FAIL_BEATS``
     - RO
     - beats that reached the coalescing buffer
   * - 0x012
     - ``COALESCE_DROPS``
     - RO
     - beats dropped by the coalescing buffer
   * - 0x013
     - ``EVENTS``
     - RO
     - codewords that became uncorrectable
   * - 0x014
     - ``TALLY_DROPS``
     - RO
     - tally increments dropped
   * - 0x015
     - ``ROW_DROPS``
     - RO
     - row increments dropped, one for each event
   * - 0x016
     - ``RECORDS``
     - RO
     - records sent to the top
   * - 0x017
     - ``RECORD_DROPS``
     - RO
     - records dropped by a full record queue
   * - 0x100 + j
     - ``LANE_MAP[j]``
     - RW
     - [5:0] input lane of crossbar output j, j = 0 to 63; reset value j
   * - 0x140 + k
     - ``ADDR_MAP[k]``
     - RW
     - [5:0] tag bit of address bit k, k = 0 to 28; reset value k
   * - 0x800 to 0x9FF
     - tally memory
     - RW
     - word ``addr[8:1]``, half ``addr[0]``
   * - 0xA00 to 0xAFF
     - row memory
     - RW
     - word ``addr[7:1]``, half ``addr[0]``
   * - 0x1000 to 0x17FF
     - state memory
     - RW
     - word ``addr[10:1]`` = {``row[6:0]``, ``group[5:3]``}, half ``addr[0]``

The counters are 32 bits, saturate at 0xFFFF_FFFF, and are cleared by reset
and by ``CMD[2]``. A clear takes effect in one cycle: counts of that cycle and
later are kept, and the record sequence numbers restart at the same boundary.
Sticky flags are set with the first count of their counter and cleared the
same way. Every address not listed answers with ``cfg_err``, as does a write
to a read-only register. Reads of ``CMD`` return 0. Reserved bits are ignored
on writes and read as 0, and ``cfg_rdata`` is 0 on writes and refusals. The
region registers reset to 0, so every beat is in region.

Busy flag and refusals
~~~~~~~~~~~~~~~~~~~~~~

The busy flag (``STATUS[0]``) is set while a sweep or a band clear runs or
``HOLD`` is set. The pipeline is idle when no beat sampled with capture
enabled is between the capture register and the memory writes and the
pending-increment queues are empty. A beat leaves the pipeline in the cycle
after the last state, tally or row write that it causes, whichever memory
finishes last. Sweeps, band clears and host accesses do not make it busy. An
access that is refused ends with ``cfg_err`` and changes nothing, so a ``CMD``
write with bit 2 and a refused bit 0 or 1 clears no counter.

.. list-table::
   :header-rows: 1

   * - access
     - refused while
   * - ``CTRL`` write with bit 0 set
     - busy
   * - ``CMD`` write with bit 0 or 1 set
     - busy, capture enabled or pipeline not idle; also when bits 0 and 1 are
       both set
   * - ``HOLD`` write of 1
     - capture enabled, pipeline not idle, sweep or band clear active
   * - ``REGION_*``, ``LANE_MAP``, ``ADDR_MAP`` write
     - busy, capture enabled or pipeline not idle
   * - memory write, either half
     - busy, capture enabled or pipeline not idle
   * - memory read
     - sweep or band clear active, capture enabled or pipeline not idle

A memory read during a hold is accepted, because the solver reads the row and
tally memories while it holds the slice. ``CTRL`` writes of 0, ``HOLD``
writes of 0, ``CMD[2]`` alone and register reads are always accepted. A
``HOLD`` write of 1 while the hold is set is accepted.

Memory access: a read of either half reads the memory word and returns that
half. A write of the low half stores the data in a holding register and does
not touch the memory. A write of the high half writes {data, holding
register} to the word.

Descramble
~~~~~~~~~~

Crossbar output ``j`` carries failing lane ``LANE_MAP[j]``. Output ``j`` is
bit {``beat[1:0]``, ``j[4:0]``} of codeword ``j[5]`` of the beat. Address bit
``k`` is tag bit ``ADDR_MAP[k]``, or 0 for a value of 40 or more. Bits 0 to 17
are ``row[17:0]``, bits 18 to 26 are ``group[9:1]`` and bits 27 and 28 are
``beat[1:0]``. Column group bit 0 is the codeword, so the two codewords of a
beat are ``{group[9:1], 0}`` and ``{group[9:1], 1}``.

A beat is *in region* when ``(tag & region_mask) == region_match``. A beat is
*applied* when it is valid, capture is enabled, it is in region and at least
one lane fails. Beats of one region must share ``row[17:7]`` and
``group[9:6]``; the slice keeps neither in its state memory, so beats that
differ there and share a state word alias, and their events carry the
column group of one of them (order free).

Codeword state and events
~~~~~~~~~~~~~~~~~~~~~~~~~

Each codeword has an 8-bit code: 0x00 empty, 0x80 + b a single failing bit
``b`` (0 to 127), 0x40 uncorrectable. A beat's code for a codeword is 0x00
with no failing bit, 0x80 + {``beat``, ``j[4:0]``} with one, and 0x40 with two
or more. Codes merge as follows, in any order and grouping:

.. list-table::
   :header-rows: 1

   * - one side
     - other side
     - result
   * - 0x00
     - x
     - x
   * - 0x80 + b
     - 0x80 + b
     - 0x80 + b
   * - 0x80 + b
     - 0x80 + c, c not b
     - 0x40
   * - x
     - 0x40
     - 0x40

State word ``{row[6:0], group[5:3]}`` holds codeword ``group[2:0]`` at bits
``8*group[2:0] + 7`` to ``8*group[2:0]``. When no beat was dropped by the
coalescing buffer since the last sweep, the state memory equals the merge of
every applied beat since the last sweep.

A codeword whose state changes to 0x40 in a merge is an *event*. A codeword
gives at most one event between sweeps, so the events equal the codewords that
hold 0x40. Host writes of the state memory are for test: they give no event,
and a codeword that the host sets back to 0x00 can give a second one.
Each event:

- adds one to the tally of its column group ``group[9:0]``, 16 bits,
  saturating at 0xFFFF: tally word ``group[9:2]``, bits
  ``16*group[1:0] + 15`` to ``16*group[1:0]``;
- adds one to the count of its row, word ``row[6:0]`` bits 15:0, saturating,
  and keeps in bits 25:16 the lowest column group of the row's events since
  the last band clear (the group of the first event when the count was zero);
  bits 63:26 are 0;
- queues a fail record.

When no increment was dropped since the last band clear, the tally and row
memories equal these figures over every event since the last band clear, in
any order of events.
A full pending-increment queue drops the increment and counts it. A full
record queue drops the record and counts it. Which increments or records are
dropped under overload depends on timing and is not specified; the counts are
exact, and a record is never duplicated.

Rates: with read bursts of four beats (one codeword pair, one tag address
with ``beat`` 0 to 3 in any order) on every cycle, any fail pattern and any
order of bursts, nothing is dropped except records. Traffic outside this
contract is processed, and any loss is counted.

Sweep and band clear
~~~~~~~~~~~~~~~~~~~~

A region sweep (``CMD[0]``) writes zero to the 1,024 state words in 256
cycles and clears ``STATUS[5]`` as it ends. A band clear (``CMD[1]``) writes zero to
the 256 tally words and 128 row words in 256 cycles and clears
``STATUS[6]`` as it ends. Neither touches the counters. Both set the busy flag while they
run.

Requests on one resource
------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - beats to one state word, in any cycles
     - merged; the result is the merge of all of them
   * - two beats to one word in a burst, the later one in the cycle of the
       entry's memory merge or after
     - the later beat opens a new entry, and its merge sees the earlier
       entry's write
   * - beats to several words of one bank
     - the bank serves one access a cycle; order free
   * - full coalescing buffer
     - the beat is dropped, ``COALESCE_DROPS`` and ``STATUS[8]`` count it
   * - full tally or row queue
     - the increment is dropped and counted
   * - full record queue
     - the record is dropped and counted
   * - events on one tally or row word in successive cycles
     - every increment lands; the write data of one update is forwarded to
       the next
   * - sweep, band clear or map change while capture is enabled or busy
     - refused with ``cfg_err``
   * - capture enable during a sweep, band clear or hold
     - refused with ``cfg_err``
   * - sweep during a solver pass
     - the slice is held, so the write is refused with ``cfg_err``; over AHB
       the slice window answers ERROR
   * - AHB access to the repair table during a solver pass or table clear
     - ERROR, the table is unchanged
   * - solver finds a non-zero table entry
     - the entry is kept and the next one is tried
   * - table full
     - ``SOLVER_STATUS[2]``, ``NOT_PLACED`` counts the rest
   * - records from several slices
     - at most one credit a cycle, round robin; each record is written to
       the FIFO once

Reset of one domain alone
-------------------------

``rst_n`` low: the slices and the top's ``clk`` logic are reset, beats are
ignored, and ``pf_valid`` and ``rec_valid`` are 0. Reset registers take their
values at the ``clk`` edges while the reset is seen, so ``clk`` must run for
them to act. ``HSTATUS[0]`` is the OR of two signals: ``rst_n`` through a
reset synchronizer of the ``hclk`` domain, which asserts asynchronously and so
is seen even with ``clk`` stopped, and the ``clk`` domain's own synchronized
reset, carried into ``hclk`` by a two-stage synchronizer. Because ``clk``
must run while ``rst_n`` is low (Cervia-RA integration notes, Resets),
``HSTATUS[0]`` is set from ``rst_n`` low until the ``clk`` domain itself has
left reset, even if ``clk`` stops just after the release. While it is set, every access that needs the ``clk`` domain
ends with ERROR, and a request already in the bridge is abandoned. Registers
of the ``hclk`` domain keep their values.

The bridge sees its ``clk`` side idle when the acknowledge is low, any
request withdrawn by ``hresetn`` has been answered as above, and either the
``clk`` side has seen the request low since it last took one or
``HSTATUS[0]`` is set. ``HSTATUS[0]`` ends the wait for a withdrawn request. An access
during which the ``clk`` side sees the request low is finished, but its
answer is dropped and it raises no acknowledge. After a reset of either
domain, and after every access, the bridge raises no new request until it
sees its ``clk`` side idle, so the answer to an access from before a reset
never answers a new one.

The ``clk`` domain's reset ends, as seen from AHB, when ``HSTATUS[0]``
clears, and the first access after that is taken as any other.

``hresetn`` low: the AHB slave and the bridge's ``hclk`` side are reset and
``ahb_hreadyout`` is high. The AHB slave passes no transfer to the bridge at
an edge where it sees ``hresetn`` low, so a write cut by ``hresetn`` in the
first cycle of its data phase never starts. The ``clk`` side finishes a request in flight and
discards its answer. A request still in the bridge's synchronizer may also
run, with its own address and data, so a write cut by ``hresetn`` later in
its data phase may take effect, with its own data. If the reset withdrew a request, the bridge
raises no new one until the ``clk`` side, asked after the reset, answers
that it has seen the request low and holds no access. No access runs twice. Capture, pass/fail and
records go on. The AHB slave takes ``hresetn`` as a synchronous reset, so a
transfer in the first cycle after the release is registered. Every transfer, to ``hclk`` registers too, is then held
with wait states until the bridge has left reset and sees its ``clk`` side
idle. With ``clk`` stopped, this ends as soon as the bridge has left reset if
the reset withdrew no request and the ``clk`` side held no access from before
it, so ``TOP_ID`` and ``HSTATUS`` are answered with ``clk`` stopped.
Otherwise every transfer waits until ``clk`` runs.

With ``clk`` stopped, ``rst_n`` high and ``HSTATUS[0]`` clear, accesses that
need the ``clk`` domain wait until ``clk`` runs.

After ``rst_n``, the state memories are unswept (``STATUS[5]``), the tally and
row memories are uncleared (``STATUS[6]``) and the repair table is uncleared
(``SOLVER_STATUS[6]``). Their content is unknown until the sweep, band clear
or table clear.

Slice ports
-----------

The slice is a hardened partition. Each port between the slice and the top's
logic is registered on both sides of the boundary, in the slice and in the
top. The capture bus goes from the top's pins straight to the slice's capture
register, because a top register there would add a pass/fail stage and leave
the capture budget no path. Clock, scan and test inputs are not registered.

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - meaning
   * - ``cap_valid``, ``cap_actual``, ``cap_expect``, ``cap_mask``,
       ``cap_tag``
     - in
     - 1, 64, 64, 64, 40
     - the channel's beat, as at the top
   * - ``pf_valid``, ``pf_fail``
     - out
     - 1, 1
     - the beat's valid, and valid and failing, from the slice's third
       register stage
   * - ``rec_valid``, ``rec_data``
     - out
     - 1, 64
     - a record, one cycle; bits 63:62 are 0
   * - ``rec_credit``
     - in
     - 1
     - one credit, one cycle
   * - ``cfg_req``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 14, 32
     - a register access, one cycle
   * - ``cfg_ack``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - its answer, one cycle
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock; reset already synchronized to ``clk`` by the top
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 4, 4
     - scan

Configuration port: the master raises ``cfg_req`` for one cycle with the
other request signals valid in that cycle, and raises no new request before
``cfg_ack``. The next request may come in the cycle of ``cfg_ack``. A request
must not come before the second rising edge of ``clk`` at which ``rst_n`` is
high at the port. The slice registers ``rst_n`` at the port, so a request at
the first such edge finds its logic still in reset and gets no ``cfg_ack``.
The top never requests that early. The slice answers each request with
exactly one ``cfg_ack`` pulse, with ``cfg_err`` and ``cfg_rdata`` valid in
that cycle, after at least three cycles. In every other cycle ``cfg_err`` and
``cfg_rdata`` are 0.

Record credits: a credit seen at the slice's input register at edge ``t``
takes the head of the record queue, if there is one, and the slice's output
register sends it at edge ``t+1``, for one cycle. A credit that finds the
queue empty lapses. A slice never sends without a credit. The top grants at
most one credit a cycle, round robin over the four slices, and only while its
FIFO has room for every credit that may still bring a record.

Ball order
----------

The capture pins of a slice, and of each channel at the top, stand on the south
edge from west to east in the pin-electronics ball order. Data pins go DQ by
DQ in the order DQ0, DQ8, DQ1, DQ9, DQ2, DQ10, DQ3, DQ11, then the tag, then
DQ4, DQ12, DQ5, DQ13, DQ6, DQ14, DQ7, DQ15. DQ ``d`` carries lanes ``4d`` to
``4d+3``, one a unit interval, and each lane's pins stand as actual, expected,
mask. The tag group is ``cap_valid`` followed by ``cap_tag[0]`` to
``cap_tag[39]``.

.. list-table::
   :header-rows: 1

   * - position (west to east)
     - pins
   * - 0 to 11
     - DQ0: lanes 0 to 3, each ``actual``, ``expect``, ``mask``
   * - 12 to 23
     - DQ8: lanes 32 to 35
   * - 24 to 35
     - DQ1: lanes 4 to 7
   * - 36 to 95
     - DQ9, DQ2, DQ10, DQ3, DQ11
   * - 96
     - ``cap_valid``
   * - 97 to 136
     - ``cap_tag[0]`` to ``cap_tag[39]``
   * - 137 to 232
     - DQ4, DQ12, DQ5, DQ13, DQ6, DQ14, DQ7, DQ15

The pin-order file that the floorplan reads is generated from this table
(``flow/ball_order.tcl``).
