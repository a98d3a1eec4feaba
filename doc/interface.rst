Chiloe-RXP interface
====================

Chiloe-RXP takes Ethernet frames from the MAC, passes every beat unchanged to
the packet buffer four cycles later, and emits one 96-bit descriptor for each
frame. The descriptor carries the queue and policy found by the GUE lookup,
the status of the outer and inner checksums, and the exception class of a
frame that could not be parsed. A register ring on its own clock writes the
lookup table and reads the counters.

This document is written so that the block can be verified from it. Where two
requests can meet on one address or resource, it gives the outcome or says
that the order is free.

Clocks and conventions
----------------------

``clk`` runs at 1.0 GHz and clocks everything except the ring node, which runs
on ``ring_clk`` at 200 MHz. The two clocks are asynchronous. All ports are
sampled and driven on rising edges of their own clock. The 1.2 GHz grade
(``chiloe_rxp_fast``) runs ``clk`` at 833 ps; the counts of ``ring_clk``
edges and cycles in this document hold at either ``clk``.

Edges are counted as the edge at which a value is sampled. "Beat *n*" means
the beat sampled at ``mac_*`` at edge *n*.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``, ``rst_n``
     - in
     -
     - core clock, core reset (asynchronous assertion, active low)
   * - ``ring_clk``, ``ring_rst_n``
     - in
     -
     - ring clock, ring reset (asynchronous assertion, active low)
   * - ``mac_tvalid``
     - in
     - clk
     - a beat is present; no backpressure
   * - ``mac_tdata[511:0]``
     - in
     - clk
     - byte *k* of the beat is ``tdata[8k+7:8k]``
   * - ``mac_tkeep[63:0]``
     - in
     - clk
     - byte *k* is valid when ``tkeep[k]`` is set
   * - ``mac_tlast``
     - in
     - clk
     - last beat of a frame
   * - ``mac_terr``
     - in
     - clk
     - the MAC found an error in this frame
   * - ``pb_tvalid``, ``pb_tdata``, ``pb_tkeep``, ``pb_tlast``, ``pb_terr``
     - out
     - clk
     - the same beats, four cycles later
   * - ``desc_valid``
     - out
     - clk
     - ``desc_data`` holds a descriptor
   * - ``desc_ready``
     - in
     - clk
     - the queue manager takes the descriptor in this cycle
   * - ``desc_data[95:0]``
     - out
     - clk
     - the descriptor
   * - ``ring_in_valid``, ``ring_in_first``, ``ring_in_data[15:0]``
     - in
     - ring_clk
     - flit from the previous node
   * - ``ring_out_valid``, ``ring_out_first``, ``ring_out_data[15:0]``
     - out
     - ring_clk
     - flit to the next node
   * - ``scan_en``, ``scan_in[15:0]``
     - in
     - clk, ring_clk
     - scan shift enable and chain inputs; ``scan_en`` is 0 in functional mode
   * - ``scan_out[15:0]``
     - out
     - clk, ring_clk
     - chain outputs

Frames at the MAC port
----------------------

The first byte of a frame (byte 0 of its first beat) is the first byte of the
destination MAC address. The MAC removes the frame check sequence, so a
minimum frame is 60 bytes. Every beat but the last has ``tkeep`` all ones, and
the last has a contiguous run of ones starting at bit 0. ``mac_tvalid`` may be
low between beats of one frame, and a frame may follow the previous one with
no idle cycle. ``mac_terr`` may be set on any beat and marks the whole frame.

The block accepts a beat on every cycle: 512 Gb/s, and 1,000 Mpps with
one-beat frames.

The length of a frame is the count of its valid bytes. A frame longer than
16,383 bytes is reported with length 16,383 and exception class 5, whatever
parsing found; only class 1 wins over it.

Byte order and sums
~~~~~~~~~~~~~~~~~~~

