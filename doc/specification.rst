Mimas-XPIC specification
========================

Mimas-XPIC is the cross-polar and co-beam canceller of the gateway forward-link
predistortion chip. It drives four dual-polarized spot beams. For each beam a
2x2 complex FIR (the matrix precompensator) cancels cross-polar leakage, and a
co-beam stage then subtracts weighted copies of the two adjacent beams. The FIR
taps adapt by a sign-error LMS loop that correlates the monitor receiver's
returned samples against the pilot sequence, one satellite round trip later.

The design is built in IHP SG13G2 with ``core_clk`` at 155 MHz. It has two
levels: the beam partition ``xpic_beam``, hardened once and placed four times
(``u_beam0`` to ``u_beam3``), and the top ``xpic_top``, which holds the shared
logic, two SRAMs and the four partitions.

The ports and registers are listed in the interface description
(doc/interface.rst). This document describes the function, formats, clocks,
resets and the floorplan that the implementation follows.

Sizes
-----

.. list-table::
   :header-rows: 1

   * - level
     - cells, estimate
     - cells, as placed
     - SRAMs
   * - ``xpic_beam``, each of four
     - 24,000
     - 30,076
     - tap store 256x64, pilot windows 2 x 256x32
   * - ``xpic_top``, own logic
     - 20,000
     - 29,398
     - weight store 256x64, dwell schedule 256x32
   * - all levels
     - about 116,000
     - 149,702
     - 14

