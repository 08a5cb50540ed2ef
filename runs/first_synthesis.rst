First synthesis and the choice of TAPS
======================================

The partition was synthesized at the slow corner (1.08 V, 125 C) with the
func constraints, registers kept under their RTL names, at ``TAPS`` = 2, 3 and
4. The specification sets ``TAPS`` to the value whose partition lands nearest
24,000 cells.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - cells
     - without buffers
     - registers
     - area (um2, with SRAMs)
     - estimated slack (ns)
   * - 2
     - 19,552
     - 18,631
     - 3,411
     - 512,481
     - -0.25
   * - 3
     - 25,419
     - 24,197
     - 4,043
     - 593,490
     - -0.25, +0.09 with clock trees
   * - 4
     - 31,417
     - 29,790
     - 4,675
     - 677,638
     - -0.12, +0.21 with clock trees

We build with ``TAPS`` = 3. The FIR alone is 14,087 cells at 4 taps and
10,516 at 3, and the correlator and LMS scale with the tap count as well, so
the plan's 24,000 at four taps was low by about a third.

The slack figures are the synthesis tool's layout estimate with ideal clocks.
Placement of the partition at ``TAPS`` = 4 gave +0.32 ns at the slow corner
(runs/placement_1.rst carries the placed figures at 3).

The top's own logic synthesized to 20,561 cells (20,147 without buffers, two
SRAMs and the four partitions as macros).

Not checked at this step: hold, the fast corner, and any figure after clock
tree synthesis.
