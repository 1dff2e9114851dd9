..
   ---------------------------------------------------------------------
   design_review.rst    Review findings on the plan and their cover
   ---------------------------------------------------------------------

==========================
Sundress-ESP Design Review
==========================

The plan in the Sundress-ESP Design Specification was reviewed before any
design work, by working concrete cases through it and recomputing its
budgets. Findings R1 to R11 come from that review, and S1 to S5 from a
second review of the same plan. Each fix is part of the Design
Specification and of the Sundress-ESP Interface Specification.

1. Findings
===========

The following table gives each finding with its failing case, severity,
fix and the test or run that covers it. Bench runs are named by their test
(``test=order`` and so on), the message and pipeline models run under
``make model``, and a state stays open until its cover has passed.

+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| ID    | Failing case                                   | Severity | Fix                                      | Covered by               | State        |
+=======+================================================+==========+==========================================+==========================+==============+
| R1    | Two outbound packets of one SA in one engine   | High     | Each engine offers outbound threads in   | test=order, message      | passed       |
|       | complete out of order. The younger one reaches |          | grant order only, and inbound threads    | model                    |              |
|       | the head of the egress queue, the older can    |          | separately, so the oldest order entry is |                          |              |
|       | never pass it, and the engine, then the SA and |          | always at a queue head.                  |                          |              |
|       | then ingress stall.                            |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R2    | A packet passes its check, its SA is           | High     | An install writes the SA invalid,        | test=rewrite, message    | passed       |
|       | reinstalled, and its commit sets the new       |          | drains, then writes the replay, lifetime | model                    |              |
|       | window top to the old number, so the new SA    |          | and SA entries in that order. Hard       |                          |              |
|       | drops its first packets as replays. Its        |          | expiry uses the same write queue.        |                          |              |
|       | lifetime update and a queued expiry also land  |          |                                          |                          |              |
|       | on the new SA.                                 |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R3    | An outbound IPv6 tunnel header cannot be built | High     | The classifier sends the outer-header    | test=templates           | passed       |
|       | from a 128-bit SA entry and a 64-bit           |          | template of the SA as the header region. |                          |              |
|       | descriptor.                                    |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R4    | A thread waiting for its completion has its    | Medium   | Each entry counts the threads that hold  | test=cache               | passed       |
|       | cache entry invalidated and refilled, and      |          | it and is refilled only at zero, in a    |                          |              |
|       | builds its header from the new parameters.     |          | fully associative cache.                 |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R5    | The padding of an inbound packet stays in the  | Medium   | The completion carries pad length, next  | test=errors              | passed       |
|       | packet buffer, so the cluster cannot check it. |          | header and a pad-valid flag, which the   |                          |              |
|       |                                                |          | completion stage checks.                 |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R6    | After a reset a completion from before it,     | High     | rst_n is asserted with the interface     | test=reset_mid,          | passed       |
|       | with a good ICV, reaches the new packet in the |          | resets of both neighbours, and a         | test=errors              |              |
|       | same thread, which is forwarded                |          | completion for a thread that is not      |                          |              |
|       | unauthenticated.                               |          | waiting is dropped and counted.          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R7    | A slot strobe sent one cycle ahead reaches the | Medium   | The strobe is at the engine pin in phase | Slot phase assertion,    | passed       |
|       | top three cycles late, so two engines meet in  |          | (2e - 3) mod 8, and the top asserts that | pipeline model,          |              |
|       | one read slot and a request is lost.           |          | each request arrives in its owner's      | test=latency             |              |
|       |                                                |          | phase.                                   |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R8    | Engine chains 4e to 4e+3 give engine 0 the     | Medium   | Engine e owns chains 4e+4 to 4e+7.       | Scan shift simulation    | passed       |
|       | top's chains 0 to 3 and leave chains 16 to 19  |          |                                          | through all 20 chains    |              |
|       | undriven.                                      |          |                                          | (``make check-scan``)    |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R9    | The cut of the west strip between engines 1    | High     | One broadcast pkt\_ bus, 64-bit out\_    | First global route of    | passed: the  |
|       | and 2 needs up to 975 wires beside the SRAM    |          | beats, dispatcher and merge at mid-      | the top, with its        | top routes   |
|       | column, which leaves about 947 tracks.         |          | height, SRAMs against the die edge, and  | overflow map; detailed   | with no      |
|       |                                                |          | a track budget for each cut. The column  | route of the top         | router fault |
|       |                                                |          | takes the die area that the ceiling      |                          | (run C12)    |
|       |                                                |          | leaves (Floorplan, Section 2.2).         |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R10   | Two R90 replay columns put the inner column's  | Medium   | The columns face pin to pin with the RX, | Macro orientation check  | passed       |
|       | pins against the outer column's back, so the   |          | EX and WR logic between them. The kit    | of the placed top, slow- |              |
|       | replay logic faces only SRAM backs.            |          | LEFs put the pins on the bottom edge, so | corner paths from replay |              |
|       |                                                |          | the inner column is R90 and the outer    | DOUT                     |              |
|       |                                                |          | R270 (the plan's R270 and R90 would face |                          |              |
|       |                                                |          | both away from the logic).               |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| R11   | At 27,000 cells for each engine and 28,000 for | Medium   | The die is 2800 x (4h + 60) um, and      | First synthesis record   | passed       |
|       | the top, the nearest-to-130,000 rule keeps     |          | HDR_WIDTH is chosen only among widths    | in runs/                 |              |
|       | width 128 and the die grows to 7.15 mm2.       |          | whose die stays within 7.0 mm2.          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| S1    | Commit infers the ESN high half again from a   | High     | Check returns the full 64-bit number,    | test=replay, pipeline    | passed       |
|       | window that has moved. A number checked near   |          | the engine keeps it for the job and the  | model                    |              |
|       | the bottom of the window and committed after   |          | commit, and commit compares it with the  |                          |              |
|       | the window has passed it is taken as 2^32      |          | window as it is.                         |                          |              |
|       | higher and accepted, and every later packet of |          |                                          |                          |              |
|       | the SA then fails its ICV.                     |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| S2    | The last packet of an SA that is being         | High     | From acceptance of the install until its | test=rewrite, message    | passed       |
|       | reinstalled reaches the hard limit. Its expiry |          | new entry is written, expiry writes for  | model                    |              |
|       | write either waits behind the install that     |          | that SA are discarded, and they never    |                          |              |
|       | waits for it, or lands after the install and   |          | count as lifetime busy.                  |                          |              |
|       | expires the new SA.                            |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| S3    | An install that waits only for threads holding | High     | The install waits until all 64 credits   | test=rewrite, message    | passed       |
|       | the SA misses a packet that was dispatched     |          | are back at the dispatcher and the       | model                    |              |
|       | before it but has not looked up its SA yet,    |          | replay and lifetime pipelines are idle.  |                          |              |
|       | and that packet later commits into the new SA. |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| S4    | Two lifetime updates of one SA one cycle apart | Medium   | The lifetime unit starts one update      | test=one_sa, test=config | passed       |
|       | read the same count, so one packet's bytes are |          | every 4 cycles and never overlaps two.   |                          |              |
|       | lost and the hard limit is reached late.       |          |                                          |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+
| S5    | The pkt\_ bus delivers 128 bits a cycle, but   | High     | The dispatcher sends at most one pkt\_   | test=workload,           | passed       |
|       | an engine stores 64, so a header region sent   |          | beat every two cycles across the         | test=one_sa              |              |
|       | in back-to-back beats overruns the engine.     |          | cluster, so 64 bytes take 8 cycles.      |                          |              |
+-------+------------------------------------------------+----------+------------------------------------------+--------------------------+--------------+

