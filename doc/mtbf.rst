Synchronizer MTBF
=================

Every crossing instance of the chip, with the failure model and the
constants of doc/synchronizers.rst. The resolution time t_a of each
synchronizer is its first-to-second-stage setup slack on the routed chip at
the slow_1p08V_125C corner, from one flat session with both levels' routed
netlists and extractions; a Gray pointer stands for its weakest bit. λ and
its bound are those of ``scripts/mtbf/crossings.csv``. Each instance takes
the constants of the characterized cell that gives it the lower MTBF:

- ``sg13g2_dfrbp_1``: τ 117.7 ps, T_0 63.3 ps
- ``sg13g2_sdfrbp_1``: τ 116.7 ps, T_0 70.9 ps

.. list-table::
   :header-rows: 1

   * - crossing
     - instance
     - destination clock
     - T (ns)
     - λ (1/s)
     - t_a (ns)
     - t_a for 1,000 years (ns)
     - MTBF (years)
     - routed cell, constants of
   * - elastic buffer write pointer (each lane)
     - ``u_beam0``
     - ``core_clk``
     - 6.45
     - 5e+07
     - 5.481
     - 4.388
     - 1.1e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - elastic buffer write pointer (each lane)
     - ``u_beam1``
     - ``core_clk``
     - 6.45
     - 5e+07
     - 5.481
     - 4.388
     - 1.1e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - elastic buffer write pointer (each lane)
     - ``u_beam2``
     - ``core_clk``
     - 6.45
     - 5e+07
     - 5.481
     - 4.388
     - 1.1e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - elastic buffer write pointer (each lane)
     - ``u_beam3``
     - ``core_clk``
     - 6.45
     - 5e+07
     - 5.481
     - 4.388
     - 1.1e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - elastic buffer read pointer (each lane)
     - ``u_beam0``
     - ``fb_clk0``
     - 20.00
     - 1.55e+08
     - 18.638
     - 4.388
     - 3.8e+55
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - elastic buffer read pointer (each lane)
     - ``u_beam1``
     - ``fb_clk1``
     - 20.00
     - 1.55e+08
     - 18.638
     - 4.388
     - 3.8e+55
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - elastic buffer read pointer (each lane)
     - ``u_beam2``
     - ``fb_clk2``
     - 20.00
     - 1.55e+08
     - 18.638
     - 4.388
     - 3.8e+55
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - elastic buffer read pointer (each lane)
     - ``u_beam3``
     - ``fb_clk3``
     - 20.00
     - 1.55e+08
     - 18.638
     - 4.388
     - 3.8e+55
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - lane reset state (each lane)
     - ``u_beam0``
     - ``core_clk``
     - 6.45
     - 2.5e+07
     - 5.519
     - 4.306
     - 3e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - lane reset state (each lane)
     - ``u_beam1``
     - ``core_clk``
     - 6.45
     - 2.5e+07
     - 5.519
     - 4.306
     - 3e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - lane reset state (each lane)
     - ``u_beam2``
     - ``core_clk``
     - 6.45
     - 2.5e+07
     - 5.519
     - 4.306
     - 3e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - lane reset state (each lane)
     - ``u_beam3``
     - ``core_clk``
     - 6.45
     - 2.5e+07
     - 5.519
     - 4.306
     - 3e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - core reset state to the lane (each lane)
     - ``u_beam0``
     - ``fb_clk0``
     - 20.00
     - 1.94e+07
     - 18.631
     - 4.143
     - 2.8e+56
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - core reset state to the lane (each lane)
     - ``u_beam1``
     - ``fb_clk1``
     - 20.00
     - 1.94e+07
     - 18.631
     - 4.143
     - 2.8e+56
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - core reset state to the lane (each lane)
     - ``u_beam2``
     - ``fb_clk2``
     - 20.00
     - 1.94e+07
     - 18.631
     - 4.143
     - 2.8e+56
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - core reset state to the lane (each lane)
     - ``u_beam3``
     - ``fb_clk3``
     - 20.00
     - 1.94e+07
     - 18.631
     - 4.143
     - 2.8e+56
     - ``sg13g2_sdfrbpq_2``, ``sg13g2_dfrbp_1``
   * - core reset state to the register port
     - ``top``
     - ``cfg_clk``
     - 20.00
     - 1.94e+07
     - 18.664
     - 4.143
     - 3.8e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - configuration reset state
     - ``top``
     - ``core_clk``
     - 6.45
     - 2.5e+07
     - 5.522
     - 4.306
     - 3.1e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - register request toggle
     - ``top``
     - ``core_clk``
     - 6.45
     - 2.5e+07
     - 5.535
     - 4.306
     - 3.4e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - register acknowledge toggle
     - ``top``
     - ``cfg_clk``
     - 20.00
     - 2.5e+07
     - 18.698
     - 4.173
     - 3.9e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - core_rst_n port
     - ``top``
     - ``core_clk``
     - 6.45
     - 1.94e+07
     - 5.454
     - 4.277
     - 2.2e+07
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - cfg_rst_n port release
     - ``top``
     - ``cfg_clk``
     - 20.00
     - 1.25e+07
     - 18.703
     - 4.092
     - 8.2e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - fb_rst_n port release (each lane)
     - ``u_beam0``
     - ``fb_clk0``
     - 20.00
     - 1.25e+07
     - 18.672
     - 4.092
     - 6.3e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - fb_rst_n port release (each lane)
     - ``u_beam1``
     - ``fb_clk1``
     - 20.00
     - 1.25e+07
     - 18.672
     - 4.092
     - 6.3e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - fb_rst_n port release (each lane)
     - ``u_beam2``
     - ``fb_clk2``
     - 20.00
     - 1.25e+07
     - 18.672
     - 4.092
     - 6.3e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``
   * - fb_rst_n port release (each lane)
     - ``u_beam3``
     - ``fb_clk3``
     - 20.00
     - 1.25e+07
     - 18.672
     - 4.092
     - 6.3e+56
     - ``sg13g2_sdfrbpq_1``, ``sg13g2_dfrbp_1``

