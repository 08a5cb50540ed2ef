Release 2.0 respin
==================

Release 2.0 is a base-layer respin with release 1.3's function. The two ECOs
of releases 1.2 and 1.3 (the beam mute and the session report) are folded
into rtl/ and tb/, both levels carry islands of spare cells, and both are
placed and routed again from synthesis. This record follows the spare-cell
plan into the layout, gives the figures before and after, and lists what
failed on the way. The figures of release 2.0 come from the builds of commit
41cada9 and the sign-off runs named below.

Sources
-------

The patches eco/beam_mute/rtl.patch, eco/beam_mute/tb.patch and
eco/session_report/rtl.patch of release 1.3 were applied to rtl/ and tb/
(commit 56edfa0). tb/xpic_tb.sv, tb/run.sh, tb/xpic_model_pkg.sv and
tb/xpic_model_test.sv are byte-equal to release 1.3's top bench, that is to
release 1.3's tb/ with eco/beam_mute/tb.patch applied::

   tb/run.sh tb/xpic_model_pkg.sv tb/xpic_model_test.sv tb/xpic_tb.sv  cmp: equal
   tb/models/*                                                          unchanged

tb/README.rst took the patch as well, and afterwards only the paragraph of
run ``realign`` changed, where it named the ECO and the pending rows of
releases 1.1 and 1.2 (commit 68988c0). The thirteen faults of release 1.3's
top configuration now patch the sources themselves
(signoff/xpic_top.toml). The dwell scheduler's unit bench, which release 1.3
ran on release 1.1's scheduler, failed three checks on the folded RTL: it
took the session report for a report without a header and for one in the
hold-off. It now expects exactly one session report after each rise of
``enable``, repeating the last report, and it fails on the scheduler without
it (``0 session reports for 2 enables``).

Spare plan against the layout
-----------------------------

The plan is in doc/specification.rst (Spare cells) and its review in
doc/design_review.rst (S1 to S7). The floorplan check measured the placed
and routed layouts of 41cada9:

.. list-table::
   :header-rows: 1

   * - level
     - planned
     - placed and routed
   * - partition
     - 22 islands of 21 cells, reach at most 205 um
     - 22 islands, 462 cells (44 each of ``dfrbpq_1``, ``mux2_1``,
       ``nand2_1``, ``nor2_1``, ``inv_1``, ``buf_4``; 22 each of
       ``a21oi_1``, ``o21ai_1``, ``xor2_1``, ``dlygate4sd3_1``,
       ``tiehi``; 88 ``tielo``), all fixed, farthest site 200.6 um
   * - top
     - 20 islands of 21 cells, reach at most 320 um
     - 20 islands, 420 cells, all fixed, farthest site 315.2 um (2744.8,
       1555.5 um, under the weight store's west end)
   * - spares' area and share
     - about 1.5 to 2% of the synthesized cells
     - partition 6,347 um2, 1.8% of 25,419 synthesized cells; top 5,770 um2,
       2.0% of 20,791
   * - utilization with the spares, routed (band 66 to 71%)
     - 66% target
     - partition 67.0%, top band 66.7%

With one island taken out of a copy of the placed layout the check fails, as
make check-floorplan shows on every run::

   PASS xpic_beam: without island spare_21 the check fails: FAIL xpic_beam spare cells: 21 islands, 441 cells
     (...); farthest site 322.1 um from an island (limit 205); 2 faults, first: 21 islands for 22 planned; ...
   PASS xpic_top: without island spare_19 the check fails: FAIL xpic_top spare cells: 19 islands, 399 cells
     (...); farthest site 497.4 um from an island (limit 280); 2 faults, first: 19 islands for 20 planned; ...

Attempts
--------

The partition routed at once after one change. With the island of the third
column at 586 um, 780 um, global routing left one Metal4 edge a track over its
margin at 554.4 um, 756.0 um, beside the island in the LMS update's column,
where cells stood at 77% against the placer's 72%. At 606 um the partition
routed clean. It kept that place when the review added a buffer and a delay
cell to every island.

The top took longer, and the table gives every layout that was tried. Three
causes were found:

- Islands inside the co-beam multiplier array (at 1480 and 1625 um) split
  it. At global route the worst path, ``u_cobeam.sample[22]`` to
  ``product[382]``, had two nets beside an island routed over 480 and 700 um
  for a span of 70 um, and setup was -0.354 ns after repair. The same top
  without islands gave +0.074 ns, and with the co-beam islands in the band's
  bottom and top rows +0.054 ns.
- The band under the weight store's west end is the chip's most crowded
  spot. Partition 3's deskew and scan pins (x 2778 to 2850 um) send their
  wires north and west there, the weight store's pins face it from above,
  and its cells stood at 80%. Each island placed between x 2640 and 2820 um
  ended in one to four edges a track over the margin there, and one at
  1525 um, by the SRAM's pin edge, cost the weight store's address path
  0.36 ns. A 60% density limit on that spot only moved the overflow west, to
  2606 to 2664 um (seven edges). The final plan keeps islands out of
  x 2592 to 2900 um, serves that corner from an island in the band's top row
  at 2540 um, and lets the top's reach grow to 315 um.
- Sign-off's extraction read the co-beam multipliers and DAC outputs about
  0.11 ns slower than the route stage's own, and the ECO stage's repair
  stopped short of its aim. Flat func setup came out at +0.016 and +0.078 ns
  against the bar of +0.10 ns. The repair on the routed wires now keeps
  0.20 ns and the ECO stage aims at 0.15 ns (flow/xpic_top.route.cfg.tcl).
  Keeping 0.15 ns from the tree on instead took the global route over its
  margin.
- Sign-off's antenna check failed three nets from the top's scan ports to
  u_beam0's scan inputs on Metal4 (ratios 219.36, 219.73 and 274.74 against
  200), which the router's check had passed. Each of the 24 partition scan
  inputs now gets a diode at the band's edge before global routing.
- The folded netlist moved the top's pins. place_pins placed them by the new
  netlist's connections, and 796 lines of the top's LEF changed besides its
  antenna figures. The top now places every signal pin from release 1.3's
  hand-off LEF (flow/xpic_top.pins.csv, written by scripts/pins/from_lef.py),
  and the 614 signal pins of the floorplan DEF equal release 1.3's.

.. list-table::
   :header-rows: 1

   * - top layout
     - global route, after repair
     - outcome
   * - co-beam islands at 1480 and 1625 um
     - -0.354 ns, 0 over
     - stopped at the route entry check
   * - no islands (experiment)
     - +0.074 ns, 0 over
     - reference
   * - co-beam islands in the bottom and top rows, old partition
     - +0.054 ns, 0 over
     - kept
   * - the same with the 21-cell islands, island at 2730, 1487 um
     - 1 over (Metal4, 2757.6, 1440.0)
     - stopped
   * - under the store at 1525 um, x 2800
     - 2 over (Metal3, channel above partition 3)
     - stopped
   * - under the store at 1525 um, x 2730 (experiment)
     - -0.092 ns, 0 over
     - weight store address path beside the islands
   * - no routing reserve in the channels (experiment)
     - 2,236 over
     - discarded
   * - under the store at 1487 um, x 2660
     - +0.231 ns, 0 over; routed, setup +0.035 ns at sign-off's corners after
       the ECO stage, flat +0.109 ns
     - pins not release 1.3's
   * - the same with release 1.3's pins
     - 4 over (x 2786.4)
     - stopped
   * - under the store at 1432 um, x 2660
     - +0.154 ns, 0 over; routed, sign-off setup -0.012 ns, +0.016 ns after the
       ECO stage, flat +0.016 ns
     - flat setup bar missed
   * - the same, repairs keeping 0.15 ns from the tree on
     - 3 over
     - stopped
   * - the same, 60% density limit at x 2700 to 2850 um
     - 7 over (x 2397 to 2664)
     - stopped
   * - the same, co-beam region 120 um wider (experiment)
     - -0.522 ns, 0 over
     - stopped
   * - no island at x 2592 to 2900 um, one at 2540, 1668 um, repairs keeping
       0.15 ns
     - 1 over (Metal3, 2750.4, 1382.4)
     - stopped
   * - the same, repairs keeping 0.05 ns
     - +0.085 ns, 0 over; routed, sign-off setup -0.100 ns, +0.073 ns after
       the ECO stage, flat +0.117 ns
     - antenna: three scan-input nets over the limit at sign-off
   * - the same, a diode at each partition scan input (release 2.0)
     - 0 over; sign-off setup -0.011 ns before the ECO stage, +0.154 ns
       after it, flat +0.154 ns
     - kept

The ECO stage also held a fault of its own. Its measure of the worst slack is
in the timer's units (seconds), and it compared that with margins in ns, so
the test of a margin was never met and repair ran whenever a layout was not
clean. Release 1.3 lost nothing by it, since its margins were 0.03 ns and the
stage started only from a violation. With the top's margin raised to the
flat bar of +0.10 ns the partition, which met every margin, was repaired for
hold. The stage now converts the slack to ns (flow/eco.tcl and eco/start.tcl,
which the next release's ECO uses).

Figures before and after
------------------------

The release 1.3 column is that release's run (runs/release_1_3.rst, the top
as release 1.3's ECO'd top). The release 2.0 column is from the whole
sign-off runs on 41cada9's layouts (partition) and 656c349's (top, with
parasitics, power and drop run again after the diode names), and from the
project's checks on the same layouts; the release run repeats them
(runs/release_2_0.rst).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 2.0
   * - partition: placed cells (spares), cell area, routed utilization
     - 29,335 (0), 498,216 um2, 66.1%
     - 30,076 (462), 507,959 um2, 67.0%
   * - top: placed cells (spares), cell area, band utilization
     - 29,847 (0), 464,759 um2, 67.0%
     - 29,398 (420), 462,237 um2, 66.7%
   * - placed cells, all levels (fill left out)
     - 147,187
     - 149,702, of which 2,268 spares
   * - partition setup / hold at sign-off (worst corner)
     - +0.434 / +0.043 ns
     - +0.466 / +0.052 ns
   * - top setup / hold at sign-off
     - +0.256 / +0.119 ns
     - +0.288 / +0.140 ns
   * - flat func setup (slow), func and shift hold (fast)
     - +0.103, +0.035, +0.035 ns
     - +0.154, +0.037, +0.037 ns
   * - ``core_clk`` insertion and skew over both levels, slow / fast
     - 1.993, 0.725 / 0.897, 0.325 ns
     - 2.176, 0.644 / 0.926, 0.265 ns
   * - partition's own ``core_clk`` latency (sign-off)
     - 1.038 ns
     - 1.175 ns
   * - lane trees, insertion and skew (slow)
     - 0.556 to 0.558 ns, 0.086 ns
     - 0.573 ns, 0.084 ns
   * - Gray buses, worst at slow: launch to first stage, skew
     - 2.663 ns, 0.453 ns
     - 2.679 ns, 0.410 ns
   * - synchronizer MTBF, all crossings together
     - 1.9e6 years (the closure run's figure, which the synchronizer notes
       held; release 1.3's databases were not measured)
     - 1.6e6 years
   * - static IR drop, VDD: partition, top
     - 0.032%, 0.116%
     - 0.034%, 0.098%
   * - power at the top's workload; each partition
     - 138.9 mW; 27.3 mW
     - 141.9 mW; 28.1 mW
   * - die, partition outline, pins
     - 3457.44 x 1728.72 um, 814.56 x 1338.12 um
     - the same; signal pins byte-equal to release 1.3's, LEFs differ only
       in antenna figures
   * - wire length, partition / top
     - 1,344,967 / 3,007,080 um
     - 1,358,806 / 2,969,573 um


Power
-----

The top draws 141.9 mW at the workload against release 1.3's 138.9 mW, 2.1%
more. Almost all of the rise is in the partitions, 0.78 mW each (27.33 to
28.10 mW). Their clock power rose by 0.39 mW (6.01 to 6.39 mW) and the
sequential power by 0.35 mW (16.08 to 16.43 mW). The cause is the spare
flip-flops on the ``core_clk`` tree. Each partition's 44 spare flip-flops draw
0.141 mW with the other spares at the typical corner (make report-spares),
nearly all of it in their clock pins, and reaching them lengthened the tree:
its wire rose from 80,268 to 86,545 um at the tree stage and its latency by
0.14 ns. The top's own logic draws slightly less than before (29.5 against
29.6 mW), and its 420 spares draw 0.127 mW. All spares together take
0.69 mW, 0.5% of the total, and the longer partition trees most of the rest.
Tying the spare flip-flops' clocks would save most of the rise, but a
metal-only fix could then add no register bit without a new clock buffer
(doc/specification.rst, Spare cells).

Not done
--------

- Timing closure of the top took nine layouts, each a full run from
  placement, and the route stage's and the ECO stage's margins were raised
  for the top alone. The top's worst paths (co-beam multipliers and DAC
  outputs) are still the chip's, with +0.154 ns flat against the bar of
  +0.10 ns.
- The top's reach is 315 um, larger than planned, in the corner under the
  weight store's west end, which holds no island.
- The review of the spare-cell plan left two findings without a change of
  the design: a field-wide datapath change needs a base-layer respin (S4),
  and spare register bits are not scanned (S6).
- A metal-only ECO that uses the spares was not tried on release 2.0's
  database. The plan's reach and delay figures are estimates from the
  library and the wire models, not from such an ECO.
- The stricter antenna deck of the kit was not run on release 2.0's GDS.
- The partition's routed core holds 67.0% and the top's band 66.7% with the
  spares, inside the routed band of 66 to 71%. The placed-cell target of
  136,000 is still missed (signoff/pending ``placed_cells``).
