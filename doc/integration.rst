Mimas-XPIC integration notes
============================

The chip places ``xpic_top`` as one hard macro. The top holds the four beam
partitions ``u_beam0`` to ``u_beam3`` (master ``xpic_beam``) in a row along its
south edge, and its own logic with the weight store and the dwell schedule in
the band above them. The chip sees the partitions only through the top, so they
appear here only where they set something at the top's boundary.

Every figure names the file it was read from. "Current build" means the
databases of release 2.0, and the sign-off figures come from the whole
sign-off of each level in its release run (runs/release_2_0.rst), in
build/signoff/xpic_beam/report.json and build/signoff/xpic_top/report.json.

Hand-off views
--------------

``make handoff`` writes the views of each level into build/handoff/xpic_top/
and build/handoff/xpic_beam/. The abstract LEF and the Liberty views are the
committed ones and are copied to views/xpic_top/ and views/xpic_beam/.

.. list-table::
   :header-rows: 1

   * - view
     - corners or modes
     - note
   * - GDS
     -
     - build/<level>/final.gds merges the kit's cells and SRAMs, and at the
       top the partition's GDS. It holds no seal ring and no density fill.
   * - abstract LEF
     -
     - outline, pins, obstructions, supply pins
   * - Liberty
     - ``slow_1p08V_125C``, ``typ_1p20V_25C``, ``fast_1p32V_m40C``
     - timing model of the level
   * - netlist
     -
     - build/<level>/final.v is written without the fill cells
   * - SPEF
     - slow, typ, fast
     - one extraction of the final DEF with the kit's rules, capacitance
       scaled 1.12 at slow and 0.88 at fast, as sign-off reads it
   * - SDC
     - ``func`` and ``shift``, each at slow, typ and fast
     - written from constraints/<level>_<mode>.sdc with every port budget
       resolved against that corner's clock arrivals, so it reads without
       the sign-off helper
   * - manifest
     -
     - each view with its SHA-256, the database it came from, the commit,
       the run and the sign-off report that passed the database

Note that the top's netlist instantiates ``xpic_beam`` four times and the
top's SPEF stops at the partition pins. A flat chip analysis reads the
partition's netlist and SPEF for each instance, as the project's flat timing
does (``make check-flat``). The source constraints in constraints/ take
their port budgets from the sign-off helper (/opt/signoff/sdc.tcl), and the
hand-off SDC files are those budgets written out, which ``make check-handoff``
holds to the same slack at every endpoint.

Outline and placement
---------------------

.. list-table::
   :header-rows: 1

   * - item
     - ``xpic_top``
     - ``xpic_beam``
   * - outline (um)
     - 3457.44 x 1728.72 (5.98 mm2)
     - 814.56 x 1338.12
   * - origin
     - lower left corner at (0, 0)
     - lower left corner at (0, 0)
   * - core (um)
     - (39.84, 41.58) to (3417.60, 1685.88)
     -
   * - pins
     - 614 signal pins, VDD, VSS
     - 306 signal pins, VDD, VSS

The top's outline, core and pins come from build/xpic_top/final.def and the
partition's from build/xpic_beam/final.def and
build/xpic_beam/final_views/xpic_beam.lef, all of the current build. Inside the
top the macros stand at these origins, all unrotated (build/xpic_top/final.def,
current build):

.. list-table::
   :header-rows: 1

   * - instance
     - master
     - origin (um)
   * - ``u_beam0``
     - ``xpic_beam``
     - (39.84, 41.58)
   * - ``u_beam1``
     - ``xpic_beam``
     - (894.24, 41.58)
   * - ``u_beam2``
     - ``xpic_beam``
     - (1748.64, 41.58)
   * - ``u_beam3``
     - ``xpic_beam``
     - (2603.04, 41.58)
   * - ``u_dwell_sched.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - (1292.58, 1567.10)
   * - ``u_weight_store.u_sram.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - (2632.74, 1567.10)

Pins
----

Every signal pin of the top stands on its outline. The pins of the north and
south edges are Metal4 shapes of 0.20 x 0.72 um and those of the west and east
edges Metal3 shapes of 0.72 x 0.20 um, each reaching 0.72 um into the block.
Within a group the pins are two tracks apart, 0.96 um on Metal4 and 0.84 um on
Metal3. The top's Metal1 to Metal5 tracks lie every 0.48 um in x and 0.42 um in
y from its origin, and every pin sits on one of them. Placed with its origin on
a point of a chip grid of the same pitches, the pins meet the chip's tracks.

