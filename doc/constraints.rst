Mimas-XPIC constraints
======================

Each level has one SDC per mode. The ``func`` mode has ``core_clk`` at
6.45 ns, the four lane clocks ``fb_clk0`` to ``fb_clk3`` (``fb_clk`` in the
partition) and ``cfg_clk`` at 20 ns. The ``shift`` mode has one tester clock,
``test_clk`` at 40 ns, on every clock port, with ``scan_en`` and ``test_mode``
held at 1.

.. list-table::
   :header-rows: 1

   * - level
     - mode ``func``
     - mode ``shift``
   * - ``xpic_top``
     - constraints/xpic_top_func.sdc
     - constraints/xpic_top_shift.sdc
   * - ``xpic_beam``
     - constraints/xpic_beam_func.sdc
     - constraints/xpic_beam_shift.sdc

Common settings
---------------

- Setup uncertainty is 3% of the period (0.194 ns on ``core_clk``, 0.6 ns on
  the lane clocks and ``cfg_clk``, 1.2 ns on ``test_clk``). Hold uncertainty
  is 50 ps.
- Cell and net delays are derated by 5%, early and late.
- Every input, clocks included, is driven by ``sg13g2_buf_4``, and every
  output is loaded with 20 fF. At the top that stands for the neighbouring
  block's input buffer and a short route to it. At the partition it stands
  for the buffer that the top places at each partition pin.
- Port budgets on ``core_clk`` and ``cfg_clk`` count from the mean clock
  arrival at the registers (``at_mean_arrival``). The lane inputs count from
  the lane clock's edge at the pin.

Top port budgets
----------------

The budgets of the functional ports are the specification's. Scan ports and
the test controls have none there, so we chose them.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input min, max (ns)
     - output min, max (ns)
   * - ``tx_valid``, ``tx_data``
     - ``core_clk``, mean
     - 0.0, 2.6
     -
   * - ``tx_ready``
     - ``core_clk``, mean
     -
     - 0.0, 2.6
   * - ``dac_valid``, ``dac_data``
     - ``core_clk``, mean
     -
     - 0.0, 3.2
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``, mean
     - 0.0, 10.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``, mean
     -
     - 0.0, 10.0
   * - ``fb_data<b>``, ``fb_valid<b>``, ``fb_frame<b>``
     - ``fb_clk<b>``, pin, both edges
     - 1.0, 4.5
     -
   * - ``scan_in``, ``scan_out`` (``func``)
     - the chain's clock, mean
     - 0.0, 2.0
     - 0.0, 2.0
   * - every data port (``shift``)
     - ``test_clk``, mean
     - 0.0, 10.0
     - 0.0, 10.0

- The lane inputs have one input delay for each edge of their clock, because
  the X half is launched after the rising edge and the Y half after the
  falling edge. ``fb_valid`` and ``fb_frame`` change only with the X half, but
  are given both edges as well. That is pessimistic for hold only.
- In ``shift`` the tester drives ``scan_in`` and samples ``scan_out`` within
  a quarter of the 40 ns cycle. The other data ports get the same window, so
  that nothing is left untimed in that mode.
- In ``func`` a scan port only reaches the first or last register of a chain.
  The budget of 2.0 ns keeps those paths timed on the chain's own clock
  (chains 6b to 6b+4 and 24 to 27 on ``core_clk``, 6b+5 on ``fb_clk<b>``, 28
  on ``cfg_clk``) and leaves the partitions' chain ends over 2 ns of route.
- ``scan_en`` and ``test_mode`` are held by case analysis in both modes (0 in
  ``func``, 1 in ``shift``), so they have no budget. They switch only between
  tester patterns, many cycles away from a capture.
- The reset ports are held at 1 in ``shift``, where the tester keeps them
  inactive. In ``func`` they are bounded as described under exceptions.

The ``mean`` reference is the mean clock arrival at the level's own
registers. Over the whole chip the partitions' registers move that mean, so
flat timing reads some port paths worse than the top's sign-off does. In
release 1.0 the gap was 0.34 ns for the DAC outputs at the slow corner and
0.13 ns of hold for the shift-mode inputs at the fast corner. The top's layout
flow therefore repairs ``dac_valid`` and ``dac_data`` to an output delay of
3.55 ns, and ``scan_in``, ``tx_valid`` and ``tx_data`` in ``shift`` to an
input hold 0.15 ns tighter. These tighter figures live only in the flow's
settings (``flow/xpic_top.route.cfg.tcl``). The SDC and sign-off keep the
budgets above.

