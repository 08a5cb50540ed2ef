ECO beam_mute
=============

Release 1.2 adds ``CTRL.mute`` (doc/specification.rst, section Beam mute) to
the top as a functional ECO on release 1.1's routed top, as make rebuilds it
(build/xpic_top/final.odb). The sources of release 1.1 are unchanged. make
applies eco/beam_mute/rtl.patch and tb.patch to a copy under
build/eco/beam_mute, synthesizes the patched top as the ECO's reference
(build/xpic_top_mute/1_synth.v, 20,677 cells against 20,618) and runs
eco/beam_mute/eco.tcl on the routed database. The partition is not touched.

The change
----------

The patched RTL adds four ``CTRL`` bits, a per-transfer copy of them taken at
stage 9 of each transfer, and a mask that loads a muted beam's sample and its
two weights as zero in the co-beam stage. No tool computes the patch. The
script writes it out by hand from the RTL change, as cells on the nets of
the registers that synthesis names alike in both netlists, and checks that
the database then holds exactly the 3,403 registers of the patched netlist
under their names. Sign-off's ``equiv`` then proves the ECO'd netlist against
the patched netlist and ``rtl`` against the patched RTL.

.. list-table::
   :header-rows: 1

   * - cells added
     - count
   * - operand masks (``sg13g2_nor2b_1``), 96 sample and 96 weight bits
     - 192
   * - ``CTRL`` decode of address 0x0001 in state DECODE, write and read
       enables
     - 9
   * - ``CTRL.mute`` and per-transfer copies: scan flip-flops, hold muxes
     - 8 + 8
   * - read-back of bits 7:4 (``sg13g2_a21o_1``)
     - 4
   * - clock leaf buffers of the new flip-flops
     - 5
   * - repair: slew and capacitance buffers 39, hold cells 6
     - 45
   * - total, none moved, resized or removed
     - 270

Every clock leaf near the new flip-flops already drives eight loads, the
library's fanout limit. Each group therefore gets a leaf buffer of its own, a
copy of the nearest register leaf's driver on that leaf's parent net. The
four ``CTRL.mute`` bits share one, and each beam's copy stands among its own
operand registers with one of its own. The ``CTRL.mute`` bits go into chain
24 as a group, and each copy into the nearest link of chain 25 or 26 whose
driver has at least 1 ns of setup slack. The project's scan shift check
passes all 29 chains of the ECO'd netlist (830, 827, 829 and 824 flip-flops in
the top's ``core_clk`` chains).

Repair works on the new cells only, because every start cell is held while it
runs. The first round times the new nets without wires. The second round
times the routed layout on its own extraction, with sign-off's rules and
scales, and mends what that shows. Only the nets that the ECO touched or that
reach a new cell lose their wires and are routed again (517 by the script's
count, 720 in sign-off's ``nets_rerouted``). The router then reported no
violation and no antenna net.

.. code-block:: text

   eco round 0: setup slow +0.082 fast +1.770 shift_slow +4.969 shift_fast +7.067 ns
   eco round 0: slew 1, capacitance 4, fanout 0
   eco round 1: setup slow +0.082 fast +1.770 shift_slow +4.969 shift_fast +7.067 ns
   eco round 1: slew 0, capacitance 0, fanout 0
   eco cells: 270 added, 0 resized, 0 removed, 0 moved; 517 nets routed again
   eco: closed at the sign-off corners
   eco run time 73 s, 4 threads

The ECO repeats exactly: a second run at four threads wrote a DEF and netlist
byte-equal to the first.

Attempts
--------

Three layouts were made before this one was kept. Each was judged on the
flat chip (make check-flat), which reads both levels' routed netlists with
sign-off's parasitics.

.. list-table::
   :header-rows: 1

   * - layout
     - new flip-flops clocked from
     - flat func setup (slow)
     - ``core_clk`` skew (slow)
     - result
   * - A
     - the nearest net named as a leaf with a free load
     - not judged
     - 1.444 ns
     - missed: two such nets drive a partition's clock pin and clock gates,
       which arrive 1.3 ns early
   * - B
     - two new leaf buffers; the beams' copies in one cluster; the nearest
       scan link
     - +0.088 ns, then +0.092 ns with the scan link moved
     - 0.711 ns
     - missed: the scan link lay on ``u_cobeam.sample[4]``, the start of
       the slowest multiplier path, and the cluster's nets crossed the
       multipliers of beams 0 and 1 (the net of ``sample[4]`` read 2.8 fF
       more)
   * - C (kept)
     - five new leaf buffers; each beam's copy among its operand registers;
       scan links with 1 ns of slack
     - +0.103 ns
     - 0.725 ns
     - met

In B and C the worst flat path is the same multiplier path, from
``u_cobeam.sample[4]`` to ``u_cobeam.product[118]``. Release 1.1 read it at
+0.112 ns. Its clock arrivals barely moved (launch 1.838 to 1.840 ns), and
its slack fell by 24 ps in B and by 9 ps in C, almost all in the cells' delays
from the extra coupling of new wires nearby.

Timing before and after
-----------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - ECO (layout C)
     - run
   * - top sign-off setup / hold (slow / fast, both modes)
     - +0.298 / +0.120 ns
     - +0.256 / +0.119 ns
     - signoff --only slack (build/so/eco_g)
   * - flat func setup (slow), func and shift hold (fast)
     - +0.112 / +0.035 / +0.035 ns
     - +0.103 / +0.035 / +0.035 ns
     - make check-flat
   * - flat shift setup (slow)
     - +5.218 ns
     - +5.212 ns
     - make check-flat
   * - ``core_clk`` insertion, skew (slow)
     - 1.972, 0.703 ns
     - 1.993, 0.725 ns
     - make check-flat
   * - flow's own view: setup (slow), hold (fast)
     - +0.087 / +0.099 ns
     - +0.082 / +0.099 ns
     - build/xpic_top_mute/eco.log
   * - cells placed in the top, fill left out
     - 29,574
     - 29,844
     - make check-utilization
   * - routed utilization of the top's band
     - 66.7%
     - 67.0%
     - make check-utilization

Sign-off on the ECO configuration (signoff/xpic_top_mute.toml) passed
``frozen`` with ports, pins, pin order, outline, placement and the clock tree
kept (``cells_added`` 270, ``cells_moved`` 0), and ``equiv``, ``rtl``,
``structure``, ``slack``, ``clocks``, ``electrical`` and ``rebuilt`` in the
same partial run. The top's LEF written from the ECO'd database is
byte-equal to release 1.1's, and only its Liberty views changed. The whole
sign-off is in runs/release_1_2.rst.

Not checked here: the stricter antenna deck, which ran later on the ECO'd
GDS with 0 items (runs/release_1_2.rst).