The estimate counts the logic from synthesis and is each level's planned size.
Sign-off's size check allows 1.5 times it in synthesized cells, buffers and
ties aside: 36,000 for the partition and 30,000 for the top's own logic. The
estimate is also compared with sign-off's ``all_levels_cells``, the synthesized
cells of every level without buffers and inverters, each partition counted four
times (116,913 for release 1.0). The placed count adds scan buffers, the clock,
reset and scan enable trees, timing and hold repair, antenna cells and the
spare cells, fill left out, and is what the target of placed cells counts
(release 2.0's routed databases, runs/respin_2_0.rst). runs/cells_1.rst breaks
the difference down by class and cause.

``TAPS`` (N in the formulas below) is the number of taps per FIR element. Its
range is 2 to 5, and the design is built with ``TAPS`` = 3. The value was set
from the cell count of the first synthesis of the partition, as the one that
lands nearest 24,000 cells (run record runs/first_synthesis.rst):

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - partition cells
     - without buffers
   * - 2
     - 19,552
     - 18,631
   * - 3
     - 25,419
     - 24,197
   * - 4
     - 31,417
     - 29,790

All SRAMs are ``RM_IHPSG13_1P_256x64_c2_bm_bist`` or
``RM_IHPSG13_1P_256x32_c2_bm_bist``, instantiated through the wrappers
``xpic_sram_256x64`` and ``xpic_sram_256x32``.

Number formats
--------------

All values are two's complement. A complex value is stored with I in the low
half and Q in the high half.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - scale
   * - transmit sample, one polarization
     - 12-bit I, 12-bit Q
     - integer
   * - FIR tap
     - 12-bit I, 12-bit Q
     - 1.0 = 1024
   * - co-beam weight
     - 12-bit I, 12-bit Q
     - 1.0 = 2048
   * - feedback sample, one polarization
     - 8-bit I, 8-bit Q
     - integer
   * - correlation
     - 20-bit I, 20-bit Q
     - integer
   * - co-polar target
     - 20-bit, real
     - correlation units

``sat12(v)`` clamps ``v`` to the range -2048 to 2047. ``round(v, s)`` is
``(v + 2^(s-1)) >>> s``, an arithmetic shift, so halves round towards plus
infinity.

Transmit data path
------------------

Slots and the transmit word
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core slot is 4 ``core_clk`` cycles. ``tx_ready`` is high in exactly one cycle
of each slot while the top is running (see the dwell scheduler), and low at all
other times. After a write that clears ``enable``, made in cycle w, ``tx_ready``
can still be high in cycle w + 1 or w + 2; a transfer then is processed and
sent as usual. A transfer is a cycle with ``tx_valid`` and ``tx_ready`` both
high. A slot without a transfer carries no sample: nothing is shifted into any
FIR, no DAC word is produced for it, and the frame count does not advance.

The transmit word holds one dual-polarization sample for each beam. Bits
``(2b+p)*24`` to ``(2b+p)*24+23`` of ``tx_data`` hold beam ``b``, polarization
``p`` (X = 0, Y = 1), with I in the low 12 bits. ``dac_data`` uses the same
layout.

Matrix precompensator
~~~~~~~~~~~~~~~~~~~~~

For each beam, with ``x_X[n]`` and ``x_Y[n]`` the beam's input samples and
``h_e[k]`` the taps of element ``e`` (h11, h12, h21, h22) at lag ``k``:

.. code-block:: text

   acc_X = sum over k of ( h11[k] * x_X[n-k] + h12[k] * x_Y[n-k] )
   acc_Y = sum over k of ( h21[k] * x_X[n-k] + h22[k] * x_Y[n-k] )
   u_X   = sat12(round(acc_X, 10))      (I and Q separately)
   u_Y   = sat12(round(acc_Y, 10))

The products are complex, k runs from 0 to N-1, and the sums are exact (the
accumulator is 28 bits). ``x[n-k]`` is the k-th earlier sample of the same
beam. Samples before the first one after a core reset are zero. All taps of
one output sample come from one bank, the bank that the sample's bank tag
selects.

The FIR has N complex multipliers and computes one element a cycle: h11, h12,
h21 and h22 in the four cycles after a sample arrives. The element muxes select
the taps of the current element from the tap registers. The accumulator adds
the two elements of each output polarization, so ``u_X`` is complete two
cycles before ``u_Y``.

Tap registers are double-banked. Each bank holds the 4N taps of one dwell. The
bank that the next dwell will use (the shadow bank) is loaded from the tap
store before the dwell switch. The bank tag travels with every sample from the
transmit input, so the switch falls exactly on a sample boundary at every
stage.

Co-beam canceller and DAC stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For beam ``b`` and polarization ``p``, taking the four beams as a ring (beam 0's
left neighbour is beam 3):

.. code-block:: text

   y     = 2048 * u[b][p] - wL[b][p] * u[b-1][p] - wR[b][p] * u[b+1][p]
   dac   = sat12(round(y, 11))          (I and Q separately)

The products are complex and exact. The weights are double-banked like the
taps, loaded from the weight store, and selected by the same bank tag as the
sample. The co-beam stage uses 16 real multipliers a cycle: polarization X in
the first two cycles of its slot and polarization Y in the last two.

Beam mute
~~~~~~~~~

``CTRL.mute`` (bits 7:4, beam ``b`` at bit ``4 + b``) stops a beam's
transmission without changing the timing of the others. While
``mute[b]`` is set, every transfer of beam ``b`` leaves on ``dac_data`` as zero,
both polarizations, I and Q, and beam ``b`` is left out of its two neighbours'
co-beam sums, because a beam that does not transmit leaks nothing into them:

.. code-block:: text

   u'[b][p] = 0 if mute[b] else u[b][p]
   y[b][p]  = 2048 * u'[b][p] - wL'[b][p] * u'[b-1][p] - wR'[b][p] * u'[b+1][p]
   wL'[b][p] = wR'[b][p] = 0 if mute[b]

A muted beam's sum is then the rounding offset alone, and its DAC word is
zero. A neighbour's output is what it would be with beam ``b``'s samples at
zero. ``dac_valid``, the latency of 16 cycles and the rate of one sample per
beam every 4 cycles do not change. The partition is not told: it runs its FIR
and its LMS on beam ``b`` as before (see doc/integration.rst for what the host
must do about that LMS).

Each transfer takes one value of ``mute`` for all that is built from it: its X
and Y halves, both components and the two neighbour sums that use it. The
value is the one that ``CTRL`` holds in cycle ``t + 9`` for a transfer in cycle
``t``, one cycle before the co-beam stage loads its X half, so a write that
lands between the X and Y halves of a transfer cannot tear it.

Let the core make a write to ``CTRL`` in cycle ``w``, so that ``CTRL`` holds the
new value from cycle ``w + 1``. Then:

- the first transfer that the write affects is the first one in cycle
  ``w - 8`` or later, and its ``dac_valid`` is high in cycle ``w + 8`` or later;
- the last transfer that leaves with the old value is the last one in cycle
  ``w - 9`` or earlier, with ``dac_valid`` in cycle ``w + 7`` or earlier.

Cycle ``w`` ends with the sixth rising edge of ``core_clk`` after the ``cfg_clk``
edge that sends the request across, which is the second rising edge of
``cfg_clk`` that samples ``reg_req`` high. The first synchronizer stage may
resolve one cycle later, so in silicon cycle ``w`` can also end with the
seventh edge. A host can therefore count on two bounds: a transfer made before
the first ``cfg_clk`` edge that samples ``reg_req`` high keeps the old value,
and every transfer made after ``reg_ack`` rises has the new one.

``core_rst_n`` clears ``mute`` together with the rest of ``CTRL``, and the first
transfer after a core reset is unmuted. The exception is a ``CTRL`` write that
the host had requested and that was not yet acknowledged when the reset came:
the register port makes it after the reset (section Resets), and it then takes
effect by the same rule, counted from the cycle in which it is made.
``cfg_rst_n`` alone leaves ``mute`` as it is, as it leaves every other
core-side register.

``mute`` shares ``CTRL`` with ``enable``, ``lms_enable`` and ``start_page``, so a
host changes it by a read-modify-write of ``CTRL``. A write of ``mute`` alone
clears ``enable``, which stops transmission.

Transmit latency
~~~~~~~~~~~~~~~~

A transfer in cycle ``t`` gives ``dac_valid`` high in cycle ``t + 16``, with that
sample's result on ``dac_data``. ``dac_valid`` is high for one cycle for each
transfer and low otherwise. ``dac_data`` holds its value between valid cycles.
The latency never varies, because the modulator fixes the dwell switch instant
upstream.

.. list-table::
   :header-rows: 1

   * - stage
     - cycles
   * - input register (top, west)
     - 1
   * - bus pipeline to the partitions
     - 1
   * - partition input register
     - 1
   * - FIR, polarization Y last
     - 8
   * - partition output register
     - 1
   * - bus pipeline to the co-beam stage
     - 1
   * - co-beam stage
     - 2
   * - output register (top, east)
     - 1
   * - total
     - 16

At the partition pins, ``beam_in_valid`` high in cycle ``c`` gives
``beam_out_valid`` high in cycle ``c + 8`` with ``u_X`` on ``beam_out_data[23:0]``,
and ``u_Y`` on ``beam_out_data[47:24]`` in cycle ``c + 10``. Each half holds its
value until it is next written.

Frames and dwells
-----------------

A frame is 256 transferred samples. The transmit frame count (TFN, 16 bits)
advances with the last sample of each frame, so it holds the frame of the next
transfer (in a pause after the last sample of frame G it is G + 1). The first
transfer after ``CTRL.enable`` is set is sample 0 of frame ``START_FRAME``, so
the frame count and the modulator's frames share one origin.

Dwell schedule
~~~~~~~~~~~~~~

The dwell schedule SRAM (256x32) holds two pages: page 0 at entries 0 to 127
and page 1 at entries 128 to 255. An entry is:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 4:0
     - dwell id (0 to 31)
   * - 7
     - last entry of the page: the next entry is entry 0 of the same page
   * - 31:16
     - dwell length in frames, minus one
   * - other
     - ignored, read as written

Every dwell lasts a whole number of frames. A dwell switch happens at every
entry boundary, also where the next entry names the same dwell id, so an
updated tap line takes effect at the next switch.

Transmit pointer
~~~~~~~~~~~~~~~~

On the rising edge of ``CTRL.enable`` the transmit pointer is set to entry 0 of
page ``CTRL.start_page`` and TFN to ``START_FRAME``. The first dwell's taps and
weights are loaded into bank 0 before ``tx_ready`` first rises, and bank tag 0
is used for that dwell.

When the last sample of frame G-1 has been transferred, the pointer works out
the dwell of frame G+1. If frame G+1 starts a new entry (the current entry ends
with frame G, or G+1 is the armed page-switch frame), the top reads that entry
and requests a prefetch: every partition loads the dwell's tap line into the
shadow bank, and the top loads the dwell's weight line into its shadow weight
bank. With the last sample of frame G the bank tag is inverted, so sample 0 of
frame G+1 carries the new tag. A prefetch therefore has about one frame (over
1,000 cycles) to complete. A prefetch that is still running at the switch sets
``STATUS.prefetch_late``.

Page switch
~~~~~~~~~~~

Writing ``PAGE_SWITCH`` arms a page switch at frame S: the transmit pointer moves
to entry 0 of the other page at frame S, wherever it is in its current entry.
The same value is kept for the feedback pointer, which moves to the other page
when its own frame reaches S after the transmit pointer has moved there. From
the write until the feedback pointer has moved, ``PAGE_SWITCH.busy`` is 1, and
a further write to ``PAGE_SWITCH`` is refused (not made, and ``STATUS.refused``
is set). A switch frame that is less than two frames ahead of TFN when written
is taken when the 16-bit frame count next reaches it. An armed switch is kept
across a disable and taken when the next session's TFN reaches S.

The host writes only a page that neither pointer is using. A schedule write to
a page in use by either pointer is refused. While transmit is disabled neither
pointer uses a page.

Feedback pointer and d(F)
~~~~~~~~~~~~~~~~~~~~~~~~~

The feedback pointer trails the transmit pointer by the round trip. It holds
the frame FPF and its position in the schedule, and gives d(F), the dwell that
was active when frame F was sent, to the partitions.

- On the rising edge of ``CTRL.enable`` and after a core reset, FPF is set to
  ``START_FRAME`` at entry 0 of the start page, and the LMS hold-off starts.
  The hold-off lasts while fewer than ``ROUND_TRIP`` frames, at its current
  value, have been sent since the enable, so it ends with the last sample of
  frame ``START_FRAME + ROUND_TRIP - 1``. During the hold-off returning frame
  numbers are ignored, so no window whose header returns then is used. While
  transmit is disabled the pointer ignores returning headers and sends no
  report.
- After the hold-off, when the aligned feedback delivers the header of frame F,
  the pointer advances from FPF to F through the schedule (an entry at a time
  where possible) and then reports ``dw_fb_valid`` with ``dw_fb_frame`` = F and
  ``dw_fb_dwell`` = d(F). If F is behind FPF, the window is reported with
  ``dw_fb_use`` low.
- A partition keeps the last report that it received until the next one,
  also while transmit is disabled, and only a core reset clears it. One cycle
  after ``CTRL.enable`` rises, the pointer therefore sends every partition a
  report with ``dw_fb_use`` low that repeats the frame and dwell of its last
  report (the session report). It replaces the report kept from the last
  session, so no window of the new session's hold-off can match a report
  that allows its use.
- Whenever the age of FPF (TFN - FPF modulo 2^16) exceeds ``ROUND_TRIP``, the
  pointer advances by itself, even with no feedback. An outage of any length
  therefore leaves FPF within the round trip of TFN, and frame numbers never
  alias across the 16-bit wrap.
- The pointer moves to the other page when FPF reaches the page-switch frame
  kept for it, after the transmit pointer has moved there.

Feedback path
-------------

Lane format
~~~~~~~~~~~

Each lane carries 16 data bits on both edges of its forwarded clock
``fb_clk``. A sample occupies one ``fb_clk`` cycle: its X half is launched after
the rising edge and its Y half after the falling edge, each valid 1.0 to 4.5 ns
after its edge at the pin. ``fb_valid`` and ``fb_frame`` are launched with the X
half and held through the Y half.

.. list-table::
   :header-rows: 1

   * - half
     - ``fb_data[7:0]``
     - ``fb_data[15:8]``
   * - X (after the rising edge)
     - X, I
     - X, Q
   * - Y (after the falling edge)
     - Y, I
     - Y, Q

A sample with ``fb_valid`` and ``fb_frame`` high is a header: its X half carries
the 16-bit frame number F and its Y half is ignored. Each frame is sent as a
header and the frame's 256 samples, in order, with any number of idle cycles
(``fb_valid`` low) between them. A lane therefore sends 257 samples for each 256
transmitted, at most one per ``fb_clk`` cycle.

Lane receiver
~~~~~~~~~~~~~

The X half, ``fb_valid`` and ``fb_frame`` are captured on the falling edge and
the Y half on the following rising edge, each by flip-flops placed at the
pins. A stored sample is 32 bits (X I, X Q, Y I, Y Q from bit 0 up) with a
header flag and a gap flag.

An 8-entry elastic buffer with 4-bit Gray pointers carries the samples into
``core_clk``. Each pointer crosses through a two-stage synchronizer. When the
buffer is full, the write side drops the incoming sample and sets the gap flag
of the next sample that it writes. The read side moves samples into the
16-entry deskew buffer at up to one a core cycle, and stops while that buffer
is full.

The read side is in discard state after a reset of either domain and after a
sample with the gap flag. After ``fb_rst_n`` rises, the lane drops every
sample launched before the fourth ``fb_clk`` rising edge and receives every
sample launched after it. A sample that the lane wrote into its elastic buffer
less than two ``core_clk`` cycles before ``fb_rst_n`` falls is dropped. In
discard state it drops every sample until a header, and it reports a lane
restart (``dsk_restart``) once on entering it. A header that carries the gap
flag is kept: the lane enters and leaves the discard state at that header and
reports one restart.

Deskew and window alignment
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's deskew controller releases one sample from all four deskew buffers
at once (``dsk_pop``), only when every buffer holds one, so the four lanes
present the same frame header together. Releases can follow in consecutive
cycles.

- Align state, after a core reset and after any lane restart or misalignment:
  every partition drops the partial window it was filling, and each lane drops
  samples at its head until a header is at the head. When all four heads are
  headers with the same frame number, the controller goes to run state. Where
  the frame numbers differ, the lanes with the oldest number drop their header
  and look for the next one.
- A lane whose deskew buffer is full while it waits in align state holds a
  header that the other lanes cannot reach within 15 samples. The controller
  sets ``STATUS.lane_unaligned`` for each lane that has no header at its head, and
  restarts the alignment.
- Run state: every released header is checked. If the four lanes do not all
  release a header together with equal frame numbers, ``STATUS.frame_mismatch``
  is set and the controller returns to align state.

Pilot windows
~~~~~~~~~~~~~

Each partition writes the released samples of one frame (the 256 samples after
a header) into one of its two pilot windows, while the correlator reads the
other. A window completes with its 256th sample. A partial window is dropped
when the deskew controller aborts it or when a header arrives early.

Pilot sequence
~~~~~~~~~~~~~~

The pilot of frame F is a QPSK sign pattern from a 23-bit Fibonacci LFSR with
the polynomial x^23 + x^18 + 1. The state ``s[22:0]`` is seeded with
``{7'h55, F[15:0]}``. Each step computes ``b = s[22] ^ s[17]``, shifts
``s = {s[21:0], b}`` and outputs ``b``. Sample n of the frame takes four steps:
the first output gives the sign of pilot X I, then X Q, Y I and Y Q. An output
of 0 means +1 and 1 means -1. The pilot symbol is ``p = sI + j*sQ``.

Pilot correlator
~~~~~~~~~~~~~~~~

For a completed window of frame F, with ``f_X[n]`` and ``f_Y[n]`` the window's
samples (n from 0 to 255), and for each element ``e`` = (i, j) with h11 = (X, X),
h12 = (X, Y), h21 = (Y, X) and h22 = (Y, Y):

.. code-block:: text

   c_e[k] = sum for n = k to 255 of f_i[n] * conj(p_j[n-k])

for each lag k from 0 to N-1: 4N complex correlations. With ``p = a + jb`` the
product is ``(fI*a + fQ*b) + j(fQ*a - fI*b)``, so the correlator uses adders
only. The sums are exact in 20 bits.

Sign-error LMS update
~~~~~~~~~~~~~~~~~~~~~

The error of each tap is its correlation, except that ``TARGET`` is subtracted
from the real part of ``c_h11[0]`` and ``c_h22[0]``, so that the co-polar main
taps settle at a set gain and are not walked to zero. Each tap of dwell d(F)
then steps against the sign of its error, I and Q separately:

.. code-block:: text

   tap.I = sat12(tap.I - 2^s * sign(err.I))     sign(0) = 0
   tap.Q = sat12(tap.Q - 2^s * sign(err.Q))

with ``s`` = ``BEAM_CTRL.step_shift``. The update is a read-modify-write of the
whole tap line of d(F) in the tap store, which the LMS holds from the first read
to the last write.

A window is used only if all of these hold; otherwise it is counted in
``SKIPPED`` and the line is not written:

- the last report of frame F that the partition held when the window's
  header arrived or received after it, before the correlation ended, has
  ``dw_fb_use`` high;
- ``BEAM_CTRL.lms_enable`` is 1;
- the line's pending flag is 0;
- the line's epoch E is not ahead of TFN: ``age(E)`` is below 65,534;
- F was sent at or after E: ``age(F) <= age(E)``;

where ``age(x) = (TFN - x) mod 2^16``. A used window writes the stepped taps with
the pending flag set and the epoch unchanged. While the flag is set, no
window of that dwell is used, because every such window was sent with the
taps from before the step. The prefetch that next loads the line clears the
flag and writes the switch frame (the first frame that uses the new taps) as
the epoch. Until that frame starts the epoch is ahead of TFN, so windows sent
before the switch are still refused. A dwell's taps therefore change at most
once per round trip and dwell cycle.

Note that an epoch more than 2^16 frames old aliases. A line that is not
stepped for that long (0.43 s) can then refuse windows for up to one round
trip.

Tap line and weight line
~~~~~~~~~~~~~~~~~~~~~~~~

A dwell's line is 8 words of 64 bits at SRAM address ``8*dwell + w`` (w = 0 to
7), bit ``64w + i`` of the line being bit ``i`` of word ``w``.

.. list-table::
   :header-rows: 1

   * - line
     - bits
     - content
   * - tap line
     - ``24t`` to ``24t+23``, t = e*N + k
     - tap k of element e (h11 = 0, h12 = 1, h21 = 2, h22 = 3), I low
   * - tap line
     - 480 to 495
     - epoch (a transmit frame number)
   * - tap line
     - 496
     - pending flag
   * - weight line
     - ``24i`` to ``24i+23``, i = (2b+p)*2 + s
     - weight of beam b, polarization p; s = 0 for the left neighbour (b-1),
       1 for the right (b+1); I low

Bits not listed are not used and are written back unchanged.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - source
     - period
     - domain
   * - ``core_clk``
     - port
     - 6.45 ns
     - data path, both levels
   * - ``fb_clk0`` to ``fb_clk3``
     - lane ports (``fb_clk`` at the partition)
     - 20 ns, both edges used
     - lane receiver write side
   * - ``cfg_clk``
     - port
     - 20 ns
     - register port front end
   * - ``test_clk``
     - all clock ports, mode ``shift`` only
     - 40 ns
     - every register

The lane clocks are asynchronous to each other and to ``core_clk``, and
``cfg_clk`` is asynchronous to all. In mode ``shift`` one tester clock drives
every clock port, ``scan_en`` is 1 and ``test_mode`` is 1.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Every crossing goes through a two-stage synchronizer of the wrapper
``xpic_sync``, or is data held stable while such a synchronizer carries its
qualifier.

.. list-table::
   :header-rows: 1

   * - crossing
     - from, to
     - scheme
   * - elastic buffer write pointer (Gray)
     - ``fb_clk``, ``core_clk``
     - synchronizer
   * - elastic buffer read pointer (Gray)
     - ``core_clk``, ``fb_clk``
     - synchronizer
   * - elastic buffer entries
     - ``fb_clk``, ``core_clk``
     - qualified by the write pointer
   * - lane reset state
     - ``fb_clk``, ``core_clk``
     - synchronizer
   * - core reset state
     - ``core_clk``, ``fb_clk`` and ``cfg_clk``
     - synchronizer
   * - configuration reset state
     - ``cfg_clk``, ``core_clk``
     - synchronizer
   * - register request toggle
     - ``cfg_clk``, ``core_clk``
     - synchronizer
   * - register address, write flag, write data
     - ``cfg_clk``, ``core_clk``
     - qualified by the request toggle
   * - register acknowledge toggle
     - ``core_clk``, ``cfg_clk``
     - synchronizer
   * - register read data
     - ``core_clk``, ``cfg_clk``
     - qualified by the acknowledge toggle
   * - reset ports
     - outside, each domain
     - reset synchronizer

Resets
------

Each domain has an active-low reset port: ``core_rst_n``, ``cfg_rst_n`` and
``fb_rst_n0`` to ``fb_rst_n3`` (``fb_rst_n`` at the partition). ``cfg_rst_n`` and
the lane resets are asserted asynchronously and released through a two-stage
synchronizer in their own domain. ``core_rst_n`` is synchronized in both
directions by the top: its assertion first clears every SRAM enable on a
``core_clk`` edge (``core_mem_off``) and resets the logic one cycle later, so that
no SRAM sees its address or write enable change inside its setup and hold
window. The synchronized core reset drives the partitions' ``core_rst_n`` pins.
With ``test_mode`` at 1 every reset synchronizer is bypassed and the port
drives its domain directly.

The core reset reaches the logic four ``core_clk`` cycles after ``core_rst_n``
falls, and the outputs are not defined before that, also at power-up. The clock
of a domain must run while its reset is low. Every clock runs during each
reset's minimum length. No port accepts a transfer while the logic behind it is
in reset: ``tx_ready`` and ``reg_ack`` are low and lane samples are dropped.
Note that an access which the core made before its reset may still be
acknowledged until the core's reset state has crossed to ``cfg_clk``, that is
up to 4 ``core_clk`` cycles plus 5 ``cfg_clk`` cycles after ``core_rst_n``
falls.

.. list-table::
   :header-rows: 1

   * - reset alone
     - effect
     - minimum length
   * - ``core_rst_n``
     - Clears all core logic of the top and the partitions: registers, pointers,
       tap and weight banks, correlator, the read sides of all elastic buffers
       and the core side of the register handshake. Through synchronizers it
       also clears the write sides of the elastic buffers and the request toggle
       of the register port. SRAM contents are kept. ``CTRL.enable`` and
       ``CTRL.mute`` are 0 afterwards. An acknowledged register access stays acknowledged until
       ``reg_req`` falls; an access that was not yet acknowledged is made after
       the reset ends.
     - 16 ``core_clk`` cycles
   * - ``fb_rst_n<b>``
     - Clears lane b's write side and, through a synchronizer, its read side.
       The lane's deskew buffer is kept. The lane discards samples to its next
       header and reports a restart unless it is already discarding. All four
       partitions then drop their partial windows and the lanes realign.
     - 4 ``fb_clk`` cycles
   * - ``cfg_rst_n``
     - Clears the ``cfg_clk`` side of the register port and, through a
       synchronizer, the core side of the handshake. An access in flight is
       not acknowledged; if the core side had already made it, it stays made.
     - 4 ``cfg_clk`` cycles

The core reset's length covers its own synchronizer (3 cycles), the SRAM
disable cycle and three cycles of the slowest other clock (60 ns) that it must
reach. The lane and configuration resets cover their own synchronizer and
three ``core_clk`` cycles.

Register port
-------------

The register port is a four-phase request and acknowledge handshake on
``cfg_clk``. The host raises ``reg_req`` with ``reg_we``, ``reg_addr`` and
``reg_wdata`` stable, the block raises ``reg_ack`` with ``reg_rdata`` once the
access is made, the host lowers ``reg_req``, and the block lowers ``reg_ack``.

On the ``cfg_clk`` side a new request inverts a request toggle, which crosses to
``core_clk``. There the address and data are captured into core registers and
one access is made to a top register, a top SRAM or a partition's register bus.
An acknowledge toggle returns, and the read data is captured on the ``cfg_clk``
side. The ``cfg_clk`` side keeps the state of an acknowledged access through a
core reset: once raised, ``reg_ack`` stays high until ``reg_req`` falls, and
after a core reset only a request that was never acknowledged is sent again.

Test
----

Scan is inserted after the floorplan. Chains never mix clock domains, never end
on a synchronizer's first stage, and hold at most 1,000 flip-flops. The
partition has six chains: 0 to 4 on ``core_clk`` and 5 on ``fb_clk``. The top has
29 scan ports: chains ``6b`` to ``6b+5`` are beam b's, 24 to 27 are the top's
``core_clk`` chains and 28 its ``cfg_clk`` chain. Reset synchronizers are
bypassed and clock gates are forced open by ``test_mode`` and ``scan_en``.
The spare flip-flops (Spare cells) are plain flip-flops, and no chain holds
them: 44 in each partition and 40 in the top.

Clock gates are instantiated only through the wrapper ``xpic_clock_gate``
(``sg13g2_slgcp_1``, test enable from ``scan_en``).

Floorplan
---------

The die is a 2:1 rectangle under 7 mm2. The four partitions stand in a row
along the south edge, beam 0 at the west, with channels of at most 40 um
between them and above them, and margins of about 40 um to the west, east and
south die edges. The top's own logic and its two SRAMs fill the band above
them.

.. list-table::
   :header-rows: 1

   * - item
     - first estimate
     - as built
   * - partition outline
     - 800 x 1400 um
     - 814.56 x 1338.12 um
   * - die
     - 3400 x 1700 um
     - 3457.44 x 1728.72 um (5.98 mm2)
   * - channels between partitions
     - 40 um
     - 39.84 um (83 tracks)
   * - channel above the partitions
     - 40 um
     - 37.80 um (10 rows)
   * - north band
     - 3400 x about 260 um
     - 3378 x 268 um

The outlines were first sized from the expected routed cell area, about 1.3
times the first synthesis's area (scan flip-flops add 8 to 13%, the clock tree
and repairs 15 to 20%), at 66% utilization. The first routed builds grew the
partition's logic by 1.25 times its synthesis, and the outlines above are
sized from that. Both dimensions are whole numbers of sites and rows.