.. list-table::
   :header-rows: 1

   * - group
     - pins
     - edge
     - layer
     - pin centres (um)
   * - ``tx_data[191:0]``, ``tx_valid``, ``tx_ready``
     - 194
     - west
     - Metal3
     - y = 1480.08 to 1642.20
   * - ``dac_data[191:0]``, ``dac_valid``
     - 193
     - east
     - Metal3
     - y = 1395.24 to 1556.52
   * - ``reg_req``, ``reg_we``, ``reg_addr[15:0]``, ``reg_wdata[31:0]``
     - 50
     - north
     - Metal4
     - x = 1740.48 to 1788.48
   * - ``reg_ack``, ``reg_rdata[31:0]``
     - 33
     - north
     - Metal4
     - x = 1790.40 to 1833.60
   * - ``core_clk``, ``cfg_clk``
     - 2
     - north
     - Metal4
     - x = 1839.36 and 1782.72
   * - ``core_rst_n``, ``cfg_rst_n``
     - 2
     - north
     - Metal4
     - x = 1789.44 and 1830.72
   * - ``scan_en``, ``test_mode``
     - 2
     - north
     - Metal4
     - x = 1840.32 and 1841.28
   * - ``scan_in[28:0]``, ``scan_out[28:0]``
     - 58
     - north
     - Metal4
     - x = 1728.96 to 2613.12
   * - lane 0: ``fb_clk0``, ``fb_rst_n0``, ``fb_data0[15:0]``, ``fb_valid0``,
       ``fb_frame0``
     - 20
     - south
     - Metal4
     - x = 458.40 to 476.64
   * - lane 1, the same
     - 20
     - south
     - Metal4
     - x = 1312.80 to 1331.04
   * - lane 2, the same
     - 20
     - south
     - Metal4
     - x = 2167.20 to 2185.44
   * - lane 3, the same
     - 20
     - south
     - Metal4
     - x = 3021.60 to 3039.84

The edges hold 147 pins north, 194 west, 193 east and 80 south, 614 in all,
which with VDD and VSS gives the 616 pins of the DEF's PINS section
(build/xpic_top/final.def, current build). Each lane port stands at the x of
the partition pin on its net, so lane b's pins lie directly under partition b's
lane pins, 41.58 um away.

Supply
------

The top has one supply pair, ``VDD`` and ``VSS``. Its supply pins are its
TopMetal2 straps, which run horizontally across the whole core.

.. list-table::
   :header-rows: 1

   * - net
     - layer
     - straps
     - width (um)
     - strap centres (um)
     - x extent (um)
   * - ``VDD``
     - TopMetal2
     - 27
     - 4.0
     - y = 91.58 to 1651.58, every 60
     - 39.84 to 3417.60
   * - ``VSS``
     - TopMetal2
     - 28
     - 4.0
     - y = 61.58 to 1681.58, every 60
     - 39.84 to 3417.60

