Partition routed to GDS
=======================

We took ``xpic_beam`` from its placement at three taps (``4_place``, WNS
+0.497 ns at the slow corner) through scan stitching, the clock trees, global
and detailed routing to a final database, its GDS and its timing views. Each
stage is a make target and writes its database and DEF under the same content
stamps as the stages before it:

.. list-table::
   :header-rows: 1

   * - target
     - stage
     - writes
   * - ``make beam-cts``
     - ``flow/cts.tcl``
     - ``5_cts.odb``, ``5_cts.def``
   * - ``make beam-grt``
     - ``flow/global_route.tcl``
     - ``6_grt.odb``, ``6_grt.def``, congestion report and map, picture
   * - ``make beam-route``
     - ``flow/route.tcl``
     - ``6_route.odb``, ``6_route.def``, router violations
   * - ``make beam-final``
     - ``flow/final.tcl`` and the stream
     - ``final.odb``, ``final.def``, ``final.v``, ``final.spef``,
       ``final.gds``, picture, LEF and Liberty for each corner

The settings of these stages are in ``flow/xpic_beam.route.cfg.tcl``, apart
from the placement settings, so that changing them does not place the level
again. ``make place`` is unchanged and was run again afterwards. It rewrote
only the placed abstract, whose script gained a branch for routed databases,
with the same content as before, so the top was not rebuilt.

Stages
------

Scan chains and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The chains are stitched by location on the placed database, at the start of
the clock tree stage, since ``4_place`` feeds the top's abstract and had to
stay as it was. Each domain's flip-flops are cut into strips across the core,
and each chain runs down the west half of its strip and back up the east half,
so both ends lie near the scan pins on the north edge. The 18 falling-edge
lane capture flip-flops lead chain 5, so no lockup latch is needed. No chain
ends on a synchronizer's first stage.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
     - last flip-flop
   * - 0 to 3
     - ``core_clk``
     - 740 each
     - ``beam_out_data[25]``, ``beam_out_data[47]``, ``in_data[29]``,
       ``pf_frame[4]``
   * - 4
     - ``core_clk``
     - 737
     - ``u_tap_store.read_data[0]``
   * - 5
     - ``fb_clk``
     - 346
     - ``u_lane.u_elastic.u_read_pointer_sync.stage_2[3]``

``scan_en`` drives a tree of 584 buffers in three levels, grouped by location
with at most eight loads a buffer. The tie cells on ``scan_out`` were removed
and each chain end drives its port through a buffer.

The trees were built with a cluster size of 8 and ``-max_skew 0.25``. Port
buffers were added in this stage as well (182 inputs, 113 outputs).

::

   CTS-0901  core_clk: Latency 1174.0 - 1408.2 ps, skew 234.2 ps, largest slew at a register 92.5 ps
   CTS-0901  fb_clk:   Latency 496.3 - 517.0 ps, skew 20.7 ps, largest slew at a register 81.1 ps
   lane tree: insertion 0.503 ns (aim 1.5), skew 0.020 ns, 328 registers

After the tree the func constraints are read again with ``clock_tree_built``
set, so that the port budgets follow the mean arrival, and the shift
constraints are read as a second mode. Setup and hold are then repaired over
four scenes (func and shift, slow and fast), hold with 0.1 ns in hand, which
the SRAM inputs need. Hold repair inserted 530 buffers and delay cells.

Global route
~~~~~~~~~~~~

The layer adjustments of placement (0.65, 0.5, 0.15, 0.15 on Metal2 to Metal5)
were kept. Timing is repaired on the global routes, the design is routed once
more from scratch, and antennas are repaired with ``sg13g2_antennanp`` at a
10% margin. The stage fails on any overflow after writing
``6_grt_congestion.rpt`` and ``6_grt_congestion.png``.

::

   Metal2           74139         30121           40.63%             0 /  0 /  0
   Metal3          148074         45316           30.60%             0 /  0 /  0
   Metal4          189963         62840           33.08%             0 /  0 /  0
   Metal5          274098         39584           14.44%             0 /  0 /  0
   Total           686274        177861           25.92%             0 /  0 /  0
   overflow 0 tracks

The congestion map has two warm areas in the centre column, around
(250, 890) um and (345, 1130) um, among the FIR's tap muxes and multipliers.
Counted with the tracks that the grid and the SRAM obstructions take, the
fullest gcells there reach 100% of their tracks, but none overflows.

