Slice, first synthesis
======================

The slice RTL of commit 53d2308, the first that holds the whole slice, was
synthesized alone, with ``COALESCE_ENTRIES`` at 8, against its functional
constraints. The cells are the kit's SS views (0.63 V, 100 C) in RVT, LVT and
SLVT, and the SRAMs have typical views only. Slack is the synthesis estimate
of the layout (wires, clock tree and port buffers, ideal clocks), so every
timing figure here is an estimate. Hold is not timed in synthesis.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 26,510
   * - registers
     - 5,095
   * - SRAM macros
     - 6 (five fakeram_256x64, one fakeram7_128x64)
   * - standard-cell area
     - 3,197.6 um2
   * - macro area
     - 3,783.8 um2
   * - SLVT cells
     - 1,108 (4.2%)
   * - worst setup slack, estimated
     - +2.2 ps

The flops are counted before the swap to scan flops, which adds area but no
cells. The latest paths run from the bank pipelines' event registers into the
record queue, and through the record and event counters:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack, estimated (ps)
   * - ``g_bank[1].u_bank_pipe.event_mask[0]``
     - ``u_records.candidate_row[22]``
     - +2.2
   * - ``u_records.queue_head[1]``
     - ``u_records.record_drop_count[5]``
     - +2.8
   * - ``u_regs.row_drops_seen[1]``
     - ``u_regs.g_counter[5].count[24]``
     - +6.0

Size against the coalescing buffer
----------------------------------

The same RTL was synthesized at the ends of the accepted range of
``COALESCE_ENTRIES``. The planned slice is about 26,000 cells, which 8
entries meets within 2%.

.. list-table::
   :header-rows: 1

   * - ``COALESCE_ENTRIES``
     - standard cells
     - registers
     - standard-cell area (um2)
     - worst setup slack, estimated (ps)
   * - 4
     - 23,884
     - 4,755
     - 2,975.4
     - +2
   * - 8
     - 26,510
     - 5,095
     - 3,197.6
     - +2
   * - 16
     - 30,666
     - 5,775
     - 3,724.9
     - +9

Constraints
-----------

The first functional SDC cut ``scan_in`` and ``scan_out`` with false paths.
On the synthesized netlist the chains are not stitched yet, so the early
sign-off found that both exceptions matched no path and failed. The scan
ports now carry the 40% budget of the other north ports in functional mode as
well, with no exception.

.. list-table::
   :header-rows: 1

   * - early sign-off on the netlist
     - scan ports false in func mode
     - scan ports timed in func mode
   * - exceptions
     - FAIL, 2 of 4 exceptions match no path
     - PASS, 3 of 3 items
   * - sdc, constrained
     - PASS
     - PASS

Checks
------

The netlist was proved equal to the RTL, with ``scan_en`` held at 0 and an x
of the RTL free where the reference reports a value that the RTL leaves open
(one index). The early sign-off on the netlist
ends in SIGNOFF PARTIAL, with lock, sdc, constrained and exceptions passed in
both modes at SS, TT and FF.

Not checked here: hold, slews after buffering, and everything that needs a
layout.