Every partition's origin must lie on the top's tracks and rows, so that the
partition's pins meet the top's routing grid. The top's vertical tracks are
0.48 um apart and its rows 3.78 um high (9 horizontal tracks of 0.42 um). The
channels are therefore whole numbers of tracks across and of rows up, at most
40 um:

- across, 83 tracks give 39.84 um (84 would give 40.32 um, over the limit);
- up, 10 rows give 37.80 um (11 rows would give 41.58 um).

The core margin is 83 sites (39.84 um) west and east and 11 rows (41.58 um)
south, so the die is 2 x 39.84 + 4 x 814.56 + 3 x 39.84 = 3457.44 um wide, and
half that, 1728.72 um, high. The band starts 10 rows above the partitions, at
1417.50 um, and reaches the core's top row at 1685.88 um.

Utilization is cell area (scan, tree and repair buffers included, fill
excluded) plus SRAM area, over core area, measured on the routed database of
each level. The top's core is taken without the partitions and channels.

The outline of release 1.1 is that of release 1.0. In release 1.1 the
partition's routed cells take 498,216 um2 as before, which with the SRAMs'
192,158 um2 fill its core of 1,044,986 um2 to 66.1%, so the partition cannot
shrink at 66%. The die width is set by the partitions (4 x 814.56 um plus five
channels and margins) and its height by the 2:1 ratio, so the die cannot
shrink either. Narrowing the partition by two sites (0.96 um) would need one
more row to keep its core, and would take 3.84 um off the die's width, 1.92 um
off its height and 5.70 um off the band. The band would lose about 20,000 um2,
and the top, whose cells take 461,699 um2 with 142,669 um2 of SRAMs in
906,523 um2 (66.7%), would rise to 68.2%. The top's recovered 9,426 um2 is
therefore left as room in the band.

