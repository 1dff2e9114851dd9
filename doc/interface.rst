..
   ---------------------------------------------------------------------
   interface.rst    Ports, fields and visible outcomes
   ---------------------------------------------------------------------

====================================
Sundress-ESP Interface Specification
====================================

Sundress-ESP (``esp_cluster``) performs the per-packet ESP work of a
four-port gigabit VPN gateway. It receives classified header regions and
descriptors from the packet buffer, builds cipher jobs for the crypto
subsystem, applies the anti-replay and lifetime rules, and returns one
egress descriptor with a new header region for every packet. This document
defines every port, field and register-visible outcome, fully enough to
verify the design from it. Bit 0 is the least significant bit of every
field, and every multi-byte header field on the wire is big-endian.

1. Clock, Reset and Test
========================

Every register and SRAM is clocked by ``clk`` (125 MHz in function, 25 MHz
in scan shift). There is no other clock.

The following table lists the clock, reset and test ports of the top.

===================  =====  ==========================================================
Port                 Dir    Function
===================  =====  ==========================================================
``clk``              in     Clock
``rst_n``            in     Datapath reset, active low, asserted asynchronously
``scan_en``          in     Scan shift enable
``test_mode``        in     Static test mode: reset synchronizer bypass, clock gates open
``scan_in[19:0]``    in     Scan chain inputs (chains 0 to 3 top, 4e+4 to 4e+7 engine e)
``scan_out[19:0]``   out    Scan chain outputs
===================  =====  ==========================================================

1.1 Reset
---------

``rst_n`` is the gateway's datapath reset. It is asserted together with the
interface resets of the packet buffer and the crypto subsystem, so no job,
completion or partly sent packet survives it on either side. Assertion
clears every control flip-flop (valid bits, states, counters, pointers and
credits) at once, and every flip-flop of the engines. The top's data and
list registers (the egress buffer entries, the lane arbiter's job buffer,
the order list's SA and link fields, the grant queues, the replay request
fields and the data outputs) are not reset and are read only behind a
control flip-flop that is. Release passes through a two-stage
synchronizer (``esp_reset_sync``), and the engines receive the synchronized
reset. SRAM contents are not reset.

``rst_n`` must stay low for at least 4 rising edges of ``clk``. Because
assertion is asynchronous, this length covers the synchronizer (2 edges)
with a margin of 2, and every pipeline and handshake of the cluster is
cleared by the assertion itself.

After release the top sweeps every SA table, replay and lifetime entry to
zero (the invalid state). The two synchronizer stages take the first two
rising edges of ``clk`` after the release of ``rst_n``, the sweep starts at
the third and ends at the 515th, and ``ing_tready`` rises from its flip-flop
at the 516th. ``ing_tready`` is therefore low at the first 516 rising edges
after the release and high at the 517th, so the first transfer is taken at
exactly the 517th rising edge. ``cpl0_ready`` and ``cpl1_ready`` stay low,
and ``egr_tvalid``, ``job0_valid`` and ``job1_valid`` stay low, from the
assertion of ``rst_n`` over the same interval. Packets inside the cluster at the
assertion are lost, and the packet buffer frees their slots on its own
reset.

1.2 Scan
--------

Scan is full scan with 20 chains. Chains 0 to 3 are in the top, and engine
e owns chains 4e+4 to 4e+7. ``test_mode`` is held high in every test mode.
It bypasses the reset synchronizer and opens every clock gate through its
test enable. In function, ``scan_en`` and ``test_mode`` are low. ``scan_out`` is driven
low in the RTL. In the layout each bit follows the last flip-flop of its
chain, so in function it is known after reset but carries no meaning.

2. Ports of the Top
===================

The following table lists the data ports of the top. Every output is driven
by a flip-flop, and every input is captured by a flip-flop before any logic
that feeds an output.

======================  =====  ======  ==========================================
Port                    Dir    Width   Function
======================  =====  ======  ==========================================
``ing_tvalid``          in     1       Ingress stream from the packet buffer
``ing_tready``          out    1
``ing_tdata``           in     128     Header region bytes, byte 0 in bits 7:0
``ing_tkeep``           in     16      Byte qualifiers
``ing_tlast``           in     1       Last beat of a packet
``ing_tuser``           in     64      Ingress descriptor, valid on the first beat
``egr_tvalid``          out    1       Egress stream to the packet buffer
``egr_tready``          in     1
``egr_tdata``           out    128     New header region or response data
``egr_tkeep``           out    16
``egr_tlast``           out    1
``egr_tuser``           out    64      Egress descriptor, valid on the first beat
``job0_valid``          out    1       Cipher job to crypto lane 0
``job0_ready``          in     1
``job0_data``           out    256     Cipher job
``job1_*``                             Lane 1, as lane 0
``cpl0_valid``          in     1       Completion from crypto lane 0
``cpl0_ready``          out    1
``cpl0_data``           in     64      Completion
``cpl1_*``                             Lane 1, as lane 0
======================  =====  ======  ==========================================

