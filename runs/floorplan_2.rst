Outline sized for 66% routed utilization
========================================

The first routed builds came out at 61.6% (partition) and 62.7% (top band)
against the specification's 66%. The outline had taken routed logic as 1.36
times synthesis. The routed partition had 499,000 um2 of cells, 1.25 times
its synthesis. With the SRAMs that needs 1,047,000 um2 of partition core, and
the top's band 898,000 um2.

The partition became 814.56 x 1338.12 um (from 842.88 x 1387.26 um, whole
sites and rows), and the die 3458.88 x 1729.44 um (5.98 mm2, 2:1, from
6.38 mm2). The north band is 266 um high. The co-beam region is derived from
the band instead of being typed in, and reaches 120 um west of the middle.
The first trial placed it above the band's new top edge and failed placement
(GPL-0301, the region at 102%).

Runs
----

The trials ran in a separate work tree on the same sources.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - partition routed
     - top routed
   * - trial 1
     - new outline
     - setup +0.552, hold +0.049 ns, 66.2%
     - setup -0.069, hold +0.115 ns, 66.2%
   * - trial 2
     - shift latency (runs/flat_timing_1.rst), second setup pass after hold,
       repair settings
     - +0.372, +0.056 ns, 66.1%
     - +0.007, +0.100 ns, 67.0%
   * - trial 3
     - deskew controller input register (RTL, f9f4ddb)
     - unchanged
     - +0.163, +0.111 ns, 67.9%

No run had global-route overflow or router violations.

In trial 1 the top's worst path was a co-beam product (``u_cobeam.sample[22]``
to ``u_cobeam.product[5][21]``, -0.069 ns). After routing, setup repair
stopped at -0.025 ns with 38% of the rows free, because the tool's default
exchange of area for period judged further steps not worth their area
(RSZ-9933). The hold repair that followed inserted 834 buffers and cost
another 0.04 ns. The repair now runs setup again after hold, and the tool's
exchange is raised (tools/pnr_settings.tcl).

The builds of trial 3 are the ones now in build/, for the partition at flow
commit 6a9f2d0 and the top at f9f4ddb. The floorplan check passes both
placed levels (63.4% and 62.8%, band 57.3 to 67.3%).
