Top routed to GDS
=================

We took ``xpic_top`` from placement through scan stitching, the clock trees,
global and detailed routing to a final database and its GDS, with the stage
scripts of the partition. The settings of the top's later stages are in
``flow/xpic_top.route.cfg.tcl``. The targets are ``make top-cts``,
``top-grt``, ``top-route``, ``top-final`` and ``top-gds``, and each writes the
same files as the partition's stage of the same name.

Partition views
---------------

The top now reads the routed partition's final views: the LEF written from
the final database, which blocks Metal1 to TopMetal1 over the whole outline
and carries the pins' antenna values, and the Liberty of each corner written
from the final database and its SPEF. The placed abstract is still written
by ``make beam-place``, but nothing reads it. The LEF differs from the placed
abstract only by its antenna values, so the top was rebuilt from synthesis
(the views are inputs of every stage) on an unchanged outline. The floorplan
check passes on the new placement, with all 1,838 port and partition pins on
the tracks.

The top takes the views and the partition's GDS as they stand. Make builds
the views only where they are missing, and ``make beam-final`` writes them
again. A change to one of the shared stage scripts therefore does not route
the partition again under a placed top. The sign-off configuration names the
views in ``build/xpic_beam/final_views``.

Stages
------

Scan chains and clock trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's own flip-flops are stitched by location into chains 24 to 28. The
partitions' chains 0 to 23 pass through the RTL.

.. list-table::
   :header-rows: 1

   * - chain
     - clock
     - flip-flops
   * - 24 to 26
     - ``core_clk``
     - 802 each
   * - 27
     - ``core_clk``
     - 799
   * - 28
     - ``cfg_clk``
     - 93

``scan_en`` drives a tree of 584 buffers in three levels, which reaches the
partitions' ``scan_en`` pins as well. Port buffers were added on 329 inputs
and 256 outputs.

The tree builder balances the partitions' ``core_clk`` pins against the
insertion in their timing models, so the pins are clocked early and the
partitions' registers land with the top's. The lane clocks run from their
ports on the south edge into the partition above, 42 um of wire with no cell.

::

   CTS-0901  core_clk: Latency 519.9 - 1842.7 ps, wire 85972 um
   CTS-0912  The tree of core_clk has a skew of 265.3 ps
   CTS-0901  fb_clk0:  Latency 27.9 - 27.9 ps, wire 42 um
   CTS-0901  cfg_clk:  Latency 1161.3 - 1168.0 ps, skew 6.7 ps
   clock pin u_beam2/core_clk: core_clk arrival 0.464 to 0.546 ns at the slow corner

On the final database and its SPEF at the slow corner, the top's registers
are clocked at 1.640 to 1.882 ns and the partitions' ``core_clk`` pins at
0.464 to 0.570 ns. The views give 0.99 to 1.31 ns from the pin to the
partitions' registers (``min_clock_tree_path`` and ``max_clock_tree_path`` at
a 0.1 ns edge), so the partitions' registers lie at about 1.45 to 1.88 ns.
Flat insertion is then about 1.9 ns and skew about 0.44 ns, against the
specification's 5.9 ns and 0.8 ns. This is an estimate from the views, not a
flat timing run.

Setup and hold were repaired over the four scenes, as in the partition.
Hold repair inserted 185 buffers. The chains' port buffers are kept out of
setup repair, which had removed the one on ``scan_in[28]`` and left the port
on a flip-flop (sign-off's ``port_buffers`` failed on it).

Global route
~~~~~~~~~~~~

Before routing, a diode (``sg13g2_antennanp``) was placed beside each
partition input and beside each gate that a partition output drives,
1,322 in all, and legalized.

With the placement's layer adjustments (0.65, 0.5, 0.15, 0.15, 0.15 on Metal2
to TopMetal1) the global route overflowed by 1,208 tracks. The map showed the
overflow in the north band, along the south edges of both SRAMs, where their
pins are, and in the strip below the weight store. The router reported it
mostly on Metal3 and Metal5, the two horizontal layers that carry the buses
along the band, and every overflowing edge had free tracks. We took the
adjustments down step by step:

.. list-table::
   :header-rows: 1

   * - Metal2
     - Metal3
     - Metal4
     - Metal5
     - TopMetal1
     - overflow (tracks)
   * - 0.65
     - 0.5
     - 0.15
     - 0.15
     - 0.15
     - 1,208
   * - 0.5
     - 0.3
     - 0.1
     - 0.1
     - 0.1
     - 61
   * - 0.5
     - 0.2
     - 0.1
     - 0.05
     - 0.05
     - 10
   * - 0.5
     - 0.1
     - 0.1
     - 0
     - 0
     - 1 (Metal3, channel above beam 2)
   * - 0.4
     - 0.05
     - 0.1
     - 0
     - 0
     - 0

The last row is in ``flow/xpic_top.route.cfg.tcl``. The congestion map
(``build/xpic_top/6_grt_congestion.png``) shows the band warm from the
west partitions to the weight store, with no white gcell. The fullest gcells
outside the macros reach 97% of their tracks, at (1166, 1534) um in the band
and at (2815, 1620) um below the weight store. The final reroute now runs the full 100 rounds, because
the early end had stopped a route of the crowded band with tracks over.

::

   layer      capacity      usage      use
   Metal2      1845368    1646935    89.2%
   Metal3      2108992    1767252    83.8%
   Metal4      1846020    1556530    84.3%
   Metal5      2108992    1754539    83.2%
   TopMetal1     246016     199983    81.3%
   overflow 0 tracks

These figures count the tracks under the partitions and the power grid as
used.