2.1 Streams
-----------

Ingress and egress are AXI4-Stream. Byte n of a header region is carried in
``tdata[8n+7:8n]`` of beat n/16. The descriptor in ``tuser`` is read on the
first beat of a packet and ignored on the others. A packet has 1 to 8
beats. ``tkeep`` is contiguous from byte 0, and is all ones except on the
last beat. A beat with ``tkeep`` all zero is a null beat. Every egress
packet has at least one beat, and a packet with no header bytes is one null
beat.

2.2 Ingress descriptor
----------------------

The following table defines ``ing_tuser``.

=========  ===========  ===================================================================
Bits       Field        Meaning
=========  ===========  ===================================================================
1:0        ``kind``     0 inbound ESP packet, 1 outbound packet, 2 control packet, 3 reserved
10:2       ``sa``       SA index (0 to 511)
18:11      ``hdr_len``  Bytes in the header region (1 to 128)
34:19      ``pkt_len``  Inbound: whole outer packet. Outbound: inner packet. Control: 0
50:35      ``slot``     Packet buffer slot, returned in the egress descriptor
51         ``inner6``   Outbound: the inner packet is IPv6 (next header 41, else 4)
55:52      ``op``       Control packet operation (Section 5)
63:56      reserved     Ignored
=========  ===========  ===================================================================

The header region of an inbound packet is the first ``hdr_len`` bytes of
the packet, from the outer IP header through at least the ESP header and the IV. The
header region of an outbound packet is the outer-header template that the
classifier chose for the SA: an IPv4 (20 bytes) or IPv6 (40 bytes) header,
followed by a UDP header (8 bytes) when the SA uses UDP encapsulation. The
template's length, checksum and protocol fields are rewritten by the
engine, and its other fields are sent as given.

2.3 Egress descriptor
---------------------

The following table defines ``egr_tuser``.

=========  ============  =================================================================
Bits       Field         Meaning
=========  ============  =================================================================
1:0        ``status``    0 forward, 1 drop, 2 response, 3 notice
5:2        ``reason``    Drop reason (Section 2.4), notice kind (Section 6), else 0
14:6       ``sa``        SA index of the packet or notice
22:15      ``hdr_len``   Bytes of new header region in the data beats (0 to 56)
38:23      ``slot``      Slot from the ingress descriptor (notice: 0)
46:39      ``pay_off``   Forward: first payload byte in the slot, else 0
62:47      ``pay_len``   Forward: payload bytes from ``pay_off``, else 0
63         reserved      0
=========  ============  =================================================================

A forwarded inbound packet has ``hdr_len`` 0 and one null beat. Its payload
is the inner packet: ``pay_off`` is the length of the outer header, UDP
header, ESP header and IV, and ``pay_len`` is ``pkt_len`` less ``pay_off``,
the ICV, the pad length and 2. A forwarded outbound packet carries its new
outer header, UDP header and ESP header (SPI and sequence number) in its
``hdr_len`` bytes. Its ``pay_off`` is 0, and ``pay_len`` counts the bytes
that the crypto subsystem wrote after the ESP header: the IV, the
ciphertext of ``pkt_len`` plus pad plus 2 bytes, and the ICV.

2.4 Drop reasons
----------------

Every drop names exactly one reason. The checks are made in the order of
their codes, and the first that fails gives the reason, with one
exception. An inbound packet with a good ICV, no crypto error and next
header 59 is a dummy packet, whose padding and next header checks (codes
11 and 12) are not made (Section 4.2). Codes 1 to 13 are errors. Code 14
is a discard that is not an error: the packet was good, and ESP asks that
it be dropped silently. The following table lists the codes.

=====  =====================  ============================================================
Code   Name                   Cause
=====  =====================  ============================================================
1      ``bad_descriptor``     ``kind`` 3, ``hdr_len`` 0 or over 128, a beat count other
                              than ``hdr_len``/16 rounded up, or an unknown control ``op``