Below them the top has vertical TopMetal1 straps of 2.2 um every 60 um for each
net, Metal1 rails, and Metal5 stripes over its two SRAMs. The partitions'
TopMetal1 supply pins are joined from the TopMetal2 straps (flow/xpic_top.cfg.tcl,
section POWER, and the DEF's SPECIALNETS, current build).

The chip must join all 27 ``VDD`` and all 28 ``VSS`` straps. TopMetal2 is the
kit's top metal, so no chip wire crosses the block above them, and the straps
are reached at their west and east ends. The ends stop at the core edge, 39.84 um
inside the outline, and the margins between hold no supply shape of the block.

The specification's static IR drop limit is 3% per rail, shared as 1.5% in the
partition and 1.5% in the top because the drops of the two levels add.
Sign-off analysed each level at 1.20 V with ideal supplies on its own pin
shapes, each strap held at the supply over its whole length. The top's run
carried the partitions' current with its own, 141.9 mW in total.

.. list-table::
   :header-rows: 1

   * - level
     - rail
     - static drop
     - worst instance
     - source
   * - ``xpic_beam``
     - ``VDD``
     - 0.034% (0.404 mV)
     - ``clkbuf_leaf_316_core_clk`` at (24.551, 1088.92)
     - build/signoff/xpic_beam/report.json, checks.ir, drop/VDD
   * - ``xpic_beam``
     - ``VSS``
     - 0.029% (0.348 mV)
     - ``_29083_`` at (185.272, 1198.51)
     - build/signoff/xpic_beam/report.json, checks.ir, drop/VSS
   * - ``xpic_top``
     - ``VDD``
     - 0.098% (1.17 mV)
     - ``load_slew11573`` at (2590.05, 1429.01)
     - build/signoff/xpic_top/report.json, checks.ir, drop/VDD
   * - ``xpic_top``
     - ``VSS``
     - 0.097% (1.17 mV)
     - ``rebuffer12042`` at (2600.62, 1447.41)
     - build/signoff/xpic_top/report.json, checks.ir, drop/VSS

The two levels together drop 0.132% (1.58 mV) on ``VDD`` and 0.126%
(1.52 mV) on ``VSS``. The specification allots none of the 3% to the chip's
grid. These drops leave 2.87% (34.42 mV of 36 mV) on ``VDD`` and 2.87%
(34.48 mV) on ``VSS`` unused, and the chip's
grid must stay within that from its supply to every point of the top's
straps. Note that the drop along the straps themselves, which sign-off held
ideal, falls in the chip's share.

The partition draws 28.10 mW at the typical corner on the sign-off workload
in mode ``func`` (build/signoff/xpic_beam/report.json, checks.power). The
whole top draws 141.9 mW there (118 mA at 1.20 V), each partition counted with
its own run's 28.10 mW (build/signoff/xpic_top/report.json, checks.power).
The spare cells take 0.69 mW of it at the typical corner (make
report-spares), and release 1.3's top drew 138.9 mW. The activity comes
from a run without cell delays, so glitch power is left out. Only static drop
was analysed. The block holds no decap cells, because the flow places plain
fill cells only (flow/final.tcl).

Clocks
------

Every clock enters through one pin of the top. In mode ``shift`` the tester
clock ``test_clk`` (40 ns) drives all six pins.

.. list-table::
   :header-rows: 1

   * - clock
     - pin, edge, x (um)
     - period in ``func`` (ns)
     - register and SRAM clock pins
   * - ``core_clk``
     - north, 1839.36
     - 6.45
     - 18,318
   * - ``cfg_clk``
     - north, 1782.72
     - 20.0
     - 95
   * - ``fb_clk0``
     - south, 464.16
     - 20.0, both edges
     - 348
   * - ``fb_clk1``
     - south, 1318.56
     - 20.0, both edges
     - 348
   * - ``fb_clk2``
     - south, 2172.96
     - 20.0, both edges
     - 348
   * - ``fb_clk3``
     - south, 3027.36
     - 20.0, both edges
     - 348
   * - ``test_clk`` (``shift``)
     - all six pins above
     - 40.0
     - 19,805

The counts include the spare flip-flops (doc/specification.rst, Spare cells),
44 in each partition with two of them on ``fb_clk<b>``, and 40 in the top
with two of them on ``cfg_clk``. They are balanced with the other registers
and count in the insertion and skew below.

The lane clocks and ``cfg_clk`` are asynchronous to ``core_clk`` and to each
other. The figures below come from the project's flat timing of the current
build (build/flat/summary.csv, with the pin counts and mean arrivals from
build/flat/func_slow.rpt, func_fast.rpt, shift_slow.rpt and shift_fast.rpt).
Flat timing reads the routed netlists of both levels, each with its own SPEF of
the corner. Insertion is the latest late arrival of the active edge at any
register or SRAM clock pin of the top and the four partitions, from the top's
pin. Skew is the derated spread, the latest late less the earliest early
arrival with the 5% derates and without uncertainty or CRPR (doc/constraints.rst,
section Clock skew).

.. list-table::
   :header-rows: 1

   * - clock
     - insertion slow, fast (ns)
     - skew slow, fast (ns)
     - mean late arrival slow, fast (ns)
     - the specification's limit (slow)
   * - ``core_clk``
     - 2.176, 0.926
     - 0.644, 0.265
     - 1.903, 0.830
     - insertion 5.9, skew 0.8
   * - ``cfg_clk``
     - 1.309, 0.568
     - 0.153, 0.071
     - 1.303, 0.565
     - none
   * - ``fb_clk0``
     - 0.573, 0.252
     - 0.084, 0.048
     - 0.564, 0.239
     - insertion 3.0, skew 0.5
   * - ``fb_clk1``
     - 0.572, 0.252
     - 0.084, 0.048
     - 0.563, 0.239
     - insertion 3.0, skew 0.5
   * - ``fb_clk2``
     - 0.573, 0.252
     - 0.084, 0.048
     - 0.564, 0.239
     - insertion 3.0, skew 0.5
   * - ``fb_clk3``
     - 0.574, 0.252
     - 0.084, 0.048
     - 0.565, 0.239
     - insertion 3.0, skew 0.5
   * - ``test_clk``
     - 2.176, 0.926
     - 1.688, 0.723
     - 1.806, 0.788
     - none

For chip-level balancing, ``core_clk`` (transmit and DAC ports), ``cfg_clk``
(register port) and ``test_clk`` (scan ports) count their port budgets from the
mean arrival at the block's registers. Chip registers that exchange data with
the block are therefore balanced to that mean, and any offset moves the port
window by the same amount. Sign-off found the top's 394 ``core_clk``
port registers within 0.133 ns of the mean at the slow corner and its 85
``cfg_clk`` port registers within 0.006 ns (build/signoff/xpic_top/report.json,
checks.clocks, port_skew).

The lane inputs count from their clock's edge at the top's pin instead. The
chip must therefore carry each ``fb_clk<b>`` and its 18 data, valid and frame
inputs from the transmitter to the top's pins with matched delays. Any skew it
adds between them comes out of the lane window.

In ``shift`` the constraints take ``test_clk`` at all six pins at the same
instant. Skew that the chip adds between the six pins was not analysed.

Port budgets
------------

Every input of the top, clocks included, is taken as driven by
``sg13g2_buf_4`` and every output as loaded with 20 fF, which stands for the
input buffer of the neighbouring logic and a short route to it
(doc/constraints.rst, section Common settings). The chip therefore drives each
input no more weakly than ``sg13g2_buf_4`` and loads each output with no more
than 20 fF. Sign-off found a buffer between every port and the logic behind it
(build/signoff/xpic_top/report.json, checks.electrical, port_buffers).

The budgets below are those of constraints/xpic_top_func.sdc and
constraints/xpic_top_shift.sdc, and signoff/xpic_top.toml and
signoff/xpic_top.limits.toml give the same values in their ``timing.port``
entries. "Mean" counts from the clock's mean arrival at the block's registers
(``at_mean_arrival``, which takes as reference the register whose arrival lies
nearest the mean). "Pin" counts from the clock's edge at the top's pin.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock, counted from
     - input min, max (ns)
     - output min, max (ns)
   * - ``tx_valid``, ``tx_data``
     - ``func``
     - ``core_clk``, mean
     - 0.0, 2.6
     -
   * - ``tx_ready``
     - ``func``
     - ``core_clk``, mean
     -
     - 0.0, 2.6
   * - ``dac_valid``, ``dac_data``
     - ``func``
     - ``core_clk``, mean
     -
     - 0.0, 3.2
   * - ``reg_req``, ``reg_we``, ``reg_addr``, ``reg_wdata``
     - ``func``
     - ``cfg_clk``, mean
     - 0.0, 10.0
     -
   * - ``reg_ack``, ``reg_rdata``
     - ``func``
     - ``cfg_clk``, mean
     -
     - 0.0, 10.0
   * - ``fb_data<b>``, ``fb_valid<b>``, ``fb_frame<b>``
     - ``func``
     - ``fb_clk<b>``, pin, rising and falling edge
     - 1.0, 4.5
     -
   * - ``scan_in``, ``scan_out`` of chains 0 to 4, 6 to 10, 12 to 16, 18 to
       22 and 24 to 27
     - ``func``
     - ``core_clk``, mean
     - 0.0, 2.0
     - 0.0, 2.0
   * - ``scan_in``, ``scan_out`` of chain 6b+5
     - ``func``
     - ``fb_clk<b>``, mean
     - 0.0, 2.0
     - 0.0, 2.0
   * - ``scan_in[28]``, ``scan_out[28]``
     - ``func``
     - ``cfg_clk``, mean
     - 0.0, 2.0
     - 0.0, 2.0
   * - ``core_rst_n``, ``cfg_rst_n``, ``fb_rst_n<b>``
     - ``func``
     - own clock, no hold
     - 0.0, and every path from the pin bounded to 5.0
     -
   * - ``scan_en``, ``test_mode``
     - both
     - held by case analysis, 0 in ``func`` and 1 in ``shift``
     -
     -
   * - every data port
     - ``shift``
     - ``test_clk``, mean
     - 0.0, 10.0
     - 0.0, 10.0
   * - reset ports
     - ``shift``
     - held at 1 by case analysis
     -
     -

Some of these windows have little margin left on the current build, so the
chip must hold them exactly. The slacks below are the worst port paths listed
in the flat reports (build/flat/func_slow.rpt, func_fast.rpt and
shift_fast.rpt, current build), which give the worst path of each clock and
the paths into and out of the partitions. No output path is among the worst
at the slow corner there, so the output row is sign-off's
(build/signoff/xpic_top/report.json, checks.slack).

.. list-table::
   :header-rows: 1

   * - port
     - check
     - mode, corner
     - slack (ns)
   * - ``dac_data[93]``
     - output setup
     - ``func``, slow
     - 0.536
   * - ``fb_data1[14]``
     - input setup, worst lane
     - ``func``, slow
     - 3.099
   * - ``reg_req``
     - input setup
     - ``func``, slow
     - 5.961
   * - ``scan_in[28]``
     - input hold
     - ``func``, fast
     - 0.132
   * - ``scan_in[15]``
     - input hold
     - ``shift``, fast
     - 0.222

The lane inputs' hold slack is not reported on its own. The worst hold path of
each lane clock is an internal one, 0.467 ns at slow and 0.159 ns at fast.

Resets
------

Every reset port is active low and may be asserted and released without regard
to any clock. Each meets only a synchronizer of its own domain, the lane resets
inside the partitions. The figures are the specification's (section Resets).

.. list-table::
   :header-rows: 1

   * - port
     - domain
     - synchronized
     - minimum length
   * - ``core_rst_n``
     - ``core_clk``
     - assertion and release, in the top. The SRAM enables go off on a
       ``core_clk`` edge and the logic is reset one cycle later, four
       ``core_clk`` cycles after the pin falls.
     - 16 ``core_clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - release, two stages
     - 4 ``cfg_clk`` cycles
   * - ``fb_rst_n0`` to ``fb_rst_n3``
     - ``fb_clk<b>``
     - release, two stages, in partition b
     - 4 ``fb_clk<b>`` cycles

The chip must guarantee the following.

- The clock of a domain runs while its reset is low.
- Every clock runs during each reset's minimum length.
- Each reset stays low for at least its minimum length.
- At power-up the outputs are undefined until four ``core_clk`` cycles after
  ``core_rst_n`` falls, so the chip asserts ``core_rst_n`` before it uses any
  output.
- ``test_mode`` and ``scan_en`` are 0 in function mode. With ``test_mode`` at
  1 every reset synchronizer is bypassed and each port drives its domain
  directly.
- In ``shift`` every reset port is held at 1.

The specification sets no order between the resets. The testbench powers up
with all six reset ports low for 40 ``core_clk`` cycles and releases them in
a mixed order (tb/xpic_tb.sv, task ``power_on``). Note that a register access
that the core made before a core reset may still be acknowledged up to 4
``core_clk`` cycles plus 5 ``cfg_clk`` cycles after ``core_rst_n`` falls.

Beam mute and the LMS
---------------------

``CTRL.mute[b]`` (interface description, section Beam mute) zeroes beam b at
the DAC outputs and takes it out of its neighbours' co-beam sums. The
partition is not told, so its LMS goes on correlating lane b's returned
samples against the pilot. While beam b does not transmit, those samples carry
no pilot, and the sign-error update with the co-polar target would walk the
main taps away from the channel. The host must therefore:

- clear ``lms_enable`` in beam b's ``BEAM_CTRL`` before it sets ``mute[b]``;
- after it clears ``mute[b]``, read ``TX_FRAME`` (value F) once ``reg_ack`` of
  that write has risen, and set that ``lms_enable`` again only when
  ``TX_FRAME`` has reached F + ``ROUND_TRIP`` + 3. A window is judged when its
  correlation ends, one frame and about 262 cycles after its header returns,
  a header may return at an age of ``ROUND_TRIP`` frames, and ``TX_FRAME``
  holds the frame of the next transfer, so a window of the frame of the
  unmute or the one before it can be judged up to about 262 cycles after
  ``TX_FRAME`` reaches F + ``ROUND_TRIP`` + 2;
- change ``lms_enable`` by a read-modify-write of ``BEAM_CTRL``, which also
  holds ``step_shift``;
- keep lane b running and framed while the beam is muted. The deskew stage
  releases a sample only when all four lanes hold one, so a silent lane stops
  the windows of every beam.

The other beams' LMS needs nothing: each partition adapts on its own lane, and
the co-beam weights are the host's and are not adapted.

A new session without a core reset
----------------------------------

The partitions keep the last dwell report across a disable of transmit, and
only a core reset clears it. When ``CTRL.enable`` rises, the dwell scheduler
sends every partition a report that allows no window, which replaces the kept
one (specification, section Feedback pointer and d(F)). A frame of the last
session whose header returns in the new session's hold-off is therefore never
used, even where its number repeats, and with ``ROUND_TRIP`` at least the real
round trip none returns after the hold-off. The host needs no step of its own
between sessions. The session report also cancels a window of the frame that it
repeats; an older window of the last session that is still correlating at the
enable is judged on its own report, with the dwell that sent it.

Scan
----

The top has 29 scan chains with one ``scan_in`` and one ``scan_out`` pin each.
Chains never mix clock domains. To shift, the tester holds ``scan_en`` and
``test_mode`` at 1 and every reset port at 1, and drives ``test_clk`` at
40 ns (25 MHz) into all six clock pins. It drives ``scan_in`` and samples
``scan_out`` within 10 ns of the cycle. ``test_mode`` bypasses the reset
synchronizers, and ``scan_en`` with ``test_mode`` forces the clock gates open.

.. list-table::
   :header-rows: 1

   * - chains
     - level
     - shift clock pin
     - flip-flops per chain
   * - 6b to 6b+4 (b = 0 to 3)
     - partition b
     - ``core_clk``
     - 740, 740, 740, 740, 737
   * - 6b+5
     - partition b
     - ``fb_clk<b>``
     - 346
   * - 24 to 27
     - top
     - ``core_clk``
     - 828, 828, 828, 826
   * - 28
     - top
     - ``cfg_clk``
     - 93

Each level's lengths come from its scan stitching (build/xpic_beam/5_cts.log
and build/xpic_top/5_cts.log of release 2.0). The chains hold 19,575
flip-flops in all, and the longest takes 828 shift cycles, 33.1 us at 40 ns.
The project's scan shift check (make check-scan) passed all 29 chains on the
final netlists of release 2.0 (runs/respin_2_0.rst). Only the shift is
constrained. No capture mode with ``test_mode`` at 1 and ``scan_en`` at 0 is
timed.