In release 2.0 the outline is unchanged. With the spare cells, the
partition's routed cells take 507,959 um2 (67.0% of its core) and the top's
462,237 um2 (66.7% of the band), measured by make check-utilization on the
release run's databases.

Partition
~~~~~~~~~

Laid across, the tap store (784 x 119 um) would block Metal1 to Metal4 over
784 um of the core's 794.40 um width, so all three SRAMs stand as upright
strips (rotated 90 degrees) along the partition's side edges,
with their pins facing inward. The tap store is on the east side from the north
edge down, beside the FIR and LMS. The two pilot windows are stacked on the
west side, beside the correlator. The lane receiver, elastic buffer and deskew
buffer are at the south middle, next to the lane pins, so that the Gray
pointers never pass an SRAM edge. The FIR fills the north of the centre column
under the beam pins, with the tap registers between the tap store and the
multiplier array.

Each SRAM's read data is registered in flip-flops at its pins with no logic
before them, because the read takes 5.15 ns of the 6.45 ns cycle at the slow
corner. SRAM inputs need hold padding of up to about 1.4 ns at the slow corner.

The partition routes signals on Metal2 to Metal5. Its power grid is Metal1
rails and TopMetal1 straps, which cross the SRAMs' Metal4 supply pins and join
them through a via stack, and its supply pins are on TopMetal1.

