Closure at sign-off's corners
=============================

We read the signed-off design of 3fd15cb against the specification as a block
that chip integration must accept, and closed what we found at its cause. Both
levels were then built again and passed a whole sign-off run each
(``signoff run ... --record``): xpic_beam with 29 checks and xpic_top with 31,
rebuilt views included. The databases are those of commit 6e38577 (ECO stage);
later commits leave every stage's inputs unchanged.

.. code-block:: text

   SIGNOFF PASS xpic_beam: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS xpic_top: 31 passed; not applicable: frozen, faults, record

Channels
--------

The channels were 84 tracks (40.32 um) between the partitions and above
them, over the specification's 40 um. They are now 83 tracks (39.84 um)
across and 10 rows (37.80 um) up, so every partition origin stays on the
top's tracks and rows, and the die is 3457.44 x 1728.72 um. The floorplan
check measures the channels in the DEF and failed on the old layout:

.. code-block:: text

   FAIL xpic_top channels: channel over the limit: across 40.32, 40.32, 40.32 um, up 41.58 um, limit 40.00 um
   PASS xpic_top channels: across 39.84, 39.84, 39.84 um, up 37.80 um, limit 40.00 um

The first top on the new outline overflowed in global routing by 11 tracks,
all at x 3412 to 3449 um and y 1548 to 1569 um, on Metal2 and Metal4. That is
the die's east margin at the weight store's south-east corner. DAC pins beside
the store (y 1567 to 1641 um) could be reached only through the 39.84 um
margin east of it. The DAC pins now stand between the top of the partitions
and the store's keep-out (1379.70 to 1557.10 um), and the top routes with no
overflow and no router violation.

RTL check of the top
--------------------

Sign-off's RTL check named the bits of the co-beam products and partial sums,
and of the deskew controller's lane order, flat (``u_deskew_ctrl.older[15]``),
while synthesis named the unpacked arrays by element and bit
(``older[3][3]``). Without the ``[[retimed]]`` entry the check failed:

.. code-block:: text

   FAIL  rtl  5 of 6 items passed
     note: 600 registers of the RTL have no partner: u_deskew_ctrl.older[3], ... u_cobeam.product[23] and 595 more
     note: 600 registers of the final netlist have no partner: u_cobeam.partial[0][0][0], ...

The arrays are now packed vectors, and the entry is gone. The check passes
(7 of 7 items) and pairs every register. 463 of 11,620 compare points, behind
the co-beam multipliers, stay undecided by its solver and rest on 20,000
random cycles (132 of 12,826 in the partition, behind the FIR multipliers).
The equivalence run proves both whole netlists.

ECO stage
---------

The new stage between detailed routing and the final database timed both
levels on sign-off's own parasitics, at sign-off's corners, in both modes,
and found nothing to repair:

.. code-block:: text

   xpic_beam  eco before: setup slow +0.200 fast +1.273 shift_slow +4.530 shift_fast +5.830 ns
              eco before: hold slow +0.216 fast +0.035 shift_slow +0.216 shift_fast +0.035 ns
   xpic_top   eco before: setup slow +0.049 fast +2.065 shift_slow +4.874 shift_fast +6.922 ns
              eco before: hold slow +0.384 fast +0.094 shift_slow +0.384 shift_fast +0.083 ns
   eco: no violations at the sign-off corners, database passed on unchanged

The stage reads the kit's cell Liberty, which is slower than the platform's
copy that sign-off reads (runs/signoff_rc_1.rst), so its slack is the lower.

Clock skew
----------

The specification's 0.8 ns on ``core_clk`` and 0.5 ns on each lane clock
bound the derated spread of the clock arrivals (doc/constraints.rst, Clock
skew). ``report_clock_skew`` reads more because it pairs a late launch with an
early capture, adds the setup uncertainty, and ends its worst ``core_clk``
pair at a clock gate's clock pin. From flat timing, func mode (make
check-flat):

