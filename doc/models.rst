..
   ---------------------------------------------------------------------
   models.rst    Murphi models of the SA and replay protocols
   ---------------------------------------------------------------------

============================
Sundress-ESP Protocol Models
============================

SA coherence, the replay check and commit, and outbound order are main
jobs of the cluster, so they are model-checked in Murphi ahead of the RTL.
Two models are kept in ``model/``. ``esp_coherence.m`` is a message model
of the SA table, the engine caches, the configuration unit, the lifetime
unit, the order list, the completion stages and the egress merge.
``esp_replay_pipe.m`` is a cycle model of the replay bank pipeline and its
slot schedule. Both are checked with rumur, and its C output is compiled
with ``-O2 -mcx16``.

1. Running the Models
=====================

``make model`` runs both models and fails on any error or on a run that
does not finish within five minutes. ``model/run.sh`` does the work and can
be called directly. A deliberately wrong design is selected with the
model's ``FAULT`` constant, and its failure can be shown again with the
commands below.

.. code-block:: sh

   make model
   make model-fault MODEL=esp_coherence FAULT=8
   model/run.sh -o build/model -t 4 -c 0-3 model/esp_coherence.m

The following table gives the runs of the designed models on 4 threads.
The message model spends about 44 s of its run on the search and the rest on
the liveness property, which rumur checks in one thread.

====================  ============  ==========  ==================================
Model                 States        Time (s)    Result
====================  ============  ==========  ==================================
``esp_coherence``     3,528,647     192         No error, liveness holds
``esp_replay_pipe``   3,186,177     56          No error
====================  ============  ==========  ==================================

A counted dummy packet differs from a forwarded one only in its drop code,
which the message model does not keep, so its state space is again the
3,528,647 states of the model before dummy packets. With release 1.2's
dummy, which sent no lifetime update, it had 4,257,333.

2. Message Model
================

2.1 Scope and size
------------------

The model contains the SA table as the only owner of parameters, each
engine's SA cache with a hold count per entry, one outstanding fill per
engine, the broadcast fill-response channel, the configuration unit with
``install`` and ``remove``, the dispatcher and its hold, the replay unit's
check, commit and assign, the lifetime unit with hard expiry, the order
list with its permits, each engine's completion stage, and the egress
merge with its engine buffers and arrival queue. An inbound packet with a
good ICV is forwarded, dropped as a dummy packet (next header 59), or
dropped for its padding. A dummy packet commits whatever its padding, and
when its commit succeeds it sends a lifetime update like a forwarded
packet, so it advances its SA's window and can reach the hard limit. A
packet that is not a dummy and has bad padding sends no commit. The sizes
are those at which requests first collide, and they are given in the
following table.

===============================  =======  ==============================================
Parameter                        Value    Reason
===============================  =======  ==============================================
Engines                          2        Fills, invalidations and order across engines
Threads per engine               2        Two packets of one SA in one engine
Cache entries per engine         2        One entry held while another is refilled
SAs                              2        SA 0 inbound, SA 1 outbound
Inbound numbers                  1 to 2   Two threads with one number
Outbound numbers                 1 to 3   Numbers 1 and 3 in one engine and 2 in the
                                          other, so that a permit can be stale
ESN written by an install        2        Assign overflow after an install of SA 1
Replay window                    2 bits
Hard limit                       1        Every generation can expire, by a forwarded
                                          or a dummy packet
Control packets per run          1        One ``install`` or ``remove`` of either SA
Data packets per run             3
===============================  =======  ==============================================

Parameters other than the valid and expired bits are represented by a
generation number, which the install increments. Replay and lifetime
entries carry the generation that wrote them.

2.2 Outbound order
------------------

The order part follows the rule of the Sundress-ESP Design Specification,
Section 4.6. A successful assign appends {SA, engine, thread} to the order
list. The merge gives an engine the permit for its oldest entry when no
older entry has the same SA. Each engine keeps a copy of the permit, which stands for the
permit flip-flop and the engine's input flip-flop, and the completion
stage acts only on that copy.

An engine offers its oldest ordered thread to its completion stage once
the thread is complete, with or without the permit. The stage holds the
thread before its first beat until the copy names it. While it holds a
thread without the permit and an unordered packet of the engine is
complete, the stage may give the thread back, and the thread is then
offered again only with the permit. The stage stays busy with a packet
until the lifetime unit accepts its update, or until the packet is sent
when it has no update.

When the first beat reaches the merge, the entry leaves the list and the
engine is added to the arrival queue. The packet then waits in its
engine's buffer, and the head of a buffer leaves egress only when its
engine is at the head of the arrival queue. Egress is where order is
checked.

