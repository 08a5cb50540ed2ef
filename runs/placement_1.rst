Placement at three taps
=======================

The partition was synthesized again with ``TAPS`` at 3 (25,419 cells,
401,000 um2 of logic and 192,000 um2 of SRAM) and both levels were rebuilt
through placement with ``make place``. The top's own RTL was taken as it stood
in the work tree, so its cell count moved slightly between runs (20,488 and
20,478 cells).

Outline
-------

The partition's first placement at four taps grew its logic by 1.17 over
synthesis (scan cells and placement repair). With another 17% for the tree
and timing repair, the routed logic is 1.36 times synthesis, or 548,000 um2.
At 66% with the SRAMs that needs 1,121,000 um2 of core. The top must stay
2:1 with four partitions in a row, 40 um channels and margins, so the
partition's width sets the die and the height of the north band. We took the
width at which the band holds the top's own cells at 66% (placed cells 1.29
times synthesis, then 17% more):

- partition 842.88 x 1387.26 um (1756 sites, 367 rows), core 1,122,667 um2
- die 3572.16 x 1786.08 um, 6.38 mm2, exactly 2:1
- north band 273.4 um high (243 um before), core 954,914 um2

The partition's pin regions now follow its width. They stay inside the logic
column between the SRAM strips. Every partition origin lies on the top's
0.48 um and 0.42 um tracks, and the floorplan check finds all 1,838 partition
and port pins on them.

Cause
-----

With the new outline alone, the top placed at WNS -0.224 ns. The worst paths
ran inside the co-beam stage:

::

   Startpoint: u_cobeam.stage[11]$_DFF_PP0_
   Endpoint: u_cobeam.sample[2]$_DFF_PP0_
        3    0.079    0.258    0.315    2.553 ^ max_length5779/X (sg13g2_buf_2)
        1    0.076    0.250    0.406    2.958 ^ max_length5780/X (sg13g2_buf_2)
                                       -0.224   slack (VIOLATED)
   Startpoint: u_cobeam.sample[47]$_DFF_PP0_
   Endpoint: u_cobeam.product[9][19]$_DFF_PP0_
        4    0.133    0.424    0.631    1.557 ^ max_length5555/X (sg13g2_buf_2)

The co-beam stage was spread from x = 507 um to 3175 um. Its operand
registers followed the four partitions' output pins along the band (samples
from 507 to 3132 um), its weight registers sat in the middle, and the
multipliers sat east of them. The long wire therefore fell inside the
multiply cycle and inside the operand select, not in the hop from the
partition pins, which has no logic. The placer had also filled the 40 um
channels between the partitions with cells (from y = 847 um up).

Fix
---

- The partitions' keep-out now covers the channels: 20.16 um on each side and
  40.32 um above, so the vertical channels and the channel under the band are
  left to the router.
- A placement region keeps the co-beam stage, the DAC output and the weight
  store's logic in the east half of the band. Gates lose their module names in
  synthesis, so the region takes the named registers and every gate between
  two of them (2,002 registers and 13,202 gates). The placer's own buffers join
  no region, so the region is formed again after the first pass and a second,
  incremental pass follows, after which the region is dropped for repair and
  legalization.
- ``repair_timing -setup`` now follows ``repair_design`` at placement. The
  longest remaining wires ran from the partition pins, which drove 0.26 pF
  unbuffered or through ``sg13g2_buf_1`` (``u_beam3/dsk_head_frame[1]`` into
  ``u_deskew_ctrl.older``, -1.11 ns before this step).

After the fix the co-beam samples lie between 1,810 and 3,125 um with the
multipliers beside them, and the worst path at the top is the weight store's
SRAM read into its read register:

::

   Startpoint: u_weight_store.u_sram.u_macro
   Endpoint: u_weight_store.read_data[38]$_DFF_PP0_
   wns 0.129 ns
   tns 0.000 ns
   utilization 58.4% (cells 414556 um2, SRAMs 142669 um2, core 954914 um2)

A run with the same repair but without the region placed at +0.213 ns. Its
worst path is the same SRAM read. The co-beam stage is spread again there
(weight banks from 780 to 2296 um, far from the weight store), and the
buffers carry its paths. We keep the region, because the co-beam wires should
not depend on repair at this stage.

The sign-off run read the placed DEF with the platform's technology LEF. That
LEF lacks the kit LEF's via rule ``viaTop1Array``, which the power grid's vias
named, so the DEF could not be read (ODB-0421). The flow now uses the
platform's technology LEF, and the synthesis and floorplan stages rerun when
either LEF changes. The partition's timing views are also copied to the
names that the sign-off configuration gives them.

Results
-------

Slow corner, ``func`` constraints, ideal clocks and placement parasitics.

.. list-table::
   :header-rows: 1

   * - level
     - run
     - cells (synthesis)
     - placed cell area (um2)
     - utilization
     - WNS (ns)
     - TNS (ns)
     - worst hold (ns)
   * - ``xpic_beam``
     - four taps, 884.64 x 1504.44 um
     - 31,417
     - 566,334
     - 59.2%
     - +0.320
     - 0
     - -0.76
   * - ``xpic_beam``
     - three taps, 842.88 x 1387.26 um
     - 25,419
     - 469,634
     - 58.9%
     - +0.497
     - 0
     - -0.76
   * - ``xpic_top``
     - four taps, 3739.2 x 1869.6 um
     - 20,561
     - 417,414
     - 62.9%
     - -1.172
     - -57.08
     - -0.57
   * - ``xpic_top``
     - three taps, new outline only
     - 20,488
     - 411,479
     - 58.0%
     - -0.224
     - -2.42
     - -0.56
   * - ``xpic_top``
     - three taps, channels, region and repair
     - 20,478
     - 414,556
     - 58.4%
     - +0.129
     - 0
     - -0.41

In the partition, ``fb_clk`` has +4.50 ns and ``core_clk`` +0.50 ns. At the
top, ``cfg_clk`` has +6.89 ns, the lane inputs +4.48 ns and the bounded
crossings +2.83 ns. The worst hold paths end on SRAM inputs
(``u_tap_store.mem_wmask[61]`` and ``u_weight_store.host_wdata[12]``), which get
their hold padding with the clock tree.

``make check-floorplan`` passes all seven items on both levels. It failed on
a copy of the partition's DEF with the tap store turned W instead of E
(orientation and keep-out), on a copy of the top's DEF with ``tx_valid`` on
the east edge, and on a copy with a component line that has no placement.
The early sign-off runs gave SIGNOFF PARTIAL on both levels, with lock,
constrained, exceptions and sdc passed and placement not applicable.
``make ci-flow`` ran through.

Not checked
-----------

- Timing after the clock tree, global routing and extraction. The north band's
  routing was not tried, so the bus cut west of the co-beam stage is unproven.
- Utilization after routing. The placed values leave 7 to 8 points for the
  tree and repair.
- The path from ``u_beam3/dsk_head_frame`` into ``u_deskew_ctrl.older`` has
  4.3 ns of compare logic after the partition pin. It now meets only through
  buffering. A register on the top's side of the pin would restore the
  registered boundary that the port budgets assume.
- Hold at the fast corner, the ``shift`` mode's timing, and the abstract views
  against flat timing.