2. Checked and Held
===================

The reviews recomputed and found sound the SRAM sizes and clock-to-DOUT
times, the 512x64 capture margin, the replay pipeline's read and write
phases with one step of forwarding, the 5-cycle sequence path and 7-cycle
worst fill, the single-SA throughput, the order of fills and invalidations
on one channel, the keep-out's effect on the top engine's pin band, the
20 um channels and the IR-drop split.

3. Findings of Later Work
=========================

Faults found after the review, by the protocol models, the bench and the
first layouts, are listed in the following table with their cover. Each
changed the design or its plan, and each change was checked against the
findings above.

=====  ==========================================  ===========================================  ==================================  ========
ID     Failing case                                Fix                                          Covered by                          State
=====  ==========================================  ===========================================  ==================================  ========
L1     The last packet of an old SA raises its     The configuration unit examines the expiry   Message model (its fault variant    passed
       hard expiry after the lifetime unit is      request in every cycle of an install and     2 shows the case), test=rewrite
       idle, and the install then writes the new   never writes the new SA entry while one for
       SA entry, which the expiry marks expired.   that SA waits.
L2     An engine's lifetime request stays          The lifetime unit takes no update from an    test=config, test=errors (counts    passed
       visible at the top for cycles after its     engine for 8 cycles after each grant.        read back exactly)
       grant, and is counted twice.
L3     A read waits for the lifetime unit while    A waiting notice holds off engine updates    test=config, 12 seeds               passed
       the lifetime unit waits for its notice to   only.
       be taken, and egress and ingress stop.
L4     Top wires between the strips can pass only  The replay words cross 32 bits a cycle, the  Floorplan check (channel            passed
       through the channels (about 280 tracks),    order list stays in the merge, units are     crossing: 144 nets, 206 of 318
       and 689 nets crossed.                       held to their strips, channels sized to the  tracks in run C14), runs C11 to
                                                   crossing (141 nets).                         C14 (routed with no violation)
