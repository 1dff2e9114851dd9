..
   ---------------------------------------------------------------------
   specification.rst    Design specification of the ESP cluster
   ---------------------------------------------------------------------

=================================
Sundress-ESP Design Specification
=================================

Sundress-ESP (``esp_cluster``) is the IPsec ESP cluster of a four-port
gigabit VPN gateway, built in IHP SG13G2 and clocked at 125 MHz. The top
level holds the shared SA tables, the sequence and anti-replay unit, the
lifetime counters, the dispatcher, the cipher-lane arbiter and the egress
merge. Four instances of one hardened partition (``esp_engine``) do the
per-packet work, and they share one netlist, one layout and one timing
budget. The cluster contains 23 SRAMs, 7 in the top and 4 in each engine,
and about 130,000 cells.

Ports, fields and the outcomes seen at them are defined in the Sundress-ESP
Interface Specification, which is cited below by section. Dispatch of each
SA to a usual engine with occasional diversion is taken from Section IV of
"High-level Architecture of an IPSec-dedicated System on Chip", and the
modulo-interleaved SA banks from Section III.C of the same paper.

1. Design Overview
==================

1.1 Data model
--------------

The packet buffer keeps every packet. The cluster sees only a packet's
header region (at most 128 bytes) and its 64-bit descriptor, and never the
payload. The header region of an inbound packet is the start of the packet,
from the outer IP header through the ESP header and the IV. The header
region of an outbound packet is the outer-header template that the
classifier chose for the SA (IPv4 or IPv6, followed by a UDP header when the
SA is encapsulated). A template is needed because a 128-bit SA entry cannot
hold IPv6 tunnel addresses. The inner packet of an outbound packet stays in
the packet buffer and is encrypted whole.

The crypto subsystem holds the keys and does the cipher. It reads and writes
the payload in the packet buffer as the cipher job directs, and writes the
IV with the ciphertext. The cluster never sees a decrypted trailer, so an
inbound completion carries the pad length, the next header and a pad-valid
flag that the crypto subsystem computed over the padding.

When the completion has been checked, the engine sends a new header region
(at most 56 bytes: IPv6, UDP and ESP header) with an egress descriptor, and
the packet buffer joins them with the processed payload. Every data or
control packet that enters the cluster leaves exactly one egress
descriptor, with status forward, drop or response, so the packet buffer can
always free its slot. Expiry notices are additional egress packets with
status notice and slot 0.

ESP is handled in tunnel mode only, with an IPv4 or IPv6 outer header and
optional UDP encapsulation on port 4500. Under an IPv6 header the UDP
checksum is required, and the cluster sees none of the bytes that the
crypto subsystem writes, so that subsystem returns their sum with each
outbound completion, in the bits that carry the trailer fields inbound,
and the engine completes the checksum. Inbound, the
cluster refuses a UDP checksum of 0 under an IPv6 header and leaves any
other value to the packet buffer. Configuration writes, counter
reads, read responses and expiry notices all travel as in-band packets.

1.2 Packet flow
---------------

An inbound packet passes through the cluster in the following steps.

1. The dispatcher takes the header region from ingress and sends it on the
   broadcast packet bus to the SA's home engine, or to another engine when
   the home engine has no free thread context.
2. The engine writes the region into the header buffer of a free thread,
   parses the outer headers, and looks up the SA in its cache, filling the
   entry from the SA parameter table on a miss.
3. The engine sends a check to the replay unit in its slot, and receives
   the full 64-bit sequence number.
4. The cipher-job builder sends a job through the lane arbiter to one of
   the two crypto lanes, and the completion returns to the same thread.
5. After a good ICV and good padding, the engine sends a commit, which
   advances the SA's window. A dummy packet (next header 59) with a good
   ICV commits too, whatever its padding, and is then dropped (Section
   5.4).
6. The completion stage sends the egress descriptor on the engine's egress
   port, the lifetime update of a forwarded packet or of a dummy packet
   whose commit succeeded goes to the lifetime unit, and the thread frees
   and returns its credit to the dispatcher.

An outbound packet follows the same path with an assign in place of the
check, no commit, and a header build in place of the strip. Its egress is
held in sequence order for its SA (Section 4.6).

1.3 Header datapath width
-------------------------

The parameter ``HDR_WIDTH`` of ``esp_engine`` sets how many header bits the
parser handles in one cycle, while the completion stage works in the 64-bit
words of the header buffer and the egress beats. It ranges from 32 to 128 in
steps of 32. The plan expected it to move the engine's size more than any
other choice, and synthesis showed that it moves the engine by only 3%
(Section 8.11). At 32 the cluster still meets the packet rate (6.97 cycles
per 64-byte packet in the bench). The top instantiates ``esp_engine``
without a parameter override, and the RTL's default is the value that the
sizing rule chose, 32 (Section 8.11).

2. Units
========

2.1 Top
-------

The top contains the units in the following table.

=================  ==================  ==========================================================
Instance           Module              Function
=================  ==================  ==========================================================
``u_reset_sync``   ``esp_reset_sync``  Asynchronous assertion, synchronous release, test bypass
``u_dispatch``     ``esp_dispatch``    Ingress stream, descriptor decode, home engine, diversion,
                                       control packets to configuration, thread credits
``u_config``       ``esp_config``      Control packets, ordered table writes, counter reads,
                                       responses and notices, reset sweep
``u_sa_table``     ``esp_sa_table``    512 SA entries of 128 bits, fill arbitration,
                                       invalidation broadcast, fill latency monitor
``u_replay``       ``esp_replay``      Two banks (even and odd SA), slot frame, assign, check
                                       and commit, sequence latency monitor
``u_lifetime``     ``esp_lifetime``    Byte and packet counts per SA, soft and hard limits
``u_lane_arb``     ``esp_lane_arb``    Four engine job ports onto two lanes, completion routing
                                       by tag, stale completion filter
``u_egress``       ``esp_egress``      Four engines and the responses onto egress, order list,
                                       outbound sequence order
``u_engine0..3``   ``esp_engine``      Packet engines 0 to 3
=================  ==================  ==========================================================

2.2 Engine
----------

Each engine runs 16 packet threads and contains the units in the following
table.

==================  ===================  ========================================================
Instance            Module               Function
==================  ===================  ========================================================
``u_thread_ctl``    ``esp_thread_ctl``   16 thread contexts, scheduling, credit return, one
                                         clock gate per thread context
``u_hdr_buf``       ``esp_hdr_buf``      Two 256x32 two-port SRAMs side by side (64-bit word),
                                         address {thread, word}, 128 bytes per thread
``u_parser``        ``esp_parser``       Outer IPv4 (with header checksum check) or IPv6, UDP
                                         encapsulation (a zero checksum refused under IPv6), ESP
                                         header, length checks, an outbound template's address
                                         and port sum
``u_sa_cache``      ``esp_sa_cache``     64 entries, tags, valid bits and hold counts in
                                         flip-flops, parameters in two 64x64 SRAMs
``u_job_builder``   ``esp_job_builder``  256-bit cipher job, sent as two 128-bit beats
``u_completion``    ``esp_completion``   Padding and trailer check, tunnel header build with IPv4
                                         header or IPv6 UDP checksum (outbound) or strip
                                         (inbound), egress descriptor
==================  ===================  ========================================================

2.3 Wrappers
------------

SRAMs, clock gates and the reset synchronizer are instantiated only through
the wrappers in the following table.

========================  ===================================  ==================================
Wrapper                   Contents                             Notes
========================  ===================================  ==================================
``esp_sram_2p_256x32``    RM_IHPSG13_2P_256x32_c2_bm_bist      DOUT capture flop inside
``esp_sram_1p_64x64``     RM_IHPSG13_1P_64x64_c2_bm_bist       DOUT capture flop inside
``esp_sram_1p_256x64``    RM_IHPSG13_1P_256x64_c2_bm_bist      DOUT capture flop inside
``esp_sram_1p_512x64``    RM_IHPSG13_1P_512x64_c2_bm_bist      DOUT capture flop inside
``esp_clock_gate``        sg13g2_slgcp_1                       Test enable is scan_en or test_mode
``esp_reset_sync``        Two flip-flops                       Bypassed when test_mode is high
========================  ===================================  ==================================

Every SRAM wrapper names its macro ``u_macro``, ties the BIST inputs
inactive, drives A_DLY and B_DLY to 1 and the bit mask to all ones. The
wrapper's read data output is the Q of its capture flip-flop (Section 3).

3. Memories
===========

The design holds the 23 SRAMs of the following table. Clock-to-DOUT times
are from the kit's slow-corner Liberty (1.08 V, 125 C) at the smallest
load and the sharpest clock slew. The capture margin in nanoseconds is
derived in Section 8.1.

=========================  =====  ================================  ===============  =========  ======
Use                        Count  Macro                             Size (um)        DOUT (ns)  Margin
=========================  =====  ================================  ===============  =========  ======
Header buffer, per engine  2 x 4  RM_IHPSG13_2P_256x32_c2_bm_bist   702.83 x 136.97  5.25       2.06
SA cache, per engine       2 x 4  RM_IHPSG13_1P_64x64_c2_bm_bist    784.48 x 64.36   5.15       2.16
SA parameter table         2      RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  6.42       0.83
Replay banks               4      RM_IHPSG13_1P_256x64_c2_bm_bist   784.48 x 118.78  5.15       2.16
Lifetime counters          1      RM_IHPSG13_1P_512x64_c2_bm_bist   784.48 x 191.34  6.42       0.83
=========================  =====  ================================  ===============  =========  ======