Offsets count bytes from the start of the frame. A 16-bit field at offset *o*
is ``{byte o, byte o+1}``. Sums are ones' complement sums of 16-bit words
``{byte 2j, byte 2j+1}`` with end-around carry, a missing odd last byte taken
as zero. A sum that ends as ``0x0000`` or ``0xFFFF`` is zero.

Pass-through
------------

A beat that is accepted at edge *n* leaves on ``pb_*`` so that the packet
buffer samples it at edge *n+4*, with ``tdata``, ``tkeep``, ``tlast`` and
``terr`` unchanged. ``pb_tvalid`` is low in every other cycle. Beats that the
ingress drops after a reset (see `Resets`_) do not leave.

Parsing
-------

The header window holds the first ``HDR_BYTES`` bytes of the frame (176 in
this revision), or the whole frame if it is shorter. Parsing walks the layers
below in order. Each layer starts at the offset that the previous one gives.
Within a layer the rules are applied in the order listed; the first one that
applies gives the frame its exception class, and parsing stops there. Every
header byte that a layer reads must lie inside the window, or the frame takes
class 2.

.. list-table:: Layers
   :header-rows: 1
   :widths: 16 84

   * - layer
     - rules
   * - L2
     - The type field at offset 12 is read. If it is ``0x8100`` or
       ``0x88A8`` a VLAN tag follows and the type is read again 4 bytes
       later, for at most two tags. The L3 offset is 14 + 4 x tags. Type
       ``0x0800`` is IPv4 and ``0x86DD`` is IPv6. Any other type, including a
       third tag, ends parsing with no exception: the frame is not IP.
   * - outer IPv4
     - Class 2 if the 20-byte fixed header, and then the IHL x 4 bytes, are
       not inside the window. Class 7 if the version is not 4 or IHL is
       below 5. Class 3 if MF is set or the fragment offset is not zero.
       Class 5 if the total length is below IHL x 4. The header checksum is
       good when the sum of the header is zero; a bad one is reported and
       parsing goes on. The datagram ends at L3 offset + total length.
       Protocol 17 leads to UDP and 6 to TCP; any other ends parsing.
   * - outer IPv6
     - Class 2 if the 40-byte header is not inside the window. Class 7 if
       the version is not 6. Next header 44 gives class 3; 0, 43, 50, 51, 60,
       135, 139, 140, 253 and 254 give class 4. The datagram ends at L3
       offset + 40 + payload length. Next header 17 leads to UDP and 6 to
       TCP; any other ends parsing.
   * - outer TCP
     - The segment starts after the IP header. Its checksum is verified.
       Parsing ends.
   * - outer UDP
     - Class 2 if the 8-byte header is not inside the window. Class 5 if the
       UDP length differs from the IP payload length. A zero checksum over
       IPv4 means no checksum. A zero checksum over IPv6 is accepted (not
       checked) only if the destination port matches an enabled GUE port
       register whose zero-checksum bit is set, any of them where several
       hold the same port, and fails otherwise. Any other checksum is verified. If
       the destination port equals an enabled GUE port register, the lowest
       such register is the GUE port index and GUE follows at UDP + 8;
       otherwise parsing ends.
   * - GUE
     - The version is the top two bits of the first byte. Version 2 or 3
       gives class 6. Version 1 has no GUE header: the inner IP header
       starts at the same offset, IPv4 if its first nibble is 4 and IPv6 if
       it is 6 (class 7 otherwise), and the VNI is 0. Version 0: class 2 if
       the 4-byte header is not inside the window; class 6 if the C bit is
       set; the flags give the optional fields below in this order, and
       class 3 if F is set, class 6 if T is set, class 6 if the fields need
       more than 4 x Hlen bytes. The VNI is the 32-bit field at GUE + 4 when
       V is set (class 2 if it is not inside the window), else 0. The inner
       packet starts at GUE + 4 + 4 x Hlen.
       Proto/ctype 4 is inner IPv4, 41 is inner IPv6, and any other gives
       class 7.
   * - inner IPv4
     - As outer IPv4, and class 5 if the total length differs from the
       bytes between the inner start and the end of the outer datagram.
       Protocol 6 or 17 gives an inner L4 at inner start + IHL x 4.
   * - inner IPv6
     - As outer IPv6, and class 5 if 40 + payload length differs from the
       bytes between the inner start and the end of the outer datagram.
       Next header 6 or 17 gives an inner L4 at inner start + 40.
   * - inner TCP
     - Its checksum is verified.
   * - inner UDP
     - Class 2 if the 8-byte header is not inside the window. Class 5 if the
       UDP length differs from the inner IP payload length. A zero checksum
       means no checksum over inner IPv4 and fails over inner IPv6.
       Otherwise it is verified.