Setup at the global route read -0.246 ns before repair, in the co-beam
stage, and +0.174 ns after it. The entry gate of detailed routing stands at
-0.25 ns for the top, because an earlier try read -0.216 ns here and
+0.005 ns once extracted.

Detailed route and final database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first detailed route ends with no violations after six iterations
(848, 277, 206, 142, 95, 0). In an earlier try it gave WNS +0.067 ns and
hold +0.086 ns on the flow's extraction, and sign-off's extraction read the
same layout 0.38 ns short
on the buses from the band into the partitions, whose long wires were driven
by chains of ``sg13g2_buf_1`` with edges of 0.7 to 1.1 ns:

::

   2  112.3699  0.7132  0.8240  2.7985 ^ u_tx_input.beam_data[179]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
   1  151.6263  0.9596  0.9795  3.7780 ^ rebuffer2015/X (sg13g2_buf_1)
   1  166.0202  1.0518  1.0200  5.8465 ^ load_slew7151/X (sg13g2_buf_1)
   2  169.7242  1.0736  1.1549  7.0014 ^ load_slew7152/X (sg13g2_buf_1)
                0.7199  0.1195  7.4740 ^ u_beam3/beam_in_data[35] (xpic_beam)
                                -0.3844 slack (VIOLATED)

The route stage now repairs the design on the extracted wires when setup or
hold misses, or when the configuration sets a slew limit, and routes the
touched nets again. The top sets 0.6 ns. From WNS -0.037 ns, the repair resized
1,189 cells, added 498 buffers against 1,593 slow edges and 1,205 hold
buffers, and the second route cleared its 1,394 violations in six
iterations. The same limit
set from the tree onwards took the global route back into overflow (2 and 3
tracks of Metal2 below the weight store), so it applies to the routed wires
alone. The partition's route stage, which met both and sets no limit, is
unchanged by it.

The final stage placed 32,945 fill cells. KLayout merged the DEF with the
cell and SRAM layouts and the four partitions' ``final.gds`` into
``build/xpic_top/final.gds``.

Results
-------

WNS and TNS are the worst setup over the four scenes, hold the worst hold.
Area is the top's cells and SRAMs, the partitions and fill left out.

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
   * - ``4_place`` on the placed abstract
     - placement
     - +0.129
     - 0
     - -0.41
     - -
     - -
     - 557,225
   * - ``4_place``
     - placement
     - +0.275
     - 0
     - -
     - -
     - -
     - 556,321
   * - ``5_cts``
     - placement
     - +0.211
     - 0
     - +0.100
     - -
     - -
     - 570,223
   * - ``6_grt`` before repair
     - global routes
     - -0.246
     - -1.417
     - -0.010
     - 0
     - -
     - -
   * - ``6_grt``
     - global routes
     - +0.174
     - 0
     - +0.034
     - 0
     - -
     - 581,151
   * - ``6_route`` before repair
     - extracted
     - -0.037
     - -0.145
     - +0.068
     - 0
     - 0
     - 581,151
   * - ``6_route``
     - extracted
     - +0.089
     - 0
     - +0.097
     - 0
     - 0
     - 596,703
   * - ``final``
     - extracted
     - +0.089
     - 0
     - +0.097
     - 0
     - 0
     - 596,703
   * - sign-off
     - sign-off extraction
     - +0.177
     - 0
     - +0.129
     - 0
     - -
     - 596,703

Utilization of the north band on the routed database is 62.5% (cells
454,034 um2, SRAMs 142,669 um2, core 954,914 um2) against the 66% target.

Sign-off
--------

The sign-off run on the final DEF (``--only slack,electrical,clocks``):

::

   PASS  slack        42 of 42 items passed, 53 s
           note: timed by the project's Liberty views as given, not flat: xpic_beam
   PASS  electrical   19 of 19 items passed, 53 s
   PASS  clocks       13 of 13 items passed, 126 s
   figures: period_ns=6.45 setup_slack_ns=0.17703 hold_slack_ns=0.12883
   SIGNOFF PARTIAL xpic_top (not signed off): 3 passed

Problems
--------

- The first sign-off run failed slack at -0.400 ns, on the long buses into
  the partitions described above, electrical on two flip-flop inputs with
  2.527 ns edges and on ``scan_in[28]`` without a port buffer. Repair on the
  routed wires with the 0.6 ns slew limit and the kept chain buffers cured
  all three.
- The next run failed clocks on the shift mode's port skew, 1.263 ns against
  1.2 ns. The cfg_clk port registers were clocked at 0.60 ns, the mean of all
  port registers at 1.86 ns. The delay cell at the root of cfg_clk moved its
  tree to 1.16 ns.
- Limiting the slew from the tree onwards, and then lowering Metal2 and
  Metal4's adjustments, left 2 to 3 tracks over on Metal2 under the weight
  store's pins, with setup at the global route down to -0.98 ns before
  repair. The limit now applies on the routed wires alone.

Not checked
-----------

- Flat timing over the top and the four partitions was not run. The
  insertion and skew above are an estimate from the views, and sign-off's
  clock figures count the top's own registers only.
- The kit's stricter antenna deck was not run on the top's GDS.
- DRC, LVS, routing, antenna, crossings and power of the top, and the chains
  in simulation.
- ``make place`` and ``make ci-flow`` were not run again. The partition's
  constraints and sign-off configuration changed in the work tree during the
  run, so ``make place`` would have synthesized the partition again while its
  own sign-off was running. The top's stages up to placement are unchanged by
  this run apart from the views.
- The partition was not rebuilt. Its stage stamps have changed with the
  shared scripts (lane trees by name, diodes, repair on routed wires, port
  buffers kept), so ``make beam-final`` will run its later stages again.