The instances of the top are ``u_sa_table/u_sram_word0`` and
``u_sram_word1`` (words 0 and 1 of each SA entry), ``u_replay/u_bank0`` and
``u_bank1`` each with ``u_sram_esn`` and ``u_sram_window``, and
``u_lifetime/u_sram``. The instances of an engine are
``u_hdr_buf/u_sram_low`` and ``u_sram_high``, and ``u_sa_cache/u_sram_word0``
and ``u_sram_word1``.

Every SRAM output is captured by a flip-flop placed beside the macro, with
no logic between the DOUT pin and the flip-flop. Logic on read data starts
in the next cycle. For the 512x64 macros the margin of 0.83 ns must also
cover the growth of the clock-to-DOUT time with wire load and clock slew,
so their capture flops must be placed within about 100 um of the DOUT pins.
All SRAM pins lie on one long edge of the macro, and that edge faces the
logic that drives it. SRAM contents are not reset (Section 5.1).

4. Operation
============

4.1 Dispatch
------------

The dispatcher keeps a credit count of free thread contexts for each engine,
16 after reset. A data packet goes to its home engine (SA index modulo 4)
when that engine has a credit, otherwise to the engine with the most
credits (the lowest index on a tie). With no credit at all the dispatcher
takes the packet's first beat into its one-beat ingress register and holds
``ing_tready`` low until that packet is dispatched. Packets are
dispatched in ingress order. An SA therefore stays with one engine while
that engine keeps up, and its packets are spread over the other engines
when it does not.

One 128-bit ``pkt_`` bus is broadcast to the four engines with a select for
each. The dispatcher sends at most one beat every two cycles on the bus,
across the whole cluster, because an engine writes its header buffer 64
bits a cycle and takes each beat as two words in the two cycles after it. A
64-byte header region is 4 beats and takes 8 cycles. An engine returns a
credit (``pkt_credit``) only when a thread frees, which is after the
packet's last egress beat has left the engine and its lifetime update, if
any, has been acknowledged.

Control packets and bad descriptors go to ``esp_config``. After the last
beat of a control packet the dispatcher sends nothing more until the
configuration unit releases it. A read is released at once, and an install
or remove only when its last table write and invalidation have reached the
input flip-flops of every engine (Interface Specification, Section 5).

4.2 SA coherence
----------------

The SA parameter table is the only owner of SA parameters, and the engine
caches hold read-only copies. A table write from a control packet or a hard
expiry is followed by an invalidation for that SA on the fill-response
channel, which is broadcast to the four engines. Fill reads and
invalidations leave the table in program order on this one channel with one
fixed latency, so a fill that read old data always arrives at an engine
before the invalidation that follows it.

The cache is fully associative on the 9-bit SA index. Each entry counts the
threads that hold it (0 to 16). A thread that looked up its SA before an
invalidation completes with the old parameters, which stay in place while
the count is not zero. An invalidated or replaced entry is refilled only
when its count is zero. At most 16 of the 64 entries are held, so a free
entry always exists. Each engine has at most one fill outstanding.

4.3 SA install and drain
------------------------

An ``install`` changes an SA's parameters, its replay state and its lifetime
state. It runs through the configuration unit's ordered write queue in the
following steps.

1. Write the SA entry invalid and send its invalidation.
2. Wait until the dispatcher holds all 64 thread credits and the replay and
   lifetime pipelines are idle.
3. Write the replay entry (ESN and window words).
4. Write the lifetime entry.
5. Write the new SA entry and send its invalidation.

Ingress is held behind the control packet from step 1 until the last
invalidation has reached the engines. Step 2 is a drain of the whole
cluster, because a packet of the old SA that has been dispatched but has
not yet looked up its SA holds no cache entry, and waiting only for held
entries would let it commit into the new SA. A thread returns its credit
only after its commit has been answered and its lifetime update, if it
sent one, acknowledged. A dummy packet whose commit succeeded sends an
update and waits for it like a forwarded packet, and every other dropped
packet sends none and waits for none. So when all credits are back every
operation of the old SA has started, and idle pipelines show that each
has finished. The engines
need not report which SAs they hold. The drain lasts as long as the
longest packet still in the cluster, which is set by the crypto latency,
and is acceptable because installs are rare.

A ``remove`` is step 1 alone. A hard expiry also goes through the ordered
write queue as a write of the SA entry with its ``expired`` bit set, followed
by its invalidation.

4.4 Replay banks and slot schedule
----------------------------------

SA index bit 0 selects one of two banks, so the 512 SAs are interleaved
modulo 2. Each bank holds a 64-bit ESN word and a 64-bit window word for
each of its 256 SAs, in two single-port 256x64 SRAMs that are read and
written together. An operation (assign for outbound, check at parse, commit
after a good ICV) passes the stages in the following table.

=====  ====================================================  ========================
Stage  Work in the cycle                                     Registered at its end
=====  ====================================================  ========================
RD     Address from the top's request flip-flop to the SRAM  SRAM read address
RX     SRAM access                                           Wrapper DOUT flip-flop
EX     Check or advance on the read data, forwarding         Result flip-flop
WR     Write-back from the result, response at the engine    SRAM write
=====  ====================================================  ========================

A bank reads in even frame phases and writes in odd ones, so it completes
one operation every two cycles. An operation that reads the same SA two
cycles after another reads the SRAM before that write-back, so the EX
result of the older operation is forwarded to the younger one when both
name the same SA. One step of forwarding is enough, because the operation
four cycles behind reads after the write. Check never writes. Commit
compares the 64-bit number returned by the check with the current window
and does not infer the high half again, so of two threads with one
sequence number only the first commit succeeds. Assign fails when the
stored number is 2^64 - 1 with ESN, or 2^32 - 1 without.

The replay unit runs a free-running 8-cycle frame, whose phase 0 is the
first cycle after the sweep. Engine e owns the read slot in phase 2e, in
whichever bank its SA selects. The top drives engine e's ``seq_slot`` high
at the engine pin in phase (2e - 3) mod 8, and the engine drives
``seq_req_valid`` only two cycles after its strobe, so the request reaches
the top's request flip-flop in phase 2e. The top asserts that every request
arrives in its owner's phase, and discards and counts one that does not. No
request waits in the top, so the latency is 5 cycles for every engine and
every load (Section 8.2). Configuration writes to a bank use a slot that no
engine took.

4.5 SA fill
-----------

Fill requests from the four engines and configuration writes share the SA
table's single port, one access per cycle. Fills are served before writes,
and the four engines' request flip-flops are served round robin. The
response leaves the table's DOUT flip-flops on the broadcast fill-response
channel with ``fill_rsp_own`` high for the requesting engine. The latency
is 4 cycles unloaded and 7 cycles behind the other three engines (Section
8.3).

4.6 Outbound order
------------------

A successful assign appends {SA, engine, thread} to the order list in the
egress merge. The list has one entry for each tag {engine, thread}, links
the entries of one SA from oldest to youngest, and marks the oldest of each
SA as first. For each engine the merge also keeps the engine's entries in
grant order. The append path is 3 cycles, and the path from grant to egress
(job, crypto, completion, header build) is far longer, so an entry is
always in the list before its packet reaches the merge.

An engine sends its ordered packets in grant order. For each engine the
merge drives a permit from a flip-flop, which names the engine's oldest
entry when that entry is first. An entry leaves the list when the first beat
of its packet reaches the merge's buffer, whether the packet is forwarded or
dropped, and the next entry of its SA then becomes first. The merge notes
each ordered packet's engine in an arrival queue as its first beat arrives,
and serves the ordered packets of all four buffers in that order. Since a
packet can arrive only with its permit, which needs every older entry of
its SA to have arrived, each SA's packets arrive, and leave egress, in
sequence-number order. Inbound packets, outbound packets without an entry,
responses and notices are served in any order.

The header of the next ordered packet is built before its permit arrives.
The engine offers the oldest ordered thread to its completion stage once it
is complete, with the permit or, when no unordered packet is ready, without
it. The stage fetches the context, reads the SA and makes the sum pass of
an IPv4 template or an IPv6 UDP template as for any packet (Section 4.9),
and then holds the descriptor beat until the permit
names the thread. When an unordered packet is waiting, a held packet
without its permit is given back, so that it never stalls the engine's
other traffic for more than one header build, and it is built again once
no unordered packet is ready. None of these steps writes any state, so a
packet given back is simply offered again. The permit loop is then the
first beat's arrival, the list update, the permit flip-flop, the engine's
input flip-flop and the engine's output flip-flop, 5 cycles, which lets one
SA use all four engines (Section 8.5).

The permit that an engine sees names the thread just sent until the list
update reaches it: the new permit is at the engine pin in the third cycle
after the cycle in which the first beat is on ``out_``, and at the
engine's input flip-flop in the fourth. That thread can be queued again
only after it frees and takes a new packet, whose header write and 5-cycle
assign alone take at least 9 cycles, so the leftover permit never matches
a waiting thread. The
merge's assertion that every ordered first beat is first in its SA would
stop the bench if it did. First beats that arrive in one cycle are queued
in engine order, which is free, since two entries of one SA are never
first together.