.. list-table:: GUE version 0 flags (bit 15 is the first bit of the flags field)
   :header-rows: 1

   * - flag
     - bits
     - field length
   * - V, virtual network ID
     - 15
     - 4 bytes
   * - SEC, security
     - 14:13
     - 0, 8, 16 or 32 bytes for the values 0 to 3
   * - F, fragmentation
     - 12
     - 8 bytes (class 3)
   * - T, payload transform
     - 11
     - 4 bytes (class 6)
   * - R, remote checksum offload
     - 10
     - 4 bytes
   * - others
     - 9:0
     - none, ignored

The base header follows the Generic UDP Encapsulation Internet-Draft, section
3 ("Encapsulation format"); the flag layout above is this block's own, in the
draft's order of optional fields.

Checksums
~~~~~~~~~

The outer checksum unit verifies the TCP or UDP checksum of the outer
datagram, and the inner unit that of the inner datagram. A checksum is good
when the sum of the pseudo-header (RFC 768 for IPv4, RFC 8200 section 8.1 for
IPv6) and the whole L4 segment, checksum field included, is zero. The segment
runs from the L4 offset to the end of the outer IP datagram.

If the outer datagram ends before the frame, the frame must be 60 bytes or
shorter: the bytes after the datagram are padding and are left out of both
sums. A longer frame whose datagram ends early takes class 5, and so does a
frame shorter than its datagram. These length rules are applied after
parsing and only to frames that parsing left at class 0.

Remote checksum offload
~~~~~~~~~~~~~~~~~~~~~~~

A GUE version 0 frame with R set comes from a sender that uses remote
checksum offload: it leaves the inner TCP or UDP checksum for the receiver to
complete from the R option, so the field does not hold a valid checksum. The
layouts with the remote-offload metal fix (``chiloe_rxp_rco``,
``chiloe_rxp_eco_rco``, ``chiloe_rxp_compact_rco`` and
``chiloe_rxp_fast_rco``) do not check it. Such a frame has inner L4 status 0
(not checked) in bits 46:45 whatever its checksum field holds, and also where
a zero UDP checksum over inner IPv6 would otherwise fail.

Nothing else changes. The R option's 4 bytes still count toward the optional
fields, every other descriptor field is as above, and a frame with an
exception class keeps the descriptor that the class gives. Frames with R
clear, and GUE version 1 frames, are checked as before. The layouts without
the fix (``chiloe_rxp``, ``chiloe_rxp_eco``, ``chiloe_rxp_compact`` and
``chiloe_rxp_fast``) verify the inner checksum of an R frame like any other,
so such a frame usually leaves with inner L4 status 2.

Exception classes
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - class
     - name
     - meaning
   * - 0
     - none
     - parsed to the last layer present
   * - 1
     - MAC error
     - ``mac_terr`` was set on a beat of the frame; wins over every other class
   * - 2
     - window
     - a header byte lies beyond the window or the end of the frame
   * - 3
     - fragment
     - IPv4 fragment, IPv6 fragment header, or GUE fragmentation
   * - 4
     - IPv6 extension
     - an IPv6 extension header other than fragment
   * - 5
     - length
     - lengths disagree, trailing bytes after the datagram, or over 16,383 bytes
   * - 6
     - GUE
     - unknown GUE version, control message, payload transform, short Hlen
   * - 7
     - L3
     - bad IP version or IHL, or an inner protocol that is not IP