.. list-table::
   :header-rows: 1

   * - clock, corner
     - insertion
     - late spread
     - derated spread (judged)
     - ``report_clock_skew`` setup / hold
     - limit
   * - ``core_clk``, slow
     - 1.996
     - 0.536
     - 0.727
     - 1.084 / 0.730
     - 0.8
   * - ``core_clk``, fast
     - 0.899
     - 0.232
     - 0.330
     - 0.577 / 0.275
     - 0.8
   * - ``fb_clk0`` to ``fb_clk3``, slow
     - 0.558
     - 0.020
     - 0.086
     - 0.658 / -0.107
     - 0.5
   * - ``fb_clk0`` to ``fb_clk3``, fast
     - 0.245
     - 0.017
     - 0.048
     - 0.638 / -0.087
     - 0.5

The report's ``core_clk`` setup figure at slow is the launch
``u_cobeam.stage[15]`` at 1.944 ns against the output clock gate
``u_dac_out.u_output_gate`` at 0.923 ns, plus 0.194 ns of uncertainty, less
0.132 ns of reconvergence credit. Without the uncertainty it reads 0.890 ns.
The derated spread runs from the earliest early arrival, a pilot window SRAM
of ``u_beam0`` at 1.269 ns (SRAM clocks are advanced for the read path), to
the latest late one, ``u_cobeam.weight[6]`` at 1.996 ns.

IR drop
-------

Worst static drop of each supply net, from the whole sign-off runs (ir
check), with ideal supplies at each level's own pins. The specification's 3%
per rail is shared as 1.5% per level, since the drops add.

.. list-table::
   :header-rows: 1

   * - net
     - xpic_beam
     - xpic_top
     - sum
     - limit
   * - VDD
     - 0.032% (0.38 mV)
     - 0.120% (1.43 mV)
     - 0.151% (1.81 mV)
     - 3%
   * - VSS
     - 0.038% (0.46 mV)
     - 0.105% (1.26 mV)
     - 0.143% (1.72 mV)
     - 3%

Extra rules and antennas
------------------------

A DRC run of the top's GDS of 3fd15cb with ``decks.extra_rules = true`` ran
862 KLayout rules in 31 minutes and found no marker. The default run had
already run the same 862 rules, extra decks included; the setting now stands
in both configurations so that a release run keeps them. The current top
passed drc with it (1,449 s).