Top
~~~

The weight store lies along the north edge at the east end, over the co-beam
canceller and the DAC stage. The dwell schedule lies along the north edge west
of the middle. Both have their pins facing south. The register port pins and
the ``cfg_clk`` logic sit in the gap between them, and the transmit input stage
is at the west end. With the co-beam stage at the east end, the widest bus cut
is just west of it: the transmit bits of beam 3 and the outputs of beams 0 to 2
(about 200 wires) plus the partitions' control buses. The band's height is set
from that cut as well as from its cell area. The buses run on Metal3 and Metal5
in the band, and on Metal5 over the two SRAMs, whose abstracts block only
Metal1 to Metal4.

The top routes signals up to TopMetal1 and feeds power on TopMetal2, joined to
the partitions' TopMetal1 pins. The static IR drop limit of 3% is shared out as
1.5% in the partition and 1.5% in the top, since the drops of the two levels
add.

Spare cells
~~~~~~~~~~~

A fix found after tape-out should need new metal masks only. Both levels
therefore carry islands of spare cells, set down as fixed cells in the
standard-cell area before global placement (flow/spares.tcl). A later
metal-only ECO connects them and adds or moves no cell.

We derived the mix of one island from the fixes that this design is likely to
need:

.. list-table::
   :header-rows: 1

   * - likely fix
     - example in this design
     - cells it takes
   * - a gate on a control path
     - an extra qualifier on a window's use, a missing term in a hold-off
     - ``nand2_1``, ``nor2_1``, ``a21oi_1``, ``o21ai_1``, with ``inv_1``
   * - a register bit
     - a flag delayed one cycle, a sticky status bit
     - ``dfrbpq_1``
   * - a mux on a datapath bit
     - a bypass of one operand bit
     - ``mux2_1``
   * - an inverted polarity
     - an active-high enable taken as active-low
     - ``inv_1``, or ``xor2_1`` where a register bit selects it
   * - a far load, or a new leaf of a full net
     - a fix whose output runs to the edge of the island's reach
     - ``buf_4``
   * - hold on a new path
     - a new input to an SRAM, which needs up to 1.4 ns of padding
     - ``dlygate4sd3_1``

