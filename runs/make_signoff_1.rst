Sign-off from a clean checkout
==============================

``make signoff`` ran in a fresh clone of commit 3a72124, with HOME empty and
the build folder empty. It built both levels from the RTL to GDS, ran the
whole sign-off of the partition, then of the top, and then the project's
checks. It took 58 minutes on four layout threads and eight sign-off cores.

.. code-block:: text

   SIGNOFF PASS xpic_beam: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults
   SIGNOFF PASS xpic_top: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  check-route
   PASS  check-eq
   PASS  check-scan
   PASS  check-gray
   PASS  check-flat
   PASS  check-reset-x
   PASS  check-mtbf
   PASS  check-unit
   checks: 8 passed, 0 failed

The rebuilt databases equal those of the earlier runs: the top's final DEF
is byte for byte the same, and every figure of both sign-off runs matches
runs/signoff.csv, which the record check compared (17 of 17 at each level).
The top's RTL check proved all but 467 of 11,630 compare points; those,
behind the renamed co-beam and deskew arrays, rest on 20,000 random cycles,
and the project's equivalence run proves the whole netlist.

The routed utilization check (``make check-utilization``) joined
``make signoff`` in a later commit and was run on the same databases
separately: 66.1% and 67.9%, both passing.

The one pending row, ``limits_planned_cells``, records that the locked
limits set ``cells`` to twice the requirements' planned sizes. It marks no
failing check.