2      ``bad_header``         Inbound: outer header neither IPv4 (version 4, IHL 5) nor
                              IPv6, IPv4 header checksum wrong, a fragment (MF or offset
                              set), protocol or next header neither 50 nor 17, UDP
                              present where the SA has no ``udp`` or absent where it has,
                              UDP destination port not 4500, UDP checksum 0 under an IPv6
                              header, SPI 0, or ``hdr_len`` short of the headers, the ESP
                              header and the IV. Outbound:
                              template neither IPv4 (IHL 5) nor IPv6, or ``hdr_len`` other
                              than its IP header plus 8 with ``udp``
3      ``bad_length``         Inbound: IPv4 total length, or IPv6 payload length plus 40,
                              differs from ``pkt_len``, or the UDP length differs from
                              ``pkt_len`` less the IP header
4      ``sa_invalid``         SA entry not valid, its direction differs from ``kind``, or
                              a reserved ``icv``, ``iv`` or ``block`` code
5      ``sa_expired``         SA entry marked expired
6      ``spi_mismatch``       Inbound SPI differs from the SA entry
7      ``bad_payload``        Inbound: ESP payload less IV and ICV under 2 bytes or not a
                              multiple of the block size. Outbound: outer length over 65,535
8      ``replay``             Check failed: too old, already received, or number 0
9      ``seq_overflow``       Outbound assign would wrap the counter
10     ``icv_fail``           Completion reports a bad ICV, or a crypto error
11     ``bad_padding``        Pad-valid flag clear, or pad length plus 2 over the plaintext,
                              on a packet that is not a dummy packet
12     ``bad_next_header``    Next header neither 4, 41 nor 59
13     ``replay_commit``      Commit failed: the number was received since the check
14     ``dummy``              Inbound dummy packet (next header 59), with any padding,
                              whose commit succeeded
=====  =====================  ============================================================

A bad descriptor found at ingress (``kind`` 3, a bad ``hdr_len`` or a bad
control packet) is answered by the configuration unit. A beat count that
disagrees with ``hdr_len`` on a data packet is found by the engine. The
cluster ignores ``tkeep`` on ingress and derives ``egr_tkeep`` from the
egress descriptor's ``hdr_len``.

3. Engine Ports
===============

Every engine port is registered inside the engine next to its pin, and
every top endpoint of an engine port is a flip-flop, so each crossing is
one register-to-register path. ``esp_engine`` has no parameter override
and no identity input: the top adds the engine number where it is needed.
The following table lists the ports of ``esp_engine``. Edges are those of
the engine in its R0 placement.

=========================  =====  =====  =====================================================
Port                       Dir    Width  Function
=========================  =====  =====  =====================================================
``clk``                    in     1      Clock
``rst_n``                  in     1      Synchronized reset from the top
``scan_en``                in     1
``test_mode``              in     1
``scan_in``                in     4
``scan_out``               out    4
``pkt_valid``              in     1      Beat for this engine (select of the broadcast bus)
``pkt_sop``                in     1      First beat of a packet
``pkt_eop``                in     1      Last beat of a packet
``pkt_data``               in     128    Header region beat
``pkt_desc``               in     64     Ingress descriptor, valid with ``pkt_sop``
``pkt_credit``             out    1      One-cycle pulse: a thread context is free
``out_valid``              out    1      Egress beat
``out_data``               out    64     Descriptor on the first beat, then header bytes
``out_last``               out    1      Last beat
``out_ordered``            out    1      First beat: an outbound packet that holds an order entry
``out_thread``             out    4      First beat: the packet's thread
``out_credit``             in     1      One-cycle pulse: one beat of merge buffer is free
``out_permit_valid``       in     1      The engine's oldest order entry may be sent
``out_permit_thread``      in     4      Thread of that entry
``fill_req_valid``         out    1      One-cycle pulse: fill request
``fill_req_sa``            out    9
``fill_rsp_valid``         in     1      Broadcast fill response or invalidation
``fill_rsp_own``           in     1      The response answers this engine's request
``fill_rsp_inval``         in     1      Invalidation, not fill data
``fill_rsp_sa``            in     9
``fill_rsp_data``          in     128    SA entry, word 0 in bits 63:0
``life_valid``             out    1      Lifetime update, held until acknowledged
``life_sa``                out    9
``life_bytes``             out    16     ``pkt_len`` of the forwarded or dummy packet
``life_soft``              out    24     Soft limit from the SA entry
``life_hard``              out    24     Hard limit from the SA entry
``life_ack``               in     1      One-cycle pulse: update accepted
``seq_slot``               in     1      Slot strobe (Section 3.4)
``seq_req_valid``          out    1      Replay request
``seq_req_op``             out    2      0 assign, 1 check, 2 commit
``seq_req_sa``             out    9
``seq_req_thread``         out    4
``seq_req_esn``            out    1      The SA uses extended sequence numbers
``seq_req_seq``            out    64     Check: header number in bits 31:0. Commit: full number
``seq_rsp_valid``          in     1      Replay response
``seq_rsp_thread``         in     4
``seq_rsp_ok``             in     1
``seq_rsp_seq``            in     64     Assign: new number. Check: full 64-bit number
``job_valid``              out    1      Job beat
``job_data``               out    128    Beat 0 then beat 1 of the job
``job_credit``             in     1      One-cycle pulse: the lane arbiter took a whole job
``cpl_valid``              in     1      Completion for one of this engine's threads
``cpl_data``               in     64     Completion
=========================  =====  =====  =====================================================