L5     A 400 um west strip holds 279,000 um2 at    The west strip is sized from its cells, and  Run layout-02, floorplan check      passed
       62%, and the west units need 441,480.       the die width follows (6.983 mm2).           (die area)
L6     The replay columns of the plan (inner       Inner R90, outer R270.                       Floorplan check (macro              passed
       R270, outer R90) face away from the bank                                                 orientation), run layout-02
       logic, because every SRAM of the kit has
       its pins on its bottom edge.
L7     A bench run that drives the design before   Every bench run holds reset from time 0,     Run signoff-02 (gatesim from all    passed
       its first reset lets the design's           and the random inputs of the first reset     ones and random starts)
       assertions judge a state that no reset      act while it holds.
       made, so they fire from all ones.
=====  ==========================================  ===========================================  ==================================  ========

4. Findings on the Outline
==========================

The outline fixed at RTL freeze, the top's start utilization and the
long top nets were worked through after the first full sign-off, and the
floorplan attempts that followed were checked by recomputing their
geometry, rows and tracks. The findings are listed in the following
table. O1 to O5 come from reading the runs, O6 from a bench run added
after the release, and V1 to V5 from the check of the attempts.

=====  ==========================================  ========  ==========================================  ==============================  ========
ID     Failing case                                Severity  Fix                                         Covered by                      State
=====  ==========================================  ========  ==========================================  ==============================  ========
O1     The top starts at 47.62% of its rows        High      Three floorplans at the outline (attempts   Record layout-07, floorplan     open
       against the 62% of the specification, and             A to C) left 65,321 to 91,478 overflow      check (utilization and die
       its die of 6.999 mm2 exceeds the outline              tracks on the west column's vertical        area reported open), pending
       of 6.72 mm2.                                          layers. Run C17's floorplan stays, and      list
                                                             both misses are listed. Release 1.1
                                                             starts at 48.04%.
O2     Global routing of runs C16 and C17 left     High      Design repair buffers every wire over 1 mm  Runs C18 and C22                open
       14,125 overflow tracks, and detailed                  (run C18), and detailed routing closes in
       routing closed only in its third round.               its first round. The overflow (14,144) in
                                                             the bank logic and the middle channel
                                                             remains at this outline. Run C22 of
                                                             release 1.1 leaves 9,159 tracks, closed
                                                             in the third round.
O3     Two-pin nets of 4.2 mm from the replay      Medium    Design repair after placement buffers       Run C18 (2 nets split by the    passed
       unit to the west column read 2.99 ns of               every wire over 1 mm. One net along a       ECO stage, in its log) and
       slew at sign-off until the routed ECO                 channel, which has no rows, and one short   run C22 (none split)
       split them.                                           net in the west column were still split in
                                                             run C18, and none is in run C22.
O4     The constraints source the sign-off         Medium    ``make handoff`` writes stand-alone         Timing comparison of both       passed
       command's helper file for the mean clock              constraints with every figure written out,  constraints on the routed
       arrival, so the hand-off SDC cannot stand             and times the routed top with both.         levels, ``make check-handoff``
       alone at chip level.
O5     Top hold is +0.042 ns at sign-off (run      Low       Run C18 ends the flow at +0.074 ns hold,    Runs signoff-17 and signoff-28  passed
       signoff-15).                                          and sign-off reads +0.059 ns. In release
                                                             1.1 sign-off reads +0.048 ns.
O6     On one outbound SA a packet may enter       High      The outbound order rule of release 1.1      Bench ``test=one_sa``, record   passed
       egress only after the one before it has               (Section 5 below).                          layout-08
       left, and that loop takes about 32 cycles,
       against 10 for a 64-byte packet (found
       after the release, record mutants-04).
V1     Attempt A counted the channels' slivers as  High      Attempt C is sized from the rows (62.01%),  Attempt C, ``make targets-      passed
       placeable, so its rows were at 63.48%,                and the utilization target now divides by   cases``
       outside the band, and the utilization                 the rows as the floorplan check does.
       target read 1.3 points below the floorplan
       check.
V2     The first cut count left out every net to   Medium    The nets were counted again by one method.  Record layout-07, Section 3     passed
       an engine pin in run C17, so it showed the            The demand at the middle cut is 1,309 to
       demand rising as the column narrowed.                 1,389 nets in every floorplan, and the
                                                             supply falls.
V3     The track estimates left out the two 10 um  Low       Added, about 67 tracks.                     Record layout-07, Section 3     passed
       halos, which carry Metal2 and Metal4.
V4     The record gave 1,028,130 um2 for 62% of    Low       Corrected to 1,027,740 um2 of rows, and     Record layout-07, Section 1     passed
       the cells and an unrounded ceiling width.             227.4 um on the site grid.
V5     The floorplan said that the inner replay    Low       Corrected to 60 um, which leaves a 40 um    Sundress-ESP Floorplan,         passed
       column stands one halo from the engine                band of rows between the halos.             Section 4.1
       column, where it stands 60 um from it.
=====  ==========================================  ========  ==========================================  ==============================  ========

5. Findings on the Outbound Order Rule
======================================

The outbound order rule of release 1.1 (Sundress-ESP Design
Specification, Section 4.6) was reviewed by working concrete cases
through it cycle by cycle and in the bench, with the four engines at
their distances, one SA diverted over all four, completions out of order
on both lanes, drops after and before the assign, egress held for
hundreds of cycles, install, remove and hard expiry in mid-stream, reset
in mid-stream, give-back of a held packet, several arrivals in one cycle
and the age of the permit. P1 was found by the bench's new long egress
holds on release 1.0, P2 to P6 by the review, and P7 to P9 while the
message model was brought to the new rule. The findings are listed in the
following table.

=====  ==========================================  ========  ==========================================  ==============================  ========
ID     Failing case                                Severity  Fix                                         Covered by                      State
=====  ==========================================  ========  ==========================================  ==============================  ========
P1     Release 1.0 stops under an egress hold of   High      An entry leaves the list when its packet's  Bench ``test=order`` (holds of  passed
       60 cycles. A thread frees once its last               first beat reaches the merge, before the    100 to 300 cycles)
       beat has left the engine, but its order               thread frees.
       entry left only when the first beat left
       egress, so the reused thread appended onto
       its own entry, the engine's queue
       overflowed and the merge waited forever.
P2     With one outbound and one inbound SA at     Medium    A head given back is built again once no    Bench ``test=one_sa``, shared   passed
       home in engine 0, three outbound packets              unordered packet is ready (9.05 cycles in   home engine case (8.46
       to one inbound, inbound threads became                the review's case).                         cycles)
       ready while outbound headers waited for
       their permit. Each header given back was
       offered again only with its permit and
       then built, so 10.77 cycles per packet.
P3     The Interface Specification still gave the  Low       Sections 3.2 and 4.5 rewritten for the new  This review                     passed
       old rule (permit ignored for 8 cycles,                rule.
       entry removed at egress).
P4     The permit loop was given as about 6        Low       Stated as 5 cycles.                         This review                     passed
       cycles, and a monitor of first beats at
       the merge measured 5.
P5     The oldest entry was said to go ahead of    Low       Stated as after at most the packet in       This review                     passed
       any unordered packet, but it waits for one            progress and one already offered.
       unordered packet already offered.
P6     The engine's sequence and fill latency      Low       A window that holds a reset is skipped.     Bench ``test=reset_min`` (six   passed
       assertions looked back across a reset, so             The logic is unchanged.                     minimum resets in outbound
       a minimum reset 1 to 3 cycles after a                                                             traffic)
       request stopped the simulation although
       the bench passed.
P7     With a permit copy that may lag without     Low       The rule's reliance on it is stated: the    Message model (copy at most     passed
       bound, the model let engine 1 send number             leftover permit lasts 4 cycles, and a       one list change old), the
       3 on thread 1 ahead of number 2: thread 1             thread needs at least 9 to be queued        merge's assertion on every
       freed, took a new packet and was complete             again. The merge asserts that every         ordered first beat
       while the permit still named it.                      ordered first beat is first in its SA.
P8     The model runner passed a model that had    Low       A run passes only with states explored.     ``make model``                  passed
       no start state, with 0 states explored.
P9     The document's ``make model-fault`` had no  Low       The target forwards to the models' own      ``make model-fault``, fault 8   passed
       rule in the Makefile, and ``make model``              make file, and both take MODEL_BUILD.
       ignored MODEL_BUILD.
=====  ==========================================  ========  ==========================================  ==============================  ========

The review found the following sound: the permit loop is the same for
every engine, since each crossing is one flip-flop to another; one SA
spreads over all four engines at 6.6 to 7.6 cycles per packet; no
completion order, drop, install, remove, expiry or reset broke the order
of an SA; a permit is acted on by thread and checked again before the
first beat, and a leftover permit names only the thread just sent; a
permitted head is never given back, and a head is given back at most once
for each unordered packet, so none starves; the arrival queue reached 31
of its 32 entries with every buffer full of one-beat drops; arrivals in
one cycle are of different SAs. The rule assumes that the crypto
subsystem returns one completion for each job in bounded time. An ordered
packet whose completion never returns blocks its SA and its engine's
later ordered packets. The message model at the new rule found no error
in 3,528,647 states, and each of its faults 8 to 11 (a round-robin merge,
a send without the permit, a permit without its thread, a permit for an
entry that is not first) fails on its order check.


6. Findings on the Dummy Packet
===============================

The dummy packet of release 1.2 (Sundress-ESP Interface Specification,
Sections 2.4 and 4.2) was reviewed from the requirements and the changed
sections alone, by working these cases through them: a dummy whose number
is a replay at its check or at its commit, a dummy and a data packet with
one number in two threads in both commit orders, a dummy with bad
padding, a bad ICV or a crypto error, a dummy with UDP encapsulation and
on an IPv6 outer header, a dummy on an SA that reaches its hard limit or
is removed while the dummy is in flight, and a reset while a dummy waits
for its commit. The findings are listed in the following table.

=====  ==========================================  ========  ==========================================  ==============================  ========
ID     Failing case                                Severity  Fix                                         Covered by                      State
=====  ==========================================  ========  ==========================================  ==============================  ========
D1     A data packet and a dummy carry one number  Medium    Interface Specification, Section 4.2: a     Bench ``test=errors``, dummy    passed
       in two threads, and the dummy commits                 failed check gives ``replay``, a failed     cases (both commit orders)
       first. Section 4.2 gave ``replay`` to the             commit ``replay_commit``.
       data packet's failed commit, and Section
       2.4 gave ``replay_commit``.
D2     A packet with the dummy's number that is    Low       The outcome is stated by whether the check  Bench ``test=errors``, dummy    passed
       checked before the dummy's commit is                  comes before or after the dummy's commit.   cases (one number in two
       dropped with ``replay_commit``, not with                                                          threads)
       ``replay`` as the section said.
D3     A thread was said to return its credit      Medium    A thread waits for the acknowledgement      Bench ``test=errors``, dummy    passed
       after its lifetime update is acknowledged.            only where it sent an update (Design        cases (16 and more dummies on
       Read so, a dummy waits for an                         Specification, Sections 1.2 and 4.3).       one engine), message model
       acknowledgement that never comes, and 16
       dummies stop the engine and every
       install's drain.
D4     A peer sends a dummy whose padding is not   Medium    Release 1.4: a dummy commits whatever its   Bench ``test=errors``, dummy    passed
       well formed, which ESP allows for dummy               padding (Interface Specification, Section   cases of release 1.4 (bad
       packets. It is dropped with                           4.2), made in metal on spares (Design       padding of both kinds), which
       ``bad_padding``, an error, and its number             Specification, Section 12). Releases 1.2    fail on release 1.3 (``make
       does not enter the window.                            and 1.3 keep the departure.                 check-metal-bench``)
D5     A peer sends dummies as cover traffic.      Low       Release 1.4: a committed dummy counts       Bench ``test=errors``, dummy    passed
       They use the SA's key but never move it               toward its SA's lifetime like a forwarded   cases of release 1.4 (counts,
       toward its byte limits.                               packet (Interface Specification, Section    soft and hard limits), which
                                                             4.4), made in metal on spares. Releases     fail on release 1.3; message
                                                             1.2 and 1.3 keep the departure.             model, fault variant 13
D6     ESP requires a transmitter to be able to    Low       None in this release, because an outbound   None (document only)            open
       send dummy packets, and the limitation did            next header of 59 needs a new descriptor
       not say that it breaks that requirement.              field. Section 4.3 of the Interface
                                                             Specification now says so.
D7     Packets past their lookup when an SA        Low       They complete with the parameters that      Bench ``test=errors``, dummy    passed
       expires were said to be forwarded, but a              they hold and are not dropped with          cases (hard limit with a dummy
       dummy among them is dropped with                      ``sa_expired``.                             in flight)
       ``dummy``.
=====  ==========================================  ========  ==========================================  ==============================  ========

The review found the following sound: a dummy whose check fails is dropped
with ``replay`` before any job; a bad ICV or a crypto error gives
``icv_fail`` and no commit; UDP encapsulation and an IPv6 outer header
change nothing, since a drop has ``pay_off`` and ``pay_len`` 0; a dummy
that arrives after its SA expired gives ``sa_expired``; a dummy on an SA
removed in flight commits into the old window as a data packet would, and
a reinstall waits for it in the drain; a reset clears every pipeline and
the sweep clears the window; the reason needs no new state, and the
commit uses the 64-bit number kept from the check. The message model
needed the new case of a packet that commits and is then dropped, because
before it every successful inbound commit sent a lifetime update, which
with a hard limit of 1 expired the SA. Its fault variants 12 (a dummy
dropped without its commit) and 13 (a committed dummy that sends a
lifetime update) must fail. The pipeline model cannot tell a dummy's
commit from another and was not changed.


7. Findings on the Spare-Cell Plan
==================================

The spare-cell plan of release 1.3 (Sundress-ESP Design Specification,
Section 11, and Sundress-ESP Integration Notes, Section 10) was reviewed
from the requirements, the plan's sections, its generator and stage and
the data of a first build of runs E14 and C24, by working these cases
through them: a fix that needs a flip-flop far from the clock's leaf nets,
a spare in a mirrored engine and where its cluster lands in top
coordinates, a spare that drives a net across half the engine, a tie cell
over its fanout, spares beside the top's congested bands, fill taken from
a row end or beside an SRAM, the fill density and the kit's extra rules,
the four-state reset checks and the equivalence proof with unloaded cells,
and leakage and IR drop with the added cells. Distances are taken along x
plus y, as a route runs. The findings are listed in the following table.

=====  ==========================================  ========  ==========================================  ==============================  ========
ID     Failing case                                Severity  Fix                                         Covered by                      State
=====  ==========================================  ========  ==========================================  ==============================  ========
R1     A fix takes a spare flip-flop's clock from  Medium    The rule names the nearest leaf of the      The fix's own proof and         open
       the nearest leaf net. In the first E14 the            ungated tree with fewer than 8 sinks        sign-off
       nearest leaf of 17 of 35 spare flops is               (Design Specification, Section 11.4). The
       behind a thread clock gate, 308 of the 405            leaf is not listed for each flop.
       ungated leaves already drive 8 sinks, and
       the nearest ungated leaf with room is up
       to 114 um away (162 um in the top).
R2     A fix adds a capture stage on read data of  Medium    None in this release. The limit is stated   None                            open
       the lifetime SRAM or SA-table word 1. No              in the Integration Notes, Section 10.
       spare flop stands within 100 um of their
       read-data pins (worst 320 and 572 um), so
       the 0.83 ns left for the DOUT wire
       (Section 8.1) cannot be met.
R3     A top fix drives a net between the west     Medium    One ``sg13g2_buf_4`` in each of the top's   Run C24, lists of spares        fixed
       column and the east strip (1.9 to 5.2 mm,             clusters.
       every existing one with a strength-8 or
       16 driver). A strength-1 spare reaches
       0.36 pF against its limit of 0.3 pF and
       about 2.8 ns of slew against 2.507 ns.
R4     Reach was given in straight lines to a      Medium    The lists of spares give each master's      Run E14 and C24, lists of       fixed
       cluster's centre. Along x plus y to the               reach along x plus y from every logic       spares
       nearest spare of one master, 7 to 13% of              cell, and Section 11.2 states them.
       the engine's cells and 23 to 27% of the
       top's are beyond 100 um, and 36.5% and
       40.2% for a flip-flop.
R5     The west band at y 1100 to 1200 um is kept  Medium    No band is kept free, for the reason given  Run C24                         fixed
       free, and 843 of its 1,204 logic cells                in Section 11.2.
       then have no cluster within 100 um, while
       the more congested middle of the east
       strip keeps its clusters.
R6     A metal fix adds a long net to a spare      Medium    One ``sg13g2_antennanp`` in every cluster   Runs E14 and C24                fixed
       input. It cannot add a diode, and about               of both levels, and an antenna rule in the
       240 um of Metal2 reaches the kit's ratio              Integration Notes.
       of 200 at an ``inv_1`` gate.
R7     A spare reads a far existing net and loads  Low       A rule to time every driver whose load      The fix's own sign-off          fixed
       its driver: 0.16 pF more gives a                      grows and to buffer at the source.
       ``nand2_1`` driver 1.72 ns of transition
       against 0.475 ns of setup slack.
R8     The kit's density rules have never been     Low       Run once on release 1.4 through the         Runs signoff-62 and 63 (the     open
       checked at sign-off, and replacing fill               sign-off command's density rules, a         density configurations, drc
       changes the base layers' density.                     configuration of its own). The base         alone)
                                                             layers pass in the engine, and the global
                                                             minimum of every metal above Metal1 fails
                                                             in both levels, which carry no metal fill
                                                             (Integration Notes, Section 11).
R9     Figures in Section 11 do not agree with     Low       The figures were corrected: percentages of  Documents                       fixed
       the data: two percentages on different                synthesized cells, about 110 runs, and the
       bases, 107 runs of fill long enough for a             clock nets' wires named as moved.
       flip-flop where the count depends on the
       length taken, and a clock tree said to be
       unchanged while the router moved the wires
       of 33 and 32 clock nets.
R10    The make include's banner names release     Low       Banner corrected, record spare-01 written.  Documents                       fixed
       1.2, and record spare-01 is cited but does
       not exist.
R11    Nothing reproduces the sizing: 17 of D5's   Low       Both fixes together are checked by ``make   ``make spare-readiness``,       open
       186 changed register inputs are not worked            spare-readiness``, and the top's mix is     release 1.4's fix
       out, the boxes in ``spare/fixes.txt`` are             stated as general. Release 1.4's fix
       typed in, and the top's mix has no fix                works the 17 inputs out (Design
       behind it.                                            Specification, Section 12.2). The boxes
                                                             are still typed in, and the fix's D5 gate
                                                             on ``pay_off`` stands 136 um from its box.