No cycle of waits can form. The oldest entry in the list is first, and it
is the head of its engine's queue, because the engine's older entries have
already left the list. Its permit is therefore set, and the engine offers
it once complete, after at most the packet in progress and one unordered
packet already offered, each of which waits only for beat credits and for
the lifetime acknowledgement. A head that holds its permit is never given
back. The engine's buffer holds unordered packets,
which are served, and ordered packets that arrived before any ordered
packet of another buffer still waiting, since the arrival queue releases
them in order. So every buffer drains, the oldest entry arrives, and the
list shrinks. The order in which completions return only decides when an
entry becomes complete, so it cannot block this. A packet dropped after its
assign (a crypto error, reported as ``icv_fail``) still holds its entry, is
sent as a one-beat drop descriptor and leaves the list on arrival like a
forwarded packet, so it never blocks its SA. A packet dropped before or at
its assign holds no entry and is unordered.

An entry leaves the list on its packet's arrival, before the thread frees,
so a thread's next assign always finds its entry free, however long egress
is held back. A reset clears the list, the queues and the permits with every
packet in the cluster (Section 5.1). An install drains the cluster before
it writes the replay entry (Section 4.3), so by then every packet of the old
SA has arrived and its entries are gone, and any that wait in the buffers
are released by the arrival queue ahead of every packet of the new SA. A
hard expiry keeps the entries of packets that have already been assigned,
and those packets are forwarded in order. Later packets of the SA are
dropped before their assign as ``sa_expired`` and hold no entry.

4.7 Lifetime
------------

Each forwarded packet, and each dummy packet whose commit succeeded, sends
{SA, bytes, soft limit, hard limit} to the lifetime unit, which keeps the
byte and packet counts of the SA in one 512x64 SRAM. The unit starts one
update every 4 cycles (RD, RX, EX, WR) and never overlaps two, so
back-to-back updates of one SA cannot lose a count. It acknowledges an
update when it starts it, and the engine holds the update until then.
Limits are carried in the update so that the unit never reads the SA
table. The engine takes them from the SA cache entry that the packet
holds, so a packet past its lookup is counted against the limits that it
looked up, even after its SA has expired or been removed.

A count that reaches the soft limit sends one soft notice. A count that
reaches the hard limit sends one hard notice and queues a write of the SA
entry as expired, with its invalidation. Notices leave through the
configuration unit's response path. The flags in the lifetime word make each
notice a one-time event for the life of the SA.

4.8 Egress merge
----------------

Each engine sends a packet as 64-bit beats on ``out_``, with the egress
descriptor as the first beat and at most 7 beats of header. The merge holds
an 8-beat buffer for each engine and returns a beat credit for each beat
that it drains. It serves the four engine buffers and the configuration
unit round robin, one packet at a time, puts the descriptor into
``egr_tuser`` and packs two header beats into each 128-bit egress beat. A
forwarded outbound packet with a 56-byte header region leaves in 4 egress
beats.

4.9 UDP checksum under IPv6
---------------------------

An outbound packet under an IPv6 header with UDP must carry the UDP
checksum over the pseudo-header, the UDP header, the ESP header and the
bytes that the crypto subsystem writes (Interface Specification, Section
4.3). The sum is built in three parts, so that no step reads the template
again or waits on the header buffer:

* The parser sums the template's addresses and ports (bytes 8 to 43) with
  the same summing unit that checks an inbound IPv4 header, as it reads
  the template. The thread keeps the sum in its payload base, which an
  outbound packet does not use, and an outbound lookup leaves it alone.
* The completion returns the sum of the crypto subsystem's bytes in the
  trailer bits of an outbound completion. After the check registers it is
  added to the thread's sum with an end-around carry, and the result is
  written back in place of the payload length.
* The completion stage starts its sum pass from that value and steps
  through header words 5 and 6 as its rewrite forms them, with the ports
  replaced by next header 17, the checksum field by the pseudo-header's
  UDP length, beside the UDP length and the ESP header. It then writes the
  complement, or 0xFFFF for 0.

The pass takes two steps and the summing unit's three stages, against the
three header reads of an IPv4 template, so an IPv6 UDP packet spends no
longer in the completion stage than an IPv4 one. The totals hold at most
18 words and a start value, so 21 bits hold them and one fold and one
carry close them. An inbound packet under IPv6 with a UDP checksum of 0 is
dropped with ``bad_header``. The parser reads both checksum bytes at every
``HDR_WIDTH`` and keeps only whether each is 0.

5. Special Cases
================

5.1 Reset and sweep
-------------------

There is one clock and one reset. ``rst_n`` is the gateway's datapath reset
and is asserted together with the interface resets of the packet buffer and
the crypto subsystem, so no job, completion or partly sent packet survives
it on either side. It is asserted asynchronously and clears at once every
control flip-flop (valid bits, states, counters, pointers and credits) and
every flip-flop of the engines. The top's data and list registers (the
egress buffer entries, the lane arbiter's job buffer, the order list's SA
and link fields, the grant queues, the replay request fields and the data
outputs) are not reset and are read only behind a control flip-flop that
is. It is released through ``esp_reset_sync``. The engines take the
synchronized reset. Packets inside the cluster are lost, and the packet
buffer frees their slots on its own reset.

The minimum length of ``rst_n`` is 4 rising edges of ``clk``. The assertion
itself clears every pipeline and handshake, so the length needs only to
cover the two synchronizer stages, with two edges of margin. No port accepts
a transfer while the logic behind it is in reset: ``ing_tready``,
``cpl0_ready`` and ``cpl1_ready`` stay low, and ``egr_tvalid``,
``job0_valid`` and ``job1_valid`` stay low, from the assertion until the
sweep ends (Interface Specification, Section 1.1).

SRAM contents are not reset, and a write that was in progress at the
assertion can leave one word corrupt. After release the configuration unit
therefore writes every SA table, replay and lifetime entry to zero, which is
the invalid state. The sweep takes 512 cycles, all tables in parallel, and
starts in the second cycle after the synchronized reset is released. The
replay frame starts at phase 0 in the first cycle after it. The cluster has
one clock domain, so no transfer between clocks exists to be cut by a
reset.

A reset of the cluster while the crypto subsystem keeps running is outside
the contract. Its pending completions would be dropped as stale as long as
they return before a new job on their tag, but one that returns after a new
job would be taken as that job's result.

5.2 Hard expiry during an install
---------------------------------

From the time an ``install`` is accepted until its new SA entry is written,
a hard-expiry table write for that SA is discarded, and expiry writes never
count as a busy lifetime pipeline. Without this rule a hard limit reached
by the last packet of the old SA would either wait in the write queue behind
the install that waits for it, or land after the install and mark the new
SA expired. The hard notice itself is still sent, because it reports the
count of the SA that was replaced.

5.3 Stale completions
---------------------

The lane arbiter keeps one outstanding bit for each of the 64 tags {engine,
thread}. The bit is set when the job leaves on a lane and cleared by its
completion. A completion whose tag has no outstanding bit is dropped and
counted in the stale completion count of ``read_status``. Reset clears the
bits, and the crypto subsystem's interface reset removes its pending jobs,
so a completion from before a reset can never reach a new packet.

5.4 Errors
----------

Every drop names one reason, and the checks are made in the order of their
codes (Interface Specification, Section 2.4). A bad descriptor at ingress
is answered by the configuration unit with a drop, without using an engine.
A crypto error is reported as ``icv_fail``. An outbound packet whose assign
fails is dropped with ``seq_overflow`` and holds no order entry.

An inbound dummy packet (next header 59, IP Encapsulating Security
Payload (ESP), Section 2.6) is a discard and not an error. The completion
stage gives it the reason ``dummy`` (14) once the ICV is good and no
crypto error is flagged, ahead of the padding and next header checks, so
its padding is never checked. The thread control treats that reason like
a forward when it decides on the commit. The commit then either succeeds,
and the thread keeps ``dummy``, or fails, and the thread takes
``replay_commit`` (13) as for any packet. A dummy packet whose check fails
at lookup takes ``replay`` there and never reaches the cipher.

The completion stage derives two conditions from the reason that it
fetches with the context. ``forward`` (reason 0) sets the descriptor's
status, ``pay_off`` and ``pay_len``, so a dummy packet sends a drop
descriptor with ``hdr_len``, ``pay_off`` and ``pay_len`` 0 and no header
beats. ``counted`` (reason 0 or 14) decides the lifetime part of the
egress sequence. A counted packet reads its SA cache entry for the soft
and hard limits, posts its update with ``pkt_len`` once its descriptor
has been sent, and reports done with the lifetime flag, so that its
thread waits for the acknowledgement before it frees. A dummy packet is
therefore counted exactly when its commit succeeded, and a dummy that took
``replay_commit`` frees after its descriptor. The lifetime unit cannot
tell a counted dummy from a forwarded packet, so it adds 1 to the packet
count as well as the bytes, and a dummy's bytes can reach the soft or hard
limit. Packets past their lookup then complete with the parameters that
they hold, a dummy among them (Interface Specification, Section 4.4).

Neither condition adds state, since the reason already has four bits. The
dummy packet came after release 1.1 as an ECO on the signed-off engine
(record eco-01), while the RTL of release 1.1 is kept unchanged for its
rebuild. Releases 1.2 and 1.3 checked the padding ahead of the dummy test
and counted only forwarded packets. The cluster never builds an outbound
dummy packet, which is a limitation of the design.