West edge, between the two SRAM rows: ``pkt_*``, ``out_*``, ``fill_*``,
``life_*``, ``clk``, ``rst_n``, ``scan_*`` and ``test_mode``. East edge, in
the engine's local upper 180 um: ``seq_*``, ``job_*`` and ``cpl_*``.

3.1 Packet bus
--------------

The dispatcher drives one ``pkt_`` bus to all four engines, and a packet's
beats are marked by ``pkt_valid`` of its engine only. A beat carries 16
header bytes, byte 0 in bits 7:0. The dispatcher sends at most one beat
every two cycles on the bus, so an engine never receives beats in two
consecutive cycles, and it sends a packet to an engine only when it holds
a credit for that engine. The engine writes each beat into its header
buffer as two 64-bit words in the two cycles that follow.

Each engine starts with 16 credits after reset, and takes a ``pkt_`` beat
in any cycle after its ``rst_n`` is released. An engine pulses
``pkt_credit`` once for each thread that frees. A thread frees only after
its packet's last egress beat has left the engine, and after its lifetime
update, if any, has been acknowledged.

3.2 Egress beats
----------------

An engine sends a packet on ``out_`` as a descriptor beat (the egress
descriptor of Section 2.3) followed by ``hdr_len``/8 rounded up data beats,
so at most 8 beats. The merge holds an 8-beat buffer for each engine, and
the engine sends a beat only when it holds a beat credit (8 after reset).

The merge keeps an order list (Section 4.5). For each engine it drives
``out_permit_valid`` and ``out_permit_thread`` from a flip-flop: the
engine's oldest list entry is thread T, and no older entry of any engine
has its SA. The engine sends its ordered packets in grant order, and sends
the descriptor beat of one only while the permit names its thread with
``out_permit_valid`` high. A permit never names a thread before that
thread's packet may be sent. Once a packet's first beat is on ``out_``,
the new permit is at the engine pin in the third cycle after that cycle,
and at the engine's input flip-flop in the fourth. Until then it names the
thread just sent. That thread is no longer in the engine's outbound queue
and cannot be queued again before it frees and takes a new packet, so the
leftover permit never matches the thread that waits.

Unordered packets (every inbound packet, and outbound packets that hold no
list entry because they were dropped before or at assign) can be sent at
any time.

3.3 Fill and invalidation
-------------------------

An engine has at most one fill outstanding. It pulses ``fill_req_valid``
with the SA index and waits for a response with ``fill_rsp_own`` high. The
top serves fills from four request flip-flops round robin. The response
leaves the SA table's DOUT flip-flops 3 cycles after the request cycle at
the engine pin when it is served at once, and at most 6 cycles after it
behind the other three engines. The engine captures the response in its
input flip-flop one cycle later, so the fill latency is 4 to 7 cycles
against the limit of 8.

An invalidation (``fill_rsp_inval`` high, broadcast to every engine) names
an SA whose table entry was just written. Fill reads and invalidations
leave the table in program order with one fixed latency, so a fill that
read old data always arrives before the invalidation that follows it.

3.4 Replay requests
-------------------

The replay unit runs a free-running 8-cycle frame. Phase 0 is the first
cycle after the sweep ends. Engine e owns the bank read slot (RD) in
frame phase 2e, in whichever bank its SA selects (SA bit 0). The top drives
``seq_slot`` of engine e high in phase (2e - 3) mod 8 at the engine pin. An
engine drives ``seq_req_valid`` only in the cycle two after its strobe at
the pin, and the request is in the top's request flip-flop in phase 2e,
which is RD. The top asserts that every request arrives in its owner's
phase. No request waits in the top.

