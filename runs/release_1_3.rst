Release 1.3
===========

Release 1.3 is the bench of runs/bench_1_3.rst with the checks of both tuning
rounds, and the ECO session_report on release 1.2's routed top
(runs/eco_session_1.rst), which mends finding V1. Its top is signed off under
signoff/xpic_top_session.toml, and its partition is that of releases 1.0 to
1.2.

The release run
---------------

A fresh clone of commit dc39a5e beside the locked files, with HOME empty and
the build folder empty, ran ``make signoff`` in 3,184 s. It rebuilt both
levels of release 1.1, the ECO of release 1.2 and the ECO of release 1.3,
wrote the hand-off views, ran the whole sign-off of the partition and of the
release configuration at the release bars (``signoff run --release``), wrote
the hand-off and ran the project's checks on the same databases. Twelve
mutant draws ran on the same machine at the same time (runs/bench_1_3.rst).

.. code-block:: text

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS xpic_top_session: 34 passed
   PASS  frozen       (cells_added 3, cells_moved 0, nets_rerouted 8)
   PASS  faults       13 of 13 items passed, 561 s
   PASS  mutants      partition 100% / 95%, top 96.7% / 90%
   PASS  coverage     partition 100% / 98.5%, top 99.5% / 97.8% of lines / branches
   PASS  record       (each configuration)
   note: the runs took 40 s in all; over 40 s makes gatesim and mutants slow   (top bench)
   checks: 10 passed, 0 failed                  (route, eq, scan, gray, flat, utilization,
                                                 reset-x, mtbf, unit, handoff)

The top's twelve runs took 40.1 s together at sign-off and the partition's
25.2 s, with the mutant draws beside them. Sign-off only notes a time over
40 s, and the bench passed.

Confirmation on the replacement machine
---------------------------------------

The developers' machine was replaced after the release run, and every build
on it was lost. The release was run again, alone, from a fresh clone of
commit 0988e22, whose sources and flow are those of dc39a5e (the commits
between them move the CI sampler into tools/ and add two packages to
``.ci/run``). ``make signoff`` took 2,859 s.

.. code-block:: text

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS xpic_top_session: 34 passed
   PASS  frozen       6 of 6 items passed       (cells_added 3, cells_moved 0, nets_rerouted 8)
   PASS  faults       13 of 13 items passed, 485 s
   PASS  mutants      partition 100% / 95%, top 96.7% / 90%
   PASS  coverage     partition 100% / 98.5%, top 99.5% / 97.8% of lines / branches
   PASS  slack        partition +0.434 / +0.043 ns, top +0.256 / +0.119 ns
   figures: power_mw=138.93 (top)
   checks: 10 passed, 0 failed

The bench's twelve runs took 24.1 s for the partition's configuration and
34.8 s for the top's, with no note. The final DEF and netlist of every level
have the same SHA-256 digests as the release run's (table below), so the
layout repeats on another machine. The GDS files were not compared, because
the release run's were lost with the old machine.

The first release run
---------------------

Release 1.3 was first signed off from a fresh clone of commit a9a8c40 in
3,211 s, with the same verdicts, and tagged at 3b0ff2f. Its bench missed the
case of review finding V2, and the second tuning round added that check and
two notes to the bench (commits 5ecd58f and dc39a5e). The release was then
run again, and the tag ``release-1.3`` now names the commit that holds this
record. The first release commit keeps the tag ``release-1.3-first-run``.

In the first run's clone the ECO of release 1.2 took 90 s and that of release
1.3 64 s, both at four threads (95 s and 58 s in the second). The top
configuration's figures in runs/signoff.csv were recorded before, by
sign-off's ``--record`` run on the working build at commit 20b0bb5 (SIGNOFF
PASS, 33 checks, record not applicable), which holds the same databases.

Databases against release 1.2
-----------------------------

The final databases of the first run's clone, of the partition, of release
1.1's top and of release 1.2's ECO'd top, were compared with those of release
1.2's release clone. ``final.odb``, ``final.def`` and ``final.v`` are
byte-equal at all three levels. The GDS files differ only in the dates of their library and
structure records, and ``strmcmp`` finds each pair equal (it was seen to
fail on release 1.2's and 1.3's tops, which differ by the ECO's vias and
cells). Release 1.3's own top is new. Its clone databases are byte-equal to
the working build from which the README's figures were read.

.. list-table::
   :header-rows: 1

   * - level
     - final.def, SHA-256 (first 12 digits)
     - against release 1.2
   * - xpic_beam
     - 6939cfa03889
     - byte-equal (odb, def, v); GDS equal by strmcmp
   * - xpic_top (release 1.1)
     - a3f7c59c854d
     - byte-equal (odb, def, v); GDS equal by strmcmp
   * - xpic_top_mute (release 1.2)
     - 7a948d9642ec
     - byte-equal (odb, def, v); GDS equal by strmcmp
   * - xpic_top_session (release 1.3)
     - 3d8e5777a7ef
     - new; netlist e1c7f4865729, GDS ca5a2a62e4b7

The second release run's clone databases of all four levels are byte-equal
to the first run's (odb, def and v), and ``strmcmp`` finds each pair of GDS
files equal. The bench changes no database.

The hand-off LEF of the top is byte-equal to release 1.2's, and its Liberty
differs by at most 0.17 ps in any table entry (runs/eco_session_1.rst).
Sign-off's ``rebuilt`` check held the committed views to the clone's (4 of 4
on each configuration).

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release run)
     - release 1.2
   * - top setup / hold (sign-off)
     - +0.2563 / +0.1191 ns
     - +0.2562 / +0.1191 ns
   * - partition setup / hold (sign-off)
     - +0.4341 / +0.0433 ns
     - the same
   * - power at the workload, partitions counted in
     - 138.93 mW
     - 138.93 mW
   * - logic cells of the top, all levels
     - 20,333, 117,077
     - 20,259, 117,003
   * - placed cells of the top (fill left out)
     - 29,847
     - 29,844
   * - flat func setup (slow), func and shift hold (fast)
     - +0.103, +0.035, +0.035 ns
     - the same
   * - worst DAC output flat (``dac_data[74]``)
     - +0.129 ns
     - +0.126 ns
   * - ``core_clk`` insertion and skew, slow / fast
     - 1.993, 0.725 / 0.897, 0.325 ns
     - the same
   * - bench run time at sign-off, all twelve runs
     - partition 25.2 s, top 40.1 s (second run, on a machine busy with
       twelve mutant draws); 24.5 s and 34.7 s in the first run; 24.1 s and
       34.8 s alone in the confirmation run
     - 19 s and 27 s on the working build

The top's bench time is the nearest figure to a limit: sign-off wants all
runs under 40 s together and notes a longer time. On the replacement machine,
with nothing else running, it took 34.8 s in the confirmation run and 34.0 s
in sign-off's ``--only bench`` at commit dc39a5e (``rtl_simulation_s``; 24.1
s and 32.9 s for the partition's configuration).

Checked after the release run
-----------------------------

The kit's stricter antenna deck (the kit's antenna.drc with a driver's diode
counted only where one is drawn, written at run time as ``signoff help
closing`` gives it) ran by hand on release 1.3's top GDS with the partitions
merged in (final.gds, SHA-256 ca5a2a62e4b7...). It took 1,070 s and reported
0 items in the 31 rule categories of its report. It ran on the first release
run's GDS, which ``strmcmp`` finds equal to the second run's.
