First whole sign-off of the partition
=====================================

``signoff run signoff/xpic_beam.toml`` ran whole on the routed partition of
run partition_route_1 (flow of commit 8a72d17, RTL and bench of commit
e088be9). The verdict was SIGNOFF FAIL: 26 checks passed and three failed.

::

   FAIL  constrained  18 of 19 items passed
           fail input_delay/func: 6 inputs have no set_input_delay: scan_in[0], ...
   FAIL  gatesim      0 of 18 items passed
           fail synth/test=workload: fails from seed1, ones: BENCH FAIL, after:
           [3000] FAIL dac_valid while the core is in reset
   ERROR record       0 of 1 items passed
           runs/signoff.csv has no row for xpic_beam
   figures: setup_slack_ns=0.56224 hold_slack_ns=0.044586 power_mw=27.422
            synth_cells=25416 cell_area_um2=4.984e+05

Passed: lock, design, bench, coverage, mutants, size, structure, equiv, rtl,
crossings, placement, macros, grid, routing, antenna, power, ir, drc (with the
extra rules), lvs, corners, parasitics, slack, clocks, electrical, sdc and
exceptions.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, slow / typical / fast
     - +0.562 / +1.029 / +1.286 ns
   * - hold slack, func, slow / typical / fast
     - +0.283 / +0.126 / +0.045 ns
   * - setup and hold slack, shift, slow / fast
     - +5.058 / +0.045 ns
   * - clock latency, skew (sign-off's figures)
     - 1.300 ns, 0.893 ns
   * - port skew
     - 0.761 ns
   * - power on the workload (typical)
     - 27.4 mW
   * - static IR drop
     - 0.033% (0.40 mV), against 1.5% for the partition
   * - utilization (cells, taps and SRAMs over the core)
     - 61.5%

Causes and fixes
----------------

- constrained: the partition's func constraints gave the scan inputs no input
  delay. Once the chains are stitched, ``scan_in`` reaches each chain's first
  scan flop. The func SDC now gives them the budget of the other partition
  inputs (4.5 ns outside, 0.1 ns minimum), and the partition's port limits
  name them. The partition has not been rebuilt with it yet.
- gatesim: every run failed at 3 ns. The core reset's assertion is
  synchronized, so it reaches the logic four cycles after the port falls, and
  from a random start state the DAC stage's flops hold random values until
  then. The bench judged ``dac_valid`` from the first edge. The specification
  now says that outputs are not defined until the core reset has reached the
  logic, and the bench waits for that. A rerun of gatesim (commit a90192e,
  same netlists) passed all 18 items, from the random starts and from all
  ones. The all-ones start had first failed in two runs because the bench
  still counted a transfer in those first cycles.

::

   FAIL  gatesim      18 of 19 items passed, 280 s
           fail pending/*: nothing fails under the pending row xpic_beam:gatesim: remove the row
- record: runs/signoff.csv is written by a passing run with ``--record``.

Not checked here: flat timing with the top, the ``core_clk`` skew across both
levels (sign-off's 0.893 ns is the partition's own figure at its worst corner
and includes its SRAM clock pins), the Gray bus table, and scan shift through
the chains.