``seq_rsp_valid`` is high at the engine pin 4 cycles after the request
cycle at the pin (RD, RX, EX and the response flip-flop), and the engine
captures it one cycle later, so the sequence latency is 5 cycles against
the limit of 8, for every engine and every load.

3.5 Lifetime updates
--------------------

An engine raises ``life_valid`` with its fields and holds them until it
sees ``life_ack``. The lifetime unit starts at most one update every 4
cycles (RD, RX, EX, WR) and never overlaps two updates, so two updates of
one SA cannot lose a count. It acknowledges an update when it starts it.
Because the acknowledgement reaches the engine's logic through port
flip-flops, the engine's request can stay visible at the top for a few
cycles after it was taken, so the unit takes no further update from that
engine for 8 cycles after each acknowledgement. The engine must drop
``life_valid`` within 6 cycles of ``life_ack`` at its pin.

3.6 Jobs and completions
------------------------

A job is two 128-bit beats on ``job_`` in consecutive cycles. The lane
arbiter holds one job for each engine and pulses ``job_credit`` when that
job has left on a lane, and the engine starts with one job credit.
``cpl_valid`` is a completion routed by tag. The engine accepts one
completion in every cycle.

4. Behaviour
============

4.1 Dispatch
------------

A data packet goes to its home engine (SA index modulo 4) when that engine
has a credit, otherwise to the engine with the most credits (lowest index
on a tie). With no credit at all the dispatcher takes the packet's first
beat and then holds ``ing_tready`` low until that packet is dispatched. A
control packet goes to the configuration unit. A packet with ``kind`` 3 or
a bad ``hdr_len`` is not sent to an engine, and the configuration unit
returns its drop. Packets are dispatched in ingress order. A packet behind a configuration write is
not dispatched until that write has ended (Section 5).

4.2 Inbound processing
----------------------

An inbound packet is parsed, its SA is looked up in the engine's cache
(filling on a miss), and it is checked in this order: header and lengths,
SA valid and inbound, SA not expired, SPI, then the replay check. The
check infers the high half of the sequence number from the window (IP
Encapsulating Security Payload (ESP), Appendix A2, window of 64) and
returns the full 64-bit number. A high half inferred below 0 or above
2^32 - 1 fails the check.
The engine keeps it, uses it in the cipher job and sends it with the
commit. After a good completion with good padding, or of a dummy packet,
the commit compares the kept 64-bit number with the current window
without inferring the high half again. Of two packets with one number only
the first commit succeeds. A packet whose check fails is dropped with
``replay``, and one whose commit fails with ``replay_commit``.

The cluster never reads an inbound packet's payload, so it cannot verify a
UDP checksum. Under an IPv4 header any checksum is accepted, 0 included
(UDP Encapsulation of IPsec ESP Packets, Section 2.1). Under an IPv6 header
a checksum of 0 gives ``bad_header`` (Internet Protocol, Version 6 (IPv6)
Specification, Section 8.1), and the packet buffer verifies any other
value before it sends the packet (Sundress-ESP Integration Notes, Section
6).

A forwarded inbound packet has ``pay_off`` at the first byte of the inner
packet, which follows the outer header, the UDP header if any, the ESP
header and the IV. The padding is correct when the pad-valid flag is set
and pad length plus 2 is at most the plaintext length L, which is the ESP
payload (``pkt_len`` less the outer header, the UDP header and the 8-byte ESP
header) less the IV and the ICV. The next header must then be 4 or 41.
Other values give ``bad_next_header`` and send no commit.

An inbound packet with a good ICV, no crypto error and next header 59 is a
dummy packet (IP Encapsulating Security Payload (ESP), Section 2.6). Its
ICV is good, so its sequence number is genuine, and it sends its commit
like a packet that would be forwarded (same document, Section 3.4.3). Its
padding is not checked, so a dummy packet with the pad-valid flag clear,
or with pad length plus 2 over L, is treated as one with good padding. If
the commit succeeds, the number enters the SA's window, the packet is
dropped with ``dummy`` and it counts toward the SA's lifetime like a
forwarded packet (Section 4.4). If the commit fails, the packet is dropped
with ``replay_commit``, the window does not change and no lifetime update
is sent. Its egress descriptor has ``hdr_len`` 0, ``pay_off`` 0 and
``pay_len`` 0 like every drop.

