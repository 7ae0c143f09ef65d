Slice strap pitch
=================

The slice's static drop is 0.93% against its share of 1.0%, so this run asked
how much a denser grid would buy. It rebuilt the slice from the RTL of commit
b554088 with one change to its grid, the M5 straps at half their pitch, and
ran the sign-off's power and drop checks on it (``signoff run --only
power,ir`` with an output folder of its own). Nothing of it was committed
but this record.

.. code-block:: text

   -add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
   +add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3

.. code-block:: text

   PASS  ir           2 of 2 items passed, 692 s
   drop/VDD  0.59443 % (at most 1), 4.16 mV at u_rowmem.u_macro (89.784, 90.72)
   drop/VSS  0.60243 % (at most 1), 4.22 mV at u_rowmem.u_macro (89.784, 90.336)
   total     43.97 mW on the run test=workload, mode func, corner TT

.. list-table::
   :header-rows: 1

   * - figure
     - M5 at 5.4 um (signed off)
     - M5 at 2.7 um
   * - drop, worst rail
     - 0.93% (VSS)
     - 0.60% (VSS)
   * - VDD drop at the row memory
     - 6.36 mV
     - 4.16 mV
   * - VDD drop at the banks and the tally memory
     - 3.28 to 3.59 mV
     - 2.16 to 2.24 mV
   * - VDD drop at the worst cell
     - 2.32 mV
     - 1.27 mV
   * - power, sustained workload at TT
     - 43.94 mW
     - 43.97 mW
   * - M5 area taken by supply straps
     - 4.4%
     - 8.9%
   * - router's figures at the end of routing
     - +36.8 ps setup, +10.2 ps hold, 0 violations
     - +109.1 ps setup, +11.2 ps hold, 0 violations

The sign-off feeds the grid at the ten M6 supply pins and gives each SRAM
5.8 mW, the 2.8 mW of its typical view on the workload and the 3 mW of the
specification added. The row memory (fakeram7_128x64)
is 21.6 um tall against 42.0 um for the banks, so the same power enters it
through half as many M4 to M5 vias, and it sets the worst point in both
layouts. Halving the M5 pitch takes a third of the drop off every point.

The change was not taken. The signed-off grid keeps 7% of margin against an
SRAM power nearly twice the specification's 3 mW, and the tighter pitch
doubles the M5 area that the supply takes on the layer of the north pins.
The setup figure moved with a different placement, not with the grid, and the
run was not taken further than routing and these two checks (no DRC, LVS or
timing sign-off).