A replay request that arrives out of its owner's phase is discarded and
counted, and the RTL assertions on slot phase and on latency stop
simulation. Such a request can only come from a design fault, and its
thread does not recover. Back-pressure on egress fills the merge buffers
and then stalls the engines, which then return no credits, so ingress stalls
and nothing is lost.

6. Clocks, Modes and Test
=========================

6.1 Clock and timing modes
--------------------------

The clock port ``clk`` drives every register and SRAM, and there are no
asynchronous clocks. The timing modes and corners are given in the
following table.

=================  ====================================================
Item               Value
=================  ====================================================
Mode ``func``      125 MHz (8 ns), derived from the ports' byte rate
Mode ``shift``     25 MHz (40 ns), scan shift
Uncertainty        240 ps setup, 50 ps hold
Setup corner       Slow, 1.08 V, 125 C, maximum RC, 5% OCV
Hold corners       Slow, and fast (1.32 V, -40 C, minimum RC), 5% OCV
Skew at flops      0.7 ns across both levels
=================  ====================================================

The kit characterizes its SRAMs for the fast corner at -55 C, against
-40 C for the standard cells, and the fast corner pairs the two views as
they are.

The top's clock tree drives its own flip-flops, its 7 SRAMs and the four
engine clock pins. It is balanced against the engine insertion delay that
the partition budget states, so that the skew across both levels stays
within 0.7 ns. The engine budget (port delays, clock latency at ports,
transitions and loads) is one constraint file that holds in all four
placements, mirrored ones included, and it is revised once from flat timing
with extracted parasitics.

6.2 Scan
--------

Scan is full scan with 20 chains, four in the top and four in each engine.
The chains are numbered as in the following table.

==========  =================  ==========================================
Chains      Level              Ports at the top
==========  =================  ==========================================
0 to 3      ``esp_cluster``    ``scan_in[3:0]``, ``scan_out[3:0]``
4 to 7      ``u_engine0``      ``scan_in[7:4]``, ``scan_out[7:4]``
8 to 11     ``u_engine1``      ``scan_in[11:8]``, ``scan_out[11:8]``
12 to 15    ``u_engine2``      ``scan_in[15:12]``, ``scan_out[15:12]``
16 to 19    ``u_engine3``      ``scan_in[19:16]``, ``scan_out[19:16]``
==========  =================  ==========================================

Engine e owns chains 4e+4 to 4e+7, and its ports ``scan_in[3:0]`` and
``scan_out[3:0]`` connect to those bits of the top's ports. The scan ports
exist in the RTL with their outputs tied low, and the flip-flops are
replaced and stitched by location after a first global placement.

6.3 Clock gates and test mode
-----------------------------

Each thread context has its registers behind one ``esp_clock_gate``, 16 in
each engine, and an idle thread's gate is closed. The parent drives the
gate's test enable with ``scan_en`` or ``test_mode``. The static input
``test_mode`` is held high in every test mode. It opens every clock gate and
bypasses the reset synchronizer, so that ``rst_n`` reaches the flip-flops
directly during test.

7. Floorplan
============

The floorplan follows the data flow from west to east, and its detail is in
the Sundress-ESP Floorplan document. Packets come from the packet buffer on
the west edge, pass through an engine, leave for the crypto lanes on the
east edge and return to the same engine. The four engines stand in one
column between a west strip and an east strip of top logic. The regions
of the layout (run C26) are listed in the following table.

==============  ========================  ===============================================
Region          Size or place (um)        Contents
==============  ========================  ===============================================
Die             2957.76 x 2366.28         6.999 mm2 against the ceiling of 7.0 mm2
Engine          1900.00 x 574.56 each     Header buffer SRAMs along the north edge, SA
                                          cache SRAMs along the south edge, logic between
Engine column   x 557.76 to 2457.76       Engines 0 to 3 from the south, R0, MX, R0, MX,
                                          with 22.68 um channels
West strip      x 0 to 557.76             SA table and lifetime SRAMs turned R90 against
                                          the die edge, dispatcher and egress merge at
                                          mid-height
East strip      x 2457.76 to 2957.76      Replay SRAMs in two columns facing pin to pin
                                          (inner R90, outer R270), lane arbiter by the pins
Keep-out        500 x 400                 North-east corner, no cells and no signal routing
==============  ========================  ===============================================

The plan's die of 2800 x 2420 um assumed a 400 um west strip and 20 um
channels. At 62% a 400 um strip holds about 279,000 um2 of cells, and the
west units need 441,480 um2, so the west strip is wider. The top's wires
between the strips can only pass through the channels, because the
engines close every signal layer and TopMetal1 runs north to south. The
channels take the fewest whole rows that reach the plan's 20 um, six rows
(22.68 um), which carry the crossing nets, and the west strip takes the
rest of the 7.0 mm2, since its logic column carries every engine bus
(Sundress-ESP Floorplan, Sections 2.2 and 2.3).

The mirrored engines put their SRAM backs against those of their
neighbours, so the channels carry no pins. Engine west-edge pins lie between
the two SRAM rows. The keep-out lies along the upper 400 um of the top
engine's east edge, so engine east-edge pins lie above local y 410 um, in
the band that the MX placement at position 3 puts just below the keep-out. Engines route signals on Metal1 to Metal5 with their grid on
Metal5 and TopMetal1. The top routes signals up to TopMetal1, and TopMetal2
carries its power straps across the whole die, the keep-out included.

8. Sizes and Margins
====================

8.1 SRAM capture margin
-----------------------

The read path from a 512x64 macro to its capture flip-flop leaves the
margin in the following table at the slow corner.

===========================================  =========
Item                                         ns
===========================================  =========
Clock period                                 8.00
Setup uncertainty                            -0.24
Clock to DOUT (512x64, smallest load)        -6.42
Derate of 5% on that delay                   -0.32
Flip-flop setup (sharp slews)                -0.19
Left for the DOUT wire                       0.83
===========================================  =========

The clock-to-DOUT time grows by about 0.08 ns at a 34 fF load and by more
with a slow clock edge, and the setup time of the capture flop grows with
the slew at its input. About 0.8 ns is therefore left only for a short wire,
and the capture flop must be placed within about 100 um of the pin. The same
sum gives about 2.1 ns for the other macros (Section 3).

8.2 Sequence path
-----------------

The sequence request to grant path, counted from the engine's request pin to
the engine's input flip-flop, takes the cycles in the following table.

=====  ==========  =========================================================
Cycle  Phase       Event for engine e
=====  ==========  =========================================================
0      2e - 1      Request at the engine pin, from the engine's output flop
1      2e          RD, request in the top's request flip-flop
2      2e + 1      RX, SRAM access
3      2e + 2      EX, on the DOUT flip-flop
4      2e + 3      WR, response flip-flop drives the engine pin
5      2e + 4      Response in the engine's input flip-flop
=====  ==========  =========================================================

The path is 5 cycles against the specification's limit of 8, and it is the
same for every engine because no request waits. Each of the two crossings is
one register-to-register path of one cycle, so the distance from the
farthest engine to the replay unit (about 1.8 mm more than the nearest) must
close within one cycle, and it cannot be hidden by pipelining. The strobe is
at the engine pin three cycles before the slot because it passes the
engine's input flip-flop, the engine's output flip-flop and the top's
request flip-flop on its way to RD.

8.3 Fill path
-------------

A fill served at once takes 4 cycles: the top's request flip-flop, the SRAM
access, the DOUT flip-flop (at the engine pin) and the engine's input
flip-flop. Each engine has at most one fill outstanding and fills are served
before writes, so a fill waits at most behind the three other engines. The
worst fill is 4 + 3 = 7 cycles against the specification's limit of 8.

8.4 Packet rate
---------------

The cluster must sustain one 64-byte packet every 10 cycles. The limits
that each stage sets are compared in the following table.

==============================  ==============================  =================
Stage                           Work per packet                 Cycles per packet
==============================  ==============================  =================
Ingress and ``pkt_`` bus        4 beats, one per 2 cycles       8
Header buffer write             8 words, one per cycle          8 in one engine
Egress                          at most 4 beats                 4
Lifetime unit                   1 update, one per 4 cycles      4
Replay slots of the cluster     2 operations, 4 slots per 8     4
Replay slots of one engine      2 operations, 1 slot per 8      16
==============================  ==============================  =================

The bus and the header buffer set the rate at 8 cycles, within the limit
of 10. A 128-byte header region takes 16 cycles on the bus, and the rate is
not required for it. The frame gives the cluster four replay operations in
8 cycles whichever banks they use, so the two banks add no operations and
serve to keep each SRAM at 256 words. One engine's slot allows one inbound
packet every 16 cycles, so inbound traffic at the full rate must use at
least two engines. Mixed SAs spread over their home engines, and a single SA
spreads by diversion (Section 8.5).

The 64 threads of the cluster can hold each packet for a mean of up to 640
cycles (5.1 us) at one packet every 10 cycles. A thread is taken from its
packet's first beat until its credit returns, and besides the crypto round
trip (job taken to completion offered) the cluster's own steps hold it
about 125 cycles, so the rate holds up to a mean round trip of about 515
cycles (4.1 us). With 64-byte inbound packets on 8 SAs and every output
ready (record rate-01), round trips of 500 and 520 cycles gave 9.72 to
9.77 and 9.97 to 10.05 cycles per packet over three seeds, and each
packet's mean residence from ingress to egress exceeded the round trip by
107 to 122 cycles.

