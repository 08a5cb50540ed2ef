Release 1.2
===========

Release 1.2 is commit 55bc54e. Its top is the ECO'd top of
signoff/xpic_top_mute.toml (runs/eco_mute_1.rst), and its partition is that
of releases 1.0 and 1.1. A fresh clone beside the locked files, with HOME
empty and the build folder empty, was taken at commit dd475e0, and the release
reached its commit in three steps in that clone. Each step's later commit
changed only a recorded figure file or the hand-off script, which no
database, sign-off input or check reads.

1. ``make signoff`` at dd475e0 (4,305 s) rebuilt both levels of release 1.1
   and the ECO from the empty build folder. xpic_beam gave SIGNOFF PASS. The
   ECO configuration passed 32 checks and failed ``record``, because four
   constraint figures (timed and excepted endpoints, exceptions, max delays)
   were not yet in runs/signoff.csv. Commit 7c543ff recorded them, from
   sign-off's own ``--record`` run on the working build.
2. At 7c543ff, with the build folder kept, make found every database up to
   date, and the whole sign-off of the ECO configuration gave SIGNOFF PASS.
   ``make handoff`` then stopped, because the manifest still took the top's
   views as written from build/xpic_top. Commit 55bc54e fixed the manifest,
   after which ``make handoff``, ``make check-handoff`` and the project's
   checks passed.
3. At 55bc54e, ``signoff run --release`` ran on the partition and on the ECO
   configuration.

.. code-block:: text

   make signoff at dd475e0 (4,305 s)
   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF FAIL xpic_top_mute (not signed off): 32 passed; failed: record; not applicable: faults

   signoff run signoff/xpic_top_mute.toml at 7c543ff (1,286 s)
   SIGNOFF PASS xpic_top_mute: 33 passed; not applicable: faults
   PASS  frozen  7 of 7 items passed     PASS  goals  5 of 5 items passed
   PASS  equiv   6 of 6 items passed     PASS  rtl    7 of 7 items passed
   PASS  gatesim 24 of 24 items passed   PASS  mutants 2 of 2 items passed
   PASS  drc     3 of 3 items passed     PASS  lvs    12 of 12 items passed
   PASS  record  17 of 17 items passed

   checks at 7c543ff and 55bc54e: route, eq, scan, gray, flat, utilization, reset-x, mtbf, unit, handoff pass
   read-back manifest build/handoff/xpic_beam/manifest.csv: 15 views, 0 differ or are missing
   read-back manifest build/handoff/xpic_top/manifest.csv: 15 views, 0 differ or are missing

   signoff run --release at 55bc54e
   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults   (1,035 s)
   SIGNOFF PASS xpic_top_mute: 33 passed; not applicable: faults   (1,363 s)

The final DEFs and the ECO'd netlist of the clone are byte for byte those of
the working build from which the README's figures were first read
(xpic_top_mute final.def 7a948d9642ec, final.v 843351813a1c, xpic_top final.def
a3f7c59c854d, xpic_beam final.def 6939cfa03889, first 12 digits of SHA-256).
In the clone the ECO took 71 s at four threads. Between release 1.1 and
commit 55bc54e no file under rtl, tb or constraints changed, and neither did
any layout script of release 1.1's stages, so make rebuilds release 1.1's
databases from this commit. The committed LEF of the top equals the one
written from the ECO'd database (rebuilt, 4 of 4), and is byte-equal to
release 1.1's.

Figures of the README against these runs:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release runs
   * - top setup / hold (sign-off)
     - +0.256 / +0.119 ns
     - +0.25623 / +0.11906 ns
   * - partition setup / hold (sign-off)
     - +0.434 / +0.043 ns
     - +0.43414 / +0.043344 ns
   * - power at the workload, mute clear, partitions counted in
     - 138.9 mW
     - 138.93 mW (each partition 27.33 mW of its own run)
   * - cells added by the ECO, cells moved
     - 270, 0
     - goals: cells_added 270, cells_moved 0
   * - flat func setup (slow), func and shift hold (fast)
     - +0.103, +0.035, +0.035 ns
     - make check-flat in the clone: the same
   * - ``core_clk`` skew (slow)
     - 0.725 ns
     - make check-flat in the clone: the same

Not run in the release itself: the kit's stricter antenna deck on the ECO'd
GDS, and a timed CI rehearsal. Both were run afterwards, below.

Checked after the release
-------------------------

The stricter antenna deck (the kit's antenna.drc with a driver's diode
counted only where one is drawn, written at run time as ``signoff help
closing`` gives it) ran by hand on the ECO'd top's GDS with the partitions
merged in (final.gds, SHA-256 6fa9f536c3cb..., from the databases above). It
took 1,012 s and reported 0 items over its 32 rules. Its report is written
beside the input GDS, in the build folder.

The CI rehearsals are in runs/ci_time_1.rst. Their final DEFs are byte for
byte the ones of this release.

The partition's and the top's timing views are written one corner a session
from constraints without ``set_driving_cell`` (Makefile, ABSTRACT and FINAL
VIEWS). The committed views hold each corner's own delays, for example the
first clock-to-output arc of xpic_beam at 0.61 ns (fast), 0.90 ns (typ) and
1.42 ns (slow), and of xpic_top at 1.03, 1.53 and 2.42 ns, so the fast views
do not carry the slow corner's delays.