R12    The engine's list gives no orientation in   Low       Each placement column gives the cell's      Lists of spares                 fixed
       the mirrored placements 1 and 3, where                orientation.
       every cell's row orientation flips.
=====  ==========================================  ========  ==========================================  ==============================  ========

The review found the following sound: every top coordinate in the
engine's list of spares follows from the placements of run C23 and the
engine's height; an ``inv_4`` drives 950 um of wire with 8 loads at about
0.55 ns of slew; no tie net has more than 8 loads and no spare input is on
a rail or open; no spare stands in a macro's halo, the keep-out or a
channel; the added cells leak about 1.9 uW, which moves no IR drop
figure; the scan flush, the chain count and the four-state reset checks
pass on the netlists with spares; and the generator gives the same plans
and lists again.

8. Findings on the Metal Fix
============================

The dummy-packet change of release 1.4 and its metal fix (Sundress-ESP
Interface Specification, Sections 2.4, 4.2 and 4.4, and Sundress-ESP
Design Specification, Sections 5.4 and 12) were reviewed from the
requirements, the changed sections, both RTL patches, the written fix,
the report of its mapping onto spares and the layout stage, by working
these cases through them: a dummy with bad padding of either kind, a dummy
that meets a replay at its check, a bad ICV or a crypto error, a data
packet of the same number before and after it, a dummy whose bytes reach
the soft or the hard limit, also while a data packet of its SA is between
check and commit, an SA removed while a dummy is in flight, 16 dummies on
one engine waiting for their acknowledgements, a reset while a dummy
waits for its acknowledgement, a fix whose nearest spares of one function
are used up, a patch net that crosses the engine, a spare that loads a
critical net, an antenna on a long wire of the fix, and the engine in a
mirrored placement. The review ran a timing analysis of runs E14 and E15
of its own at the slow corner, OpenROAD's antenna check on both DEF files
and the layer-by-layer antenna check on both GDS files. No fault was
found in the function. The findings are listed in the following table.