The following table gives the outcome of a dummy packet where it meets
another check, a second packet with its number or a change of its SA.

=============================================  =================================================
Case                                           Outcome
=============================================  =================================================
Its check fails (too old, already received,    ``replay``, before any cipher job. No commit
or number 0)                                   and no lifetime update
Bad ICV or crypto error                        ``icv_fail``, whatever its padding. No commit
                                               and no lifetime update
Another packet with its number, checked after  That packet is dropped with ``replay``
the dummy's commit succeeded
Another packet with its number, both checked   The first commit succeeds, and the packet whose
before either commit                           commit comes second is dropped with
                                               ``replay_commit``. A dummy dropped so sends no
                                               lifetime update
Its bytes reach the soft or hard limit         The dummy is dropped with ``dummy``, and the
                                               notice follows as for a forwarded packet
                                               (Section 4.4)
SA expired or removed before its lookup        ``sa_expired``, or ``sa_invalid`` (``bad_header``
                                               for a UDP packet, Section 4.4). No commit and no
                                               lifetime update
SA expired or removed after its lookup         It completes with the parameters that it holds,
                                               like a forwarded packet (Section 4.4)
=============================================  =================================================

Release 1.1 dropped a dummy packet with ``bad_next_header`` and sent no
commit for it. Releases 1.2 and 1.3 checked a dummy packet's padding
first, so one with bad padding was dropped with ``bad_padding`` without
its commit, and they sent no lifetime update for any dummy packet.

4.3 Outbound processing
-----------------------

An outbound packet's template is parsed, its SA is looked up, and checked
valid, outbound and not expired. Assign then returns the next sequence
number (the stored number plus 1) and fails where the stored number is
all ones (2^64 - 1 with ESN, 2^32 - 1 without). The job asks for pad
length P, the least value with (``pkt_len`` + 2 + P) a multiple of the
SA's block size. After a good completion the engine writes the template
with these fields:

* IPv4: total length, protocol (50, or 17 with UDP), header checksum
  recomputed over the new header.
* IPv6: payload length, next header (50, or 17 with UDP).
* UDP: length. Under an IPv4 header the checksum is 0 (UDP Encapsulation
  of IPsec ESP Packets, Section 2.1).
* UDP under an IPv6 header: the checksum of Internet Protocol, Version 6
  (IPv6) Specification, Section 8.1, sent as 0xFFFF where it computes to 0.
* ESP header appended: SPI and the low 32 bits of the sequence number.

The IPv6 UDP checksum is the complement of the ones' complement sum of
16-bit words over the pseudo-header (source and destination address, the
UDP length and next header 17), the UDP header with its checksum field 0,
the ESP header, and the IV, ciphertext and ICV that the crypto subsystem
writes. The engine sums the addresses and ports of the template as it
parses it, adds the completion's ``data_sum`` for the bytes that the crypto
subsystem wrote (Section 7), and then the fields that it writes itself. The
UDP length counts the UDP header, the ESP header and ``pay_len``.

The outer length counts the outer headers, 8 bytes of ESP header, the IV,
``pkt_len``, P, 2 trailer bytes and the ICV.

The cluster never builds a dummy packet. An outbound packet is always the
packet that the packet buffer gives, so traffic-flow confidentiality
padding by dummy packets is not offered, and the cluster does not meet the
requirement of IP Encapsulating Security Payload (ESP), Section 2.6, that a
transmitter be able to send them. An outbound next header of 59 would need
a new descriptor field.

4.4 Lifetime
------------

Each forwarded packet, and each dummy packet whose commit succeeded, adds
``pkt_len`` to its SA's byte count and 1 to its packet count, both
saturating. The lifetime unit cannot tell a dummy packet from a forwarded
one. The engine sends the packet's update after its egress descriptor,
with the soft and hard limits of the SA entry that the packet looked up,
and the packet's thread frees only once the update has been acknowledged
(Section 3.1). No other packet changes the counts.

A soft limit is reached by the first update after which the byte count,
in units of 65,536 bytes rounded down, is at or above the non-zero limit
while the word's soft flag is clear. That update sets the flag and sends
one soft notice, so an installed count already past the limit sends its
notice with the next update. The hard limit is reached in the same way,
and the SA table entry is then also marked expired with an invalidation. The packet whose bytes reached the limit keeps its own
outcome, so a dummy packet is still dropped with ``dummy``. A packet that
finds its SA expired is dropped with ``sa_expired``. Packets already past
their lookup when the SA expires, dummy packets among them, complete with
the parameters that they hold and are not dropped with ``sa_expired``. A
dummy packet among them still sends its commit, and counts when the
commit succeeds.

