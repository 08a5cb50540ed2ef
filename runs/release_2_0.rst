Release 2.0
===========

Release 2.0 is the respin of runs/respin_2_0.rst: release 1.3's function in
the sources, spare-cell islands in both levels, the top's pins and outline
as release 1.3's, and both levels placed and routed again. Both levels are
signed off under their own configurations (signoff/xpic_beam.toml and
signoff/xpic_top.toml), and no ECO level remains.

The release run
---------------

A fresh clone of commit e89329c beside the locked files, with HOME empty and
the build folder empty, ran ``make signoff`` alone in 2,442 s. It built
both levels from the RTL, wrote the hand-off views, ran the whole sign-off of
the partition and of the top at the release bars (``signoff run
--release``), wrote the hand-off with its manifests and ran the project's
checks on the same databases.

.. code-block:: text

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS xpic_top: 33 passed; not applicable: frozen
   PASS  faults       13 of 13 items passed, 443 s                (top)
   PASS  record       17 of 17 items passed                       (each level)
   PASS  slack        partition +0.466 / +0.052 ns, top +0.288 / +0.140 ns
   PASS  mutants      partition 100% / 95%, top 96.7% / 90%
   PASS  coverage     partition 100% / 98.5%, top 99.5% / 97.8% of lines / branches
   figures: power_mw=141.87 (top), 28.102 (partition); rtl_simulation_s 21.5 and 25.1
   PASS  check-route  check-eq  check-scan  check-gray  check-flat  check-utilization
   PASS  check-reset-x  check-mtbf  check-unit  check-handoff
   checks: 10 passed, 0 failed

A first release run, from a fresh clone of commit 41cada9 in 2,628 s, gave
SIGNOFF PASS on both levels with the same figures, and failed one project
check, ``make check-handoff``. Its read-back counted every open output of
the spare cells (352 in the partition and 320 in the top, at each mode and
corner) as a driver without parasitics. The check now counts a driver whose
net is missing or has no load as unloaded (commit e89329c), and it passed on
that run's views before the second run. The commits between the two runs
change only that check and its records. The flow, the sources and the
layouts are the same: the final DEF and netlist of both runs have the same
digests.

Databases
---------

The release run's final DEF and netlist of each level have the SHA-256
digests of the layouts that the respin's records were made from:

.. code-block:: text

   build/xpic_beam/final.def  6413249596cd77c3...
   build/xpic_top/final.def   d94c859c00d9ebcc...
   build/xpic_beam/final.v    738e8363ae484960...
   build/xpic_top/final.v     1be337708a41e908...

These are also the digests of the developers' build whose sign-off runs
recorded runs/signoff.csv, so the record check compared like with like.

The hand-off LEFs differ from release 1.3's committed views
(``git show release-1.3:views/LEVEL/LEVEL.lef``) only in antenna figures:

.. code-block:: text

   views/xpic_beam/xpic_beam.lef against release 1.3's: 2,072 lines differ
     ANTENNADIFFAREA 39, ANTENNAGATEAREA 71, ANTENNAMAXAREACAR 379, ANTENNAMAXCUTCAR 71,
     ANTENNAMAXSIDEAREACAR 379, ANTENNAPARTIALCUTAREA 3, ANTENNAPARTIALMETALAREA 565,
     ANTENNAPARTIALMETALSIDEAREA 565; any other line: 0
   views/xpic_top/xpic_top.lef against release 1.3's: 4,500 lines differ, all ANTENNA*;
     any other line: 0

The top's 614 signal pins are placed from release 1.3's LEF, so their
shapes, layers and order are those of release 1.3 (flow/xpic_top.pins.csv).

Not done
--------

- The stricter antenna deck of the kit was not run on the release GDS.
- Sign-off noted that the kit's extra rules were not run on a release of
  over 10,000 cells, and that density was not checked.
- No mutant draw other than sign-off's own ran on release 2.0; the bench and
  the RTL's function are release 1.3's.