An island holds two of each cell that a fix usually needs in pairs (a register
bit with its hold mux, a set and a clear term, an inversion on both sides of a
gate, a buffer on each leg of a split net) and one of the others:

.. list-table::
   :header-rows: 1

   * - cell
     - in one island
   * - ``sg13g2_dfrbpq_1``, ``sg13g2_mux2_1``, ``sg13g2_nand2_1``,
       ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_4``
     - 2 each
   * - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``, ``sg13g2_xor2_1``,
       ``sg13g2_dlygate4sd3_1``
     - 1 each
   * - ``sg13g2_tielo``, ``sg13g2_tiehi``
     - 4 and 1

The 16 logic cells have 29 inputs tied low and two reset pins tied high. The
library's fanout limit of 8 holds for a tie net as for any other, so each
island has four tie-low cells and one tie-high cell of its own, 21 cells in
all, abutted in two rows of about 38 um (288 um2). Every input is tied, every output is
left open, and every cell is fixed in place. The gates, the tie cells and
their nets are also marked so that repair, resizing and filler leave them
alone. The flip-flops are not marked, because the tree builder moves their
clock pins onto its leaf nets. Nothing else changes a flip-flop whose output
is open.

The spare flip-flops' clock pins are on a clock tree, and their reset pins
are tied inactive:

