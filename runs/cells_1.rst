Cells added by layout, release 1.0
==================================

Release 1.0 places 147,845 standard cells (fill left out): four partitions of
29,335 and a top of 30,505. Synthesis gives 25,416 and 20,612 cells, with its
own buffer trees. We counted every stage's DEF by the instance name that each
step gives its cells (scripts/cells/breakdown.py, databases of commit
e24905c), and traced each added buffer to the net it drives and the
endpoints behind it (scripts/cells/causes.tcl). Nothing was changed before
this count.

Cells by class and stage
------------------------

.. code-block:: text

   xpic_beam           floorplan  place  tree   global  routed  final
   logic                  25,416  24,034 24,003 24,003  24,003  24,003
   rebuffer                    0   2,582  2,582  2,582   2,582   2,582
   clock tree                  0       0    634    634     634     634
   scan enable buffers         0       0    584    584     584     584
   hold                        0       5    520    528     528     528
   fanout                      0     211    363    518     518     518
   input / output ports        0       0    295    295     295     295
   remap                       0     118    142    142     142     142
   load_slew                   0      13     29     35      35      35
   scan port buffers, diodes   0       0     12     14      14      14
   total                  25,416  26,963 29,164 29,335  29,335  29,335

   xpic_top            floorplan  place  tree   global  routed  final
   logic                  20,612  19,766 19,260 19,260  19,260  19,260
   rebuffer                    0   3,024  3,010  3,010   3,010   3,010
   hold                        0      51    490    877   1,952   1,952
   remap                       0   1,079  1,582  1,582   1,582   1,582
   partition_diode             0       0      0  1,212   1,212   1,212
   load_slew                   0     508    473    481   1,093   1,093
   clock tree                  0       0    604    604     604     604
   fanout                      0     367    364    552     552     552
   scan enable buffers         0       0    487    487     487     487
   input / output ports        0       0    516    516     516     516
   max_length, max_cap         0     298    226    226     226     226
   scan ports, root delay      0       0     11     11      11      11
   total                  20,612  25,093 27,023 28,818  30,505  30,505

Causes
------

The partition's ``rebuffer`` cells are not setup repair. They come from the
timing-driven global placement, whose first repair pass runs at an overflow of
about 0.3 and keeps its result (+3.9% of cell area in the partition, +20.5% in
the top). That pass also removes the buffer trees of synthesis (1,382 cells in
the partition) and builds its own under the library's fanout limit of 8. The
placement's own setup repair then found no violation (RSZ-0098), and none of
the partition's later stages repaired setup either.

.. list-table::
   :header-rows: 1

   * - class, level
     - made by
     - nets or endpoints
     - why
   * - ``rebuffer``, partition (2,582)
     - timing-driven placement, first pass
     - 630 on the ``core_rst_n`` tree (3,697 reset pins), 1,952 on register
       and gate outputs, 1,956 of all with a fanout of 6 to 8
     - fanout limit of 8 on the tap operand, element select and tap store
       read buses into the multiplier array, and on the reset net
   * - ``fanout``, ``load_slew``, partition (553)
     - repair_design at placement, tree and global route
     - register and gate outputs
     - fanout and slew limits after the nets were placed
   * - clock tree, scan enable, partition (1,218)
     - tree builder and the scan buffer tree
     - 4,677 flip-flops, 3 SRAMs, 14 clock gates
     - fanout limit of 8 on the clock and ``scan_en``
   * - ``hold``, partition (528)
     - hold repair at the tree (520) and global route, margin 0.1 ns
     - 330 at SRAM pins (``A_DIN`` 155, ``A_BM`` 128, ``A_ADDR`` 45), 123 at
       register D pins, 55 on scan shifts
     - the SRAMs ask 0.40 ns of hold at the fast corner
   * - ports, partition (295)
     - port buffers after the scan chains
     - every data input and output
     - a defined drive and load at each pin of the timing views
   * - ``rebuffer``, top (3,010)
     - timing-driven placement, first pass (+25,175 um2)
     - band nets to the partition pins and the co-beam stage; 1,399 of the
       top's ``rebuffer`` and ``fanout`` cells drive one or two loads
     - wire length on the band, then fanout
   * - ``hold``, top (1,952)
     - tree 439, global route 387, routed stage 1,075
     - co-beam bank scan shifts (578), transmit input registers (314) and
       the transmit bus registers behind them (256), register port (105)
     - a 0.1 ns margin on every endpoint; the routed stage started at
       +0.050 ns and padded every endpoint under 0.1 ns
   * - ``remap``, top (1,582)
     - setup repair rebuilding cones at placement and the tree
     - co-beam multipliers, band logic
     - replaces logic cells (the top's logic fell by 1,352)
   * - ``partition_diode``, top (1,212)
     - the global route stage's own loop
     - one beside each partition input (4 x 112 from ``u_dwell_sched``,
       ``u_tx_input`` and ``u_top_regs``) and one beside each top gate that
       a partition output drives (4 x 112)
     - the partition's abstract has no antenna figures, so every net across
       its edge gets one
   * - ``load_slew``, top (1,093)
     - repair_design, 612 of them on the routed wires
     - band broadcast nets into the partitions
     - the 0.6 ns slew limit of the routed repair

Two hold cases show the margin at work. The transmit input
``tx_data[157]`` met hold by +0.03 ns at the fast corner before repair, and
got three buffers to reach 0.1 ns. The transmit bus register
``beam_data[99]`` is clocked 0.17 ns after ``input_data[99]`` because their
clock gates sit on different branches, and got two.

What bounds the count
---------------------

With the library's fanout limit of 8, the clock tree, the reset and scan
enable trees, the SRAM hold cells and the port buffers need about 2,500 cells
in each partition and 1,700 in the top before any repair for timing. With
the logic from synthesis that sets a floor near 127,000 for the whole chip.
The remaining 21,000 cells of release 1.0 are repair for wires, slew,
fanout and hold.
