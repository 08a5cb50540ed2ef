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

Findings at closure
-------------------

These were found by reading the signed-off design of 3fd15cb against the
specification, as a block that chip integration must accept.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - D1
     - The channels were 84 tracks (40.32 um) between the partitions and
       above them, over the specification's 40 um.
     - medium
     - 83 tracks (39.84 um) across and 10 rows (37.80 um) up, so every
       partition origin stays on the top's tracks and rows. The DAC pins moved
       below the weight store, whose east margin overflowed on the narrower
       die. The floorplan check measures the channels.
     - floorplan check (failed on the 3fd15cb layout: 40.32 um across,
       41.58 um up); runs/closure_1.rst
   * - D2
     - Flat timing, the Gray bus table and the clock figures read the router's
       nominal extraction at both corners. At the slow corner that read the
       top's setup 0.065 ns better than sign-off.
     - medium
     - Every check after routing reads sign-off's own parasitics of the DEF,
       scaled per corner, and checks the corner in each SPEF header.
     - runs/signoff_rc_1.rst; make check-flat, check-gray, check-mtbf
   * - D3
     - Flat timing judged ``core_clk`` skew as the spread of late arrivals
       (0.476 ns), while ``report_clock_skew`` read 0.96 ns, so it was unclear
       which figure the 0.8 ns limit binds.
     - low
     - The limit binds the derated spread of arrivals (latest late less
       earliest early, no uncertainty), stated in doc/constraints.rst, Clock
       skew. The report's figure is quoted; its pairs end at clock gates and
       contain the setup uncertainty.
     - make check-flat; runs/closure_1.rst (both figures, both corners)
   * - D4
     - The IR drop was given only as a passing check, with no figure per
       level or in sum.
     - low
     - The worst static drop of each supply net at each level is taken from
       the sign-off reports, and the sum of the two levels is held against
       3% per rail.
     - runs/closure_1.rst; README targets table
   * - D5
     - The top's DRC was not known to include the kit's extra rules.
     - low
     - A run with ``extra_rules`` set on the top's GDS ran the same 862 rules
       as the default run, with no marker. The setting is kept at both levels
       so that a release runs them too.
     - runs/closure_1.rst; every whole sign-off run
   * - D6
     - The top listed the co-beam and deskew registers under ``[[retimed]]``.
       They are unpacked arrays that sign-off's RTL check named flat and
       synthesis by element, so 600 registers on each side had no partner.
     - medium
     - The arrays are packed vectors, synthesis names them as the check does,
       and the entry is gone. 463 points behind the co-beam multipliers stay
       undecided by the check's solver and rest on random cycles.
     - sign-off rtl check of the top (every register paired); make check-eq
   * - D7
     - The flow and the project's checks read the kit's cell Liberty
       (revision 0.1.4), sign-off the platform's copy (0.1.3), so the two
       disagree by about 0.2 ns on the partition.
     - low
     - None in the design. The project's figures are the slower reading and
       are reported as such, beside sign-off's.
     - runs/signoff_rc_1.rst
   * - D8
     - Chip integration had no view of the top: no LEF or Liberty of
       ``xpic_top``, SDC that needs the sign-off helper to read, and no record
       of which database a view came from.
     - medium
     - ``make handoff`` writes every view of both levels from the signed-off
       databases, with the SDC resolved per mode and corner and a manifest;
       the LEF and Liberty are committed and held to the built ones.
     - make check-handoff; sign-off rebuilt check (runs/closure_1.rst)
   * - D9
     - A reset was tested at its minimum length only in a few phases of a
       crossing, so a reset that lands between two synchronizer stages, or
       all resets together from an arbitrary state, were untested.
     - medium
     - None in the design. The testbench sweeps each lane reset and the core
       reset over every cycle of one sample's crossing, the configuration
       reset over every cycle of a register access, and all resets together
       from a random start.
     - bench runs ``elastic_reset_sweep``, ``cfg_reset_sweep`` and
       ``all_resets``
   * - D10
     - The Gray bus table and the MTBF resolution times were taken from the
       partition alone and from Liberty budgets, so the top's clock arrivals
       and the routed stage-to-stage paths did not count.
     - low
     - Both are taken from the flat routed chip, every lane instance, at
       sign-off's parasitics.
     - make check-gray, make check-mtbf (runs/signoff_rc_1.rst)
   * - D11
     - The top's port budgets count from the mean clock arrival at the top's
       registers, while flat timing counts them over the whole chip. Release
       1.0 met every budget at the top and still read +0.004 ns at
       ``dac_data[82]`` (slow) and +0.006 ns of shift hold at ``scan_in[26]``
       (fast) flat.
     - medium
     - The top's repair works to DAC output budgets 0.35 ns tighter and to
       shift-mode input hold 0.15 ns tighter (``flow/xpic_top.route.cfg.tcl``).
       Sign-off keeps the specification's budgets.
     - make check-flat (runs/recovery_1.rst)
   * - D12
     - A diode at every partition pin (1,212 cells) stood in for antenna
       figures that the partition's LEF already carries, so the top's router
       check could have judged those nets.
     - low
     - The forced diodes are gone. The router's check and repair clear the
       nets over the ratio at global route.
     - sign-off antenna, the stricter antenna deck by hand (runs/release_1_1.rst)
   * - D13
     - At the library's fanout limit of 8 the clock, reset and scan enable
       trees, the multiplier operand trees and the SRAM hold cells need about
       2,500 cells in each partition, so the placed count cannot reach the
       logic plus 20% (136,000) by repair settings alone.
     - medium
     - None in this release. Listed in signoff/pending (``placed_cells``).
     - make report-cells (runs/cells_1.rst)