Partition port budgets
----------------------

Every core pin of ``xpic_beam`` is registered at the partition edge, and so
is every top register that drives or takes it. A boundary path therefore has
no logic on either side, and we give the top most of the cycle.

The budgets follow from the top floorplan in the specification (section
Floorplan). The partitions stand along the south edge, 800 um wide with
40 um channels, and the top's band above them is about 260 um high. The
partition's core pins are on its north edge. The longest wire that the top
runs to or from a partition pin is the output of beam 0 on its way to the
co-beam stage at the east end, about 2.7 mm. With the top's bus pipeline
register placed halfway, each segment is about 1.6 mm, band height included.

.. list-table::
   :header-rows: 1

   * - part of a boundary path outside the partition (slow corner)
     - ns
   * - top register, clock to output
     - 0.5
   * - 1.6 mm of buffered route on Metal3 and Metal5, at 0.5 ns/mm (estimate)
     - 0.8
   * - clock skew between the top register and the partition's mean arrival
     - 0.8
   * - top register setup
     - 0.2
   * - sum
     - 2.3

The outside part needs about 2.3 ns. We give it 4.5 ns, 70% of the period,
which leaves the top 2.2 ns of margin for detours around the SRAMs. The
partition keeps 6.45 - 0.194 - 4.5 = 1.76 ns from its pin to the register at
the pin, or from that register to the pin. That pays for the pin buffer and
its wire (about 0.4 ns), setup or clock to output (0.2 to 0.5 ns), and the
register's offset from the mean arrival (at most 0.3 ns by the sign-off
rule on port registers).

``core_rst_n`` and ``core_mem_off`` are the exceptions. They come from the
top's core reset synchronizer and fan out over the whole partition (the reset
tree and the enables of three SRAMs), so the partition keeps the larger
share: input delay 2.5 ns, and 3.76 ns inside.

The minimum input delay is 0.1 ns, the clock-to-output time of the top's
launching flip-flop alone at the fast corner (0.12 ns at the smallest load,
less the 5% early derate). The minimum output delay is 0.0 ns.

.. list-table::
   :header-rows: 1

   * - pins
     - clock
     - input min, max (ns)
     - output min, max (ns)
   * - ``beam_in_*``, ``rb_*``, ``dw_*``, ``dsk_*``
     - ``core_clk``, mean
     - 0.1, 4.5
     - 0.0, 4.5
   * - ``beam_out_*``, ``scan_out[4:0]`` (``func``)
     - ``core_clk``, mean
     -
     - 0.0, 4.5
   * - ``scan_out[5]`` (``func``)
     - ``fb_clk``, mean
     -
     - 0.0, 4.5
   * - ``core_rst_n``, ``core_mem_off``
     - ``core_clk``, mean
     - 0.1, 2.5
     -
   * - ``fb_data``, ``fb_valid``, ``fb_frame``
     - ``fb_clk``, pin, both edges
     - 1.0, 4.5
     -
   * - every data pin (``shift``)
     - ``test_clk``, mean
     - 0.0, 12.0
     - 0.0, 12.0

- The lane pins take the top's lane window unchanged. They sit at the x
  positions of the top's lane ports, 40 um away, which moves the window by a
  few picoseconds.
- In ``shift`` the partition's scan pins reach the tester through the top,
  which adds up to 2 ns of route to the tester's 10 ns on each side.

These budgets are limits of the partition's own configuration. The top is
timed with the partition's timing views, not with these numbers, so a
partition that meets them leaves the top the margin derived above.

Exceptions
----------

Every exception is in the ``func`` SDC except the case analysis of the
``shift`` mode. No clock groups are used, and no path between clocks is left
without a bound.