Lookup
------

GUE frames are looked up by the key ``{port, VNI}``: the outer UDP destination
port (16 bits) above the VNI (32 bits). The table has two ways of 1,024
entries, held in eight SRAMs of 256 x 64 bits: way *w* uses SRAMs 4w to 4w+3.
Each way has its own hash. Bit *b* of hash *h_w* is the parity of the key
ANDed with the constant ``M[w][b]``:

.. list-table::
   :header-rows: 1

   * - bit
     - ``M[0][bit]``
     - ``M[1][bit]``
   * - 0
     - ``9ac699f24834``
     - ``4bb5860a96d0``
   * - 1
     - ``0d36a3648a0f``
     - ``c5f56bd11404``
   * - 2
     - ``7517d34775b6``
     - ``15ddeb55c3f6``
   * - 3
     - ``c4b5d56ff13a``
     - ``cc6e3bca97d2``
   * - 4
     - ``0cf89ef6cb00``
     - ``c52a0b52923c``
   * - 5
     - ``28e2ad748e82``
     - ``927f34cabe67``
   * - 6
     - ``f2ff36b40d50``
     - ``1ff6fbcba3d0``
   * - 7
     - ``c605220c6b23``
     - ``137537c37aa4``
   * - 8
     - ``39149500b772``
     - ``097f39077f7a``
   * - 9
     - ``3575e2a5fa49``
     - ``25ca1b67b60b``

The constants are 48-bit hexadecimal. Entry *h_w* of way *w* is row
``h_w[7:0]`` of SRAM ``4w + h_w[9:8]``.

.. list-table:: Table and stash entry (64 bits)
   :header-rows: 1

   * - bits
     - field
   * - 63
     - valid
   * - 62:47
     - port
   * - 46:15
     - VNI
   * - 14:5
     - queue
   * - 4:0
     - policy

An entry hits when it is valid and its port and VNI equal the key. The four
stash entries are compared too. The stash wins over way 0, way 0 over way 1,
and among stash entries the lowest number wins. Software places entries (the
cuckoo moves are its job); the hardware never moves one.

.. list-table:: Lookup result in the descriptor
   :header-rows: 1

   * - code
     - result
   * - 0
     - not looked up (not GUE, or an exception)
   * - 1
     - miss
   * - 2
     - hit in way 0
   * - 3
     - hit in way 1
   * - 4
     - hit in the stash
   * - 5
     - table not ready (clear sweep running)
   * - 6
     - table busy: a forced write held an SRAM that the lookup needed, and
       the other way and the stash missed

Queue and policy are those of the hit, and zero otherwise.

Table writes and reads
~~~~~~~~~~~~~~~~~~~~~~

A table access from the ring waits in a one-entry buffer. Lookups have
priority, so the access takes its SRAM in the first cycle in which no lookup
reads that SRAM. After 16 cycles of waiting it takes the SRAM anyway; a lookup
that needed that SRAM in that cycle is answered from the other way and the
stash, and reports table busy if those miss. A write takes effect for lookups
issued after the cycle in which it is performed. A lookup that reads the
entry in that same cycle sees the old value. A frame is looked up once its
header window closes, that is, at the beat that brings it to ``HDR_BYTES``
bytes, or at its last beat if it is shorter. Seen from the ports, a frame
whose window closes after the write's response has left the ring node sees
the new entry, and one whose window closes before the request enters the ring
node sees the old one. For frames in between, the order is free.

Stash writes take effect in the cycle after they are performed, with the
same rule at the ports.

Clear sweep
~~~~~~~~~~~

After a core reset the lookup unit writes zeros to all 256 rows of all eight
SRAMs, one row of each per cycle, 256 cycles from the first cycle out of
reset. Lookups during the sweep report table not ready, and table accesses
from the ring are answered with status not ready. Stash entries and GUE port
registers are cleared by the reset itself.