The weakest crossing instance is the elastic buffer write pointer (each
lane) in ``u_beam0``, t_a 5.481 ns, 1.1e+07 years. All 26 crossing instances
together come to 1.6e+06 years. The target is 1,000 years for every
crossing.

The resolution time of the weakest instance of each crossing breaks down as
follows: the period less the stage-to-stage path, the second stage's setup
and the clock uncertainty, plus the clock skew between the two stages and
the reconvergence credit.

.. list-table::
   :header-rows: 1

   * - crossing
     - instance
     - bit
     - period (ns)
     - stage to stage (ns)
     - setup (ns)
     - uncertainty (ns)
     - skew and reconvergence (ns)
     - t_a (ns)
   * - elastic buffer write pointer (each lane)
     - ``u_beam0``
     - 0
     - 6.45
     - 0.407
     - 0.366
     - 0.194
     - -0.002
     - 5.481
   * - elastic buffer read pointer (each lane)
     - ``u_beam0``
     - 0
     - 20.00
     - 0.399
     - 0.342
     - 0.600
     - -0.021
     - 18.638
   * - lane reset state (each lane)
     - ``u_beam0``
     - one bit
     - 6.45
     - 0.362
     - 0.344
     - 0.194
     - -0.031
     - 5.519
   * - core reset state to the lane (each lane)
     - ``u_beam0``
     - one bit
     - 20.00
     - 0.421
     - 0.348
     - 0.600
     - -0.000
     - 18.631
   * - core reset state to the register port
     - ``top``
     - one bit
     - 20.00
     - 0.376
     - 0.340
     - 0.600
     - -0.019
     - 18.664
   * - configuration reset state
     - ``top``
     - one bit
     - 6.45
     - 0.384
     - 0.349
     - 0.194
     - -0.000
     - 5.522
   * - register request toggle
     - ``top``
     - one bit
     - 6.45
     - 0.374
     - 0.346
     - 0.194
     - -0.000
     - 5.535
   * - register acknowledge toggle
     - ``top``
     - one bit
     - 20.00
     - 0.364
     - 0.338
     - 0.600
     - -0.000
     - 18.698
   * - core_rst_n port
     - ``top``
     - one bit
     - 6.45
     - 0.372
     - 0.340
     - 0.194
     - -0.089
     - 5.454
   * - cfg_rst_n port release
     - ``top``
     - one bit
     - 20.00
     - 0.359
     - 0.338
     - 0.600
     - 0.000
     - 18.703
   * - fb_rst_n port release (each lane)
     - ``u_beam0``
     - one bit
     - 20.00
     - 0.362
     - 0.339
     - 0.600
     - -0.027
     - 18.672

The resolution times were measured on these netlists and parasitics:

.. list-table::
   :header-rows: 1

   * - file
     - SHA-256, first 12 digits (SPEF without its date line)
   * - ``build/xpic_top/final.v``
     - 1be337708a41
   * - ``build/xpic_beam/final.v``
     - 738e8363ae48
   * - ``build/xpic_top/parasitics/slow.spef``
     - affc940aebf7
   * - ``build/xpic_beam/parasitics/slow.spef``
     - 914aaf2abd7f

This file is generated by ``make check-mtbf`` (``scripts/mtbf/measure.py``,
``scripts/mtbf/resolution.tcl`` and ``scripts/mtbf/table.py``) and is not
edited by hand.