=====  ==========================================  ========  ==========================================  ==============================  ========
ID     Failing case                                Severity  Fix                                         Covered by                      State
=====  ==========================================  ========  ==========================================  ==============================  ========
M1     The check of the list of spares used        Medium    The list is generated by ``make             ``make check-metal-spare-use``  fixed
       compares with a committed list that was               metal-spare-use`` from the final fix and    (CI)
       not committed, so it always stops.                    committed.
M2     A later fix on the fixed engine is given    Low       A spare or a diode is free only while       ``make metal-checks``: a gate   fixed
       the nearest AND2, which already drives the            every input is on its tie net, and the      beside D4's spare takes
       fix of D4, and its edits disconnect D4.               mapping counts the spares in use.           another one
       Only the final simulation would notice.
M3     Spares are taken one gate at a time, at     Low       The fix reads release 1.2's decode through  Sign-off slew and capacitance   fixed
       any distance. D4's gate loaded release                two inverters of the mix beside it, and     checks, record metal-01
       1.2's decode of next header 59 (a NAND3 at            the mapping stops on a spare over 200 um
       x 1816 um) with 890 um of new wire: 0.15              from its cells and on a net past the
       pF, 2.07 ns of slew against 2.507 ns.                 fanout limit of 8. Gates of one master are
                                                             still chosen in turn, not together.