8.5 Single-SA throughput
------------------------

A bank completes one operation every 2 cycles, and a packet needs at most
two (check and commit inbound, assign outbound), so one SA can carry one
packet every 4 cycles across the cluster. Each engine owns one slot per
8-cycle frame, which is one inbound packet per 16 cycles or one outbound
packet per 8 cycles. Single-SA inbound traffic at one packet every 10
cycles therefore fills the home engine's 16 threads, diversion then
spreads the SA over the engines with the most credits, and the four engines
together reach one packet every 4 cycles. The bench figure
``one_sa_cycles_per_packet`` measures this case against the limit of 10.

Single-SA outbound traffic spreads over the engines in the same way. Each
ordered packet takes one engine's completion stage for at least 24 cycles
(context, SA read, template sum, descriptor and 7 header beats, lifetime
update), so the four engines together allow one packet every 6 cycles.
Since the next packet's header is built while the one before it is still
on its way, the order of the SA adds only the permit loop of 5 cycles
between two first beats (Section 4.6). The bench figure
``one_sa_cycles_per_packet`` is the worse of the inbound and the outbound
rate on one SA.

8.6 Header buffer
-----------------

A thread holds the largest header region of 128 bytes, so an engine's 16
threads need 2048 bytes, which is 256 words of 64 bits. Two 256x32 two-port
macros side by side give this with the address {thread[3:0], word[3:0]}.
The write port takes ingress beats while the read port serves the parser
and the completion stage.

8.7 SA cache
------------

At most 16 entries are held at once, so 17 entries would be enough for the
cache to make progress. The 64x64 macro is the smallest single-port 64-bit
macro of the kit, and two of them hold 64 entries of 128 bits at no cost
over any smaller cache. The 128 SAs whose home is one engine then share 64
entries. The tags (9 bits), valid bits and hold counts (5 bits) of the 64
entries are about 960 flip-flops.

8.8 Order list
--------------

An outbound thread holds at most one order entry, from its assign until its
packet's first beat reaches the merge, so the cluster's 64 threads need at
most 64 entries and the list cannot overflow. An entry holds 15 bits (SA,
engine and thread). An engine buffer of 8 beats holds at most 8 packets,
since a drop is one beat, so the arrival queue needs 32 entries of 2 bits.

8.9 Die size
------------

The die is as wide as the west strip, the engine (1900 um) and the east
strip (500 um, set by the keep-out), and 4h + 3c tall for an engine height
h and a channel width c. The engine width must hold the SA cache row of two
784.48 um macros. The engine height followed from its cells at 62% of the
placeable area. The channels take the fewest rows that reach 20 um, and
the west strip takes the rest of the 7.0 mm2. The engine's 150 rows are
fixed with the outline at RTL freeze, and a later RTL change keeps them
and is judged by its utilization. The figures of the layout (run C26) are
given in the following table.

=====================  ===================  ==========================================
Item                   Value                Derivation
=====================  ===================  ==========================================
Engine height h        574.56 um            150 rows: 460,990 um2 / 0.62 plus 327,684
                                            um2 of blocked macro rows, over 1900 um
                                            (run E3)
Channel width c        22.68 um             Six rows, the fewest that reach 20 um
Die height             2366.28 um           4h + 3c, 626 rows
Die width              2957.76 um           7.0 mm2 / 2366.28 um, rounded down to a
                                            0.48 um site
West strip             557.76 um            2957.76 - 1900 - 500
Die area               6.999 mm2            Ceiling 7.0 mm2, over the 6.72 mm2 outline
                                            of Section 10
=====================  ===================  ==========================================

The die height also has a lower bound: the west strip's column of three
512x64 macros turned R90 is 2353 um tall. The floorplan fails where the
west cells would fill the west logic column at more than 62% (Sundress-ESP
Floorplan, Section 2.2).

``HDR_WIDTH`` is set to the value, within its range, whose cluster total
comes nearest 130,000 cells among those whose die stays within 7.0 mm2 at
62% utilization.

8.10 IR drop
------------

The static IR-drop limit of 3% per rail is split as 1.5% inside an engine,
from its TopMetal1 supply pins to its cells, and 1.5% in the top, from the
die supply to the engine pins and the top's own cells. The drops of the two
levels add along the path to an engine cell, so each level is checked
against its own half. At the slow corner's 1.08 V each half is 16.2 mV.

8.11 Synthesis results
----------------------

The cell and area figures of the planning estimate are replaced by the
synthesis of the reduced RTL (run synth-02). The first synthesis (run
synth-01) gave about 40,000 cells for each engine and 53,800 for the top,
with the die over the ceiling at every width, and both levels were cut
before the outline was set. The following table gives the counts for each
width, with h and the die by the plan's formula 2800 x (4h + 60) um.

==========  ============  ==========  =============  ===========  ============
HDR_WIDTH   Engine cells  Top cells   Cluster cells  Engine h     Die (mm2)
==========  ============  ==========  =============  ===========  ============
32          26,399        29,288      134,884        567.0 um     6.52
64          26,535        29,288      135,428        570.8 um     6.56
96          27,081        29,288      137,612        574.6 um     6.60
128         27,245        29,288      138,268        578.3 um     6.65
==========  ============  ==========  =============  ===========  ============

Every width fits, and 32 gives the total nearest 130,000 cells, so
``HDR_WIDTH`` is 32. The width moves the engine by only 3%, because only
the parser's step datapath scales with it. The thread contexts, the cache
tags and the port flip-flops, which are most of the engine, do not.

8.12 Partition budget
---------------------

One budget SDC serves all four engine placements. Every engine port is
registered next to its pin inside the engine, and every top endpoint of an
engine port is a flip-flop, so each crossing is one register-to-register
path through the top's wires. The engine side needs only a short path from
its pin to its flip-flop, and the budget gives the top most of the period.
The figures below come from a model wire in static timing at the slow
corner with the 5% derate and the kit's signal RC, with an sg13g2_buf_4
repeater every 300 um. They are estimates until the flat timing run.

========================================  ==========  ==========================================
Item                                      ns          Source
========================================  ==========  ==========================================
Period less setup uncertainty             7.76        8.00 - 0.24
Flip-flop and 1.8 mm of repeated wire     1.90        Farthest engine to the replay unit
Flip-flop and 1.2 mm of repeated wire     1.39        Engine to the dispatcher and merge
Flip-flop and 100 um of wire              0.33        Engine pin to its port flip-flop
Flip-flop setup                           0.23        sg13g2_dfrbpq_1, sharp slew
Port register offset allowed each side    0.30        Sign-off rule: 300 ps of the mean arrival
East input: top needs                     2.20        0.30 + 1.90
East input: engine needs                  0.58        0.05 + 0.23 + 0.30
Spare, split evenly                       4.98        7.76 - 2.78
Input delay at the engine pin             4.50        2.20 + 2.49 = 4.69, rounded down
Output delay at the engine pin            4.50        2.15 + 2.49 = 4.64, rounded down
========================================  ==========  ==========================================

One figure of 4.5 ns (minimum 0) serves every functional port. It leaves the
top 2.3 ns over its east need and 2.8 ns over its west need, and the engine
3.26 ns for its side. Mirroring an engine about its horizontal axis moves
its east pins between bands of its east edge but not between edges, and the
budget is set by the farthest pin of any placement, so it holds for R0 and
MX alike. Inputs are driven by sg13g2_buf_4 from an ideal edge, and outputs
load 50 fF, which the top presents with a buffer beside every engine pin
(below). The delays count from the mean clock arrival at the
engine's registers, so the engine's insertion delay cancels and no clock
latency is set at its ports. The top's clock tree is balanced against the
insertion delay of the routed engine, which the sign-off command measures
as a mean clock arrival at its flip-flops of 1.607 ns (slow), 1.027 ns
(typical) and 0.698 ns (fast) in run E5. ``rst_n`` at the engine has the same
4.5 ns budget, because the top's synchronizer launches its release on
``clk``, and recovery and removal are timed at every engine flip-flop. Its
assertion is asynchronous and needs no check. In shift every
engine port has 20 ns, half the 40 ns period. The budget is revised once,
from the flat timing run.

The revision is on the early side alone. With a minimum of 0 ns, the flat
run on routed runs C14 and E8 left the engine outputs that feed the lane
arbiter, the replay unit and the egress slots (``job_data``,
``seq_req_*``, ``out_valid``, ``out_data``, ``out_last``, ``out_ordered``
and ``out_thread``) with only 25 to 80 ps of hold at the fast corner in
placements 0 and 1, because their top endpoints stand close to the
engine's east and west edges. These outputs get a minimum output delay of
-0.1 ns in both modes, so that the engine keeps 0.1 ns of hold at its own
pins. Every other port keeps the first budget, whose late side leaves at
least 0.9 ns of flat setup slack at every port. On the revised runs C17
and E10 the worst flat hold at an engine port was +0.127 ns at the fast
corner (``job_data[90]``, placement 2). On runs C18 and E10 of release
1.0 it was +0.091 ns (``seq_req_seq[7]``, placement 1), and on runs C22
and E12 of release 1.1 it is +0.056 ns (``job_data[85]``, placement 2).