The copy is updated by a rule of its own, so it can lag the merge across
any number of other steps, but it is brought up to date before the next
change of the order list. It is therefore at most one list change old,
and a stale copy names a thread whose packet has already arrived. That is
the case that a permit without a thread name gets wrong (fault 10). A copy
that lagged further would still name the same thread, unless that thread
had taken a new packet and reached its assign within the permit loop, a
path several times longer than the loop. A new permit is set in the step
that makes it valid, because a late permit can only delay its packet.

2.3 Properties
--------------

Any message that the receiving state does not expect stops the run with an
error. The following table lists the properties.

===========  ===================================================================
Kind         Property
===========  ===================================================================
Ownership    A thread's check, assign, commit and lifetime update land in the
             replay or lifetime entry of the generation that it looked up
Ownership    A held cache entry keeps the parameters of its holders' generation
Ownership    A hard expiry marks only the generation whose count reached the limit
Data         A lookup-able cache entry equals the table entry, unless an
             invalidation for its SA is still on the channel
Data         A packet dispatched after a control packet sees the new generation
Replay       No number is committed twice in one generation
Replay       When an inbound packet with a good ICV is done with the replay
             unit, a new check of its number fails, so a replay of it is
             dropped (forwarded and dummy packets alike, and a dummy with
             bad padding too)
Lifetime     A lifetime update comes only from a packet whose commit
             succeeded (a dummy included) or a forwarded outbound packet,
             and every such packet sends one before its thread frees
Lifetime     Once every packet has gone, an SA's count is non-zero exactly
             when such a packet was in its generation
Order        Each ordered packet of SA 1 leaves egress with the number after
             the one before it in its generation, so none is passed or lost
Order        No packet of a replaced generation of SA 1 leaves egress after a
             packet of the new one
Deadlock     No state without a successor, other than the end of a run
Liveness     From every state, a state with every packet gone and every unit
             idle can be reached
===========  ===================================================================

rumur has no fairness. The liveness property is therefore checked in the
form "from every reachable state, the quiescent state is reachable", which
rumur checks exactly. Under fair scheduling of the rules this gives that
every packet leaves, because the state space is finite.

2.4 Abstractions
----------------

The fill-response channel is an ordered queue with any delay, which covers
the one fixed latency of the design. The dispatcher may send a data packet
to any engine with a free context, which covers the home rule and every
diversion. The replay unit executes each operation whole, and its pipeline
is left to the cycle model. The table serves waiting fills before any write
and picks them in any order, which covers round robin. Whether an inbound
packet is a dummy packet, and whether its padding is good, are chosen at
its commit rather than at its completion, because no step between the two
depends on them.

A packet is sent whole when its first beat reaches the merge. Unordered
packets (inbound packets and outbound packets dropped before or at their
assign) leave egress at that point and never enter a buffer. The merge
serves them in any order, so in a buffer they would only delay the
ordered packets behind them. The stage may send an unordered packet or
offer its ordered head in either order. Arrivals of two engines in one
cycle are taken one after the other in either order, which covers the
merge's fixed order for them.

2.5 Left out
------------

The model leaves out the header contents, the parser, the cipher, reset,
``read`` and ``read_status``, soft notices, the byte counts, the egress
beat credits and the configuration unit's responses on egress. The
lifetime count is kept in packets, and the hard limit is one packet. A
packet that is not a dummy and has a next header other than 4 and 41 sends
no commit and no lifetime update, just as one with bad padding, so the
padding failure stands for it.

Outbound completions always succeed, so an outbound packet that is dropped
after its assign (a crypto error) is not exercised in the standard run. It
takes the same permit, arrival and egress path as a forwarded packet and
differs only in sending no lifetime update. A run with such drops passed
with 4,845,583 states in 261 s, which is too close to the five-minute
limit to be kept.

Because of the five-minute limit a run holds 3 data packets and 1 control
packet, and SA 1 starts at number 0, so the assign overflow is reached
only after an install. Earlier runs without a packet budget (sequence
numbers to 3 in both directions, 2 control packets, hard limit 2) did not
finish in five minutes. With outbound drops, runs that also kept
unordered packets in the buffers or also started SA 1 after number 1 did
not finish in five minutes either.

3. Pipeline Model
=================

3.1 Scope and size
------------------

The model is clocked. One rule is one cycle, in which every register of
the path is updated together. It contains the free-running 8-phase frame,
the ``seq_slot`` strobe of each of the 4 engines at phase (2e - 3) mod 8 at
the engine pin, the engine's input and output flip-flops, the top's request
flip-flop, the RD, RX, EX and WR stages of the bank, its single-port SRAM
(read in even cycles, write in odd cycles), the one forwarding path, the
response flip-flop and the engine's response input flip-flop. A
configuration write of a replay entry takes an RD slot of the bank that no
engine took and then passes the pipeline like any other operation.

