CI time
=======

Rehearsal 1
-----------

Commit b806969 was cloned beside the locked files and ``.ci/run`` was started
as CI starts it, with HOME empty, an empty build folder and nothing else
running on the machine (15 cores, 48 GB). It was green in 4,190 s (70 minutes)
against the aim of 30. ``tools/timeline.py`` sampled the run's process
tree once a second and wrote tools/ci_steps_1.csv, one row per tool call with
its make target, start, end, pinned thread count and the cores it used on
average (its processor time over its wall time). That file is generated:
``tools/timeline.py record PID SAMPLES`` samples the tree under the
process PID until it ends, and ``tools/timeline.py table SAMPLES CSV``
writes the table.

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

Change
------

The cause is sign-off's build scheduling against a bench whose builds cannot
use their cores, so the fix gives sign-off the cores to overlap them:

- ``make check`` starts the three function runs as targets of their own
  (check-function-beam, check-function-top, check-function-eco) beside
  check-unit, check-reset-x and ci-flow. ``make check-function`` still runs
  all three.
- Each level's run takes ``-j 12``, so its three builds start together. A
  trial of the xpic_beam run alone at ``-j 12`` ran three compilers at once
  and took 640 s where it had taken 1,655. The ECO's run has one build and
  keeps ``-j 4``.