The flat timing reads the sign-off command's extraction of both final
layouts at the corners of Section 6.1: maximum RC at the slow corner and
minimum RC at the fast corner. The kit has one set of extraction rules,
and the command scales their capacitance by 1.12 and 0.88 for these
corners and keeps the resistance. The flat timing fails on any other
parasitics, the layout's own extraction included, because that has the
nominal RC at every corner. The engine's Liberty views are written from the
same extraction, one corner a session, the typical view from the nominal
file. Against views written from the nominal extraction, the slow view's
clock-to-output at ``job_data[56]`` grows by 67 ps and the fast view's
shrinks by 40 ps.

The top's flow puts sg13g2_buf_4 beside every engine pin that both levels
use, once the engines are placed. At an output the buffer takes over the
top's net, so that the engine drives only the buffer's input and the wire
to it. At an input the buffer drives the pin. Each buffer and its net to
the pin are kept from later removal, resizing and buffering. An input that
the engine leaves unread (no capacitance in its view) and an output that
the top leaves unread keep their nets. The buffers are placed on the
nearest free row sites with a quarter of their width kept free on either
side, the inputs first and among them the pins with the least load of the
engine's own. A top port on such a net gets a plain buffer of its own
between it and the pin buffer, because port buffering and hold repair
leave a net alone whose driver or load is kept. The reset and the scan
enable reach the pin buffers through a buffer of their own, away from the
repair tree of the top's flip-flops. The stage gives the figures in the
following table on run C26.

==============================  ==========================================
Item                            Value
==============================  ==========================================
Outputs buffered                1,432 (48 more are unread by the top)
Inputs buffered                 1,732 (212 more are unread by the engine)
Port and branch buffers         34 and 2
Input buffer to its pin         Median 23.0 um, largest 57.5 um
Output buffer to its pin        Median 41.8 um, largest 83.6 um
==============================  ==========================================