M4     The stage put a repair diode by a net's     Low       The stage reads OpenROAD's check of its     The metal stage (no violation   fixed
       first pin, up to 940 um from the failing              DEF, takes the free diode nearest the       in run E15), the layer-by-
       gate, and judged antennas by the router's             failing pin, and the layer-by-layer check   layer check on run E15
       check alone, which passed a violation in              runs on the fixed engine's GDS.
       run C21.
M5     Section 12.2 named the 16 bits of           Low       The section says which inputs the split     Documents                       fixed
       ``pay_len`` and the drop code as 17 of                keeps and that they are not changed ones.
       D5's 186 changed inputs, but neither is a
       changed input.
M6     The draft of Section 12 gave stale counts   Low       Counts corrected, record metal-01 and the   Documents                       fixed
       and cited a record and a section of the               Integration Notes, Section 11, written
       Integration Notes that did not exist, and             with the timing before and after.
       no document gave the fix's timing.
M7     The bench's reset sweep around a dummy      Low       None yet. The RTL frees the thread and      None                            open
       ends at its egress, so no test resets an              clears ``life_valid`` on either reset, by
       engine while a dummy waits for its                    reading.
       acknowledgement.
=====  ==========================================  ========  ==========================================  ==============================  ========

The review found the following sound: both kinds of bad padding give a
dummy its commit, reason 14 and its number in the window; a dummy that
fails its check, its ICV or its commit sends no update; the hard limit
reached by a dummy expires the SA while packets past their lookup complete
with what they hold; 16 waiting dummies are served one update at a time
with no loss, deadlock or double count; the check order of Section 4.2
matches the RTL; the fix and its timing do not depend on the placement,
because the engine is one layout in all four; and the fixed netlist is
proved equal to the patched RTL.