Descriptor
----------

.. list-table:: ``desc_data``
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 95:84
     - sequence
     - descriptor number, 0 after a core reset, wraps at 4,096
   * - 83:70
     - length
     - frame length in bytes, saturated at 16,383
   * - 69:60
     - queue
     - from the hit
   * - 59:55
     - policy
     - from the hit
   * - 54:52
     - lookup
     - lookup result code
   * - 51:49
     - exception
     - exception class
   * - 48:47
     - outer L4
     - 0 not checked, 1 good, 2 bad
   * - 46:45
     - inner L4
     - 0 not checked, 1 good, 2 bad
   * - 44
     - outer IPv4 bad
     - outer IPv4 header checksum bad
   * - 43
     - inner IPv4 bad
     - inner IPv4 header checksum bad
   * - 42
     - outer IPv6
     - outer L3 is IPv6
   * - 41
     - inner IPv6
     - inner L3 is IPv6
   * - 40
     - GUE
     - UDP to an enabled GUE port
   * - 39
     - GUE version
     - 0 or 1
   * - 38:37
     - GUE port index
     - which GUE port register matched
   * - 36:35
     - VLAN tags
     - 0 to 2
   * - 34:33
     - inner L4
     - 0 none, 1 TCP, 2 UDP
   * - 32
     - IP
     - outer L3 is IPv4 or IPv6
   * - 31:0
     - VNI
     - from GUE version 0 with V set, else 0

A descriptor with a nonzero exception class carries only sequence, length and
exception; every other field is zero. Otherwise a field is zero where its
layer is absent: inner fields and lookup for frames that are not GUE, and GUE
fields for frames that are not GUE.

Descriptors leave in frame order, one for every accepted frame. The null beat
after a reset has none. ``desc_valid`` rises at most 16 cycles after the edge
that samples a frame's last beat, when nothing is waiting ahead of it. A
descriptor moves when ``desc_valid`` and ``desc_ready`` are both high at an
edge, and the next one can be presented in the following cycle, so one
descriptor a cycle flows while ``desc_ready`` stays high.

Up to eight descriptors wait, counting the one on ``desc_data``. A descriptor
is made at the edge before the one at which ``desc_valid`` would first be
sampled high for it if nothing were waiting. That edge does not depend on
``desc_ready`` or on the descriptors that wait. If eight are held before that
edge, the descriptor is dropped and counted, even if one leaves at that edge.
It still uses its sequence number, so the queue manager sees the gap. The
frame itself still goes east.

Register ring
-------------

Flits and frames
~~~~~~~~~~~~~~~~

A flit is 16 bits with a valid bit and a first-flit bit. A frame is six
flits: a command flit with the first-flit bit set, an address flit and four
data flits. Flits of one frame may be separated by idle cycles.

.. list-table:: Command flit
   :header-rows: 1

   * - bits
     - field
     - values
   * - 15:12
     - hop count
     - the request is for the node at which it is 0
   * - 11:10
     - operation
     - 0 read request, 1 write request, 2 read response, 3 write response
   * - 9:8
     - status
     - 0 done, 1 retry, 2 not ready, 3 error (responses only; 0 in requests)
   * - 7:0
     - tag
     - the controller's own number, returned in the response

The address flit holds the register address. The data flits hold bits 63:48,
47:32, 31:16 and 15:0 of the register, in that order. A read request's data
flits are ignored. A read response with status done carries the register's
value, and every write response carries the request's data flits unchanged.
The data of any other read response is not defined.

Node
~~~~

A node forwards every flit of other nodes' frames through an input and an
output register: a flit sampled at ``ring_in_*`` at edge *n* is sampled from
``ring_out_*`` at edge *n+2*, unless the node is sending a response (below). A request whose hop count is
not zero is forwarded with the hop count one lower. Responses pass unchanged.