The load budget holds with wide margin, because the buffer's input and at
most about 100 um of wire stay far under 50 fF. The input edge does not.
The budget's driver has an ideal input edge, and the kit's buffers pass
much of their own input edge on to their output. The following table
gives the edge at an engine input with 2.3 fF of the engine's own load
(the least of any input that the engine reads) behind 10 fF of the top's
wire (about 50 um), from the Liberty tables, as rise and fall in ps, for an
input edge of 2.51 ns (the kit's limit) and of 0.5 ns.

========================================  =============  ============  =============  ============
Driver at the pin                         Slow, 2.51 ns  Slow, 0.5 ns  Fast, 2.51 ns  Fast, 0.5 ns
========================================  =============  ============  =============  ============
Budget: sg13g2_buf_4, ideal               31.8 / 26.7    31.8 / 26.7   13.3 / 10.8    13.3 / 10.8
sg13g2_buf_4                              140.4 / 129.5  70.2 / 59.4   83.2 / 78.7    39.6 / 35.4
sg13g2_buf_16                             116.2 / 117.4  50.9 / 49.6   71.8 / 72.4    30.0 / 31.1
sg13g2_buf_2, sg13g2_buf_16               32.1 / 31.9    29.1 / 29.5   15.5 / 15.4    13.6 / 13.6
sg13g2_buf_1, sg13g2_inv_4, sg13g2_inv_8  27.6 / 25.0    26.0 / 23.5   12.3 / 10.9    11.5 / 10.1
========================================  =============  ============  =============  ============

No single buffer comes near the budget's edge. A buffer followed by two
inverters does, because the buffer takes the slow edge and drives only the
first inverter, whose edge into the second is then sharp. That chain takes
9.6 um of row for each of the 1,732 inputs, 62,850 um2 in all, and it was
laid out once. Beside engines 0 and 3 the west logic column already held
92 to 94% of its rows in cells, the chains took it to 97%, and the first
detailed route left 156,244 violations there against 1 without them. The
top therefore drives each input with one sg13g2_buf_4, whose edge follows
the edge that the top's net brings it. The budget's driver must be given a
real input edge before the input side of the budget can be met in this
floorplan, and until then the miss stands as an open item with the
figures below.

The flat timing reports every engine pin's load and input edge against the
budget in each placement and fails where one is over. The load is the
wire of the pin's net in the top's extraction and the pins of the top's
cells on it. The edge is the slew at each of the engine's own loads of
the pin, against the slew there of the engine timed alone with its own
constraints and parasitics. The worst figures at the slow corner are
given in the following table, before the pin buffers (the top of runs C22
and E12, timed at the RC corners) and with them (runs C26 and E16).

=========  ========================  ===========================  ========================  ==============================
Placement  Load before (fF)          Load with (fF)               Edge before (ps)          Edge with (ps, budget)
=========  ========================  ===========================  ========================  ==============================
0          229.6, ``job_data[108]``  18.9, ``job_data[9]``        1328.6, ``pkt_data[26]``  103.7 (32.9), ``pkt_data[21]``
1          237.5, ``job_data[29]``   28.5, ``seq_req_seq[47]``    1328.6, ``pkt_data[26]``  103.8 (32.9), ``pkt_data[21]``
2          224.6, ``scan_out[1]``    18.6, ``seq_req_thread[1]``  1245.2, ``pkt_data[37]``  102.3 (32.9), ``pkt_data[21]``
3          227.3, ``life_sa[4]``     23.2, ``seq_req_sa[1]``      1389.6, ``pkt_desc[28]``  103.2 (33.9), ``pkt_data[25]``
=========  ========================  ===========================  ========================  ==============================

Before the pin buffers, 896 engine outputs carried more than 50 fF and
1,727 of the 1,732 inputs that the engines read had a slower edge than
the budget's at the slow corner. With
them no load is over, and 1,696 of those inputs at the slow corner and
1,699 at the fast corner still have a slower edge. With the pin
buffers and the RC corners, the flat setup WNS is +0.130 ns at the slow
corner and the flat hold WNS +0.018 ns at the fast corner. The worst flat
slack at an engine port is +0.765 ns of setup (``scan_out[1]``, placement
2) and +0.149 ns of hold (``life_hard[23]``, placement 2). At the RC corners
without the buffers it was +0.896 ns of setup (``rst_n``, placement 0) and
+0.066 ns of hold (``job_data[85]``, placement 2), and the buffers' own
delay gives most of the gain in hold.

9. Protocol Models
==================

The coherence, install and order rules of Section 4 and the replay
pipeline are model-checked at the smallest size at which requests collide.
The models are listed in the following table, and ``make model`` runs them.

===================  ===========================================  ==========================
Model                Scope                                        Result
===================  ===========================================  ==========================
Message model        Fill, invalidation, install with its drain,  No error, 3,528,647 states
                     hard expiry, order list, permits, header     in about 200 s
                     build ahead of the permit, merge buffers
                     and arrival queue
Pipeline model       One replay bank cycle by cycle with its      No error, 3,186,177 states
                     tables, slot frame and forwarding            in about 100 s
===================  ===========================================  ==========================

The message model treats a message that a state does not expect as an
error, and both models check ownership, data, order and deadlock. The
message model found one fault in the rules as first written: a hard expiry
raised by the last packet of an old SA, after the lifetime unit had become
idle, could be written onto the reinstalled SA. The configuration unit
therefore examines the expiry request in every cycle of an install and
never writes the new SA entry while a request for that SA waits (Interface
Specification, Section 5). Each wrong variant of the models (install
without the drain, no forwarding, a commit that infers the high half again,
a late strobe, a merge that serves ordered packets round robin, an engine
that sends without its permit, a permit that does not name its thread,
and others) was run once and caught. The sizes, the choices
made in writing the models and what they leave out are given in the
Sundress-ESP Protocol Models document.

10. RTL Freeze
==============

The RTL of both levels is frozen at commit c6a83c4. The last change before
the freeze opened the engine's thread clock gates while reset is asserted,
because the sign-off gate-level simulation of the top failed from random
start states without it. The first full pass routed the top without the
narrower engine ports that its global route had first seemed to need, so
no port changed. After the freeze, an RTL change needs a reason from a
report, a review or a failing test, named in its commit. The outlines
fixed at the freeze are an engine of at most 1,092,000 um2, which its
1900.00 x 574.56 um at 62% start utilization meets, and a die of at most
6.72 mm2, at which the top's cells start at 62% of its rows. The layout
keeps the die of 2957.76 x 2366.28 um (6.999 mm2), with the top's rows at
47.62% in release 1.0 and 48.04% in release 1.1, because no floorplan at
the fixed outline routed (Sundress-ESP
Floorplan, Section 2.2). Both misses are open items.

Release 1.1 changes the outbound order rule (Section 4.6) in the egress
merge and in the engine's thread control and completion stage. Its reason
is the bench's measurement of one outbound SA at 32.00 cycles per 64-byte
packet against the limit of 10 (record mutants-04). In release 1.0 a packet
was offered only once the one before it on its SA had left egress, and the
engine then built its header, so the loop took about 32 cycles. A change in
the top alone would let an engine start a packet before the one ahead of it
on the SA had reached the merge, so packets would reach the buffers out of
order, and the merge would have to keep their order after the engine has
freed and reused their threads. That needs order records outside the list
of 64 thread entries, in the west column that limits the outline. The
engine therefore builds the header ahead and holds only the first beat for
the permit. The same change removes the list entry on arrival instead of at
egress, which also mends a deadlock of release 1.0 under a long egress
stall (Sundress-ESP Design Review, Section 5). The merge also loads a
copy of the granted engine's read pointer at the grant, because the read
from the grant itself missed setup at the route stage (record
layout-08), and the thread control gained an assertion of the rule's
priority, which synthesis ignores. Nothing else in the RTL changed.

Release 1.2 changes the engine's completion stage and thread control for
the dummy packet (Section 5.4). The RTL of release 1.1 stays frozen, held
by the specification's lock, so that make still rebuilds the layouts of
release 1.1. The change is a patch applied to a copy, and the engine's
layout takes it by an ECO on the routed database of run E12, which adds
no flip-flop and leaves the outline, pins, clock tree and every unchanged
cell as they were (record eco-01).

Release 1.3 changes no RTL. It adds spare cells to the routed layouts of
release 1.2 (Section 11), and make still rebuilds the layouts of releases
1.1 and 1.2 bit for bit before it.

Release 1.4 changes the engine's completion stage again, by a second patch
stacked on release 1.2's in a copy of its own, and the engine's layout
takes it in the metal layers alone, by rewiring spare cells of release 1.3
(Section 12). Make still rebuilds the layouts of releases 1.1 to 1.3 bit
for bit before it.

Release 1.5 adds the UDP checksum under an IPv6 header (Section 4.9) to
the engine's parser, thread control and completion stage, by a third patch
stacked on release 1.4's. Its reason is that release 1.4 sent a UDP
checksum of 0 under IPv6, which Internet Protocol, Version 6 (IPv6)
Specification, Section 8.1, forbids. The top's RTL does not change. Both
levels are laid out anew from the patched RTL with this release's flow,
and the engine keeps the frozen outline of 150 rows, at 62.68% start
utilization. Make no longer rebuilds the layouts of releases 1.1 to 1.4,
whose rules run at commit 01e0066, and the layouts of release 1.5 carry no
spare cells.

11. Spare Cells
===============

This section gives the spare cells of releases 1.3 and 1.4. Release 1.5
is laid out anew and carries none (Section 10).

Release 1.3 is a base-layer revision of the layouts of release 1.2 that
adds spare cells to both levels, so that a functional fix found after
tape-out can be made in the metal layers alone. The RTL is that of release
1.2. The spares take the place of fill cells in the routed layouts of runs
E13 and C23, and no existing cell moves, changes size or is removed.

11.1 Mix and count
------------------

Each level has clusters of spare cells on a regular grid over its
standard-cell rows, and every cluster of a level holds the same mix. The
engine's mix is sized from two fixes in Section 11.3. The top's is a
general mix with no fix behind it. The mixes are given in the following
table.

=====================  ============  ========  ===========================================
Cell                   Engine        Top       Use
=====================  ============  ========  ===========================================
``sg13g2_sdfrbpq_1``   1             1         Scan flip-flop with reset, as in the design
``sg13g2_inv_1``       2             1         Inversion, polarity of a rewired net
``sg13g2_inv_4``       1             0         Driver of a long net in the engine
``sg13g2_buf_1``       1             1         Delay or isolation of a load
``sg13g2_buf_4``       0             1         Driver of a net between the top's strips
``sg13g2_nand2_1``     1             1         Two-input gate
``sg13g2_nand3_1``     1             0         Three-input gate
``sg13g2_nor2_1``      1             1         Two-input gate
``sg13g2_nor3_1``      1             0         Three-input gate
``sg13g2_and2_1``      1             0         Two-input gate
``sg13g2_or2_1``       2             0         Two-input gate
``sg13g2_xor2_1``      1             1         Compare or parity
``sg13g2_mux2_1``      1             1         Select
``sg13g2_a21oi_1``     1             1         AND-OR-invert
``sg13g2_o21ai_1``     1             0         OR-AND-invert
``sg13g2_antennanp``   1             1         Diode for a new long net, which a metal fix
                                               cannot otherwise add
Cells a cluster        17            10
=====================  ============  ========  ===========================================

A flip-flop needs 16.8 um of free row, and the engine's rows are 82.9%
full, so only about 110 runs of fill in the engine are long enough for
one. The flip-flop of a cluster may therefore stand up to 100 um from the
cluster's point, and a cluster whose search finds no such run goes
without. A gate that finds no room within 50 um may stand up to 150 um
off, and goes without if none is found there. The counts that result are
given in the following table (runs E14 and C24), with the share of the
level's synthesized cells (26,492 and 30,051).

==============================  ============  ============  ====================================
Figure                          Engine        Top           Note
==============================  ============  ============  ====================================
Clusters                        46            76
Spare cells                     771 (2.9%)    735 (2.4%)
Of which flip-flops             35            64            11 and 12 clusters without one
Tie cells                       254           279
Fill cells replaced             1,455         1,473
Worst distance to a cluster     139.5 um      180.7 um      Straight line to its centre
Logic cells beyond 100 um       408 (1.2%)    3,810 (7.5%)  The same
==============================  ============  ============  ====================================

Three of the top's clusters, next to the SA-table SRAMs in the west
column, lack some gates (cluster 9 all but four of its cells), because
their rows are full within 150 um.

11.2 Placement
--------------

The grid is laid over regions of the standard-cell rows, with a number of
columns and rows of clusters chosen so that a grid cell's half diagonal
is about 100 um. Each grid cell with at least 50 logic cells gets one
cluster, at the point within 10 um (engine) or 20 um (top) of the centre
of its logic that has the most fill around it. The spares are placed in
the runs of fill nearest that point, flip-flops first for every cluster,
then the gates, then the tie cells. The regions are listed in the
following table.

=====================================================  =========  ===========================
Region (x0, y0 to x1, y1 um)                           Grid       Contents
=====================================================  =========  ===========================
Engine: 4.8, 79.38 to 1895.2, 423.36                   13 x 3     Logic between the SRAM rows
Engine: 1430.88, 423.36 to 1895.2, 570.78              4 x 1      East of the north SRAMs
Engine: 1594.08, 3.78 to 1895.2, 79.38                 3 x 1      East of the south SRAMs
Top: 202.56, 0 to 547.68, 2366.28                      3 x 14     West column
Top: 2468.16, 0 to 2507.52, 1600                       1 x 9      East strip, inner column
Top: 2646.72, 0 to 2827.68, 1600                       2 x 9      East strip, between SRAMs
Top: 2468.16, 1600 to 2956.8, 1966.28                  4 x 2      East strip, below the keep-out
=====================================================  =========  ===========================

No spare stands in a macro's halo of 10 um, in the channels between the
engines (which have no rows) or in the keep-out. Run C22's global routing
overflowed in the middle of the west column, most between y 1100 and
1200 um, and far more in the middle of the east strip (figure
``doc/figures/cluster_c22_congestion.png``). Kept free of spares, the
west band left 843 of its 1,204 logic cells with no cluster within
100 um, and the east strip's middle would have left most of its units
without one, so both keep their clusters. A spare adds only its tie net
to the routing there, and the detailed router of run C22 closed both
bands with no violation.

The reach of each function is given in the lists of spares
(``spare/esp_engine_spares.txt`` and ``spare/esp_cluster_spares.txt``) as
the distance along x plus y from every logic cell to the nearest spare of
each master. In the engine 7.1% (``inv_1``, ``or2_1``) to 13.4%
(``nor2_1``) of the logic cells have no spare gate of a given master
within 100 um, at worst 225 um, and 36.5% have no spare flip-flop within
100 um, at worst 404 um. In the top the figures are 22.9% to 27.9% for a
gate, at worst 289 um, and 39.8% for a flip-flop, at worst 566 um. Where
the rows are full, at the engine's west edge and north-east pin corner and
in the top's west column next to its SRAMs and at its south edge, a fix
takes a spare from farther away.

11.3 Sizing
-----------

The engine's mix is sized from the two open departures that a later
metal fix would most likely close: a dummy packet with a good ICV and bad
padding, which should commit and be dropped as ``dummy`` (Sundress-ESP
Design Review, finding D4), and a dummy's bytes, which should count toward
its SA's byte lifetime (finding D5). Each fix was written as a trial patch
on the RTL of release 1.2 (``eco/trial``), synthesized with the release's
settings, and turned into a patch of run E13 by the ECO flow of release
1.2 (``make trials``). The trial patches are not applied in this release.

The ECO flow patches at register inputs, so it rebuilds the changed cone
of every thread. The fixes made at the shared nets of run E13 are much
smaller. The fix for D4 drives three shared functions again (the old
``reason`` bits 0 and 2 and the commit condition), and a simulation of
every endpoint of run E13 with those nets driven again against the trial's
synthesis showed no difference. The fix for D5 drives the thread's
lifetime post, done and finish conditions and its ``pay_off`` enable
again, which was shown the same way for 169 of its 186 changed register
inputs. The other 17 need a ``forward`` net split at one load, which was
not worked out, so the count for D5 is an estimate. The counts are given
in the following table.

==========  ===============  ==============================  ========================================
Fix         Register inputs  Patch at register inputs        Fix at shared nets (by function)
==========  ===============  ==============================  ========================================
D4          64               257 cells (132 AOI/OAI,         6: inverter 1, AND2 2, NOR3 1, OR2 2
                             36 inverters, 80 NAND/NOR)
D5          186              895 cells (307 AOI/OAI,         About 13: inverter 2, NAND3 1, NOR2 1,
                             263 inverters, 279 NAND/NOR)    AND2 2, OR2 5, AOI 2
==========  ===============  ==============================  ========================================

Neither fix needs a new flip-flop. The boxes that hold the shared nets of
each fix in run E13 and the counts by function are listed in
``spare/fixes.txt``. ``make spare-readiness`` counts the spares of each
function within 100 um (along x plus y) of each box, and of either box
for both fixes together, and asks for twice the need. Each fix alone and
both together pass (record spare-01). No spare mix of this size could
take a patch at register inputs, which needs 514 or 1,790 cells within
reach, so a later fix must be made at the shared nets.

11.4 Ties and spare flip-flops
------------------------------

Every input of a spare is tied through a tie cell of the kit, never
straight to a rail, and no tie cell drives more than 8 inputs, the
library's fanout limit. Inputs are tied low (``sg13g2_tielo``), and a
flip-flop's reset is tied high (``sg13g2_tiehi``), so that it is inactive.
A flip-flop's data, scan enable, scan input and clock are tied low, so the
clock tree's cells and the four scan chains of each level are those of
release 1.2. Outputs are left open. A diode's pin is tied low like an
input, and a fix that uses it moves it to the net to be protected.

The sign-off command does not trace scan chains, and its clock-tree check
counts a spare flip-flop as a register added to the tree, so the spare
flip-flops are listed in each level's ``[frozen]`` exceptions with that
reason. They stay off the chains, and the project's scan flush counts them
apart. A fix that uses a spare flip-flop connects its clock pin in metal
to the nearest leaf net of the ungated clock tree (``clknet_leaf_*_clk``)
that drives fewer than 8 sinks, unless the fixed logic belongs behind a
thread clock gate, and its reset to the level's reset net. Many ungated
leaves already drive 8 sinks, so that leaf can lie up to about 115 um
(engine) or 160 um (top) away. The flop must join a scan chain or be
listed beside one, and the skew, hold and scan checks are run again,
because the new load moves the leaf's arrival. A spare that reads an
existing net adds its wire to that net's driver, which must then be
timed again and buffered at its source where its slew or capacitance
grows past the limits.

11.5 Spare stage
----------------

The spare stage reads a level's routed database, removes the fill cells
where the plan puts spares and tie cells, places them at the planned
sites, and connects the tie nets. Only the tie nets are routed, by
incremental global and detailed routing. The router also moves existing
wires that pass over the new cells' pins on Metal1 and Metal2, among them
the wires of some clock nets, whose cells and connections stay as they
were. Antenna repair runs on what it routed. Fill goes back into the rest
of each gap, and the level is extracted and written to GDS. The stage
stops if a cell of the start database has moved, changed master or been
removed. It runs at 4 threads, at which it repeats exactly.

Replacing fill cells with spares changes the density of the base layers
a little. The kit's density rules are not checked by the sign-off
command, whose DRC notes that density was not checked, and they were not
checked in releases 1.1 and 1.2 either.

12. Metal Fix
=============

Release 1.4 closes findings D4 and D5 of the dummy-packet change in the
engine, as Sections 4.2 and 4.4 of the Sundress-ESP Interface
Specification now state, by a fix in the metal layers alone. It rewires
spare cells of release 1.3 in the routed engine of run E14 and keeps every
base layer of that layout. The RTL is release 1.2's with one more patch
(``eco/metal/rtl.patch``) in the completion stage. The top is not changed:
it keeps run C24 whole with the fixed engine's views and GDS (run C25).
Departure D6 (no outbound dummy) stays open.

12.1 The RTL change
-------------------

Two changes are made in the completion stage. The test for next header 59
moves ahead of the padding test, so a dummy with a good ICV and padding
that is not well formed takes reason 14 and its commit, as one with good
padding did in release 1.2. A new condition, counted, is set for reason 0
or reason 14, and it replaces forward in the lifetime post, in the DECIDE
state's choice of the SA read, in the FINISH state's exit and ``done``,
and in ``done_life``. A committed dummy therefore reads its SA entry,
sends one lifetime update with its ``pkt_len`` after its descriptor, and
its thread waits for the acknowledgement, like a forwarded packet. Forward
still clears ``pay_len`` at DECIDE and sets the descriptor's drop code,
and it now also enables ``pay_off`` at LENGTH_PAD, so that a dummy's
descriptor keeps ``pay_off`` at 0. The thread control is not changed.

12.2 The fix at the shared nets
-------------------------------

Run E14's routed netlist is compared with the synthesis of the patched RTL
(same script and settings as the frozen engine). The equivalence tool
lists 222 differing points, of which 218 are register, clock-gate and port
register inputs (the other 4 are the scan outputs, which the layout
stitches). They are the 16 threads' reason and state bits and clock-gate
enables, the completion stage's state, ``pay_off``, ``life_thread`` and
``life_valid``, and the engine's lifetime port registers.

The fix is written in ``eco/metal/fixes.txt`` as gates on named nets of run
E14. Each net that it reads or drives again is checked against its RTL
function by simulation before any edit, so a fix that no longer fits its
layout stops there. ``flow/common/metal_patch.py`` takes for each gate the
free spare of its master nearest the cells whose path it enters (or a
named cell), applies the edits to a copy of the netlist and simulates it
against the new synthesis on random patterns, on patterns with the
dummy's fields held, and on the witnesses of the equivalence tool's
differences. It stops on a spare whose inputs have left their tie nets, on
a spare over 200 um from its cells, the plan's reach, and on a net that the
fix takes past the library's fanout limit of 8. The fix is given in the
following table.

==========  ==============================  ==================  ========================================
Finding     Net driven again                Spares              Change
==========  ==============================  ==================  ========================================
D4          Padding condition, at the two   INV, INV_4, AND2    The condition is cleared for next header
            gates that rank it ahead of     (3)                 59. Its third load, release 1.2's dummy
            the dummy test                                      test, keeps it. The inverters beside
                                                                release 1.2's decode drive the 850 um
                                                                wire to the AND2.
D5          The two drivers of forward      NAND3, OR2 (2)      Reason 14 is decoded from the stage's
                                                                reason register.
D5          The same                        NAND2, INV_4 each   Both drivers carry counted (reason 0 or
                                            (4)                 14) to all their loads.
D5          Forward at the drop code and    INV (1)             The two loads that keep forward are
            the ``pay_len`` clear                               moved back to it.
D5          DECIDE gate of the next state   NOR2, NAND2, OR2    A copy takes counted to the next state,
                                            (3)                 since the gate also feeds the clear.
D5          ``pay_off`` enable              AND2 (1)            The enable is gated with forward.
==========  ==============================  ==================  ========================================

The fix takes 14 spares (NAND2 3, INV_4 3, AND2 2, OR2 2, INV 2, NAND3
1, NOR2 1) from 6 clusters and connects them in 63 edits that touch 40
nets, 14 of them new. No spare flip-flop is used, so the clock tree, the
scan chains and the rule of Section 11.4 for a spare flip-flop are not
exercised. The copy of the DECIDE gate reads the state bits from the nets
that drive the fewest loads, because the state register's bit 1 and the
inverter of bit 2 already drive 8. A first mapping of D5 with one AND2 at
each forward driver met timing with 0.26 ns of setup at sign-off, since
the drivers' loads reach 250 um west into release 1.2's cells, and a
first mapping of D4 loaded release 1.2's decode of next header 59 with
the whole wire (1.9 ns on its NAND3), so both take inverters of the mix
as drivers (record metal-01).

Driving the two forward drivers again at all their loads makes 178 of
D5's 186 changed inputs right. It leaves the 8 bits of ``pay_off``, which
need the new enable, and it breaks 17 inputs that must keep forward and
are not among the changed ones: the 16 bits of ``pay_len``, which the
DECIDE state clears, and bit 0 of the descriptor, the drop code. Those two
loads are moved back to forward. The DECIDE gate that feeds the clear also
feeds bits 0 and 3 of the completion stage's next state, which need
counted, so it is copied. The sizing of release 1.3 left 17 of the 186
inputs to such a split (Sundress-ESP Design Review, finding R11). The
real patch splits at two loads and one copied gate, and the count of 17 is
that of the inputs that keep forward, not of changed ones. The trial of
release 1.3 estimated 6 cells for D4 and about 13 for D5, and the fix
needs 3 and 11, because it drives the padding condition again rather than
the reason bits and reuses release 1.2's decode of next header 59, and
because drivers were added for timing.

12.3 Metal stage
----------------

The stage (``flow/common/metal.tcl``) reads run E14's final database and
applies the edits in order. Each edit names the net that the pin must be
on, so an edit list made from another layout stops. A spare's inputs leave
their tie nets, whose tie cells stay, and its output gets a new net. The
touched nets lose their wires and are routed again by incremental global
and detailed routing. A pin that breaks an antenna rule, by the router's
check or by OpenROAD's check of the stage's DEF, takes the free spare
diode nearest that pin, connected in metal, and no cell is added. A spare
or a diode is free only while its inputs are on their tie nets. The
stage stops if any cell, fill included, is added, removed, moved, turned
or given another master. It runs at 4 threads, at which it repeats
exactly. The finish, the views (one session a corner) and the reports are
those of the other engine stages.

12.4 Masks
----------

The masks that the revision needs are found by an XOR by GDS layer of the
fixed layouts against their starts (``make metal-masks``). No front-end
layer may differ, and the comparison fails on run E14 against run E13,
where the spares were added in the base layers. The figures are given in
record metal-01 and in the Integration Notes, Section 11.