The forwarding path takes the result register in WR into the operation in
RX when both name the same SA and the operation in WR writes. The operation
two places behind reads the SRAM after the write, so no second path is
needed, and the model confirms it.

The sequence number is scaled to a high half of 2 values and a low half of
2 bits (full numbers 0 to 7), with a window of 2 bits. High-half inference
(IP Encapsulating Security Payload (ESP), Appendix A2) depends only on the
low half modulo its size and on the window, so with the window below half
of the low-half range every case of the inference is still reached: the window inside one low-half period,
the window across the low-half wrap, and numbers on both sides of it. An
inferred high half outside the number space is treated as number 0, which
always fails.

Bank 0 holds SA 0 (inbound, ESN) and SA 2 (outbound, ESN). The second bank
has its own SRAMs and shares only the frame, and an engine has one RD slot
per frame in either bank. An operation in the other bank therefore shows in
bank 0 only as a slot that no request took, which the model already
explores. The second bank is present (``BANK1``) but left idle in the
standard run.

3.2 Properties
--------------

The following table lists the properties of the pipeline model.

=================  ============================================================
Kind               Property
=================  ============================================================
Data               Every response, returned number and written entry equals a
                   sequential reference of the same operations in RD order
Data               The SRAM equals the reference when no operation of the SA is
                   in flight
Slot schedule      Every request reaches RD in its owner's phase 2e, and no two
                   requests meet in one RD slot
Latency            Every response is in the engine's input flip-flop 5 cycles
                   after its request was at the engine pin
SRAM port          Reads only in even cycles, writes only in odd cycles
Check              A check never writes
=================  ============================================================

Engines send any operation in answer to their strobe: nothing, an assign,
a check of any low half, or a commit of any full number. The commits
therefore include every number that a check could have returned earlier,
and in particular the case in which an old packet whose
check passed commits after newer packets have moved the window past it.
The reference compares the kept full number, so such a commit must fail.

3.3 Left out
------------

The model leaves out the engines' threads (an engine may send any request),
non-ESN SAs, the phase-error counter and the latency monitors.

4. Deliberately Wrong Designs
=============================

Each fault was run once, and the model found it. Faults 8 to 11 stop with
the order error "outbound packets leave egress out of sequence order".
Faults 12 and 14 stop with "number with a good ICV left open to a replay",
fault 13 with "committed or forwarded packet sends no lifetime update" and
fault 15 with "lifetime update from a packet that does not count". The
following table lists the faults and the first counterexample of each.

====================  =====  ========================================  =========================================================
Model                 Fault  Wrong design                              Counterexample
====================  =====  ========================================  =========================================================
``esp_coherence``     1      Install does not wait for credits         An inbound packet looks up generation 0, the install
                                                                       writes the new replay entry, and the packet's check
                                                                       lands in generation 1
``esp_coherence``     2      An expiry raised in the install window    See Section 5
                             may still wait at the SA entry write
``esp_coherence``     3      Ingress released before the invalidation  A packet dispatched after an install hits the invalid
                             reaches the engines                       entry cached during it and sees generation 0
``esp_coherence``     4      Engines offer ordered threads in          Engine 0 holds numbers 1 and 2 of SA 1 and offers 2,
                             completion order                          which its stage holds for a permit that names 1, so 1
                                                                       is never offered (deadlock)
``esp_coherence``     5      Invalidations overtake fill responses     A fill read before the invalid write arrives after its
                                                                       invalidation, and the cache keeps old valid parameters
``esp_coherence``     6      A fill may replace a held entry           The parameters of a holding thread are replaced
``esp_coherence``     7      Install does not wait for the lifetime    The last packet's update is acknowledged, its credit
                             unit                                      returns, and the update lands in generation 1
``esp_coherence``     8      The merge serves ordered packets round    Engine 0 sends number 1, engine 1 then sends number 2
                             robin, without the arrival queue          with its permit, and the merge serves engine 1 first
``esp_coherence``     9      The stage sends an ordered packet         Engine 0 holds number 1 and engine 1 number 2, and
                             without its permit                        engine 1 sends 2 while 1 is still in crypto
``esp_coherence``     10     The permit is one bit and does not name   Engines 0, 1 and 0 hold numbers 1, 2 and 3. Engine 0
                             the thread                                sends 1, and the copy of the permit, not yet updated,
                                                                       lets it send 3 ahead of 2
``esp_coherence``     11     The permit names the engine's oldest      Engine 1 holds number 1 and engine 0 number 2, and
                             entry whether or not it is first          engine 0 sends 2 with the permit for its oldest entry
``esp_coherence``     12     A dummy packet is dropped without its     An inbound packet with number 1 passes its check and
                             commit                                    ICV and is a dummy packet. It is done without a commit,
                                                                       and number 1 would still pass a check
