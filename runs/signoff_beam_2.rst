Whole sign-off of the partition on the 66% outline
==================================================

``signoff run signoff/xpic_beam.toml`` ran twice on the partition routed by
the flow of commit 6a9f2d0 (814.56 x 1338.12 um, 66.1% utilization). The
first run, with ``--record``, passed 28 checks and failed only because the
pending row for the missing record had nothing left to cover. With that row
removed and runs/signoff.csv committed (commit 7fb0bd3), the second run gave
SIGNOFF PASS. The bench as run is the one committed just after it (the gap
flag and negative correlation tests).

.. code-block:: text

   N/A frozen the configuration freezes nothing
   PASS lock 2 of 2 items passed, 0 s
   N/A rebuilt no [[rebuilt]] view is listed
   PASS design 14 of 14 items passed, 1 s
   PASS size 2 of 2 items passed, 4 s
   PASS structure 6 of 6 items passed, 12 s
   PASS placement 3 of 3 items passed, 205 s
   PASS crossings 8 of 8 items passed, 219 s
   PASS antenna 1 of 1 items passed, 222 s
   PASS parasitics 3 of 3 items passed, 307 s
   PASS corners 12 of 12 items passed, 307 s
   PASS electrical 19 of 19 items passed, 307 s
   PASS slack 36 of 36 items passed, 307 s
   PASS lvs 11 of 11 items passed, 374 s
   PASS grid 7 of 7 items passed, 434 s
   PASS routing 6 of 6 items passed, 483 s
   PASS equiv 6 of 6 items passed, 754 s
   PASS bench 13 of 13 items passed, 758 s
   PASS constrained 19 of 19 items passed, 828 s
   PASS clocks 13 of 13 items passed, 828 s
   PASS exceptions 3 of 3 items passed, 828 s
   PASS sdc 23 of 23 items passed, 828 s
   PASS macros 11 of 11 items passed, 845 s
   PASS rtl 7 of 7 items passed, 887 s
   PASS coverage 3 of 3 items passed, 889 s
   PASS power 4 of 4 items passed, 912 s
   PASS ir 2 of 2 items passed, 957 s
   PASS drc 3 of 3 items passed, 1002 s
   PASS gatesim 18 of 18 items passed, 1058 s
   PASS mutants 2 of 2 items passed, 1103 s
   N/A levels no macro is a hardened block with a gds and no netlist
   N/A goals no [[goal]] has a bound
   N/A faults no [[fault]] is listed for this run
   PASS record 17 of 17 items passed, 0 s
   SIGNOFF PASS xpic_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Main figures of the passing run:

.. list-table::
   :header-rows: 1

   * - figure
     - signoff_beam_1 (first outline, 8a72d17)
     - this run
   * - setup slack, slow corner
     - +0.562 ns
     - +0.434 ns
   * - hold slack, fast corner
     - +0.045 ns
     - +0.043 ns
   * - core area
     - 1,122,700 um2
     - 1,045,000 um2
   * - cell area
     - 498,400 um2
     - 498,200 um2
   * - power at the workload
     - 27.4 mW
     - 27.3 mW

The setup slack fell by 0.13 ns with the smaller core. It is still the
partition's own figure, on its own constraints. The partition is timed inside
the top by the project's flat timing (runs/flat_timing_1.rst).

Not judged by this run: flat timing across the levels, the scan shift through
the chains, the Gray bus table and the synchronizer MTBF, which the project's
own checks cover (``make check-flat``, ``check-scan``, ``check-gray``,
``check-mtbf``).
