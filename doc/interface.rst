Mimas-XPIC interface
====================

This is what is seen at the ports and registers of ``xpic_top`` and of the
beam partition ``xpic_beam``. Behaviour behind it is in the specification
(doc/specification.rst). Cycles are ``core_clk`` cycles unless stated.

Top ports
---------

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - main clock, 155 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``cfg_clk``
     - in
     - 1
     -
     - register port clock, 50 MHz
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - register port reset, active low
   * - ``tx_valid``
     - in
     - 1
     - ``core_clk``
     - transmit word valid
   * - ``tx_ready``
     - out
     - 1
     - ``core_clk``
     - one cycle in each slot while running
   * - ``tx_data``
     - in
     - 192
     - ``core_clk``
     - transmit word, beam b polarization p at bit ``(2b+p)*24``, I low
   * - ``dac_valid``
     - out
     - 1
     - ``core_clk``
     - one cycle for each transfer, 16 cycles after it
   * - ``dac_data``
     - out
     - 192
     - ``core_clk``
     - output word, same layout as ``tx_data``
   * - ``fb_clk<b>``
     - in
     - 1
     -
     - lane b forwarded clock, 50 MHz, b = 0 to 3
   * - ``fb_rst_n<b>``
     - in
     - 1
     - async
     - lane b reset, active low
   * - ``fb_data<b>``
     - in
     - 16
     - ``fb_clk<b>``, both edges
     - lane b data
   * - ``fb_valid<b>``
     - in
     - 1
     - ``fb_clk<b>``
     - lane b sample valid, with the X half
   * - ``fb_frame<b>``
     - in
     - 1
     - ``fb_clk<b>``
     - lane b header marker, with the X half
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - register request
   * - ``reg_we``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - ``cfg_clk``
     - register address
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: reset synchronizers bypassed
   * - ``scan_in``
     - in
     - 29
     - chain's clock
     - scan chain inputs
   * - ``scan_out``
     - out
     - 29
     - chain's clock
     - scan chain outputs

Partition ports
---------------

Every partition input and output is registered at the partition edge, except
the lane inputs, which go straight to the capture flip-flops, and the clock,
reset, scan and test pins. ``core_mem_off`` is not registered either, because a
pin flip-flop would cost its one-cycle lead over ``core_rst_n``.

.. list-table::
   :header-rows: 1

   * - pin
     - dir
     - width
     - description
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     - core clock, synchronized core reset from the top
   * - ``core_mem_off``
     - in
     - 1
     - SRAM enables off, one cycle ahead of ``core_rst_n``; falls no later
       than ``core_rst_n`` rises
   * - ``beam_in_valid``
     - in
     - 1
     - beam sample valid, at most once in 4 cycles
   * - ``beam_in_data``
     - in
     - 48
     - X in 23:0, Y in 47:24, I low
   * - ``beam_in_bank``
     - in
     - 1
     - bank tag of the sample
   * - ``beam_out_valid``
     - out
     - 1
     - high 8 cycles after ``beam_in_valid``, with ``u_X``
   * - ``beam_out_data``
     - out
     - 48
     - ``u_X`` in 23:0 from the valid cycle, ``u_Y`` in 47:24 two cycles later
   * - ``rb_req``
     - in
     - 1
     - register bus request, a one-cycle pulse
   * - ``rb_we``, ``rb_addr``, ``rb_wdata``
     - in
     - 1, 12, 32
     - with ``rb_req``
   * - ``rb_ack``
     - out
     - 1
     - one-cycle pulse when the access is made
   * - ``rb_rdata``
     - out
     - 32
     - with ``rb_ack``
   * - ``dw_tx_frame``
     - in
     - 16
     - transmit frame count TFN
   * - ``dw_pf_req``
     - in
     - 1
     - prefetch request, a one-cycle pulse
   * - ``dw_pf_dwell``, ``dw_pf_bank``, ``dw_pf_frame``
     - in
     - 5, 1, 16
     - dwell to load, bank to load, switch frame (new epoch); read only in
       the cycle of ``dw_pf_req``
   * - ``dw_pf_busy``
     - out
     - 1
     - high from the request until the bank is loaded
   * - ``dw_fb_valid``
     - in
     - 1
     - d(F) for a window, a one-cycle pulse
   * - ``dw_fb_frame``, ``dw_fb_dwell``, ``dw_fb_use``
     - in
     - 16, 5, 1
     - F, d(F), window may be used; read only in the cycle of
       ``dw_fb_valid``
   * - ``dsk_level``
     - out
     - 5
     - deskew buffer fill, 0 to 16
   * - ``dsk_head_header``
     - out
     - 1
     - the sample at the head is a header
   * - ``dsk_head_frame``
     - out
     - 16
     - frame number of the last header that reached the head
   * - ``dsk_popped_header``
     - out
     - 1
     - a header was released, a one-cycle pulse
   * - ``dsk_restart``
     - out
     - 1
     - lane restart (reset or lost samples), a one-cycle pulse
   * - ``dsk_pop``
     - in
     - 1
     - release the head sample into the pilot window
   * - ``dsk_align``
     - in
     - 1
     - drop samples at the head until a header is there
   * - ``dsk_drop``
     - in
     - 1
     - drop the head sample, a one-cycle pulse
   * - ``dsk_abort``
     - in
     - 1
     - drop the partial pilot window, a one-cycle pulse at least two cycles
       after the last ``dsk_pop``
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6
     - chains 0 to 4 on ``core_clk``, 5 on ``fb_clk``
   * - ``fb_clk``, ``fb_rst_n``
     - in
     - 1
     - lane clock and lane reset
   * - ``fb_data``, ``fb_valid``, ``fb_frame``
     - in
     - 16, 1, 1
     - lane inputs

