CI time
=======

Rehearsal 1
-----------

Commit b806969 was cloned beside the locked files and ``.ci/run`` was started
as CI starts it, with HOME empty, an empty build folder and nothing else
running on the machine (15 cores, 48 GB). It was green in 4,190 s (70 minutes)
against the aim of 30. ``scripts/ci/timeline.py`` sampled the run's process
tree once a second and wrote runs/ci_steps_1.csv, one row per tool call with
its make target, start, end, pinned thread count and the cores it used on
average (its processor time over its wall time). That file is generated.

``make check`` starts four targets side by side. Their spans:

.. list-table::
   :header-rows: 1

   * - target
     - start (s)
     - end (s)
     - pinned
     - cores used
   * - check-function: xpic_beam lock, design, bench, coverage, mutants
     - 2
     - 1,659
     - -j 4
     - 1.3
   * - check-function: xpic_top lock, design, bench, coverage, mutants
     - 1,658
     - 3,668
     - -j 4
     - 1.6
   * - check-function: xpic_top_mute lock, design, bench
     - 3,668
     - 4,190
     - -j 4
     - 1.1
   * - check-unit
     - 2
     - 22
     - 4
     - 1.2
   * - check-reset-x
     - 1
     - 2
     - 1
     - 0.9
   * - ci-flow, both levels to their final databases
     - 2
     - 260
     - 4
     - 2.2 to 2.9 in placement, trees and routing
   * - ci-flow, floorplan check and early sign-off
     - 259
     - 310
     - 4
     - 2.5
   * - ci-flow, route checks with the ECO of release 1.2
     - 310
     - 411
     - 4
     - 1.3 (ECO), 1.8 (checks)
   * - ci-flow, equivalence, scan, Gray, flat timing
     - 412
     - 485
     - 4
     - 0.9 to 2.9
   * - ci-flow, MTBF (184 s of circuit simulation) and utilization
     - 486
     - 681
     - 4 simulations
     - 6.9

The chain that sets the total is check-function: its three sign-off runs one
after the other, 4,188 s together. ci-flow was done at 681 s, and the machine
then ran little but one compiler for an hour.

Inside each sign-off run the bench, coverage and mutant checks each build the
bench in Verilator. Sign-off runs each build as a make of four jobs and, at
-j 4, one build at a time. One translation unit, Vbench_xpic_tb__0.cpp
(7.8 MB, of which one coroutine of 107,700 lines is the testbench's main test
sequence), takes about eight minutes at -O1 and holds the build to one core
for all but its first half minute. The xpic_beam run logged it so:

.. code-block:: text

   coverage build   04:09:42 to 04:18:34
   bench build      to 04:26:20
   mutants build    to 04:34:26
   PASS  bench      16 of 16 items passed, 1501 s
   PASS  mutants    2 of 2 items passed, 1655 s

The 12 bench runs take 13.6 s together on the RTL, under the 40 s that
sign-off's guidance sets. At -j 4 the mutant runs and proofs took 2.8 minutes
(xpic_beam) and 6.7 minutes (xpic_top) after their builds. The seven builds,
three for each level's configuration and one for the ECO's, took 8.2 to 9.0
minutes each, about 3,600 s of the 4,190.