A ``remove`` (Section 5) changes neither the replay entry nor the lifetime
word. A packet past its lookup when its SA is removed therefore completes
in the same way with the parameters that it holds: its commit is made in
the SA's window, and its update counts in the SA's lifetime word. This
holds for a dummy packet as for a forwarded one. If such an update reaches
the hard limit, the hard notice is sent and the expiry write sets the
``expired`` bit of the removed entry, which stays invalid. A packet that
reaches its lookup after the ``remove`` is dropped with ``sa_invalid``, or
with ``bad_header`` where a code 2 check fails against the zeroed entry
(Section 2.4), as for a UDP packet or UDP template.

4.5 Outbound order
------------------

When an assign succeeds, the replay unit appends {SA, engine, thread} to
the merge's order list (64 entries). An engine sends an ordered packet only
when no older list entry has its SA. The merge removes the entry when the
packet's first beat reaches its buffer, whether the packet is forwarded or
dropped, and serves ordered packets in the order in which they arrived. So
for every outbound SA, packets leave egress in sequence-number order, and a
dropped packet never blocks its SA. Inbound packets, control responses and
notices leave in any order.

4.6 Egress merge
----------------

The merge serves the four engine buffers and the configuration unit round
robin, one packet at a time, and packs two 64-bit beats into each egress
beat.

5. Control Packets
==================

A control packet has ``kind`` 2, its operation in ``op`` and its SA in
``sa``. Its beats carry the values in the following layout.

=====  ==================  ===================================================
Op     Name                Beats
=====  ==================  ===================================================
1      ``install``         Beat 0: SA entry (word 0 in bits 63:0).
                           Beat 1: ESN word (63:0), window word (127:64).
                           Beat 2: lifetime word (63:0)
2      ``remove``          One beat, ignored
3      ``read``            One beat, ignored
4      ``read_status``     One beat, ignored
=====  ==================  ===================================================