Findings on the beam mute
-------------------------

Release 1.2 adds ``CTRL.mute`` by an ECO on the routed top. Its plan (the
requirements of the change, the specification's section Beam mute,
doc/interface.rst and the frozen RTL) was reviewed before the patches were
written, hunting failures at the edges of the change: a write landing in each
cycle of a transfer, resets in mid-transfer, the co-beam pipeline's stages,
the register read path and scan. The review also worked the stated cycle rule
through the register port, the transmit input and the co-beam stage at 12
``cfg_clk`` phases and found it exact (a transfer in cycle ``t`` takes ``mute``
as held in cycle ``t + 9``, the sixth ``core_clk`` edge at every phase), and a
muted beam's word exactly zero for any sample and weight.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - After an unmute, waiting ``ROUND_TRIP`` frames before the beam's
       ``lms_enable`` is set again is up to two frames short. A window is
       judged when its correlation ends, a frame and about 262 cycles after
       its header returns at an age of up to ``ROUND_TRIP``: with the unmute
       at sample 100 of frame 1000 and ``lms_enable`` set at ``TX_FRAME``
       46410 (``ROUND_TRIP`` 45410), frame 1000's window, 100 of whose 256
       samples carry no pilot, still steps both main taps.
     - medium
     - doc/integration.rst: wait until ``TX_FRAME`` reaches F +
       ``ROUND_TRIP`` + 2, with F read after ``reg_ack`` of the unmuting write.
     - an integration rule; the partition is unchanged and the bench runs the
       mute with the beam's LMS off
   * - E2
     - The new section of doc/integration.rst took the place of the heading
       of the Scan section, and the chain table there did not count the new
       flip-flops.
     - low
     - Heading restored; the chain table gives the ECO'd top's chains.
     - doc/integration.rst, section Scan
   * - E3
     - "The first transfer after a core reset is unmuted" fails when a
       ``CTRL`` write with ``mute`` set was requested but not acknowledged at
       the reset: the register port makes it again after the reset, with no
       new host action, and transmission restarts muted.
     - low
     - The specification and doc/interface.rst state the exception and that
       the replayed write follows the same cycle rule from the cycle in
       which it is made.
     - release 1.3: the mute sequences cut two ``CTRL`` writes with ``mute``
       set by a core reset and check the replayed write by the cycle rule
       (runs ``handshake`` and ``enable`` with ``+mute``); seen to fail on two
       broken copies, which sign-off plants as faults
   * - E4
     - With no mute sequences the existing bench never sets ``CTRL`` bits 7:4
       and reads back only bits 2:0, so a capture one cycle early or late
       gives 4 to 13 wrong DAC words a run and every run still passes.
     - medium
     - Mute sequences in the test patch, with the model extended and every
       DAC word compared, and seen to fail on RTL with the capture moved.
     - bench sequences of the mute (tb/xpic_tb.sv, runs ``handshake`` and
       ``enable`` with ``+mute``)
   * - E5
     - ``mute`` shares ``CTRL`` with ``enable``, ``lms_enable`` and
       ``start_page``: writing 0x10 to mute beam 0 while running clears
       ``enable``, stops transmission and restarts the frame count and the
       LMS hold-off.
     - low
     - The documents say that ``mute`` is changed by a read-modify-write of
       ``CTRL`` (and ``lms_enable`` by one of ``BEAM_CTRL``).
     - doc/interface.rst, doc/integration.rst
   * - E6
     - E1's wait is up to about 262 cycles short. ``TX_FRAME`` holds the
       frame of the next transfer, so a header that returns at an age of
       ``ROUND_TRIP`` late in its frame has its window judged up to about 262
       cycles after ``TX_FRAME`` reaches F + ``ROUND_TRIP`` + 2, later than
       a host that reads that value and then writes ``BEAM_CTRL`` can act.
     - medium
     - doc/integration.rst: wait until ``TX_FRAME`` reaches F +
       ``ROUND_TRIP`` + 3.
     - an integration rule; found by reading the dwell scheduler and the LMS
       against the rule, and not simulated

