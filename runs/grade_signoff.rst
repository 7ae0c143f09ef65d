Speed grade 1.1, sign-off
=========================

The sign-off command ran on the grade's first layouts (commit d514c4b), the
slice first and then the top, each whole and with ``--record``
(``signoff run signoff/LEVEL_g11.toml --record``), and the project's checks of
the grade ran on the same layouts. Both levels give SIGNOFF PASS at 909 ps.
The SRAM views are typical only, so every timing and power figure is an
estimate.

.. code-block:: text

   SIGNOFF PASS cervia_slice_g11: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS cervia_top_g11: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

An earlier whole run of the slice without ``--record`` passed every check
but ``record``, which needs the configuration's row in runs/signoff.csv.

Figures
-------

Setup and hold are the worst over both modes and the SS, TT and FF corners,
with extracted parasitics, 5% OCV and stepping B's 10 ps of hold
uncertainty. Shares of cells and of cell area are those of
``check-grade-targets``, spare cells left out.

.. list-table::
   :header-rows: 1

   * - figure
     - ``cervia_slice_g11``
     - ``cervia_top_g11``
   * - setup WNS, TNS
     - +44.8 ps, 0
     - +39.8 ps, 0
   * - hold
     - +8.9 ps
     - +7.2 ps
   * - worst data transition (limit 90 ps)
     - 82.8 ps
     - 69.2 ps
   * - clock transition at the pins, clock skew
     - 30.4 ps, 32.1 ps
     - 27.4 ps, 17.8 ps
   * - DRC, router violations
     - 0, 0
     - 0, 0
   * - die, utilization
     - 15,631.6 um2, 59.7%
     - 89,846.4 um2, 74.7%
   * - static IR drop (limit 1.0%)
     - 0.63% (VSS, 4.41 mV at the row memory)
     - 0.81% (VDD, 5.68 mV at slice 0)
   * - power, sustained workload at TT
     - 46.8 mW
     - 205.8 mW with four slices
   * - synthesized cells, placed cells
     - 26,681, 41,677
     - 4,411, 10,867
   * - SLVT share of cells
     - 4.3%
     - 8.1%
   * - hold buffers, share of cell area
     - 2.0%
     - 1.2%
   * - spare cells, share of cell area
     - 448 in 28 clusters, 0.93%
     - 128 in 8 clusters, 1.00%
   * - mutants caught, all and control logic
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20

Worst paths
-----------

.. code-block:: text

   slice  +44.8 ps  u_coalesce.g_entry[0].word[1] -> u_coalesce.merge_update[238]   (func, SS)
   top    +39.8 ps  rec_ready -> u_record_fifo.stored[7]                           (func, SS)
   flat   +42.3 ps  u_slice0/u_coalesce.entry_valid[7] -> u_slice0/u_coalesce.merge_update[166]
   flat hold +7.0 ps  ahb_haddr[17] -> u_ahb_slave.bridge_address[15]              (func, FF)

The slice's worst paths are the coalescing buffer's lookup into its pending
update, and the top's the ``rec_ready`` input into the FIFO's output stage,
whose budget leaves 420 ps. Flat timing across both levels
(``check-flat-timing-g11``) passes in both modes at SS and FF. Its worst setup
path lies wholly in slice 0, and the path from a slice chain's last flop to
``scan_out``, the flat worst at 1.0 GHz, is no longer among the worst.

Own checks
----------

.. code-block:: text

   check-targets-slice-g11  utilization 59.7%, aspect 1.47:1, slvt 4.3%, hold buffers 2.0%, spare cells pass
   check-targets-top-g11    utilization 74.7%, aspect 5.14:1, slvt 8.1%, hold buffers 1.2%, spare cells pass
   check-drop-in-slice-g11  die and 395 of 395 signal pins as released
   check-drop-in-top-g11    die and 1161 of 1161 signal pins as released
                            clk  -2.7 / +0.5 / +2.9 ps, hclk -6.6 / -4.1 / -2.5 ps (slow / typical / fast)
   check-scan-g11           20 chains of the routed netlists, no bit wrong
   check-latency-netlist-g11  FIGURE pf_latency_cycles 5
   check-xprop-netlist-g11  4018 cycles checked, 0 with an unknown control output
   equiv-cervia_slice_g11, equiv-cervia_top_g11  EQUIVALENT (exit 0)

Spare cells
-----------

Each cluster is 16 abutted cells, 5.78 um long in one row (Cervia-RA plan,
Spare cells). The lower left corner of each cluster, in um from the level's
lower left corner, as the floorplan's report build/g11/LEVEL/spares.rpt gives
it:

.. code-block:: text

   slice, 28 clusters
    (2.6, 2.4) (22.7, 2.4) (42.7, 2.4) (69.7, 2.4) (123.7, 2.4) (141.6, 2.4)
    (102.7, 3.5) (85.6, 13.5) (36.7, 16.5) (60.6, 16.5) (120.6, 19.4)
    (4.6, 20.5) (22.7, 23.5) (52.2, 27.5) (77.1, 28.6) (141.6, 31.6)
    (102.1, 33.5) (127.0, 35.6) (2.6, 38.6) (38.7, 43.5) (67.7, 44.5)
    (83.6, 49.4) (27.3, 52.6) (53.7, 52.6) (102.7, 52.6) (127.0, 52.6)
    (141.6, 52.6) (80.7, 72.6)

   top, 8 clusters
    (2.6, 43.5) (486.6, 113.4) (310.7, 116.6) (574.7, 116.6) (46.7, 130.4)
    (144.7, 130.4) (398.7, 130.4) (661.7, 130.4)

The slice's clusters lie in the south band, one of them in the rows under
the row memory, each at least 6 um from every macro. The top's stand in the
north strip above the slices, and one in the west zone between the record
FIFO and the repair table. No sign-off check raised an item on them.

Not run or not checked: the DRC deck ran on the sign-off's sample of windows;
ASAP7 has no LVS deck, so only the metal was traced; no parent design read
the grade's hand-off views.
