Mutants of other draws
======================

Sign-off draws its mutants from each expression's own text, so every run of
a configuration judges the same 50. To see how much the bench's pass rests on
that one draw, the mutant check of the ECO configuration was run with three
other draws, ``signoff run signoff/xpic_top_mute.toml --only mutants --seed N
-j 4`` for N = 11, 12 and 13, side by side on the release's sources and
patched bench at commit 9d0d3cc. Each took about 20 minutes.

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 85%, 26 of 30)
     - control logic (bar 70%, 14 of 20)
     - verdict
   * - default (release run)
     - 96.7%, 29 of 30
     - 90%, 18 of 20
     - pass
   * - seed 11
     - 73.3%, 22 of 30
     - 75%, 15 of 20 (3 proved equivalent, 1 set aside)
     - fail
   * - seed 12
     - 90%, 27 of 30 (6 proved equivalent)
     - 75%, 15 of 20
     - pass
   * - seed 13
     - 70%, 21 of 30 (3 proved equivalent, 1 set aside)
     - 65%, 13 of 20
     - fail

A survivor is a mutant that no run caught and whose proof did not finish in
its 20 s of processor time. That limit is processor time, not wall time, so
these verdicts do not depend on the load beside them. The 37 survivors fall
into these groups:

- Feedback bookkeeping of the partition, 20 of them: the pilot window's frame
  matching (``last_seen``, ``last_frame``, ``corr_fb_match``,
  ``fill_fb_match``, ``header_fb_match``), the elastic buffer's gap and room
  logic, the deskew controller's alignment and order, the correlator's valid
  stage, the scheduler's feedback entry, and the LMS state and line. The bench
  judges this path only through tap values at the end of long runs, and
  through the window counters.
- SRAM enables and power pins (``mem_off``, ``enable``, ``sram_enable``,
  ``mem_enable``, ``~write``), 6 of them. These change power, not data,
  unless a read lands in a cycle that the enable would have blocked.
- Registers that lose their reset but are written before they are used
  (``beam_valid``, ``stored``, ``fb_report``, ``entry_valid``, the pilot
  generator's state), 5 of them.
- Register decode aliases, 2 of them: address bit 7 ignored in the top's
  ``CTRL`` decode and in the partition's status read. The bench never
  accesses an address that differs from a register's only in that bit.
- One each of: an LMS step bit, the scan-mode select of a reset synchronizer,
  a tap store client match and a correlator sign bit.

The three survivors of the default draw (2, 96 and 102) belong to the first
group and are explained in tb/README.rst. The bench files are locked to
release 1.0's, so a better test cannot go into them. It can go into a second
bench under ``[[extra_bench]]``, which counts for the mutant and coverage
checks but not at a release, or into the locked bench once its lock is
opened. Either is the next work on the bench. The first candidates are
accesses to unmapped addresses that alias a register, a core reset in the
middle of feedback traffic followed by a check of the first window after it,
and feedback frames whose numbers do not match the pilot window's.

The partition's own configuration
---------------------------------

The same three draws of signoff/xpic_beam.toml, whose mutants are drawn from
the partition's modules alone, took 12 to 15 minutes each:

.. list-table::
   :header-rows: 1

   * - draw
     - all modules (bar 85%)
     - control logic (bar 70%)
     - verdict
   * - default (release run)
     - 100%, 30 of 30
     - 95%, 19 of 20
     - pass
   * - seed 11
     - 83.3%, 25 of 30
     - 70%, 14 of 20
     - fail
   * - seed 12
     - 93.3%, 28 of 30
     - 85%, 17 of 20
     - pass
   * - seed 13
     - 93.3%, 28 of 30
     - 85%, 17 of 20
     - pass

Of its 21 survivors, 15 are again in the feedback bookkeeping (pilot window,
``fb_report_use``, elastic buffer, tap store prefetch and LMS client, LMS
line), 3 are lost resets of registers written before use (``head_header``,
``tag_valid``, ``dsk_head_frame``), and the rest are an SRAM address bit, a
clock gate's clock pin and the correlator's start.

Not run: any draw at -j 12.
