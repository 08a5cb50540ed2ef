Synchronizers
=============

Every crossing between clock domains passes a two-stage synchronizer of the
wrapper ``xpic_sync``, and scan insertion later turns each of its flip-flops
into ``sg13g2_sdfrbp_1``. We size the synchronizers with the failure model of
Myers, *Asynchronous Circuit Design*, section 9.5 "The Synchronization
Problem" (equations 9.6 to 9.9):

.. math::

   \mathrm{MTBF} = \frac{T \, e^{t_a/\tau}}{T_0 \, \lambda}

where T is the destination clock period, λ the mean rate of change of the
sampled signal, and t_a the resolution time. The target is 1,000 years for
every crossing.

Measured constants
------------------

The constants were measured with ngspice at the slow corner
(``slow_1p08V_125C``: 1.08 V, 125 C, ``mos_ss`` models) on the kit's cell
netlists, with 96 ps input slews (20 % to 80 %) and 23.4 fF on Q. Scan enable
and scan data of ``sg13g2_sdfrbp_1`` are held low.

- The data (or reset release) edge is first stepped across the setup window in
  50 ps and then 10 ps steps, and the crossing point t_0 is bisected to
  20 zs (2e-20 s).
- For every captured point the response time t_r runs from the clock edge to
  the point where Q reaches 90 % of its swing. The clock stays high after the
  sampling edge, so the response is that of the master latch.
- We fit t_r = a − τ ln(t_0 − t_d) over the points that lie at least 60 ps above
  the nominal clock-to-Q and within 1 ps of t_0.
- T_0 is the width of the window in which the fitted response exceeds the
  nominal clock-to-Q, 2 exp((a − t_cq)/τ), taking the late side as the mirror
  of the early side.

.. list-table::
   :header-rows: 1

   * - cell
     - arc
     - τ (ps)
     - T_0 (ps)
     - points
     - t_0 − t_d (s)
     - R²
     - rms residual (ps)
   * - ``sg13g2_dfrbp_1``
     - D rising
     - 116.9
     - 29.8
     - 10
     - 2e-19 to 7e-13
     - 0.99991
     - 5.4
   * - ``sg13g2_dfrbp_1``
     - D falling
     - 111.6
     - 63.3
     - 9
     - 1e-17 to 7e-13
     - 0.99998
     - 1.7
   * - ``sg13g2_dfrbp_1``
     - RESET_B release
     - 117.7
     - 27.0
     - 8
     - 4e-19 to 2e-14
     - 0.99998
     - 1.6
   * - ``sg13g2_sdfrbp_1``
     - D rising
     - 116.7
     - 30.8
     - 13
     - 4e-19 to 5e-13
     - 0.99994
     - 4.4
   * - ``sg13g2_sdfrbp_1``
     - D falling
     - 110.0
     - 70.9
     - 14
     - 8e-20 to 5e-13
     - 0.99992
     - 4.5
   * - ``sg13g2_sdfrbp_1``
     - RESET_B release
     - 116.7
     - 31.0
     - 13
     - 1e-19 to 8e-13
     - 0.99993
     - 4.8

Each cell is given one pair, the largest τ and the largest T_0 over its three
arcs: 117.7 ps and 63.3 ps for ``sg13g2_dfrbp_1``, 116.7 ps and 70.9 ps for
``sg13g2_sdfrbp_1``. The reset release arc covers the release synchronizers of
``cfg_rst_n`` and the lane resets, whose first stage has D tied high and sees
the asynchronous event on RESET_B.

Resolution time
---------------