A control packet's ``hdr_len`` sets only its beat count (``hdr_len``/16
rounded up), and each field is taken whole from its beat, so an
``install`` with ``hdr_len`` 33 to 39 still writes the whole lifetime
word. Every control packet leaves one egress descriptor with status
response (or drop with ``bad_descriptor`` for an unknown ``op`` or a beat
count other than the table's). The response's data beats are as follows,
and its ``hdr_len`` counts their bytes (40 for ``read``, 12 for
``read_status``, 0 otherwise).

=================  ======================================================
Op                 Response data
=================  ======================================================
``install``        None (one null beat)
``remove``         None (one null beat)
``read``           Beat 0: SA entry. Beat 1: ESN and window words.
                   Beat 2: lifetime word (63:0)
``read_status``    Beat 0: stale completion count (31:0), replay
                   requests discarded out of phase (63:32), longest
                   fill latency of engines 0 to 3 (67:64 to 79:76),
                   longest sequence latency of engines 0 to 3 (83:80
                   to 95:92)
=================  ======================================================

``install`` writes the SA entry to zero (invalid) with its invalidation, then waits
until all 64 thread credits are back at the dispatcher and the replay and
lifetime pipelines are idle, and then writes the replay entry, the lifetime
entry and the new SA entry, in that order, the last with its invalidation.
``remove`` writes the SA entry to zero with its invalidation, so a later
``read`` returns an all-zero entry, unless a packet still in flight then
reaches the hard limit (Section 4.4). Behind either operation the
dispatcher takes the first beat of the next packet and then holds
``ing_tready`` low until the operation's last write and invalidation have
reached every engine. A hard expiry of the SA is discarded from the time
the ``install`` is accepted until its new SA entry is written, so it can
never mark the new SA expired, and the wait never depends on it. The
configuration unit examines the lifetime unit's expiry request in every
cycle of that window, and never writes the new SA entry while a request for
that SA is still waiting. The old SA's hard notice is still sent.

``read`` samples the three tables at some time after the control packet was
accepted and before its response is sent. Whether a packet accepted before
the control packet is counted in the values read is free.

5.1 SA entry
------------

The following table defines the 128-bit SA entry.

=========  ===============  ==================================================
Bits       Field            Meaning
=========  ===============  ==================================================
0          ``valid``
1          ``expired``      Set by the lifetime unit at the hard limit
2          ``outbound``     1 outbound, 0 inbound
3          ``esn``          Extended sequence numbers
4          ``udp``          UDP encapsulation (port 4500)
6:5        ``icv``          ICV length: 0 8 bytes, 1 12, 2 16
8:7        ``iv``           IV length: 0 none, 1 8 bytes, 2 16
10:9       ``block``        Block size: 0 4 bytes, 1 8, 2 16
31:11      reserved         0
63:32      ``spi``          SPI
79:64      ``key``          Key handle for the crypto subsystem
103:80     ``soft``         Soft byte limit in 65,536-byte units, 0 none
127:104    ``hard``         Hard byte limit in 65,536-byte units, 0 none
=========  ===============  ==================================================

A code of 3 in ``icv``, ``iv`` or ``block`` makes the entry unusable, and its
packets are dropped with ``sa_invalid``.

5.2 Replay and lifetime words
-----------------------------

The ESN word of an inbound SA is the highest authenticated sequence number
T, and bit i of its window word is set when T - i has been received. The
ESN word of an outbound SA is the last assigned number, and assign leaves
its window word unchanged. The lifetime word holds the byte count (39:0),
the packet count (61:40), the soft notice flag (62) and the hard expiry
flag (63).

6. Notices
==========

A notice is an egress packet with status 3, its SA, ``reason`` 1 for a soft
limit or 2 for a hard limit, slot 0 and ``hdr_len`` 8 (``egr_tkeep``
0x00FF). Its one data beat holds the lifetime word (63:0) as written by the
update that sent the notice, so that notice's flag is set in it.

7. Cipher Jobs and Completions
==============================

The lane arbiter sends each engine's jobs to a free lane, one that holds
no job (``jobN_valid`` low) whatever its ready, lane 0 first when both are
free, and adds the engine number to the tag. The following table defines
``job0_data`` and ``job1_data``.

===========  ==============  ================================================
Bits         Field           Meaning
===========  ==============  ================================================
3:0          ``thread``
5:4          ``engine``      Added by the lane arbiter
6            ``encrypt``     1 outbound, 0 inbound
7            ``esn``
16:8         ``sa``
31:17        reserved        0
47:32        ``slot``
63:48        ``key``
79:64        ``offset``      First byte of the cipher region in the slot
95:80        ``length``      Bytes of the cipher region
103:96       ``pad``         Outbound: pad bytes to add. Inbound: 0
111:104      ``next``        Outbound: next header (4 or 41). Inbound: 0
113:112      ``icv``         ICV length code
115:114      ``iv``          IV length code
127:116      reserved        0
159:128      ``spi``
223:160      ``seq``         Full 64-bit sequence number
255:224      reserved        0
===========  ==============  ================================================

Inbound, the cipher region starts at the IV and ends before the ICV.
Outbound, it is the inner packet (``offset`` 0, ``length`` ``pkt_len``).

The following table defines ``cpl0_data`` and ``cpl1_data``.

=========  ==============  ==================================================
Bits       Field           Meaning
=========  ==============  ==================================================
3:0        ``thread``
5:4        ``engine``
6          ``icv_ok``      Inbound: ICV good. Outbound: job done
7          ``pad_valid``   Inbound: the padding bytes are 1, 2, 3 and so on
15:8       ``pad_len``     Inbound: pad length from the trailer
23:16      ``next``        Inbound: next header from the trailer
23:8       ``data_sum``    Outbound: ones' complement sum of the bytes written
                           after the ESP header (IV, ciphertext and ICV), in
                           16-bit words with the first byte high and a zero
                           byte after an odd last byte
24         ``error``       The crypto subsystem could not run the job
63:25      reserved        0
=========  ==============  ==================================================

A completion whose tag names a thread that is not waiting for one is
dropped and counted in the stale completion count. The lane arbiter keeps
one outstanding bit for each of the 64 tags, set when a job leaves on a lane
and cleared by its completion, so a completion from before a reset is
always stale, provided that the crypto subsystem's interface is reset
together with ``rst_n`` (Section 1.1).

8. Latency Monitors
===================

The top measures every fill and every replay request of each engine and
keeps the longest latency since reset, saturating at 15, in the
``read_status`` response. A latency counts from the cycle in which the
request is at the engine pin to the cycle in which the engine's input
flip-flop holds the response. The top counts from its request flip-flop to
its response flip-flop and adds the two cycles of the engine's port
flip-flops, which are fixed by structure. A replay request that arrives out
of its owner's phase is discarded and counted, and the engine RTL asserts
that each response comes at most 8 cycles after its request at the pins.