Detailed route and final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Detailed routing starts only if the global route is within 0.15 ns of setup
and 0.05 ns of hold. It took six iterations (526, 59, 31, 25, 18 and 0
violations) and cured the antennas that it found on the way. The final stage
adds ``sg13g2_fill_1`` to ``sg13g2_fill_8`` (39,048 cells, no decap),
connects their supplies, writes the DEF, the netlist without fill and a SPEF
from extraction, and times the design on that SPEF. KLayout merges the DEF
with the cell and SRAM layouts into ``final.gds``. The partition's LEF and
Liberty views are written from the final database and SPEF, one corner a
session, from the constraints without ``set_driving_cell``
(``build/xpic_beam/final_views``).

Results
-------

WNS and TNS are the worst setup over the four scenes, hold the worst hold.
Area is cells and SRAMs (192,158 um2), fill excluded.

.. list-table::
   :header-rows: 1

   * - stage
     - parasitics
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - router violations
     - area (um2)
   * - ``4_place``
     - placement
     - +0.497
     - 0
     - -0.76
     -
     -
     - 661,792
   * - ``5_cts``
     - placement
     - +0.405
     - 0
     - +0.100
     -
     -
     - 689,875
   * - ``6_grt`` before repair
     - global routes
     - +0.483
     - 0
     - -0.012
     - 0
     -
     -
   * - ``6_grt``
     - global routes
     - +0.502
     - 0
     - +0.098
     - 0
     -
     - 690,562
   * - ``6_route``
     - extracted
     - +0.520
     - 0
     - +0.067
     - 0
     - 0
     - 690,562
   * - ``final``
     - extracted
     - +0.520
     - 0
     - +0.067
     - 0
     - 0
     - 690,563

Utilization on the routed database is 61.5% (cells 498,405 um2) against the
66% target. The cells grew by 6% from placement (scan enable tree, port
buffers, clock trees and hold cells), less than the 17% that the outline
allowed for.

The sign-off run on the final DEF (``--only slack,electrical,clocks``):

::

   PASS  electrical   19 of 19 items passed, 61 s
   PASS  slack        36 of 36 items passed, 61 s
   PASS  clocks       13 of 13 items passed
   figures: period_ns=6.45 setup_slack_ns=0.56224 hold_slack_ns=0.044586
   SIGNOFF PARTIAL xpic_beam (not signed off): 3 passed

The worst setup path is the pilot window SRAM's read into its read register
(+0.562 ns, slow). The worst hold is the data input of the same SRAM at the
fast corner (+0.045 ns), so of the 0.1 ns kept in the flow about 0.055 ns
went to extraction. Hold at the lane inputs is +0.79 ns at the slow corner and
+0.87 ns at the fast one.

Two further runs on the same layout passed the layout checks (placement,
macros, grid, antenna and routing, with 1,304,800 um of signal wire), the
crossings check and the kit's decks, extra rules included:

::

   PASS  routing      6 of 6 items passed, 153 s
   PASS  crossings    8 of 8 items passed, 30 s
   PASS  lvs          11 of 11 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1026 s
           note: density was not checked

Problems
--------

- The first sign-off run failed electrical, with 148 ports that met logic
  without a buffer, and slack, with hold in the shift mode down to -0.29 ns
  at 38 endpoints. These were the crossings from the lane domain into
  ``core_clk`` synchronizers, which one tester clock turns into ordinary hold
  checks against the later ``core_clk`` tree. The stage now buffers the ports
  and repairs hold in the shift mode as well.
- In the first try of the two modes the shift constraints were read before
  the shift mode had its scenes, so their port budgets did not find the tree
  and the repair padded every input (hold -0.62 ns left, setup at 0.000). The
  scenes are now defined before the shift constraints are read.
- The incremental global route after timing repair left one track over on
  one gcell edge. A full global route after the repair clears it.
- The crossings check could not read the netlist, because each scan enable
  buffer had the name of its own net. The buffers are now named apart.

Not checked
-----------

- The lane tree came out at 0.50 ns against the aim of 1.5 ns. Hold at the
  lane inputs has 0.79 ns without delay cells, so repair added none there.
  The specification asks for delay cells on each lane input; adding 0.4 ns
  would take setup below the 4 ns that it states, so we left them out until
  the top's lane clock latency is known.
- The chains were not flushed in simulation, and the netlist was not proved
  equal to the RTL.
- Sign-off's ``clock_skew_ns`` figure reads 0.893 ns. The registers'
  arrivals at the slow corner span 1.17 to 1.41 ns by the tree's estimate and
  the SRAM clock pins sit at 1.14 to 1.15 ns, so the figure was not traced
  further. The specification's 0.8 ns bound holds over the top and the four
  partitions together and needs flat timing.
- The top still reads the placed abstract (``ABSTRACT_STAGE = 4_place``).
  The final views were written but not compared with flat timing.
- Metal density (no metal fill was drawn), power and drop, and the rest of
  sign-off.
