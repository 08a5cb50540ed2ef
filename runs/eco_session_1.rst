ECO session_report
==================

Release 1.3 mends finding V1 (doc/design_review.rst) in the top, as a
functional ECO on release 1.2's routed top as make rebuilds it
(build/xpic_top_mute/final.odb). A partition keeps the last dwell report
across a disable, and a frame of the new session that repeats the kept
frame number was used in the hold-off. The dwell scheduler now sends a report
with ``dw_fb_use`` low in the cycle after ``CTRL.enable`` rises. Each
partition's pilot window takes it as its kept report, so no window can match
a report that allows its use before the feedback pointer has reported the
new session's frames.

The sources of releases 1.1 and 1.2 are unchanged. make applies the patches
of eco/beam_mute and then eco/session_report/rtl.patch to a copy under
build/eco/session_report, synthesizes the patched top as the ECO's reference
(build/xpic_top_session/1_synth.v, 20,750 cells against release 1.2's
20,677, since synthesis restructures the scheduler's next-state logic), and
runs eco/session_report/eco.tcl on release 1.2's final database. The ECO's
steps after the edit (eco/start.tcl and eco/finish.tcl) are those of release
1.2's script, which stays as released.

The change
----------

The RTL sets ``fb_valid`` and clears ``fb_use`` on ``enable_rise``, after
every other assignment of the feedback pointer, so that in gates the change
is two terms on the flip-flops' D inputs and needs no state:

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - place (um)
   * - ``eco_session_enable_rise`` (``sg13g2_nor2b_1``)
     - ``ctrl_enable & ~enable_q``
     - 505.92, 1474.20
   * - ``eco_session_report_valid`` (``sg13g2_or2_1``)
     - ``fb_valid`` next value or the enable edge
     - 513.12, 1417.50
   * - ``eco_session_report_use`` (``sg13g2_nor2b_1``)
     - ``fb_use`` next value unless the enable edge
     - 585.60, 1466.64

The database then holds exactly the 3,403 registers of the patched netlist
under their names. No flip-flop is added, so the clock tree and the 29 scan
chains are those of release 1.2 (830, 827, 829 and 824 flip-flops in the
top's ``core_clk`` chains, as the script's chain walk reports). Seven nets
lost their wires and were routed again: the three new outputs, the two old D
nets and the two flip-flop outputs that feed the edge gate.

Results
-------

From build/xpic_top_session/eco.log (four threads, 53 s):

.. code-block:: text

   eco before: setup slow +0.082 fast +1.770 shift_slow +4.969 shift_fast +7.067 ns
   eco before: hold slow +0.327 fast +0.099 shift_slow +0.327 shift_fast +0.098 ns
   eco route: router violations 0, antenna nets 0
   eco cells: 3 added, 0 resized, 0 removed, 0 moved; 7 nets routed again
   eco after: setup slow +0.082 fast +1.770 shift_slow +4.969 shift_fast +7.067 ns
   eco after: hold slow +0.327 fast +0.099 shift_slow +0.327 shift_fast +0.098 ns
   eco after: slew 0, capacitance 0, fanout 0

These are the flow's figures on its own extraction, which reads the kit's
0.1.4 Liberty (runs/signoff_rc_1.rst). The new paths are short, so no repair
cell was needed and the worst paths of every scene are those of release 1.2.
Sign-off's figures are in runs/release_1_3.rst.

The hand-off LEF of the top is byte-equal to release 1.2's. The Liberty
views differ by at most 0.17 ps in any table entry (slow corner), from the
coupling of the rerouted nets, and were committed again.

Checked and not checked
-----------------------

- The full bench passes on the patched RTL, its run ``realign`` included,
  and the partition's bench passes inside the patched top.
- Fault ``no_session_report`` of signoff/xpic_top_session.toml plants
  release 1.2's scheduler in the patched copy, and sign-off's bench must
  fail on it.
- The report at enable also reaches a window that is still filling or held
  for the correlator when transmit is enabled again, if its frame equals the
  last reported one, and marks it unusable. Such a window belongs to the
  last session and falls in the new hold-off, which allows no window, so
  this is the specified result. No run makes that exact case.