.. list-table::
   :header-rows: 1

   * - level
     - exception
     - reason
   * - both, ``func``
     - ``set_case_analysis 0`` on ``scan_en`` and ``test_mode``
     - Scan shift and the reset synchronizer bypass are timed in ``shift``.
   * - both, ``shift``
     - ``set_case_analysis 1`` on ``scan_en`` and ``test_mode``
     - The shift mode itself: chains connected, clock gates open, reset
       synchronizers bypassed.
   * - both, ``shift``
     - ``set_case_analysis 1`` on every reset port
     - The tester holds the resets inactive during shift. With ``test_mode``
       set they would otherwise reach every flip-flop untimed against a
       synchronizer.
   * - partition
     - ``set_max_delay 5.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` between ``core_clk`` and ``fb_clk``, each direction
     - The elastic buffer's Gray pointers and the reset states of both sides
       cross through two-flop synchronizers, and the buffer entries are read
       only after the write pointer has crossed. The clocks are unrelated, so
       there is no edge to time against. The 5.0 ns bound is the
       specification's launch-to-first-stage limit for the Gray buses, well
       inside one ``core_clk`` cycle.
   * - partition
     - ``set_max_delay 5.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``fb_rst_n``
     - The lane reset is asserted asynchronously and meets only the lane's
       reset synchronizer.
   * - top
     - ``set_max_delay 5.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``cfg_clk`` and each lane clock to ``core_clk``
     - The register request toggle and the configuration reset state cross
       through two-flop synchronizers, and the held address and data are
       taken only after the toggle has crossed.
   * - top
     - ``set_max_delay 5.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``core_clk`` and each lane clock to ``cfg_clk``
     - The acknowledge toggle and the core reset state cross through two-flop
       synchronizers, and the read data is taken only after the toggle has
       crossed.
   * - top
     - ``set_max_delay 5.0 -ignore_clock_latency`` and ``set_false_path
       -hold`` from ``core_rst_n``, ``cfg_rst_n`` and ``fb_rst_n0`` to
       ``fb_rst_n3``
     - Asynchronous reset ports. Each meets a synchronizer of its own domain
       first (the lane resets inside the partitions).

No register of the top is clocked by a lane clock. The lane clocks reach only
the partitions' lane pins, so at the top no path ends on a lane clock, and
none runs between two lane clocks or between a lane clock and ``cfg_clk``.
The top writes no exception for those pairs, because an exception that
matches no path is itself a fault. Inside the partition the only other clock
is ``core_clk``, and both directions are bounded there.

The lane inputs need no exception. Each half is captured by the opposite edge
10 ns after its launch, and the same-edge hold check is real, since the next
half must not overrun the capture. It is met by delay cells on each lane
input.

Clock skew
----------

The specification's skew limits, 0.8 ns on ``core_clk`` over every register
of the top and the four partitions and 0.5 ns on each lane clock within its
lane, bound the derated spread of the clock's arrivals. For every register and
SRAM clock pin of the clock, at both levels, we take the arrival of its active
edge from the clock port, late with the 5% late derate and early with the 5%
early derate. The derated spread is the latest late arrival less the earliest
early arrival. It contains no clock uncertainty. SRAM clock pins count, so an
SRAM clock that is advanced for the read path counts with its early arrival.
Flat timing judges the derated spread at both corners, although the
specification sets the limit at the slow corner.

.. list-table::
   :header-rows: 1

   * - figure in the flat report
     - contains
     - judged
   * - derated spread (``<clock>_skew``)
     - latest late arrival minus earliest early arrival over every register
       and SRAM clock pin, with derates, without uncertainty or CRPR
     - yes
   * - late spread (``<clock>_skew_late``)
     - latest minus earliest late arrival over the same pins
     - no
   * - ``report_clock_skew -setup``
     - worst pair of a launch and a capture joined by a data path: late
       launch latency minus early capture latency, less the pair's CRPR, plus
       the setup uncertainty
     - no
   * - ``report_clock_skew -hold``
     - early launch latency minus late capture latency, plus CRPR, less the
       hold uncertainty. The pair of largest magnitude is reported, so a
       positive figure is a pair that helps hold.
     - no

We judge the derated spread for these reasons.

- The uncertainty is a margin that every setup and hold check already takes.
  A skew figure that contained it would count it a second time against the
  tree. The partition port budgets above keep skew and uncertainty apart in
  the same way.
- The derates belong to the tree. They grow with the insertion delay, and
  every check sees them between its launch and capture clock paths, so a
  tree that met the limit only without them would cost the checks more than
  the budget allows.
- The figure is taken over all pins at once and not over pairs, so it takes
  no CRPR credit. The report gives the credit of its two extreme pins
  (``<clock>_skew_crpr``). On ``core_clk`` and the lane clocks their common
  tree ends at the root buffer, so the pessimism is a few tens of
  picoseconds.
- ``report_clock_skew`` describes pairs, not the tree. Its capture pins
  include the clock pins of the clock gates (``sg13g2_slgcp_1``), which sit
  inside the tree and see the clock up to about 1 ns before the registers.
  Its worst ``core_clk`` pairs are registers that drive a gate's enable.
  That check is timed at the gate like any other setup or hold check and has
  ample slack. The figure is quoted in the flat report for reference.