9. Findings on the IPv6 UDP Checksum
====================================

The UDP checksum under an IPv6 header (Sundress-ESP Interface
Specification, Sections 2.4, 4.2, 4.3 and 7, and Sundress-ESP Design
Specification, Section 4.9) was reviewed twice from the requirements, the
changed sections and the RTL patch: first in its first form, which read
the template again in the completion stage and carried the crypto
subsystem's sum in completion bits 40:25, and then in its final form. The
reviews worked these cases through it: the pseudo-header's fields and
lengths, odd lengths, end-around carries and the width of each total, a
sum of 0, the reuse of the payload base and of ``pay_len``, drops, aborts
and give-backs of outbound packets, dummy and inbound packets, IPv4
templates, a reset in the middle of the sum pass, the egress order, the
rate on one SA and on one home engine shared by two SAs, the completion's
reserved bits, the parser's capture of the checksum bytes at every
``HDR_WIDTH`` and the duties of the packet buffer and the crypto
subsystem. Both ran the bench with a crypto model that returns the sum
(0, all ones, a value that makes the total 0, and random values). The
findings are listed in the following table.

=====  ==========================================  ========  ==========================================  ==============================  ========
ID     Failing case                                Severity  Fix                                         Covered by                      State
=====  ==========================================  ========  ==========================================  ==============================  ========
C1     Outbound SA 28 with an IPv6 UDP template    High      The parser sums the template's addresses    The bench's ``one_sa`` run,     fixed
       and inbound SA 32 share home engine 0: the            and ports as it reads it, the thread keeps  shared-home case with an IPv6
       first form's sum pass held the header                 the sum, and the completion stage adds the  UDP template (7.54 to 9.36
       buffer's read port for 6 reads ahead of               rest in two steps without reading the       cycles per packet over seeds 1
       the parser and waited 4 cycles more, so               template (Design Specification, Section     to 13, against 10.29 to 11.11
       the stage took 30 cycles a packet and the             4.9).                                       with the first form)
       pair left at 10.30 to 10.77 cycles per
       packet against 10.