The spare flip-flops (doc/specification.rst, Spare cells) are on no chain: 44
in each partition and 40 in the top. A register bit that a metal-only ECO
makes from one of them is neither controlled nor observed by scan, and the
logic that it feeds loses that much stuck-at coverage.

Keep-outs and routing layers
----------------------------

The top routes signals on Metal2 to TopMetal1 and carries its supply on
TopMetal1 and TopMetal2 (signoff/xpic_top.limits.toml, section ``routing``,
top layer TopMetal1 and top supply layer TopMetal2). Sign-off found no net
above those layers (build/signoff/xpic_top/report.json, checks.routing),
with 25,206 um of signal wire on TopMetal1 and none on
TopMetal2. Every layer from Metal1 to TopMetal2 is therefore in use over the
block, and no routing layer is left free for the chip there. Chip signals
route around the block.

The project sets no halo around the outline. The pins stand on the outline, so
the chip's routes reach them from outside. The margins between the core and the
outline (39.84 um west and east, 41.58 um south, 42.84 um north) hold no cells
(build/xpic_top/final.def, current build).

The partition's abstract blocks Metal1 to TopMetal1 over its whole outline
(build/xpic_beam/final_views/xpic_beam.lef), which leaves TopMetal2 over the
partitions to the top's straps.