A register bus request waits in the partition while the tap store is busy, so
``rb_ack`` may come any number of cycles after ``rb_req``. The top sends one
request at a time.

The partition keeps the last dwell report until the next one or a core reset.
One cycle after ``CTRL.enable`` rises, the top sends a session report: a
``dw_fb_valid`` pulse with ``dw_fb_use`` low and ``dw_fb_frame`` and
``dw_fb_dwell`` as in the last report. It replaces the report kept from the
last session, so no window of the new session's hold-off is used.

Register map
------------

Addresses are word addresses on ``reg_addr``. An address that is not listed
reads as 0 and ignores writes. Bits outside a register's fields read 0 and
ignore writes. Every access is acknowledged.

.. list-table::
   :header-rows: 1

   * - address
     - target
   * - 0x0000 to 0x00FF
     - top registers
   * - 0x1000 to 0x11FF
     - weight store: word w, low half at 0x1000 + 2w, high half at 0x1001 + 2w
   * - 0x2000 to 0x20FF
     - dwell schedule, entry e at 0x2000 + e
   * - 0x8000 + 0x1000*b + a
     - partition b, register bus address a (a from 0x000 to 0xFFF)

Top registers
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - R
     - 0x58500001
     - identification
   * - 0x0001
     - ``CTRL``
     - RW
     - 0
     - 0 ``enable``; 1 ``lms_enable`` (while 0, every window is reported
       with ``dw_fb_use`` low); 2 ``start_page``; 7:4 ``mute``, beam b at
       bit 4 + b
   * - 0x0002
     - ``START_FRAME``
     - RW
     - 0
     - 15:0 frame number of the first transfer after ``enable`` rises
   * - 0x0003
     - ``ROUND_TRIP``
     - RW
     - 45410
     - 15:0 longest round trip in frames: the LMS hold-off and the feedback
       pointer's largest age
   * - 0x0004
     - ``PAGE_SWITCH``
     - RW
     - 0
     - 15:0 switch frame S (write arms a switch); 16 ``busy`` (read only)
   * - 0x0005
     - ``STATUS``
     - R, W1C
     - 0x8
     - 0 transmit page; 1 feedback page; 2 switch busy; 3 hold-off; 4
       running; 11:8 ``lane_unaligned`` (sticky); 12 ``frame_mismatch``
       (sticky); 13 ``refused`` (sticky); 14 ``prefetch_late`` (sticky)
   * - 0x0006
     - ``TX_FRAME``
     - R
     - 0
     - 15:0 TFN
   * - 0x0007
     - ``FB_FRAME``
     - R
     - 0
     - 15:0 FPF

``running`` is 1 from the moment ``tx_ready`` may rise after ``enable`` until
two cycles after ``enable`` is cleared, or until the core is reset. Writing 1
to a sticky bit of ``STATUS`` clears it.

Beam mute
~~~~~~~~~

