Release 1.0
===========

Release 1.0 is commit e24905c. From a fresh clone of it, with HOME empty and
the build folder empty, we ran ``make signoff``, then ``signoff run --release``
at each level, then ``make handoff`` and ``make check-handoff``.

.. code-block:: text

   make signoff (4,461 s)
   SIGNOFF PASS xpic_beam: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS xpic_top: 31 passed; not applicable: lock, frozen, faults
   record 17 of 17 items passed, at each level
   checks: 10 passed, 0 failed   (route, eq, scan, gray, flat, utilization, reset-x, mtbf, unit, handoff)

   signoff run --release (3,463 s for both)
   SIGNOFF PASS xpic_beam: 30 passed; not applicable: lock, frozen, levels, faults
   SIGNOFF PASS xpic_top: 31 passed; not applicable: lock, frozen, faults

   make handoff, make check-handoff
   read-back manifest build/handoff/xpic_beam/manifest.csv: 15 views, 0 differ or are missing
   read-back manifest build/handoff/xpic_top/manifest.csv: 15 views, 0 differ or are missing

The lock check is not applicable in a clone outside the project's work area,
which has no locked copy beside it; the limits files are the locked ones
(runs/closure_1.rst). The manifests name commit e24905c with no uncommitted
change. The final DEFs of both levels are byte for byte those of the closure
runs, and the committed LEF and Liberty views equal the ones built.

Every figure of the README against the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release run
   * - partition setup / hold (sign-off)
     - +0.434 / +0.043 ns
     - +0.43414 / +0.043344 ns
   * - top setup / hold (sign-off)
     - +0.147 / +0.140 ns
     - +0.14749 / +0.14044 ns
   * - cycles per sample, latency
     - 4, 16
     - 4, 16
   * - die area (top, partition)
     - 5.98 mm2, 1,089,979 um2
     - 5.9769e6, 1.09e6 um2
   * - flat timing, Gray table, MTBF, utilization, channels, cells
     - as in the README
     - make signoff's checks passed on the same DEFs, so the figures are
       those of runs/closure_1.rst
   * - IR drop
     - VDD 0.032% + 0.120%, VSS 0.038% + 0.105%
     - ir passed at both levels on the same DEFs

A CI rehearsal of e24905c in a fresh clone with HOME empty was green
(4 passed, 0 failed) in 58 minutes, with the release sign-off running beside
it; the aim is 30 minutes. Not run in this release: the stricter antenna deck
(run once by hand, runs/closure_1.rst), density and fill, which are the
chip's.