The partition inside the top
----------------------------

``xpic_beam`` is placed only inside the top, and the top's GDS contains it. The
chip needs its views only for a flat analysis or a check inside the top.

- Its 286 interface, clock, reset and scan pins stand on the north edge
  between x = 175.68 and 639.36 um and its 20 lane pins on the south edge
  between x = 418.56 and 436.80 um, all Metal4, two tracks apart
  (build/xpic_beam/final.def, current build).
- Its supply pins are vertical TopMetal1 straps of 2.2 um, 26 for ``VDD`` at
  x = 33.08 to 783.08 um and 27 for ``VSS`` at x = 18.08 to 798.08 um, every
  30 um. The top joins them from its TopMetal2 straps.
- It routes signals on Metal2 to Metal5 and its supply up to TopMetal1
  (signoff/xpic_beam.limits.toml, section ``routing``).
- Its static drop is given under Supply. Its port budgets are in
  doc/constraints.rst, section Partition port budgets.
- Its mean clock arrivals from its own pins, as sign-off measured them at the
  slow corner, are 1.175 ns on ``core_clk`` and 0.519 ns on ``fb_clk``
  (build/signoff/xpic_beam/report.json, figures ``clock_arrival_*``).

What the chip must still do
---------------------------

- Metal fill and density. The DRC of both levels ran 862 rules and notes that
  density was not checked (checks.drc of both report.json files). The flow
  places fill cells but no metal fill, so the chip's fill and density check
  cover the block's area as well.
