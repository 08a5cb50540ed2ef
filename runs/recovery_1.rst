Area and margin recovery
========================

Starting from release 1.0 (runs/cells_1.rst for its cell count), we tried
one change at a time on copies of the flow, each judged at global route or,
where the question was the routed margin, through the ECO stage and flat
timing. The partition's database of release 1.0 stands under every top run,
so the top's figures compare directly. Cells are counted at the routed stage
with fill left out; slacks are the flow's (kit Liberty), the ECO stage's on
sign-off's parasitics, and make check-flat's over both levels.

Runs
----

.. code-block:: text

   run  change                                      cells    routed wns/hold  ECO at sign-off RC     flat func setup / func hold / shift hold
   1.0  -                                           30,505   +0.227 / +0.117  +0.049, nothing to do  +0.004 / +0.035 / +0.006
   A    partition: placement keeps none of the      29,521*  +0.340 / +0.098* -                      -
        timing-driven passes' repair
   B    top: the same                               28,656*  +0.003 / +0.026* -                      -
   C    setup margin 0.15 ns from the tree on,      30,049*  -0.192 / +0.085  failed, -0.207 ns     -
        DAC registers at their pins, routed hold
        margin 0.05 ns, scan_in hold allowance
   D    C without the setup margin               30,348   +0.147 / +0.076  +0.035                 +0.035 / +0.010 / -0.019
   E    D, transmit inputs in the allowance too     30,771   +0.095 / +0.073  failed, -0.553 ns     -
   F    DAC registers at their pins, scan_in        30,881   +0.147 / +0.123  +0.029                 +0.029 / +0.035 / +0.021
        hold allowance
   G    F without the diodes at every partition pin 29,640   -0.123 / +0.122  failed, -0.184 ns     -
   H1   F, transmit inputs in the allowance         31,211   +0.049 / +0.118  +0.007                 +0.007 / +0.035 / +0.035
   H2   H1 without the diodes                       30,278   +0.042 / +0.113  failed, -0.043 ns     -
   I1   DAC outputs repaired to a budget 0.35 ns    30,789   +0.206 / +0.110  +0.046, nothing to do  +0.046 / +0.035 / +0.035
        tighter, shift inputs to a hold 0.15 ns
        tighter, registers left in the band
   I2   I1 without the diodes (carried)             29,574   +0.281 / +0.112  +0.087, nothing to do  +0.112 / +0.035 / +0.035

   * at global route

What the runs showed
--------------------

Timing-driven placement (A, B). Its first pass replaces synthesis's buffer
trees and keeps its repair. Told to keep none, the placement's own repair
builds the same trees afterwards: the partition came out 186 cells larger, and
the top 162 smaller but with 0.22 ns less setup slack at global route. Not
carried.

Hold margin on the routed wires (C, D, E). The routed stage of release 1.0
padded every endpoint under 0.1 ns and added 1,075 hold buffers. At 0.05 ns
the top needed 687 hold cells in all instead of 1,952, but flat timing then
read the transmit inputs at -0.019 ns in the shift mode. Flat timing counts
the input budget from the mean clock arrival over the whole chip, which the
partitions' registers move away from the top's own. Covering that difference
(E) put the hold cells back, and the top came out larger than before. Not
carried.

DAC output registers at their pins (C to H2). A placement region of 120 um at
the east edge took the DAC ports out of the worst paths, but moved the
miss to the co-beam sums feeding those registers, 0.007 to 0.035 ns flat,
and in two of four runs the ECO could not close them. Not carried.

Repair to the flat reference (I1, I2). The same cause, the mean arrival over
the whole chip, makes flat timing read the DAC outputs 0.34 ns worse at the
slow corner and the shift-mode inputs 0.13 ns worse for hold at the fast
corner than the top's own sign-off does. The top's flow now repairs the DAC
outputs to a budget 0.35 ns tighter and the transmit and scan inputs in the
shift mode to a hold 0.15 ns tighter. Sign-off's constraints keep the
specification's budgets. The output chain is then sized for its wire where
its register stands, and flat func setup came to +0.046 ns (I1) with the
diodes and +0.112 ns (I2) without them.

Diodes at the partition pins (G, H2, I2). The partition's LEF already carries
the gate, diffusion and metal areas behind every pin (193 inputs, 113
outputs), so the router's antenna check at the top sees the whole net. Without
the forced diode beside every pin the global route of I2 found 79 nets over
the ratio and the router's repair cleared them. One diode stands in the final
layout, against 1,212 before. G and
H2 failed for the co-beam sums and the DAC registers of the region above, not
for the diodes.

Carried into release 1.1
------------------------

I2: no region for the DAC registers, the flat reference in the top's repair,
and no forced diodes. Against release 1.0:

.. code-block:: text

                                  1.0       1.1 (I2)
   top cells placed               30,505    29,574
   top hold / diode cells         1,952 / 1,212   1,979 / 1
   top cell area (um2)            471,125   461,699
   top utilization, routed        67.7%     66.7%
   top setup / hold, sign-off     +0.147 / +0.140  +0.298 / +0.120 ns
   flat func setup, slow          +0.004    +0.112 ns
   flat hold, fast, func / shift  +0.035 / +0.006  +0.035 / +0.035 ns

The top's figures are from ``signoff run --only`` on the I2 database
(slack, electrical, clocks, sdc, antenna, rebuilt: all passed) and from make
check-flat. The partition is unchanged.

Checked beside it: the stricter antenna deck of the kit (the copy that does
not count drivers joined only by a higher metal) on the I2 top's GDS,
by hand (result in the release record).

What was not tried
------------------

The partition's cells were not cut. runs/cells_1.rst shows that its added
cells are mostly trees under the library's fanout limit of 8 (clock, reset,
scan enable, the multiplier operands) and hold cells at the SRAM inputs,
none of which a repair setting removes. Splitting the co-beam products over
two cycles, and a read pipeline stage in the register port, would be RTL
changes, and neither was made.
