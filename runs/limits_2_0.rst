Release 2.0 at the planned sizes of 24,000 and 20,000 cells
===========================================================

The locked limits now plan 24,000 cells for ``xpic_beam`` and 20,000 for
``xpic_top`` (they planned 48,000 and 40,000). Sign-off's size check allows
1.5 times the planned cells, so its bars are 36,000 and 30,000 synthesized
logic cells. This record holds the checks run on release 2.0's databases at
those limits, and the MTBF and Gray bus tables regenerated from the same
databases.

Databases
---------

A fresh clone of commit c5f6300 (tag ``release-2.0``, whose sources, flow
and constraints are those of the release run at e89329c), with an empty
build folder, ran ``make check-mtbf`` and then ``make check-gray``. Make
built both levels from the RTL first; the build and the MTBF table took
412 s together, and the Gray table 17 s more. The final DEF and netlist of
each level have the release record's SHA-256 digests (runs/release_2_0.rst):

.. code-block:: text

   build/xpic_beam/final.def  6413249596cd77c3...
   build/xpic_top/final.def   d94c859c00d9ebcc...
   build/xpic_beam/final.v    738e8363ae484960...
   build/xpic_top/final.v     1be337708a41e908...

The same clone was then moved to the commits that follow (limits, documents
and the MTBF table's writer), none of which changes a build input, and make
rebuilt nothing in any later step below.

Lock and size
-------------

``signoff run signoff/LEVEL.toml --only lock,size`` at commit 3cf0619, each
level with its own output folder:

.. code-block:: text

   xpic_beam
   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 2 locked files are missing or changed
   PASS  size         2 of 2 items passed, 3 s
           pass cells: 24186 cells (at most 36000), buffers and ties aside; 24000 planned
   figures: synth_cells=25416 logic_cells=24186 registers=4043

   xpic_top
   PASS  lock         2 of 2 items passed, 0 s
           pass files: 0 of 2 locked files are missing or changed
   PASS  size         2 of 2 items passed, 2 s
           pass cells: 20337 cells (at most 30000), buffers and ties aside; 20000 planned
           note: cells inside xpic_beam are not counted
   figures: synth_cells=20785 logic_cells=20337 registers=3403

The partition's logic is 0.8% over its planned size and the top's 1.7%
over; each is about a third under its bar.

MTBF and Gray bus tables
------------------------

``make check-mtbf`` and ``make check-gray`` ran again at commit a82f2b4,
which writes the MTBF table to doc/mtbf.rst, and both passed. doc/mtbf.rst
and doc/gray_buses.rst are committed as they came out, each with the
digests of the netlists and parasitics that it was measured on.

- MTBF: the weakest crossing is the elastic buffer's Gray write pointer,
  t_a 5.481 ns against 4.388 ns needed, 1.1e7 years; all 26 crossing
  instances together 1.6e6 years. The synchronizer notes had carried the
  closure run's 1.2e7 and 1.9e6 years.
- Gray buses: every figure equals the table committed before; only the top
  netlist's and the top SPEFs' digests change, because that table had been
  made from the top before its diode nets were renamed.

Whole sign-off at the new limits
--------------------------------

To see release 2.0 signed off under the limits as they now stand, the same
clone at commit 3cf0619 ran ``make signoff`` alone. The databases were
already built and unchanged, so make wrote the GDS, pictures and hand-off
views that the MTBF and Gray runs had not needed, ran the whole sign-off of
each level at the release bars, wrote the hand-off and ran the project's
checks, in 2,132 s:

.. code-block:: text

   SIGNOFF PASS xpic_beam: 31 passed; not applicable: frozen, levels, faults
   SIGNOFF PASS xpic_top: 33 passed; not applicable: frozen
   PASS  lock, size   each level; cells 24186 (at most 36000), 20337 (at most 30000)
   PASS  faults       13 of 13 items passed, 470 s                (top)
   PASS  record       17 of 17 items passed                       (each level)
   figures: setup_slack_ns 0.466 / 0.2875, hold_slack_ns 0.052193 / 0.14047,
            power_mw 28.102 / 141.87, all_levels_cells 117081 (partition / top)
   PASS  check-route  check-eq  check-scan  check-gray  check-flat  check-utilization
   PASS  check-reset-x  check-mtbf  check-unit  check-handoff
   checks: 10 passed, 0 failed

Every recorded figure equals the release run's (the record check compared
17 of 17 at each level). The bench took 21.3 s on the partition and 23.1 s
on the top (21.5 s and 25.1 s in the release run). ``make check-mtbf`` and
``make check-gray`` in this run wrote doc/mtbf.rst and doc/gray_buses.rst
byte for byte as committed.