- The SRAMs' own checks. Both levels' DRC and LVS read the kit's SRAMs as black
  boxes (checks.drc and checks.lvs notes), 14 instances in all (two in the top,
  three in each partition). The kit's cell ``RM_IHPSG13_1P_BLDRV`` holds one
  Metal1 pin shape off the 5 nm grid (runs/signoff_top_1.rst). No check of the
  project has looked inside them, so the chip's DRC and LVS with the SRAM
  layouts in place are the first.
- Antenna at the block's pins. Sign-off found no net that breaks an antenna
  rule at either level (checks.antenna), with each net ending at the block's
  pins. The kit's stricter antenna deck was last run by hand on the top's GDS
  of release 1.1, and found none (runs/release_1_1.rst). The top holds 25
  antenna diodes (build/xpic_top/final.v, current build): one on the port net
  ``scan_in[17]``, and one at the band's edge on each of the 24 partition scan
  inputs, which the top's port buffers drive across the band
  (flow/global_route.tcl). The chip checks its nets into the top's pins and
  places any diode they need on its side. Both abstracts give each pin's
  antenna figures: the partition's for its 193 inputs and 113 outputs, the
  top's for its 358 inputs (``ANTENNAGATEAREA``) and its outputs
  (``ANTENNADIFFAREA``).