The stricter antenna deck that ``signoff help closing`` describes (the kit's
antenna.drc with a driver's diode counted only where a diode is drawn) was run
once by hand on the current top's GDS, the partitions merged in. It reported
no marker in 20 minutes. The deck is written at run time from the kit's and
is not part of the repository or of any make target.

Worst paths
-----------

Each level's ten worst setup and hold endpoints from the whole sign-off runs
(timing/MODE/CORNER/sta.tsv), and flat timing's from make check-flat
(build/flat/worst_paths.csv), in func mode. Slack in ns.

xpic_beam, sign-off:

.. code-block:: text

   slow setup  +0.434  u_window.corr_sel -> u_correlator.sum_neg[8]        inside the partition
               +0.540  u_lane.u_deskew.level[2] -> u_lane.u_elastic.entry[24]   (6 of 10 on this start)
   fast setup  +1.308  beam_in_data[42] -> in_data[42]                      input port, all ten
   slow hold   +0.229  u_tap_store.mem_wdata[1] -> tap store A_DIN[1]      SRAM inputs, all ten
   fast hold   +0.043  u_tap_store.mem_wdata[1] -> tap store A_DIN[1]      SRAM inputs, all ten

xpic_top, sign-off:

.. code-block:: text

   slow setup  +0.147  u_top_regs.access_addr[8] -> u_top_regs.rdata[4]   register read mux (4 of 10)
               +0.342  u_cobeam.sample[12] -> u_cobeam.product[380]      co-beam multipliers (3 of 10)
               +0.347  u_dac_out.dac_data[82] -> dac_data[82]            output budget (2 of 10)
               +0.372  u_core_reset.reset_q -> u_beam3/core_rst_n        top to partition
   fast setup  +2.098  u_dac_out.dac_data[82] -> dac_data[82]            output budget, all ten
   slow hold   +0.414  u_weight_store.host_wdata[12] -> weight store A_DIN[44]  SRAM inputs and scan shifts
   fast hold   +0.140  (shift) scan_in[26] -> u_cobeam stored[53]/SCD    input port
               +0.143  u_cobeam.product[30] -> u_cobeam.product[78]/SCD  scan shift inside the top

Flat, both levels:

.. code-block:: text

   func slow setup  +0.004  u_dac_out.dac_data[82] -> dac_data[82]     top, output budget
                    +0.049  u_top_regs.access_addr[8] -> rdata[4]       top
                    +0.072  u_cobeam.sample[12] -> u_cobeam.product[380]  top
   func fast hold   +0.035  u_beam2/u_tap_store.mem_wdata[1] -> A_DIN[1]   partition (8 of 10)
   shift fast hold  +0.006  scan_in[26] -> u_cobeam stored[53]/SCD      top (2 of 10)
   shift slow setup +5.109  fb_data ports -> lane capture               top to partition, all ten

No crossing bound is among the ten worst of any session; the closest are
+1.93 ns (core reset state to ``cfg_clk``) and +2.0 ns (lane reset into the
elastic buffer).

Causes, and what would gain margin next:

- Register read mux of the top (``access_addr`` to ``rdata``). The address
  decode and read select take fifteen cells with long rebuffered wires
  (4.1 ns), and the path ends on a 0.45 ns delay cell that hold repair put on
  the same D pin for a short path; the capture register is also clocked
  0.17 ns before the launch. A read pipeline stage would give it a cycle,
  since the register port waits for ``reg_ack`` anyway; moving the hold delay
  off the long path's branch would gain about 0.4 ns.
- DAC output ports. ``dac_data[82]``'s register stands away from its pin, and
  a chain of small buffers (``sg13g2_buf_1`` driving 98 fF) takes 2.2 ns to
  the port, against an output delay of 3.2 ns from the mean clock arrival.
  The earlier top's worst flat path was of the same kind. Placing the DAC output registers by their pins and sizing that chain
  up would gain over 1 ns.
- Co-beam multipliers. A 12 x 12 product in one cycle at the east end of the
  band. Splitting the partial products over the two cycles that each weight
  half already takes would gain most.
- Partition: the correlator's select fans out to every sum (``corr_sel``),
  and the deskew level drives the elastic buffer's entry enables. Duplicating
  the select register would gain about 0.1 ns.
- Hold at the SRAM inputs. The kit's SRAMs need 0.40 ns of hold at the fast
  corner, which delay buffers supply. The margin is small by design (hold
  repair stops at its margin); more margin costs buffers.
- Shift-mode hold of ``scan_in`` at the top. Flat timing counts the input
  delay from the mean arrival of ``test_clk`` over the whole chip, which the
  partitions' registers move; the top's own sign-off reads +0.140 ns.

Placed cells
------------

.. code-block:: text

   PASS xpic_beam cells: 29335 standard cells placed, fill left out: 23621 from synthesis, 5714 added in layout; 3 macros
   PASS xpic_top cells: 30505 standard cells placed, fill left out: 19008 from synthesis, 11497 added in layout; 6 macros

The logic from synthesis lands at about the specification's estimate (23,621
and 19,008; 113,492 in all against about 116,000). Scan buffers, the trees,
repair, hold and antenna cells add 5,714 in the partition and 11,497 in the
top (1,952 hold buffers and 1,212 antenna diodes among them), so 147,845
standard cells are placed in all.

Not checked
-----------

- The kit's SRAMs are black boxes at sign-off; density and fill are left to
  the chip (the top's drc notes that density was not checked).
- The stricter antenna deck is not part of any make target.
- Flat timing, the Gray table and MTBF read the kit's cell Liberty, and
  sign-off the platform's older copy, so the two sets of figures differ
  (runs/signoff_rc_1.rst). Neither is adjusted to the other.