``esp_coherence``     13     A dummy packet whose commit succeeds      A dummy packet with number 1 passes its check and
                             sends no lifetime update                  ICV, commits, and is sent as a drop, and its thread
                                                                       frees without an update, so SA 0 is never counted
``esp_coherence``     14     The padding check comes ahead of the      A dummy packet with number 1 and bad padding passes its
                             dummy test                                check and ICV and is dropped without a commit, and
                                                                       number 1 would still pass a check
``esp_coherence``     15     A dummy packet whose commit fails still   A data packet and a dummy packet with number 1 pass
                             sends a lifetime update                   their checks in one engine. The data packet commits,
                                                                       the dummy's commit fails, and the dummy still sends
                                                                       an update
``esp_replay_pipe``   1      No forwarding                             Engines 2 and 3 assign on SA 2 in slots 4 and 6 and
                                                                       both receive number 1
``esp_replay_pipe``   2      Commit infers the high half again         A commit of full number 7 (high 1, low 3) on an empty
                                                                       window is re-inferred as number 0 and fails, where the
                                                                       reference accepts it
``esp_replay_pipe``   3      Strobe one cycle late at the pin          Engine 1's request reaches RD in phase 3, an odd cycle
                                                                       in which the SRAM writes
``esp_replay_pipe``   4      Forwarding without the SA compare         A commit of 3 on SA 0 in slot 4 is followed by an assign
                                                                       on SA 2 in slot 6, which takes SA 0's entry and
                                                                       returns 4 instead of 1
====================  =====  ========================================  =========================================================

5. Counterexample in the Design
===============================

The first run of the message model, as the specification then read,
failed with "expiry marks a newer generation" after 1,917,131 states. The
specification discarded hard-expiry writes of an SA from the acceptance of
its ``install`` until the new entry was written, but an expiry request that
was raised in that window and not yet taken when the window closed was then
written onto the new SA. Because expiry writes do not count as
lifetime-pipeline busy, the drain does not wait for it. The trace, for
outbound SA 1, is as follows.

#. Packet P of SA 1 is dispatched, and an ``install`` of SA 1 follows.
#. P misses, and the table serves its fill before the install's invalid write.
#. The invalid write and its invalidation follow, and the install waits.
#. P receives the old parameters, assigns, completes and leaves egress.
#. The lifetime unit acknowledges P's update, and P's credit returns.
#. The update reaches the hard limit, and the lifetime unit raises a hard
   expiry of SA 1 and becomes idle.
#. The install writes the replay entry, the lifetime entry and the new SA
   entry.
#. The waiting expiry is written and marks the new SA expired, so every new
   packet of SA 1 is dropped with ``sa_expired``.

The configuration unit must therefore examine the expiry input in every
cycle of the install window and discard a request for the install's SA, and
it must not write the new SA entry while such a request is waiting. The
model contains this rule, and ``FAULT=2`` removes it again. The testbench
repeats the trace at full size, with the expiry arriving in each cycle from
the end of the drain to the SA entry write.

6. Decisions
============

The following decisions were needed to write the models, and the RTL
follows them.

* An engine chooses the entry for a fill when the response arrives, among
  the entries with a hold count of zero. A thread that finds its SA invalid
  or expired takes no hold.
* Threads of one engine that miss while its fill is outstanding wait and
  look up again when the fill has arrived.
* A credit returns when the lifetime unit acknowledges the update, which
  is before the update is done, so the install must wait for the lifetime
  unit as well as for the credits (fault 7). A dummy packet whose commit
  succeeded waits for its update's acknowledgement like a forwarded packet.
  A packet that sends no update returns its credit once its commit, if
  any, has been answered and its drop descriptor sent.
* No thread frees with a replay request open, so the replay unit is idle
  whenever all credits are back. The install still waits for
  ``replay_idle`` in the RTL.
* The forwarding path is taken only when the operation in WR writes. A
  check or a failed commit leaves the entry as the SRAM already holds it.
* A configuration write of a replay entry passes the pipeline as an
  operation, so an engine operation behind it on the same SA is forwarded
  the new entry.
* The permit names the thread as well as the engine. For a few cycles
  after a packet has arrived the engine still sees the permit for it, and
  a permit without the thread would release the engine's next thread
  although that thread's entry is not first (fault 10).
* A thread whose packet has arrived needs its next header written, parsed
  and looked up, and an assign slot, before it holds an entry again. That
  is several times longer than the permit loop, so a stale permit never
  names a thread with a new entry.
* Two packets that arrive at the merge in one cycle have different SAs,
  because each held the first entry of its SA, so the arrival queue may
  take them in any fixed order.
* The completion stage stays busy with a sent packet until its lifetime
  update is accepted, so a held packet and a packet still being finished
  never share the stage.