A request whose hop count is 0 is for this node:

- If the node already holds a request, it turns the arriving frame into a
  response in place: the operation becomes the matching response, the status
  retry, and the other fields and flits pass unchanged. No slot is needed.
- If the core is in reset, or has not yet synchronised with the ring side
  after one, the same happens with status not ready.
- Otherwise the node takes the frame off the ring (its output is idle in
  those slots), performs the access in the core, and sends a response frame
  with hop count 0, the request's tag and address, and the status and data
  from the core.

A node holds a request from the edge that samples its last flit until the
edge that drives the last flit of its response.

A frame that a new first flit cuts short is discarded if it was for this
node, and forwarded as far as it came otherwise.

The node starts a response only between frames on its output. The
response's first flit leaves at most 16 ``ring_clk`` cycles after the
request's last flit, and later only while frames that the node forwards hold
the output. The node
cannot tell a frame that a reset upstream cut short from one whose flits are
separated by idle cycles, so after such a frame its response waits until the
next frame has passed the node. Flits that arrive while a response is being
sent wait in an eight-flit bypass queue and follow it in order, so a
forwarded flit waits at most six more cycles behind a response. While the
queue holds flits, forwarding takes longer; the queue drains in idle input
cycles. The ring controller keeps at most one request outstanding for each
node, so that, but for a cut frame, a response finds a gap.

Register map
~~~~~~~~~~~~

Registers are 64 bits. Addresses not listed, and writes to read-only
registers, are answered with status error and change nothing.

.. list-table::
   :header-rows: 1

   * - address
     - register
     - access
   * - ``0x0000``-``0x07FF``
     - table entry: address bit 10 is the way, bits 9:0 the entry
     - read, write (not ready during the clear sweep)
   * - ``0x0800``-``0x0803``
     - stash entry 0 to 3
     - read, write
   * - ``0x0810``-``0x0813``
     - GUE port *i*: bits 15:0 port, bit 16 enable, bit 17 zero-checksum
       enable over IPv6; other bits read 0
     - read, write
   * - ``0x0820``
     - status: bit 0 table ready (clear sweep done); other bits read 0
     - read
   * - ``0x0900``-``0x0914``
     - counters, below
     - read

.. list-table:: Counters (64 bits, cleared by a core reset, wrap)
   :header-rows: 1

   * - address
     - counts
   * - ``0x0900``
     - frames (every descriptor made, dropped ones too)
   * - ``0x0901``
     - bytes (the length field of those descriptors)
   * - ``0x0902``
     - GUE frames
   * - ``0x0903``-``0x0909``
     - frames of exception class 1 to 7
   * - ``0x090A``
     - outer L4 checksum bad
   * - ``0x090B``
     - inner L4 checksum bad
   * - ``0x090C``
     - outer IPv4 header checksum bad
   * - ``0x090D``
     - inner IPv4 header checksum bad
   * - ``0x090E``
     - hits in way 0
   * - ``0x090F``
     - hits in way 1
   * - ``0x0910``
     - hits in the stash
   * - ``0x0911``
     - misses
   * - ``0x0912``
     - table busy
   * - ``0x0913``
     - table not ready
   * - ``0x0914``
     - descriptors dropped