C2     The first form widened the lane arbiter's   Medium    The sum travels in bits 23:8 of an          The top's synthesis from        fixed
       completion buffers from 25 to 41 bits, 128            outbound completion, which carry the        release 1.4's RTL
       flip-flops in the top, and 16 input                   trailer fields inbound, so the top's RTL
       flip-flops in each engine.                            does not change.
C3     The rate figures of the documents did not   Low       Restated from the release's bench runs.     Documents                       fixed
       hold for the first form (an ordered
       packet's 24 cycles in the completion
       stage became 30).
C4     Nothing in the build applied the RTL        Medium    The patched copy in ``build/src`` takes     ``make                          fixed
       patch or ran a bench of it, and the bench             all three patches, the bench patch          check-checksum-bench`` (CI)
       being written still took the sum from                 follows Section 7, and its IPv6 cases
       bits 40:25.                                           must fail on release 1.4's RTL.
C5     The unit table, the outbound order's        Low       Section 4.9 added, the table and Sections   Documents                       fixed
       description and the RTL freeze section of             4.6 and 10 brought up to date.
       the Design Specification still described
       the first form or left the change out.
C6     This document had no entry for the change.  Low       This section.                               Documents                       fixed
=====  ==========================================  ========  ==========================================  ==============================  ========

The reviews found the following sound: the sum covers exactly the
pseudo-header, the UDP header with a zero checksum field, the ESP header
and the crypto subsystem's bytes; the written data is always of even
length and starts at an even offset; every total fits its register and
closes with one fold and one carry; a total of all ones leaves as 0xFFFF;
the payload base and ``pay_len`` hold the sum only while nothing else
needs them, and a packet given back is built again from the same sum;
drops never enter the sum pass; IPv4 templates keep release 1.4's timing
and a UDP checksum of 0; inbound completions keep their trailer fields in
bits 23:8; every new flip-flop is reset; and the checksum-zero check reads
the right byte lanes at every ``HDR_WIDTH``. The IPv4 shared-home case of
the ``one_sa`` run varies from 8.27 to 9.40 cycles per packet between
seeds on release 1.4's RTL as on release 1.5's, close to the limit of 10.