- The tree's leaves are held to the fanout limit of 8, and the builder fills
  them, so a metal-only ECO could not add a clock sink without a new buffer.
  On the tree, the spare flip-flops are balanced and timed with the rest, and
  a fix only connects D and Q. They are counted in the insertion delay and
  skew of their clock, and their clock pins add to the clock power.
- Most islands are on ``core_clk``. In each partition the island nearest the
  lane receiver (x 407 um, y 120 um) is on ``fb_clk``, and in the top the
  island by the register port (x 1160 um, y 1625 um) is on ``cfg_clk``. A
  status bit read on ``cfg_clk`` takes its source flip-flop from a
  ``core_clk`` island and its two synchronizer stages from the ``cfg_clk``
  island. A fix on one of the lane's falling-edge registers is not covered,
  since it needs an inverted clock.
- A tied reset keeps the spares off the reset nets and out of their recovery
  checks. A fix that needs a reset connects the pin to the nearest branch of
  that domain's reset. Where that branch is at the fanout limit, one of the
  island's ``buf_4`` takes over one of its sinks and the new pin.
- The spare flip-flops are plain ``dfrbpq_1``, not scan flip-flops, and no
  scan chain includes them. A register bit added by a metal-only ECO is not
  scanned, and the logic that it gates loses that much stuck-at coverage.

