Chiloe-RXP units and their interfaces
=====================================

The core is a pipeline with no backpressure. Every unit hands its results to
the next one as a one-cycle valid pulse with a record beside it, in frame
order. The records are the packed structs of the package ``rxp_pkg``. Only the
descriptor FIFO can refuse an item, and it drops and counts it.

.. list-table::
   :header-rows: 1
   :widths: 20 16 64

   * - unit
     - clocks
     - job
   * - ``rxp_ingress``
     - aon
     - port registers for ``mac_*``, frame start, dropping after a reset,
       null beat
   * - ``rxp_passthrough``
     - aon, pass
     - delay line to the ``pb_*`` registers, four cycles port to port
   * - ``rxp_capture``
     - aon, parse
     - header window of ``HDR_BYTES`` bytes per frame
   * - ``rxp_parser``
     - aon, parse
     - walks the layers, prefix and pseudo-header sums, IPv4 header checks,
       lookup key
   * - ``rxp_beat_sum``
     - aon, csum
     - sum and length of every frame
   * - ``rxp_lookup``
     - aon, lookup
     - hashes, eight SRAMs, stash, write buffer, clear sweep
   * - ``rxp_descriptor``
     - aon, csum, desc
     - joins the three result streams, outer and inner ``rxp_checksum``
       units, length rules, FIFO, ``desc_*`` port
   * - ``rxp_ring_node``
     - ring
     - ring framing, forwarding, responses, ring side of the crossing
   * - ``rxp_registers``
     - aon
     - core side of the crossing, register map, counters
   * - ``rxp_clock_control``
     - root
     - root clock gates and their enables
   * - ``rxp_reset_sync``
     - aon, ring
     - reset synchronisers

Clocks and resets inside the core
---------------------------------

``clk`` in a unit's port list is the always-on clock. Every valid bit,
state machine, counter and queue pointer sits on it. ``clk_data`` (and
``clk_csum`` in the descriptor unit) is the unit's gated group clock, which
clocks only data registers. A data register on a group clock may load in
every cycle, but nothing reads it while its valid bit is low.

A group clock ticks at an edge when the group's enable was high in the cycle
before. The enable is the OR of ``beat_arrived`` (the ingress's registered
``mac_tvalid``), the core reset and the ``busy`` outputs of the group's units,
held for two more cycles after it falls. The ingress data register is on the
always-on clock behind a gate of its own, enabled by ``mac_tvalid``. A unit's ``busy`` is therefore the OR of its input valid bits and every
valid or not-empty bit inside it, so that the group clock runs whenever a
data register of the unit has something to load.

``reset`` is the core's synchronous reset, active high, from the reset
synchroniser. Only the synchronisers use an asynchronous clear.

Streams
-------

Ingress to the pass-through, capture and beat sum
  ``beat_valid`` and ``beat`` (``beat_t``): one accepted beat, in the cycle
  after the edge that sampled it at ``mac_*``. ``beat.first`` marks the first
  beat of a frame. ``null_valid`` is high for the one cycle in which the null
  beat after a reset enters the delay line, at the place of a beat sampled at
  the third edge after ``rst_n`` rises. It is never high with
  ``beat_valid``.

Capture to parser
  ``window_valid`` and ``window`` (``window_t``), once per frame, at most two
  cycles after the ``beat_valid`` of the beat that closes the window (the
  beat that brings the byte count to ``HDR_BYTES``, or the last beat).
  ``window.data`` byte *k* is frame byte *k* for *k* below ``window.bytes``
  and zero above. ``window.bytes`` is the smaller of the frame length and
  ``HDR_BYTES``. ``window.frame_end`` is set when the frame ended in the
  window.

Parser to descriptor
  ``parse_valid`` and ``parse_result`` (``parse_result_t``), once per window,
  at most seven cycles after ``window_valid``. ``exception`` is the first
  class that parsing found (never 1; the length rules after parsing are the
  descriptor's). The flag fields are what parsing found. ``outer_l4_mode``
  and ``inner_l4_mode`` say whether the checksum is not checked, verified, or
  failed outright (a zero UDP checksum where none is allowed).
  ``outer_prefix`` is the sum of the bytes ahead of the outer L4 header, and
  ``inner_prefix`` of those ahead of the inner L4 header. ``outer_pseudo``
  and ``inner_pseudo`` are the sums of the pseudo-headers. ``padding`` is the
  sum of the bytes from the end of the outer datagram to the end of the
  frame, when the frame ended in the window, else 0. ``expected_length`` is
  the offset of the end of the outer datagram and ``length_check`` says that
  it is known (the frame is IP and parsing reached the length field).

Parser to lookup
  ``lookup_request_valid`` and ``lookup_request`` (``lookup_request_t``),
  exactly once per window, in order, at most four cycles after
  ``window_valid``. ``needed`` is set for GUE frames that parsing has not
  stopped by the end of the GUE layer.

Lookup to descriptor
  ``lookup_result_valid`` and ``lookup_result`` (``lookup_result_t``), exactly
  once per request, in order, at most five cycles after it. A request that is
  not needed gives status 0.

Beat sum to descriptor
  ``frame_sum_valid`` and ``frame_sum`` (``frame_sum_t``), once per frame, at
  most three cycles after the last beat's ``beat_valid``: the sum of every
  byte of the frame, the length saturated at 16,383, ``oversize`` above
  that, and ``mac_error`` if any beat had ``err``.

Descriptor to registers
  ``event_valid``, ``event_dropped`` and ``event_descriptor``: one cycle for
  every descriptor made, with the descriptor and whether the FIFO dropped it.
  The counters count from these.

Registers to lookup
  ``table_request_valid`` stays high, with ``table_request`` steady, until
  ``table_done`` pulses, and falls in the next cycle. With ``table_done``,
  ``table_not_ready`` says the clear sweep refused the access, and
  ``table_read_data`` holds a read's value. Stash accesses never wait.
  ``table_ready`` is high once the clear sweep has ended.

Registers to parser
  ``gue_config``: the four GUE port registers, static between ring writes.

Ring node to registers
  A four-phase handshake through two-flop synchronisers. The ring side holds
  ``cross_write``, ``cross_address`` and ``cross_write_data`` steady and
  raises ``cross_request``. The core side performs the access, holds
  ``cross_status`` and ``cross_read_data`` steady and raises ``cross_ack``.
  The ring side takes the response and drops the request, then the core side
  drops the acknowledge. ``cross_core_active`` is low from a core reset until
  the core side has seen the request low, so that the ring side sees every
  core reset and withdraws a request caught by one. It is also low while a
  table access goes on after its request has fallen, which happens only when
  the ring side was reset during the access. A ring side coming out of reset
  therefore cannot pair a new request with the old acknowledge.

Latency
-------

The budget from the edge that samples a frame's last beat to ``desc_valid``
is 16 cycles. Window 2, parser 7, then the descriptor unit's checksum finish,
FIFO and output register 4 to 5. The lookup (request at most 4 cycles after
the window, result at most 5 after that) and the frame sum (3 cycles) run
beside the parser and must not lengthen it.