The pinned counts add up to 32 (12, 12, 4 and the flow's 4), more than the 15
cores, because sign-off books four cores for each build and each build uses
one of them. The load that the sampler measured is the figure that matters,
and it stayed under 15 (below).

Weighed and left as they are:

- Every bench run stays. The bench's files are locked, and the 12 runs take
  13.6 s together, so the runs were never the cost.
- The two levels' configurations build the same bench from the same sources,
  but each sign-off run builds its own, and nothing in the project can share
  a build between them.
- The top's stages wait for the partition's final views, because release
  1.1's top was built from them. Starting the top from the placed abstract
  would change the databases that make must rebuild exactly.
- The MTBF constants (circuit simulation, no layout input) wait for the
  flow. Moving them ahead would shorten ci-flow, but the xpic_top function
  run ends at 841 s, 7 s before ci-flow, so CI would gain 7 s at most.
- The flow's own thread count stays at 4. The layout stages repeat exactly
  at that count, and the release databases were built with it.

Rehearsal 2
-----------

Commit 8c6ebb7 was run the same way, alone on the machine. It was green in
848 s (14.1 minutes). Per step (tools/ci_steps_2.csv, generated like the
first):

.. list-table::
   :header-rows: 1

   * - step
     - rehearsal 1, start to end (s)
     - rehearsal 2, start to end (s)
   * - xpic_beam lock, design, bench, coverage, mutants
     - 2 to 1,659 (-j 4)
     - 4 to 727 (-j 12)
   * - xpic_top lock, design, bench, coverage, mutants
     - 1,658 to 3,668 (-j 4)
     - 4 to 841 (-j 12)
   * - xpic_top_mute lock, design, bench
     - 3,668 to 4,190 (-j 4)
     - 4 to 532 (-j 4)
   * - check-unit, check-reset-x
     - 1 to 22
     - 4 to 40
   * - ci-flow: both levels to their final databases and views
     - 2 to 260
     - 4 to 288
   * - ci-flow: floorplan check, early sign-off
     - 259 to 310
     - 288 to 335
   * - ci-flow: route checks with the ECO
     - 310 to 411
     - 335 to 447
   * - ci-flow: equivalence, scan, Gray, flat timing
     - 412 to 485
     - 447 to 520
   * - ci-flow: MTBF, utilization
     - 486 to 681
     - 520 to 848
   * - total
     - 4,190
     - 848

Sign-off's own seconds for each check:

.. code-block:: text

                      rehearsal 1 (-j 4)              rehearsal 2 (-j 12, side by side)
   xpic_beam          bench 1501 coverage 1499 mutants 1655   bench 538 coverage 595 mutants 721
   xpic_top           bench 1090 coverage 1607 mutants 2009   bench 526 coverage 588 mutants 835
   xpic_top_mute      bench 520                               bench 526

The machine's load, in 30 s means of every process's own processor time,
peaked at 13.5 cores, when both levels ran their mutants, and averaged 8.9
over the run. The chain that sets the total is now two chains of equal
length: the xpic_top function run (841 s, of which about 530 s is its
builds) and ci-flow (848 s, of which the MTBF simulations took 315 s under
that load against 184 s alone). The builds are a floor that the project
cannot lower without changing the locked bench.

Results repeat. The final DEFs of both levels and the ECO'd top and its
netlist are byte for byte those of the release build (final.def
6939cfa03889, a3f7c59c854d and 7a948d9642ec, first 12 digits of SHA-256),
and the flow logged the same slacks. Every mutant has the same verdict in
both rehearsals but one: xpic_beam mutant 107 was "caught" in the first and
"hung" in the second, and both count as caught. With runs side by side, the
run that sign-off names for a mutant is the first to end, so that column
changes with timing at any count above one, as it already did at -j 4. The
figures (100% and 95% at the partition, 96.7% and 90% at the top) and the
survivors (90; 2, 96 and 102) are unchanged.

Not measured: CI's own machine. The counts are pinned for this machine's 15
cores, and a machine with fewer would run the function checks slower, not
differently.

Release 1.3
-----------

Release 1.3 changes what ``make check`` runs. The ECO configuration's
function checks now include coverage and mutants, on release 1.3's top
(signoff/xpic_top_session.toml), and release 1.1's top configuration left the
test command. The flow runs both ECOs, release 1.2's and release 1.3's, and
the bench builds in about 40 s instead of 8 to 9 minutes.

A rehearsal of commit ebd6c43 alone on the developers' machine, from a fresh
clone beside the locked files with HOME and the build folder empty, was green
in 1,001 s (16.7 minutes), against the limit of 30 minutes. Per step in
tools/ci_steps_3.csv, generated like the others by tools/timeline.py:

.. code-block:: text

   check-function-beam   lock, design, bench, coverage, mutants   4 to 329 s (bench 111, coverage 134, mutants 324)
   check-function-eco    lock, design, bench, coverage, mutants   4 to 465 s (bench 121, coverage 147, mutants 460)
   ci-flow               both levels to final databases            4 to 444 s
   check-route           both ECOs (89 s and 61 s) and route checks   496 to 720 s
   check-mtbf            181 s
   closing count         checks: 5 passed, 0 failed

The function checks now end well before the flow. The chain that sets the
total is ci-flow and the checks after it, which grew from 848 s by the
second ECO, its synthesis and the MTBF simulations. The machine's load
peaked at 14.7 cores while both function checks ran their mutants, and
averaged 5.7 over the run.

Release 1.3 on the replacement machine
--------------------------------------

The developers' machine was replaced after release 1.3's release run. The
first rehearsal on the new one, at commit 08c94c9, failed after 428 s in
the floorplan check:

.. code-block:: text

   File "scripts/check_floorplan.py", line 6, in <module>
     import tkinter
   ModuleNotFoundError: No module named 'tkinter'
   checks: 4 passed, 1 failed

The check reads the flow's Tcl settings through tkinter's Tcl interpreter,
and ``.ci/run`` installed only make and python3; the old machine had
python3-tk already. ``.ci/run`` now installs python3-tk and python3-numpy (the
MTBF measurement imports numpy). A rehearsal of commit 0988e22 alone, from a
fresh clone beside the locked files with HOME and the build folder empty, was
green in 864 s (14.4 minutes). Per step in tools/ci_steps_4.csv:

.. code-block:: text

   check-function-beam   lock, design, bench, coverage, mutants   3 to 263 s
   check-function-eco    lock, design, bench, coverage, mutants   3 to 399 s
   ci-flow               both levels to final databases            3 to 356 s
   check-route           both ECOs (75 s and 57 s) and route checks   401 to 593 s
   check-mtbf            193 s
   closing count         checks: 5 passed, 0 failed

The machine's load peaked at 14.3 cores and averaged 5.6. The new machine is
faster for layout and slower for the bench's simulation (runs/bench_1_3.rst).

Release 2.0
-----------

Release 2.0 has no ECO level, so the test command runs sign-off's function
checks on the partition and on the top configuration, and the flow builds
both levels once. A rehearsal of commit e89329c alone, from a fresh clone
beside the locked files with HOME and the build folder empty, was green in
708 s (11.8 minutes). Per step in tools/ci_steps_5.csv:

.. code-block:: text

   check-function-beam   lock, design, bench, coverage, mutants   3 to 298 s
   check-function-top    lock, design, bench, coverage, mutants   3 to 414 s
   ci-flow               both levels to final databases            3 to 405 s
   check-floorplan       spare cells, and the case without an island  406 to 411 s
   early, route checks, eq, scan, gray, flat                      411 to 530 s
   check-mtbf            174 s
   closing count         checks: 5 passed, 0 failed

The machine's load peaked at 14.5 cores and averaged 6.6.
