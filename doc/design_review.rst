Design review
=============

The plan of record was reviewed before any design work against the
requirements alone. Each finding below was shown by a concrete failing case,
and the plan was fixed before the RTL was written. A second set of cases,
found later by reading the plan and the requirements, is listed after it. No
requirement was eased for any fix.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The loop delay is a round trip (up to 45,410 frames). Stepping on every
       returning frame keeps stepping on stale taps: with 32 equal dwells a tap
       swings by about 1,400 LSB, and with one dwell it runs to saturation.
     - high
     - At most one step per dwell per round trip: the tap line holds an epoch
       and a pending flag, and older windows are not used.
     - bench run ``adapt``
   * - R2
     - The lag-0 correlation of h11 and h22 is the wanted signal and always
       positive, so the sign-error update walks h11[0] from 1.0 to zero.
     - high
     - A co-polar target is subtracted from the lag-0 diagonal correlations
       before the sign is taken.
     - bench run ``adapt``
   * - R3
     - ``tx_ready`` pulsing before the scheduler is enabled lets the enable land
       at an arbitrary sample of the modulator's frame, so every dwell switch
       is off by that many samples.
     - high
     - ``tx_ready`` stays low until the scheduler is enabled and the first
       dwell is loaded; the first transfer is sample 0 of ``START_FRAME``.
     - bench run ``enable``
   * - R4
     - A lane sends 257 samples per 256-slot frame. Draining one per slot
       overflows the 8-entry buffer in about 8 frames.
     - medium
     - The read side drains at up to one sample per core cycle, and the
       deskew controller releases whenever all lanes hold a sample.
     - bench run ``lanes``
   * - R5
     - Rewriting a schedule entry after the transmit pointer used it gives the
       feedback pointer the new dwell for a round trip. A core reset or a new
       enable restarts the count while old frames return and pass the age test.
     - medium
     - Two schedule pages and a page-switch frame; the host writes only an idle
       page; LMS updates are held off for one round trip after an enable or a
       core reset.
     - bench run ``pages``
   * - R6
     - A lane reset alone drops the write pointer by two Gray codes at once,
       and the read side sees 12 to 13 stale entries with old headers. A core
       reset alone is the mirror case and overwrites unread entries.
     - high
     - Either reset clears both sides, each synchronized into the other, and
       the read side discards to the first header after both are out of
       reset.
     - bench runs ``resets`` and ``realign``
   * - R7
     - A core reset alone with both toggles at 1 acknowledges the next request
       at once with stale data, or replays the last access. A configuration
       reset alone in mid-crossing tears the address.
     - high
     - Both ends are reset by both resets, synchronized; ``reg_ack`` stays low
       while the core is in reset; address and data are captured into core
       registers.
     - bench runs ``handshake`` and ``resets``
   * - R8
     - A host write or a prefetch lands inside an LMS line update: the host
       write is lost, or the shadow bank gets a torn tap set.
     - medium
     - The LMS holds the tap store for the whole line; prefetch and host
       accesses wait, with the outcomes stated in the interface description.
     - bench run ``collide``
   * - R9
     - With the co-beam stage in the middle of the north band, the cut east of
       it carries 391 bus wires in a 121 um strip under the SRAMs, against
       about 388 usable tracks.
     - high
     - The co-beam stage is at the east end beside the DAC stage and the
       weight store (worst cut about 200 wires), and the band height comes
       from the cut.
     - global route of the top without overflow and its map
       (doc/pictures/xpic_top_congestion.png), also with the band at 266 um
       (run floorplan_2)
   * - R10
     - An outline sized for 66% at synthesis reaches 82 to 89% after scan,
       the clock tree and repairs.
     - medium
     - Utilization is measured on the routed database; the outline is sized
       from 1.3 times the synthesis area at 66% and corrected from the first
       placement.
     - routed utilization of 61.5% and 62.5% on the first outline (runs
       signoff_beam_1, top_route_1) resized the outline; routed 66.1% and
       67.9% (run floorplan_2); floorplan check on each placed level and
       routed utilization check on each final database
   * - R11
     - With capture flip-flops at the pins, hold at the slow corner fails for
       a lane tree over about 1.3 ns (-1.76 ns at 3.0 ns).
     - low
     - A short lane tree (aim 1.5 ns) and delay cells on each lane input, sized
       for hold at the slow corner.
     - sign-off hold at both corners on the partition; lane trees 0.54 ns
       and 17 ps in flat timing (run flat_timing_1), so no delay cells were
       needed

Cases from the second reading
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The epoch alone lets a dwell be stepped on every window until the
       stepped line is loaded, and the epoch taken at the load lets windows sent
       before the switch pass.
     - high
     - A pending flag is set at each step and no window of that dwell is used
       while it is set. The prefetch clears it and writes the switch frame as
       epoch, and an epoch ahead of the frame count refuses every window.
     - bench run ``adapt``
   * - C2
     - After one lane restarts, the other lanes stop draining and lose samples,
       and the lanes stay misaligned by more than 15 samples.
     - high
     - On a lane restart or lost samples every partition drops its partial
       window and every lane discards to its next header; release resumes when
       all heads are headers with the same frame number.
     - bench runs ``lanes``, ``resets`` and ``realign``
   * - C3
     - A feedback outage of more than 65,536 frames leaves the feedback pointer
       aliased on the 16-bit frame number, on the wrong dwell.
     - medium
     - The feedback pointer advances by itself whenever its age exceeds the
       round trip, and ignores returning numbers during the hold-off.
     - unit bench of the dwell scheduler (an outage of 67,000 frames);
       bench run ``lanes`` for a short outage
   * - C4
     - A second page switch within one round trip moves the feedback pointer
       on the wrong frame, so it stays on the opposite page.
     - medium
     - The switch frame is kept separately for the feedback pointer, and a new
       switch is refused while the previous one is still pending there.
     - bench run ``pages``
   * - C5
     - Asynchronous assertion of the core reset clears the SRAM address and
       write-enable flip-flops at different times inside the SRAM's setup and
       hold window, and can corrupt a word of another dwell.
     - medium
     - The core reset is synchronized on assertion too: the SRAM enables are
       cleared on a clock edge one cycle before the logic is reset.
     - four-state reset check (a second core reset in mid-cycle: the SRAM
       enables go off one cycle before the reset reaches the logic); bench runs
       ``resets`` and ``handshake``. Gate-level simulation and sign-off timing
       of the reset path come with the first full pass.
   * - C6
     - A core reset after ``reg_ack`` rose, with ``reg_req`` still high, looks
       like a new request and repeats the access.
     - medium
     - The configuration side keeps the acknowledged state through a core
       reset; ``reg_ack`` stays high until ``reg_req`` falls.
     - bench run ``handshake``