- Seal ring and pads. The GDS is streamed without a seal ring (Makefile,
  section GDS), and the top's netlist holds no pad or I/O cell
  (build/xpic_top/final.v, current build). Both are the chip's.

Rebuilding the views
--------------------

build/ is a link to a cache folder and is never committed. In a fresh checkout
it starts empty, and every view is made again from the RTL, the constraints and
the flow scripts. A stage is redone only when the content of its inputs
changes.

.. list-table::
   :header-rows: 1

   * - command
     - makes
   * - ``make beam-final``
     - the partition's final DEF, GDS, netlist and SPEF, and its final LEF and
       Liberty views in build/xpic_beam/final_views/
   * - ``make top-final``
     - the top's final DEF, GDS, netlist and SPEF, built on the partition's
       final views (made first where they are missing) and its GDS, which
       ``make beam-final`` must have written
   * - ``make handoff``
     - the hand-off folders build/handoff/xpic_beam/ and build/handoff/xpic_top/;
       the LEF and Liberty in views/ are copies of them, which sign-off's
       rebuilt check holds to the ones just built
   * - ``make signoff``
     - both levels to GDS, the whole sign-off of the partition and then of the
       top, and the project's checks

``make beam-final top-final`` builds both levels in order; ``make signoff``
starts from an empty build folder in a fresh clone and runs for about an hour
and a half, most of it in sign-off.

What was run for these notes
----------------------------

We read the current build's final DEFs, the partition's abstract LEF, the
scan stitching logs, the flat timing reports in both modes at the slow and
fast corners, and the report.json of each level's whole sign-off in release
2.0's release run (runs/release_2_0.rst). The same run wrote the hand-off
views and manifests (``make handoff``) and read them back (``make
check-handoff``). No chip-level timing with the top's
Liberty views, no dynamic IR analysis and no analysis of clock skew between
the six pins in ``shift`` was made.
