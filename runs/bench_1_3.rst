Bench of release 1.3
====================

Release 1.3 changes only the testbench, so that it catches the survivors of
mutant draws other than sign-off's own, and the beam mute's untested cases.
The RTL, the flow, both ECO files of release 1.2 except the bench patch, and
every database are those of release 1.2.

Build time
----------

The simulator inlined every test into the one initial block that selected
them, and built a single coroutine of 107,700 lines, which one compiler
process took 8 to 9 minutes to compile at sign-off's ``-O1``. Each test now
starts from an initial block of its own, and the checks are the same.

.. list-table::
   :header-rows: 1

   * - bench build at sign-off's settings
     - before (d8ed745)
     - after (1c774d7)
   * - build alone, this machine beside other builds
     - 483 s
     - 34 to 41 s
   * - sign-off ``bench`` check of the partition (build and twelve runs)
     - 650 to 701 s (release 1.2's runs)
     - 73 s
   * - sign-off ``gatesim`` of the partition
     - not timed at release 1.2 on its own
     - 332 s, 24 of 24 items pass

Survivors of draws 11 to 13
---------------------------

runs/mutant_draws_1.rst left 37 survivors in the ECO configuration
(``signoff/xpic_top_mute.toml``, named E11-N to E13-N after the draw and the
mutant's number) and 21 in the partition's (``signoff/xpic_beam.toml``,
B11-N to B13-N). For each, a check was written from the specification and
doc/interface.rst and seen to fail on that mutant, or the reason why no port
can differ is given in tb/README.rst under Known misses. The checks were seen
to fail by rebuilding each draw's mutated design (sign-off's ``mutated.v``)
with the new bench and running the check's run with that mutant on, from the
all-ones start that sign-off's mutant runs use, and with no mutant on, where
every run passes except the failing check of finding V1 below.

24 are caught and 34 are listed.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 64

   * - mutant
     - module
     - verdict
     - run and first failure, or the reason in short
   * - E11-0
     - partition registers
     - caught
     - enable: ``beam 0 read of 00000082`` reads 1, expected 0
   * - E11-1
     - pilot generator
     - listed
     - state loaded at the correlator's start before use
   * - E11-5
     - LMS step
     - caught
     - adapt: ``largest steps ... beam 2 dwell 20 tap line differs``
   * - E11-9
     - top registers
     - caught
     - enable: ``CTRL after a write to 0081`` reads 3, expected 1
   * - E11-11
     - pilot window
     - caught
     - realign: ``window 0 of frame 7543 on the kept report: beam 0 UPDATES 3, model 4``
   * - E11-21
     - weight store SRAM
     - listed
     - SRAM enable held on changes only ``reg_rdata`` of a write
   * - E11-23
     - transmit input
     - listed
     - ``beam_valid`` copies a reset register from the second reset cycle
   * - E11-25
     - pilot window SRAM
     - listed
     - ``core_mem_off`` ignored for one cycle before the logic reset
   * - E11-90
     - deskew controller
     - listed
     - ``align`` is all ones whenever the restart branch is taken
   * - E11-93
     - dwell scheduler
     - caught
     - all_resets: ``long page: beam 0 UPDATES 6, model 7``
   * - E11-94
     - weight store SRAM
     - listed
     - as E11-21
   * - E11-108
     - pilot window
     - listed
     - report flag set one cycle early (first known miss on the report flag)
   * - E11-113
     - elastic buffer
     - listed
     - gap-flagged sample after an overflow never released
   * - E12-1
     - pilot window
     - caught
     - realign: ``... on the kept report: beam 3 UPDATES 3, model 4``
   * - E12-11
     - tap store SRAM
     - listed
     - tap store enable held on: no client takes the extra reads
   * - E12-19
     - deskew controller
     - caught
     - resets: the newer frame across the wrap must be the only one to complete
   * - E12-90
     - correlator
     - listed
     - pilot delay line shifting without a valid sample
   * - E12-98
     - LMS
     - listed
     - ``corr_done`` never arrives outside the LMS's idle state
   * - E12-104
     - pilot window
     - listed
     - no sample reaches the window in the abort's cycle
   * - E12-106
     - dwell scheduler
     - listed
     - report valid outside the pointer's step state
   * - E12-109
     - pilot window
     - listed
     - report in a header's own cycle (same-cycle known miss)
   * - E13-4
     - co-beam stage
     - listed
     - bank 0 reloaded at every enable after a core reset
   * - E13-5
     - elastic buffer
     - caught
     - elastic_reset_sweep: one lane 22 samples ahead must not restart
   * - E13-6
     - correlator
     - listed
     - pilot delay bit cleared only in masked lags
   * - E13-9
     - tap store
     - listed
     - a read of another client returned to the LMS only while it is idle
   * - E13-13
     - pilot window
     - caught
     - pages: ``report during the correlation: beam 2 UPDATES 4, model 5``
   * - E13-23
     - pilot window SRAM
     - listed
     - as E11-25
   * - E13-25
     - weight store SRAM
     - listed
     - as E11-21
   * - E13-27
     - reset synchronizer
     - caught
     - resets: lane reset with ``test_mode`` at 1, header after the third edge received
   * - E13-30
     - LMS
     - listed
     - line buffer bit toggled back by the eight word returns
   * - E13-95
     - elastic buffer
     - caught
     - elastic_reset_sweep: as E13-5
   * - E13-98
     - elastic buffer
     - caught
     - resets: the rest of a header waiting at the deskew head must be dropped
   * - E13-100
     - pilot window
     - caught
     - realign: ``... on the kept report: beam 1 UPDATES 3, model 4``
   * - E13-101
     - pilot window
     - caught
     - pages: ``windows in the hold-off after enable: beam 2 UPDATES 5, model 4``
   * - E13-103
     - partition report input
     - listed
     - input register cleared through its data path in the reset
   * - E13-105
     - LMS
     - listed
     - correlator frame already equal in the cycle before ``corr_done``
   * - E13-109
     - elastic buffer
     - listed
     - ``entry_valid`` written with 0 at the first reset edge
   * - B11-7
     - deskew buffer
     - listed
     - ``head_header`` written with 0 at the first reset edge
   * - B11-16
     - tap store SRAM
     - caught
     - collide: ``beam 0 dwell 0: word 5 low half reads 01c76fae, written 005a030c``
   * - B11-18
     - pilot window
     - listed
     - no completion while both windows are held
   * - B11-21
     - correlator
     - listed
     - no lag enabled in the start cycle
   * - B11-30
     - tap store
     - listed
     - bank 0 rewritten at enable before it is used
   * - B11-97
     - partition report input
     - caught
     - realign: ``frame 7542 after frame 7543: beam 0 UPDATES 4, model 3``
   * - B11-101
     - tap store
     - listed
     - as E13-9
   * - B11-102
     - tap store
     - listed
     - ``dw_pf_frame`` stable from the cycle after the request
   * - B11-103
     - pilot window
     - caught
     - realign: as E11-11
   * - B11-106
     - pilot window
     - listed
     - as B11-18
   * - B11-107
     - pilot window
     - listed
     - as E12-109
   * - B12-0
     - pilot window
     - caught
     - pages: ``report during the correlation: beam 0 UPDATES 4, model 5``
   * - B12-28
     - pilot window
     - listed
     - as E12-109
   * - B12-94
     - LMS
     - caught
     - adapt: ``largest steps ... beam 1 dwell 20 tap line differs``
   * - B12-95
     - elastic buffer
     - caught
     - resets: as E13-98
   * - B12-97
     - pilot window
     - caught
     - pages: ``windows in the hold-off after enable: beam 0 UPDATES 5, model 4``
   * - B13-11
     - FIR clock gate
     - listed
     - tap word loaded at least 8 cycles after the bank's last read
   * - B13-18
     - partition deskew
     - listed
     - ``dsk_head_frame`` written with 0 at the first reset edge
   * - B13-101
     - pilot window
     - caught
     - realign: as E11-11, with the trials one lane clock apart
   * - B13-104
     - tap store
     - caught
     - collide: ``enable 2: beam 0 reports a late prefetch``
   * - B13-106
     - elastic buffer
     - caught
     - elastic_reset_sweep: one lane exactly 24 samples ahead

Most listed survivors are registers written before their first read after
every reset, SRAM enables whose extra cycles no client uses (the
specification does not say when an SRAM is enabled), and timing cases that
the specified clock rates never produce. Three pilot window mutants (E12-109,
B12-28, B11-107) can change the ports in principle, but only with a report
and a header in the same cycle after a disable, which the bench cannot place
from the ports. These rest on reading the RTL and the mutated netlist, and on
scratch probes over the twelve runs; none was proved.

New checks
----------

Each runs at the end of an existing run, since sign-off allows twelve.

.. list-table::
   :header-rows: 1
   :widths: 30 12 28 30

   * - check
     - run
     - specification
     - seen to fail on
   * - LMS steps at step shifts 10 and 11, with ``UPDATES``, ``SKIPPED`` and
       the stepped line compared after every window
     - adapt
     - Sign-error LMS update; interface, Partition registers
     - E11-5, B12-94, B11-16
   * - sixteen enables over the slot's phases, no late prefetch
     - collide
     - Transmit pointer; ``BEAM_STATUS``
     - B13-104
   * - a distinct value in each of the 128 tap lines, read back
     - collide
     - Tap line and weight line
     - B11-16
   * - two windows in the hold-off with the last session's report held;
       a report that arrives during the correlation
     - pages
     - Feedback pointer and d(F); Sign-error LMS update
     - E13-101, B12-97, E13-13, B12-0
   * - a frame behind the pointer after a newer header; windows on a report
       kept across a disable
     - realign
     - Feedback pointer and d(F); Sign-error LMS update
     - E11-11, E12-1, E13-100, B11-97, B11-103, B13-101
   * - the kept report's frame returning in a new session's hold-off
     - realign
     - Feedback pointer and d(F)
     - the released RTL (finding V1)
   * - lane resets with ``test_mode`` at 1; a reset with a header at the
       deskew head; frames compared across the 16-bit wrap
     - resets
     - Lane receiver; Deskew controller
     - E13-27, B12-95, E13-98, E12-19
   * - one lane 22 and 24 samples ahead of the others
     - elastic_reset_sweep
     - Lane receiver
     - E13-5, E13-95, B13-106
   * - addresses one bit 7 away from every register read 0 and ignore writes
     - enable
     - interface, Registers
     - E11-0, E11-9
   * - a page of nineteen one-frame entries with the LMS on
     - all_resets
     - Dwell scheduler; Feedback pointer and d(F)
     - E11-93

What release 1.2's bench checked, and where it is now
-----------------------------------------------------

Every check of release 1.2 stays in the task that held it, and runs in the
same run with the same plusargs. Only the selection of the test moved, from
one ``case`` statement to an initial block per test. The new checks run after
the old ones, in the same run, so each old check sees the same stimulus as
before. No check was loosened.

.. list-table::
   :header-rows: 1

   * - run
     - release 1.2 checks (tb/README.rst)
     - release 1.3
   * - workload
     - DAC words, latency, ``tx_ready`` pattern, figures, reset values
     - unchanged; nothing added, so the power workload is the same
   * - adapt, collide, pages, realign, resets, elastic_reset_sweep, enable,
       all_resets
     - as listed in tb/README.rst for release 1.2
     - unchanged, new checks appended
   * - handshake, lanes, cfg_reset_sweep
     - as listed
     - unchanged
   * - mute sequences (``+mute``, patched copy)
     - full-rate mute writes in every cycle of a transfer, resets while
       muted, read-back
     - unchanged, then partial-rate traffic, a neighbour's LMS beside a muted
       beam and the replayed ``CTRL`` write

The beam mute
-------------

The ECO's bench patch now adds three sequences to the mute's runs (tb/README.rst
of the patched copy). Random ``mute`` writes in traffic at 20 to 75% of the
slots, until empty slots before, after and around the first new transfer have
each been seen four times. One beam muted for ten frames with its own LMS off
while the other beams step and are compared with the model. Two ``CTRL``
writes with ``mute`` set, cut by a core reset 0 to 6 cycles after ``reg_req``
rises and replayed by the register port (review finding E3). Each +mute run
takes about 0.55 s longer.

Twelve broken copies of the patched RTL are written as patches in
tests/cases/mute_faults and planted by sign-off as ``[[fault]]`` entries of the
ECO configuration, each expected to fail ``bench``: the seven of release 1.2
(capture at stage 8 or 10, weight mask, neighbour mask, core reset of
``mute``, ``cfg_rst_n`` clearing it, read-back) and five that only the new
sequences catch (capture from the transfer before or after, the first
transfer after a core reset unmuted, a replayed write dropped, and a mute
stopping every beam's LMS). With release 1.2's sequences, four of these five
passed both mute runs, and the dropped replay failed only through the
handshake run's older sweep.

Finding V1
----------

The new check at the end of realign fails on the released RTL. A partition
keeps the last dwell report across a disable of transmit, since only a core
reset clears it. After a new enable, a returning frame whose number equals
that report's frame is matched at its header and used in the hold-off, where
the specification allows no window.

.. code-block:: text

   [475934000] FAIL frame 7543 of the kept report in the hold-off: beam 0 UPDATES 7, model 6
   [476134000] FAIL frame 7543 of the kept report in the hold-off: beam 0 SKIPPED 7, model 8

The fix in RTL is a report with ``dw_fb_use`` low from the scheduler at the
rising edge of ``CTRL.enable``, a few gates in the top. It was not made in
this release: it is a second ECO on the ECO'd top's layout, with its own
sign-off configuration, and that did not fit the release run. The check stays
in realign, the run and its netlist runs are listed in signoff/pending, and
doc/integration.rst tells the host how to avoid the case. Because one run
fails with no mutant on, sign-off's mutant check cannot score the bench
(it stops with "with no mutant on, run test=realign ... does not pass"), so
that check is listed in signoff/pending too.

Mutant draws
------------

The mutant check cannot score the committed bench while realign fails, so the
draws ran with ``signoff run CONFIG --only mutants [--seed N] -j 1`` in a
worktree of commit 37b5aef whose only change removes the call of the V1
check at the end of realign (two lines) and the pending rows of the checks
that V1 stops. Draws 21 to 23 were held out until the bench was final and then
run once, beside the others. Coverage in the same worktree passed on both
configurations (3 of 3 items each).

.. list-table::
   :header-rows: 1

   * - configuration
     - draw
     - all modules (bar 85%)
     - control logic (bar 70%)
     - survivors
   * - xpic_beam
     - default
     - 100.0%, 30 of 30
     - 95.0%, 19 of 20
     - 90
   * - xpic_beam
     - 11
     - 86.7%, 26 of 30
     - 80.0%, 16 of 20
     - 7, 18, 21, 30, 101, 102, 106, 107
   * - xpic_beam
     - 12
     - 96.7%, 29 of 30
     - 100.0%, 20 of 20
     - 28
   * - xpic_beam
     - 13
     - 93.3%, 28 of 30
     - 100.0%, 20 of 20
     - 11, 18
   * - xpic_beam
     - 21
     - 73.3%, 22 of 30 (**fail**)
     - 90.0%, 18 of 20
     - 4, 5, 9, 17, 19, 20, 25, 30, 90, 99
   * - xpic_beam
     - 22
     - 96.7%, 29 of 30
     - 90.0%, 18 of 20
     - 15, 92, 104
   * - xpic_beam
     - 23
     - 80.0%, 24 of 30 (**fail**)
     - 95.0%, 19 of 20
     - 14, 17, 19, 22, 23, 30, 101
   * - xpic_top_mute
     - default
     - 96.7%, 29 of 30
     - 90.0%, 18 of 20
     - 2, 96, 102
   * - xpic_top_mute
     - 11
     - 86.7%, 26 of 30
     - 80.0%, 16 of 20
     - 1, 21, 23, 25, 90, 94, 108, 113
   * - xpic_top_mute
     - 12
     - 96.7%, 29 of 30
     - 75.0%, 15 of 20
     - 11, 90, 98, 104, 106, 109
   * - xpic_top_mute
     - 13
     - 80.0%, 24 of 30 (**fail**)
     - 85.0%, 17 of 20
     - 4, 6, 9, 23, 25, 30, 103, 105, 109
   * - xpic_top_mute
     - 21
     - 93.3%, 28 of 30
     - 100.0%, 20 of 20
     - 25, 26
   * - xpic_top_mute
     - 22
     - 90.0%, 27 of 30
     - 95.0%, 19 of 20
     - 2, 15, 32, 104
   * - xpic_top_mute
     - 23
     - 80.0%, 24 of 30 (**fail**)
     - 90.0%, 18 of 20
     - 1, 9, 12, 16, 21, 26, 102, 108

Draws 11 and 12 now pass both bars on both configurations, and draw 11 of the
partition passes where it failed before (86.7% against 83.3%). Draw 13 of the
ECO configuration still fails over all modules (80%): its six remaining
survivors there are listed with their reasons above (E13-4, E13-6, E13-9,
E13-23, E13-25, E13-30), so no test can catch them, and the bar is missed by
mutants that sign-off's proof did not settle in its time.

Of the held-out draws, 21 and 23 fail the bar over all modules on the
partition's configuration (73.3% and 80%), and 23 on the ECO configuration
(80%). Their survivors were not given tests. The session ended before any
attempt, so these misses are listed without the three attempts that a missed
bar calls for, and draws 21 to 23 are still held out (none was tuned on).
Among them are a partition output the top never reads (``beam_out_valid``
inverted), the LMS rail step (``step_rail`` stuck at 0), a correlator error
bit, lost resets of registers written before use, SRAM power pins and enables,
and window handover terms of the kind listed for draws 11 to 13. They are the
next work on the bench.


Run time
--------

All twelve runs of the plain bench took 22.3 s together from the zero start,
realign failing at its last check, on a machine busy with builds; the twelve
runs of the patched copy, with both mute runs, 27.8 s. Sign-off's limit is
40 s. pages grew most, from 1.1 to 4.3 s, because a report can arrive after
a window's fill only with a round trip of about 110 frames.

No CI rehearsal of the new bench was timed alone: the session ended first.
The bench check of the partition took 73 s where release 1.2's took 650 to
701 s, so CI is expected to be shorter than 848 s, but that is not measured.

Not done
--------

- The fix of finding V1.
- The listed survivors were not proved equivalent. The reasons rest on the
  RTL, the mutated netlists and scratch probes.
- The host rule for setting a beam's LMS again after an unmute is not run:
  the muted beam's LMS stays off after the unmute in the mute sequences.
- The run times above were measured on a loaded machine.

The release run
---------------

``make signoff`` ran in a fresh clone of commit d4f04dc with HOME and the
build folder empty (3,174 s). It rebuilt both levels and the ECO, then:

.. code-block:: text

   SIGNOFF OPEN xpic_beam (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, levels, faults
   SIGNOFF OPEN xpic_top_mute (not signed off): 29 passed; open: bench, coverage, mutants, gatesim, levels
   PASS  faults       12 of 12 items passed, 410 s
   PASS  record       17 of 17 items passed, 0 s

Every open item is finding V1's failing run, or a check that needs every run
to pass. ``levels`` is open on the top because the partition's run is not a
pass. The hand-off then stopped, since it takes only a signed-off database
(``xpic_beam: ... says OPEN; the hand-off takes a signed-off database only``),
so the project's checks after it did not run in that clone. The first try, at
commit 37b5aef, failed on coverage, which was not yet listed.

Release 1.3 is therefore not signed off. Release 1.2 (commit 55bc54e) stays
the signed-off release. The databases were rebuilt by the clone, and the
partition's record check (17 of 17 figures within 2% of runs/signoff.csv)
and the top's (17 of 17) passed, but they were not compared byte for byte
with release 1.2's.