The resolution time of a two-stage synchronizer is the setup slack of the
path from the first stage to the second on the routed chip at the slow
corner. That is the destination period less the stage-to-stage path (the
first stage's clock-to-Q and the wire and any cells up to the second stage),
the second stage's setup and the clock uncertainty, with the clock skew
between the two stages and the clock reconvergence credit counted
(equation 9.9). The last stage is given no resolution time.

We take the slack from one flat session. It reads both routed netlists, the
slow-corner extraction of each level (every partition instance annotated with
the partition's), the top's functional constraints and the slow Liberty, with
clocks propagated through both levels' trees. Every synchronizer of the chip
must belong to a crossing below, and every crossing must have a measured path
in each instance of its level. A Gray pointer is one crossing, with the
resolution time of its weakest bit. doc/mtbf.rst breaks down the resolution
time of the weakest instance of each crossing.

Crossings
---------

λ is an upper bound on the mean rate of change, derived from the design
rather than from expected traffic. A Gray pointer changes one bit per
update, so the pointer's rate is that of its bits together. Lane crossings
are measured in each of the four partition instances. The MTBF uses the
constants of the weaker of the two characterized cells. The resolution time, the resolution time that 1,000
years would need and the MTBF of every crossing instance are in
doc/mtbf.rst, which ``make check-mtbf`` writes from the routed databases
together with their digests.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - λ (1/s) and bound
     - stages
   * - elastic buffer write pointer (Gray)
     - ``fb_clk``, ``core_clk``
     - 50e6, at most one write per ``fb_clk`` cycle
     - 2
   * - elastic buffer read pointer (Gray)
     - ``core_clk``, ``fb_clk``
     - 155e6, at most one read per ``core_clk`` cycle
     - 2
   * - lane reset state
     - ``fb_clk``, ``core_clk``
     - 25e6, two changes per lane reset of at least 4 ``fb_clk`` cycles
     - 2
   * - core reset state
     - ``core_clk``, ``fb_clk``
     - 19.4e6, two changes per core reset of at least 16 ``core_clk`` cycles
     - 2
   * - core reset state
     - ``core_clk``, ``cfg_clk``
     - 19.4e6, as above
     - 2
   * - configuration reset state
     - ``cfg_clk``, ``core_clk``
     - 25e6, two changes per reset of at least 4 ``cfg_clk`` cycles
     - 2
   * - register request toggle
     - ``cfg_clk``, ``core_clk``
     - 25e6, one change per access, and an access waits for the acknowledge
       to pass two ``cfg_clk`` stages
     - 2
   * - register acknowledge toggle
     - ``core_clk``, ``cfg_clk``
     - 25e6, one change per request toggle
     - 2
   * - ``core_rst_n`` port (both edges)
     - outside, ``core_clk``
     - 19.4e6, reset of at least 16 ``core_clk`` cycles
     - 2
   * - ``cfg_rst_n`` port release
     - outside, ``cfg_clk``
     - 12.5e6, one release per reset of at least 4 ``cfg_clk`` cycles
     - 2
   * - ``fb_rst_n`` port release
     - outside, ``fb_clk``
     - 12.5e6, one release per reset of at least 4 ``fb_clk`` cycles
     - 2

Every crossing meets 1,000 years with two stages. doc/mtbf.rst gives the
weakest instance, the resolution time that it has beside the one that it
needs, and the MTBF of all 26 crossing instances of the chip together.

Caveats
-------

- The fits reach responses of about 2.7 ns, while a ``core_clk`` stage has
  5.5 ns, so τ is extrapolated over roughly 27 further time constants.
- The clock is held high in the decks. In the synchronizer the clock falls
  3.2 ns after the edge, and an unresolved state then passes to the slave
  latch, whose τ could not be fitted from Q because Q can sit near a rail
  while the slave node is still undecided. The write pointer still meets
  1,000 years if the slave τ stays under about 190 ps.
- The routed synchronizers use ``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2``,
  which were not characterized. The constants of ``sg13g2_dfrbp_1`` and
  ``sg13g2_sdfrbp_1`` stand in for them.
- The constants hold for the slow corner only. Device mismatch, supply noise
  and the real clock slew at each synchronizer are not included.

The constants are regenerated by ``scripts/mtbf/measure.py`` (about three
minutes, four ngspice jobs at a time) into ``build/mtbf/constants.json``.
``scripts/mtbf/resolution.tcl`` writes the resolution time of every
synchronizer bit of the routed chip into ``build/mtbf/resolution_slow.csv``
and fails on a synchronizer that no crossing of ``scripts/mtbf/crossings.csv``
names, or a crossing whose synchronizer or path it cannot find.
``scripts/mtbf/table.py`` then prints the table and writes it to
doc/mtbf.rst with the digests of the netlists and parasitics. It exits
non-zero if any crossing instance is under 1,000 years, if a crossing lacks a
measured path in any instance of its level, or if the constants cannot be
read. ``make check-mtbf`` runs all three.
