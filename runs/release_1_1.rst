Release 1.1
===========

Release 1.1 is commit 33729bf. From a fresh clone of it beside the locked
files, with HOME empty and the build folder empty, we ran ``make signoff``,
then ``signoff run --release`` at each level, then ``make handoff`` and ``make
check-handoff``.

.. code-block:: text

   make signoff (5,746 s)
   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, faults
   lock 3 of 3 items passed, record 17 of 17 items passed, at each level
   checks: 10 passed, 0 failed   (route, eq, scan, gray, flat, utilization, reset-x, mtbf, unit, handoff)

   signoff run --release (4,888 s for both)
   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS xpic_top: 32 passed; not applicable: frozen, faults

   make handoff, make check-handoff
   read-back manifest build/handoff/xpic_beam/manifest.csv: 15 views, 0 differ or are missing
   read-back manifest build/handoff/xpic_top/manifest.csv: 15 views, 0 differ or are missing

The manifests name commit 33729bf with no uncommitted change. The lock check
compared the limits and the locked testbench files, which are
unchanged. The final DEFs of both levels are byte for byte those of the
working build from which the README's figures were first read, and the
partition's are those of release 1.0. The committed LEF and Liberty views
equal the ones built (rebuilt, 4 of 4 at each level).

The stricter antenna deck of the kit (the copy that does not count drivers
joined only by a higher metal) ran by hand on the top's GDS of the same
layout, without the forced diodes at the partition pins. It took 17 minutes
and reported no violation (0 items), as it did on release 1.0's top.

Every figure of the README against the release run:

.. list-table::
   :header-rows: 1

   * - figure
     - README
     - release run
   * - partition setup / hold (sign-off)
     - +0.434 / +0.043 ns
     - +0.434137 / +0.043344 ns
   * - top setup / hold (sign-off)
     - +0.298 / +0.120 ns
     - +0.297501 / +0.119569 ns
   * - power at the workload, partitions counted in
     - 138.7 mW (partition 27.3 mW)
     - 138.710 mW (27.325 mW)
   * - IR drop, partition + top
     - VDD 0.032% + 0.116%, VSS 0.038% + 0.107%
     - 0.031667% + 0.11583%, 0.038417% + 0.10667%
   * - cells placed, sign-off's count
     - 29,335 and 29,574; 146,914 in all
     - placed_cells 29,335 and 29,574
   * - logic from synthesis
     - 116,913 in all
     - all_levels_cells 116,913
   * - cycles per sample, latency
     - 4, 16
     - 4, 16
   * - die area (top, partition)
     - 5.98 mm2, 1,089,979 um2
     - 5.9769e6, 1.09e6 um2
   * - flat timing
     - func setup +0.112, hold +0.035, shift hold +0.035 ns; core_clk
       1.972 / 0.703 ns
     - make check-flat in the release run: the same
   * - Gray table, MTBF, utilization, channels
     - as in the README
     - make signoff's checks passed on the same DEFs

The top's power row of runs/signoff.csv holds release 1.0's whole-run figure
(138.948 mW), because a partial run counts the partitions by Liberty alone.
The release run's 138.710 mW lies within the record check's 2%.

Not run in this release: a CI rehearsal (CI runs on landing), density and
fill, which are the chip's.
