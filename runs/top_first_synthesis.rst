Top, first synthesis
====================

The top RTL of commit 53d2308 was synthesized with ``cervia_slice`` as a
black box, against its functional constraints, at SS with RVT, LVT and SLVT
cells and the typical views of the record FIFO and the repair table. Slack is
the synthesis estimate of the layout, with ideal clocks and no hold, so every
timing figure here is an estimate.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 4,674
   * - registers
     - 1,507
   * - macros
     - 2 SRAMs (fakeregfile_128x64, fakeram7_256x32) and 4 slices
   * - standard-cell area
     - 674.1 um2
   * - SRAM area
     - 619.2 um2
   * - SLVT cells
     - 66 (1.4%)
   * - worst setup slack, estimated
     - +6.7 ps

The top is about 4,700 cells against the 16,000 planned, so the north strip
and the west zone of the first floorplan estimate hold far more area than the
logic needs. The latest paths are in the solver and from ``rec_ready`` into
the FIFO's read pointer:

.. list-table::
   :header-rows: 1

   * - from
     - to
     - slack, estimated (ps)
   * - ``u_solver.state[3]``
     - ``u_solver.word[2]``
     - +6.7
   * - ``rec_ready`` (450 ps outside)
     - ``u_record_fifo.read_pointer[6]``
     - +10.0
   * - ``u_cfg_bridge.host_address[14]``
     - ``u_top_regs.band[6]``
     - +12.7

Clock groups
------------

``clk`` and ``hclk`` are unrelated, and every path between them must keep
the 1.0 ns bound of its ``set_max_delay``. A plain
``set_clock_groups -asynchronous`` removed that bound, and the early sign-off
failed. With ``-allow_paths`` the groups stay declared and the bound holds.

.. list-table::
   :header-rows: 1

   * - early sign-off, constrained
     - ``-asynchronous``
     - ``-asynchronous -allow_paths``
   * - crossings/func and crossings/shift
     - FAIL: no bound on the paths from clk to ``u_ahb_slave.hrdata`` (37
       endpoints), nor from hclk to ``u_cfg_bridge.host_address`` and the
       other request words (51 endpoints)
     - PASS: every path between clocks is timed or bounded

Checks
------

The netlist was proved equal to the RTL with the slices as boxes compared at
their pins, ``scan_en`` held at 0, the pulse guard off for the two clocks,
and an x of the RTL free where the reference reports a constant x. The early sign-off on the netlist ends in SIGNOFF PARTIAL, with
lock, sdc, constrained and exceptions passed in both modes at SS, TT and FF.
It reports the 16 slice scan outputs as not driven yet, and did not judge
paths into and out of the slices, which have no Liberty view yet.

Open
----

With a view of the slice written from its synthesized netlist (a scratch
floorplan, not a layout), the early sign-off found 116 endpoints
unconstrained in both modes, all in ``u_record_mux.record_data``: the top
registers the record bits that every slice drives to zero (fields 31:17 and
61:48), and a constant output of the slice has no timing arc. The crossing
check on the same scratch views passed every listed crossing and flagged
those bits, and the slices' unstitched ``scan_out``, as unlisted. The
registers for the zero fields must go from the top, or the bits be declared
constant, before the top can pass with real slice views.
