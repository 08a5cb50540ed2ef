Flat timing across both levels
==============================

``make check-flat`` links the top's routed netlist with four copies of the
partition's, annotates the top from its SPEF and each partition instance from
the partition's (``read_spef -path``), applies the partition's crossing bounds
to every instance, and times one mode and one corner a session.
``scripts/timing/flat_judge.py`` holds the specification's limits.

First run
---------

On the routed builds of the previous runs (partition_route_1, top_route_1)
func mode met every limit, but shift mode missed hold at the fast corner:

.. code-block:: text

   shift fast  hold -0.050 ns, TNS -0.661 ns, 56 endpoints
   49 of them u_beamN/u_lane.u_elastic.entry[*], 7 u_write_pointer_sync.stage_1
   same endpoint with the partition timed alone: +0.207 ns

In shift mode one tester clock drives every clock port, so the elastic
buffer's lane-to-core paths become same-clock hold checks. The partition's
flow repaired them with both clock pins arriving together, but the top
brings ``core_clk`` to the partition's pin through its own tree (0.57 to
0.69 ns at the slow corner, about 0.26 ns at the fast one), while ``fb_clk``
comes straight from its port.

Fix
---

Each shift corner is now a mode of its own in the flow, and the partition's
hold repair puts a source latency on its ``core_clk`` port (0.70 ns slow,
0.30 ns fast, ``flow/xpic_beam.route.cfg.tcl``). The latency is the flow's
only and is not in the sign-off constraints.

.. list-table::
   :header-rows: 1

   * - figure
     - before (partition_route_1, top_route_1)
     - after (6a9f2d0 flow, f9f4ddb RTL)
   * - func setup, slow
     - +0.089 ns
     - +0.163 ns
   * - func hold, fast
     - +0.067 ns
     - +0.056 ns
   * - shift hold, fast
     - -0.050 ns (56 endpoints)
     - +0.055 ns
   * - ``core_clk`` insertion and skew, slow, all registers and SRAMs
     - 2.003 ns, 0.433 ns
     - 1.901 ns, 0.476 ns
   * - lane tree insertion and skew, slow
     - 0.506 ns, 13 ps
     - 0.539 ns, 17 ps

The SRAM clock pins of the partitions arrive about 0.2 ns before the mean,
which the skew figure includes. Over registers alone the spread is 0.318 ns.
``report_clock_skew`` reads more (0.96 ns) than the arrivals spread, so the
script judges the arrivals.

The flat run uses the flow's own extraction at both corners, not sign-off's
scaled corners, so its setup figures are somewhat optimistic on long wires.