A datapath fix takes one ``mux2_1`` a bit, so an island serves two bits and
two islands within reach serve four. A change to a whole field (a 12-bit
coefficient, say) needs a base-layer respin.

We chose the count from the reach that a fix needs, at about 1.5 to 2% of each
level's synthesized cells, and spread the islands so that no site is far from
one:

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - spare cells
     - share of synthesized cells
     - share of placed cells
     - farthest site from an island (limit)
   * - partition
     - 22
     - 462
     - 1.8% of 25,419
     - 1.5% of 30,076
     - 200.6 um (205 um)
   * - top
     - 20
     - 420
     - 2.0% of 20,791
     - 1.4% of 29,398
     - 315.2 um (320 um)

The distances are Manhattan, from every site of every row outside the
keep-outs, sampled every 5 um, to the nearest island's centre. The island's
farthest cell lies up to 21 um further.

In the partition, 18 islands stand on a grid of three columns by six rows in
the centre column between the SRAM strips (x at 228, 407 and 586 um, y from
120 to 1220 um every 220 um). The island of the third column at 780 um stands
20 um further east, at 606 um, because at 586 um it raised the crowded wiring
of the LMS update and the tap registers by one track over global routing's
margin. The pilot windows stand from (10.08, 11.34) and (10.08, 467.98) um
and the tap store from (685.70, 542.30) um. Each strip has a keep-out of
40 um toward the logic on three sides and 10 um on its pin side. Two islands
stand beside the tap store's south end (x 740 um, y 130 and 380 um) and two
above the pilot windows (x 75 um, y 1025 and 1230 um).

In the top's band (y 1417.50 to 1685.88 um), the islands west of the co-beam
stage stand in two rows, at 1480 um under the SRAMs' keep-out line
(1557.10 um) and at 1625 um beside the SRAMs, and in one row where an SRAM
stands above. Six stand over the dwell scheduler and register port, between
x 700 and 1400 um, and three at the west end by the transmit input stage.
Over the co-beam stage, nine islands stand about 230 um apart in the band's
bottom row (1432 um) and top row (1668 um), between x 1640 and 2540 um. Two
stand under the weight store by the DAC stage, at 1487 um and x 2990 and
3310 um. No island stands between x 2592 and 2900 um, where the weight
store's pins face partition 3's deskew and scan pins across the band's most
crowded rows. The first builds put islands inside the multiplier array and
in that corner, and both cost timing or routing (runs/respin_2_0.rst). The
farthest site of the top lies in that corner, 315 um from an island.

At the slow corner, with sign-off's capacitance scale of 1.12, a wire of
205 um carries 43 fF and has an Elmore delay of 8 ps, and one of 320 um
65 fF and 21 ps. The load adds 210 to 470 ps to a ``_1`` driver, but only 45
to 80 ps to a ``buf_4``. A gate put into a net at the far edge of its
island's reach therefore costs up to about 0.8 ns: the old driver's extra
load on the near leg, and a ``buf_4`` (about 0.29 ns with its wire) on the
far leg. Such a fix suits a path with that much slack.

The islands take 6,347 um2 of the partition's core (0.6 points of
utilization) and 5,770 um2 of the top's band (0.6 points). Utilization is
counted with them.

CI's floorplan check counts each level's spares by type and checks every
island's mix, ties, open outputs, clock pins and fixed placement, and holds
the largest distance to the limit above. It is run once more on a copy of
the placed layout with one island taken out, where it must fail.

Clock structure
---------------

- ``core_clk`` has an insertion delay of at most 5.9 ns and a skew of at most
  0.8 ns over every register of the top and the four partitions, at the slow
  corner. The top's tree balances the partitions' clock pins against the
  partitions' own insertion delay, and flat timing across both levels shows
  it. SRAM clock pins may be advanced to help the read path, within the skew
  bound.
- Each lane clock has an insertion delay of at most 3.0 ns (aim 1.5 ns) and a
  skew of at most 0.5 ns within its lane. The lane data changes 1.0 to 4.5 ns
  after each ``fb_clk`` edge, so each half is captured by the opposite edge
  10 ns later. Setup then has more than 4 ns at both corners, and hold binds at
  the slow corner: the data path must be longer than the lane tree's insertion
  less about 0.9 ns. The capture flip-flops sit at the pins, and a lane input gets
  delay cells only where hold at the slow corner needs them. With the lane
  tree at 0.5 ns none do, and the setup margin stays above 4 ns.
- Every Gray pointer bus has at most 1.0 ns of skew between its bits and at
  most 5.0 ns from launch to the first synchronizer stage, at both corners.