While ``CTRL.mute[b]`` is 1, beam b's words on ``dac_data`` (bits ``48b`` to
``48b + 47``) are zero and the neighbour beams ``b - 1`` and ``b + 1`` (modulo 4)
leave as if beam b's samples were zero. ``dac_valid`` and the other beams'
timing do not change.

A transfer takes ``mute`` as ``CTRL`` holds it 9 cycles after the transfer, for
its X and Y halves and for both neighbours' sums. For a write that the core
makes in cycle ``w`` (``CTRL`` holds the new value from cycle ``w + 1``):

.. list-table::
   :header-rows: 1

   * - transfer in cycle
     - ``dac_valid`` in cycle
     - ``mute`` used
   * - ``w - 9`` or earlier
     - ``w + 7`` or earlier
     - the old value
   * - ``w - 8`` or later
     - ``w + 8`` or later
     - the new value

Cycle ``w`` ends with the sixth ``core_clk`` rising edge after the ``cfg_clk``
rising edge that sends the request, which is the second ``cfg_clk`` rising edge
that samples ``reg_req`` high. In silicon it may end one edge later. A
transfer made before the first ``cfg_clk`` edge that samples ``reg_req`` high
always keeps the old value, and one made after ``reg_ack`` rises always has the
new value. ``core_rst_n`` clears ``mute``; ``cfg_rst_n`` alone does not change
it. A ``CTRL`` write that was not yet acknowledged at a core reset is made after
the reset and follows the same rule from the cycle in which it is made. A read
of ``CTRL`` returns ``mute`` in bits 7:4 and 0 in bit 3. Because ``mute`` shares
``CTRL`` with ``enable``, it is changed by a read-modify-write of ``CTRL``.

The bound at the first ``cfg_clk`` edge holds with 0.65 ns to spare at a
``cfg_clk`` period of 20 ns and needs a period of at least 19.35 ns.

Partition registers
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``BEAM_CTRL``
     - RW
     - 0
     - 0 ``lms_enable``; 7:4 ``step_shift`` s (0 to 11)
   * - 0x001
     - ``TARGET``
     - RW
     - 0
     - 19:0 co-polar target, signed
   * - 0x002
     - ``BEAM_STATUS``
     - R, W1C
     - 0x1
     - 0 lane restart seen (sticky); 1 window dropped: a partial window, or
       a completed one that found both windows held (sticky); 2 prefetch
       late: a sample arrived tagged for the bank that a prefetch was still
       loading, and its output is not defined (sticky)
   * - 0x003
     - ``UPDATES``
     - R
     - 0
     - 15:0 tap lines stepped
   * - 0x004
     - ``SKIPPED``
     - R
     - 0
     - 15:0 completed windows not used
   * - 0x800 to 0x9FF
     - tap store
     - RW
     - kept
     - word w, low half at 0x800 + 2w, high half at 0x801 + 2w

Requests that meet on one resource
----------------------------------

.. list-table::
   :header-rows: 1

   * - resource
     - requests
     - outcome
   * - tap store
     - LMS line update, prefetch, host access
     - The LMS holds the store from the first read of a line to its last
       write. A prefetch or host access that arrives meanwhile waits and is
       made after it. When several wait, the prefetch goes first, then the
       LMS, then the host. A host write to the line of the active or
       prefetched dwell takes effect at the next load of that line.
   * - tap store
     - prefetch of a line with its pending flag set
     - The prefetch loads the stepped taps, then writes the line's word 7 with
       the flag cleared and the switch frame as epoch, before the store is
       released.
   * - weight store
     - prefetch, host access
     - The prefetch goes first; a host access waits for it.
   * - dwell schedule
     - transmit pointer, feedback pointer, host
     - One access a cycle, in that order of priority. A host write to a page
       that either pointer uses is refused.
   * - page-switch register
     - host write while ``busy``
     - Refused; the armed switch is kept.
   * - pilot windows
     - window fill, correlator
     - Each owns one window; they swap when a window completes and the
       correlator and LMS are idle. A window that completes while both windows
       are still held is dropped and counted in ``SKIPPED``.
   * - register handshake
     - ``core_rst_n`` during an access
     - Before ``reg_ack`` rises: the access is made after the reset ends and
       then acknowledged. After ``reg_ack`` has risen: ``reg_ack`` stays high
       until ``reg_req`` falls, and the access is not made again.
   * - register handshake
     - ``cfg_rst_n`` during an access
     - The access is not acknowledged. If the core side had made it, it stays
       made. ``reg_ack`` is low after the reset.