Counters count from the fields of each descriptor as it is made. A counter
read takes a snapshot in the core: an event in the snapshot's own cycle shows
in the next read, so a read that meets an increment may or may not include
it.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` low resets the core. It must stay low for at least four
``ring_clk`` periods (20 ns), so that the ring side sees every core reset.
The first ``clk`` edge after it falls, or the second if it falls just before
the first, clears ``pb_tvalid`` and ``desc_valid``, so the packet buffer and
the queue manager see them low from the edge after that. Waiting descriptors
are lost, and ``desc_ready`` is ignored. The ring node keeps forwarding other
frames, withdraws a request that was crossing into the core, answering it
with not ready, and answers requests for this block with not ready in place
from the fourth ``ring_clk`` edge after ``rst_n`` falls; at the edges before
that, either can happen.

``rst_n`` is released through a two-flop synchroniser. The edges below hold
for ``rst_n`` rising between edges *E0* and *E1*, at least one core period
(1.0 ns, or 833 ps on the 1.2 GHz grade) before *E1* reaches the ``clk`` pin,
as the constraints bound the path to the synchroniser at one core period. If
it rises closer to *E1*, the synchroniser may take it at *E2*, and every edge
from *E3* on comes one edge later. The first beat that the ingress looks at is
the one sampled at *E3*. The ingress then drops every beat up to and including
the first one with ``mac_tlast`` set, because only ``tlast`` marks a frame
boundary: ``mac_tvalid`` can fall inside a frame. The first frame to end after
a reset is therefore always lost, even when the reset ended between frames.

The first beat on ``pb_*`` after a core reset is a null beat: ``tkeep`` and
``tdata`` zero, ``tlast`` and ``terr`` set. It is sampled at *E7*, as a beat
sampled at *E3* would be. It has no descriptor. The queue manager takes it as
a resynchronisation mark: it discards it and every frame before it that has
no descriptor, and the next descriptor has sequence number 0.

The table is then cleared by the sweep. Table accesses are not ready until it
ends, 256 cycles after *E3*'s cycle. Requests for this block are taken again
from the fourth ``ring_clk`` edge after *E3*, or from the sixth if a request
was crossing into the core during the reset; at the edges before that, either
can happen.

Ring reset
~~~~~~~~~~

``ring_rst_n`` low resets the ring node: it drops the frame it holds, and the
first ``ring_clk`` edge after ``ring_rst_n`` falls, or the second if it falls
just before the first, clears ``ring_out_valid``, so the next node sees it low
from the edge after that. ``ring_rst_n`` needs no minimum low time beyond the
minimum pulse width of its synchroniser's clear pins (about 50 ps at SS for
edges of 40 ps or less): a pulse that clears the synchroniser resets the node
fully, since the synchroniser then holds the reset at the next two
``ring_clk`` edges. Release is synchronised the same way, so the first flit
that the node looks at is the one sampled at the third ``ring_clk`` edge after
``ring_rst_n`` rises, or at the fourth if it rises less than one core period
before the first edge reaches the ``ring_clk`` pin, as for ``rst_n``. The node
drops flits until one has the first-flit bit. A request that was crossing into
the core when the ring side reset is either completed in the core or dropped,
never performed twice, and its response is lost. The core side's traffic is
not disturbed.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - a lookup and a table write on one entry
     - see `Table writes and reads`_: old value in the write's own cycle,
       new value after; at the ports the order is free for frames whose
       window closes while the request is on its way
   * - a GUE port register write and the frames that it classifies
     - as a table write at the ports (`Table writes and reads`_)
   * - a lookup and a table access on one SRAM
     - the lookup wins for 16 cycles, then the access takes the SRAM and the
       lookup uses the other way and the stash, or reports table busy
   * - a table write during the clear sweep
     - answered not ready, not written
   * - two requests for one node
     - the first is performed; the second is answered retry in place
   * - a request while the core is in reset
     - answered not ready in place
   * - a new descriptor with eight held
     - dropped and counted, its sequence number used
   * - a counter read during an increment
     - the order is free; the increment is in this read or the next
   * - a core reset during a register request
     - the request is answered not ready, or was already done, or, if the
       ring side has seen the core out of reset again when the request's last
       flit arrives, performed after the reset
   * - a ring reset during a register request
     - the access is performed once or not at all; no response

Scan
----

In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz. Chain *i* runs
from ``scan_in[i]`` to ``scan_out[i]``; chains 0 to 14 are on ``clk`` and
chain 15 on ``ring_clk``. The scan flip-flops have only an inverted output,
so a chain inverts or not according to its length; the stitched chain list
gives each chain's length and polarity. Synchroniser flip-flops are not on a
chain.