Findings of the release 1.3 bench
---------------------------------

Release 1.3's new bench checks were written from the specification and
doc/interface.rst against the survivors of three other mutant draws
(runs/bench_1_3.rst). One of them fails on release 1.2's RTL, and release
1.3 mended that by an ECO on release 1.2's routed top.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - V1
     - A partition keeps the last dwell report across a disable, because only
       a core reset clears it. After a new enable, a returning frame whose
       number equals that report's is matched at its header and used, inside
       the hold-off. The specification (Feedback pointer and d(F)) allows no
       window in the hold-off. It happens when a new origin repeats the frame
       numbers of the last session and ``ROUND_TRIP`` is set above the real
       round trip, so the repeated frame returns before the hold-off ends: the
       window steps the tap line of the old session's dwell. Run ``realign``
       shows it with ``UPDATES`` 7 where the model has 6.
     - medium
     - When ``CTRL.enable`` rises, the scheduler sends a dwell report with
       ``dw_fb_use`` low, which replaces the report that each partition
       kept, so no window of the hold-off can match a report that allows its
       use. Release 1.3 made it by an ECO of three gates on release 1.2's
       routed top, and release 2.0 has it in the RTL.
     - bench run ``realign`` (its last check fails on releases 1.1 and 1.2
       and passes from release 1.3); fault ``no_session_report`` of
       signoff/xpic_top.toml plants release 1.2's scheduler in the sources,
       and the bench must fail on it
   * - V2
     - The bench's only case of a report for another frame reaching a
       partition while a window fills was the report that V1 kept. With the
       session report, no run made that case, so a pilot window that took its
       usable flag from the latest report during the fill passed (mutants
       B23-24 and E13-101, caught on release 1.2's RTL).
     - low (bench)
     - Run ``realign`` now sends, with transmit disabled and the kept report
       naming frame F+1 with ``dw_fb_use`` high, two whole windows of frame
       F with both tap lines released. F was never reported for use, so both
       must be skipped.
     - bench run ``realign``; it fails on B23-24 and E13-101 (``UPDATES`` 7,
       model 6) and passes on release 1.3's RTL (runs/bench_1_3.rst)

Findings on the spare-cell plan
-------------------------------

Release 2.0 adds islands of spare cells to both levels (doc/specification.rst,
Spare cells). Their plan was reviewed against the requirements alone, with
three cases worked through it: a fix at the far corners of the top's band, a
register bit needed beside the co-beam stage, and the standard-cell area
around the partition's SRAM strips.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 30 27

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - The plan gave neither the strips' places nor their keep-outs, so the
       reach at the ends of the strips could not be shown. Taken with a
       keep-out of 10 um, a site below the tap store's south end lies 215 um
       from the nearest island and one above the pilot windows 224 um, over
       the limit of 205 um.
     - medium
     - The plan now gives the strips' places and keep-outs (40 um on three
       sides, 10 um on the pin side). The keep-out below the tap store and
       above the windows is 40 um, and the reach is measured from every row
       outside the keep-outs of the placed layout.
     - make check-floorplan and check-utilization (spare cells: farthest
       site from an island, placed and routed partition)
   * - S2
     - One ``buf_4`` an island is not enough. A register bit beside the
       co-beam stage drives its own hold mux and the stage's 8 loads, and a
       reset leaf at the fanout limit needs a second buffer. A gate put into
       a net at the band's corner has two legs of 250 um, and the leg left
       on the old driver adds 310 to 380 ps to a ``_1`` cell. The reach was
       measured to the island's centre, which hides up to 22 um.
     - medium
     - Two ``buf_4`` in every island. The plan budgets both legs, the far
       one through a ``buf_4``, and adds half an island's length to the
       reach.
     - make check-floorplan (island mix)
   * - S3
     - Every flip-flop was on ``core_clk``, and the builder fills every leaf
       to the fanout limit of 8, so no register bit could be added in the
       lane domain or on ``cfg_clk`` without a new buffer.
     - high
     - In each partition the island nearest the lane receiver, and in the
       top the island by the register port, have their flip-flops on
       ``fb_clk`` and ``cfg_clk``. A status bit read on ``cfg_clk`` takes its
       source flip-flop from a ``core_clk`` island and its two synchronizer
       stages from the ``cfg_clk`` island. A fix on a falling-edge lane
       register is left out of the plan, since it needs an inverted clock.
     - make check-floorplan (each spare clock pin on a clock net); lane tree
       limits checked at the tree stage (build/xpic_beam/5_cts.log)
   * - S4
     - A select between two fields, the plan's own example, needs one
       ``mux2_1`` a bit. A 12-bit coefficient field needs 12, and only two
       islands (4 muxes) are within reach of a tap-register site.
     - medium
     - None in the mix. The plan limits a datapath fix to two bits from one
       island, or four from two. A change to a whole field needs a base-layer
       respin, and the plan says so.
     - doc/specification.rst (Spare cells)
   * - S5
     - The islands held no delay cell, and SRAM inputs need up to 1.4 ns of
       hold padding at the slow corner. A new path into an SRAM input could
       only be padded with inverters and the buffer driving detours.
     - low
     - One ``dlygate4sd3_1`` in every island. A fix on an existing SRAM
       input net goes upstream of that net's padding.
     - make check-floorplan (island mix)
   * - S6
     - A register bit added in metal is a plain ``dfrbpq_1`` outside every
       chain, so it and the logic that it gates lose stuck-at coverage.
     - low
     - None. The spare flip-flops stay out of the chains, so that the chains
       and their shift test are those of the released layout. The loss is
       written in the scan notes of doc/integration.rst.
     - make check-scan (chains unchanged in length)
   * - S7
     - The plan says that the tap store (784 x 119 um) is wider than the
       partition. It is narrower than the partition's core of 794.40 um.
     - low
     - Reworded: laid across, the store would block Metal1 to Metal4 over
       784 um of the core's 794.40 um width.
     - doc/specification.rst (Partition)
