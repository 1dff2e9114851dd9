..
   ---------------------------------------------------------------------
   integration.rst    Integration notes for the gateway chip
   ---------------------------------------------------------------------

==============================
Sundress-ESP Integration Notes
==============================

Sundress-ESP (``esp_cluster``) is delivered to the gateway chip as one hard
block of 2957.76 x 2366.28 um (6.999 mm2, run C22), which holds four
placements of one hardened partition (``esp_engine``) and 23 SRAMs. The
block is larger than the outline of 6.72 mm2 fixed at RTL freeze (Section
9). It connects to the packet buffer on its west edge and to the crypto
subsystem on its east edge, and takes its clock, reset and test signals on
its south edge. It has one clock and one reset. The ports and fields are
defined in the Sundress-ESP Interface Specification, and the design in the
Sundress-ESP Design Specification.

1. Reset
========

``rst_n`` is the gateway's datapath reset. The chip must assert it together
with the interface resets of the packet buffer and of the crypto subsystem,
so that no job, completion or partly sent packet survives on either side.
It must stay low for at least 4 rising edges of ``clk``, which covers the
two synchronizer stages with a margin of two edges. Assertion may be
asynchronous and clears at once every control flip-flop (valid bits,
states, counters, pointers and credits) and every flip-flop of the
engines. The top's data and list registers are not reset and are read
only behind a control flip-flop that is. The cluster synchronizes the
release (Sundress-ESP Interface Specification, Section 1.1).

After release the cluster sweeps its SA table, replay and lifetime entries
to zero for 512 cycles. From the assertion until the sweep ends,
``ing_tready``, ``cpl0_ready`` and ``cpl1_ready`` stay low, and so do
``egr_tvalid``, ``job0_valid`` and ``job1_valid``. ``ing_tready`` is low at
the first 516 rising edges of ``clk`` after the release and high at the
517th, so the first transfer is taken at exactly the 517th rising edge
(Sundress-ESP Interface Specification, Section 1.1). Packets inside the
cluster at the assertion are lost, and the packet buffer must free their
slots on its own reset.

A reset of the cluster without the crypto subsystem's interface reset is
not supported, because a completion from before the reset can then meet a
new job on the same tag (Sundress-ESP Design Specification, Section 5.1).

2. Ports and Budgets
====================

2.1 Budgets at the edges
------------------------

The port budgets of the functional mode are listed by edge in the
following table. Delays count from the mean clock arrival at the cluster's
own flip-flops, and the chip's side of each path must fit within them once
its tree balances the cluster as Section 3 describes. Every output is
driven by a flip-flop and every input is captured by a flip-flop, so the
cluster's side is one register and its wire.

=======================  =====  =========  ==========  ==========  =====================
Ports                    Edge   Input max  Output max  Min (both)  Driver and load
=======================  =====  =========  ==========  ==========  =====================
``ing_*``                West   3.2 ns     3.2 ns      0 ns        sg13g2_buf_4, 10 fF
``egr_*``                West   3.2 ns     3.2 ns      0 ns        sg13g2_buf_4, 10 fF
``job0_*``, ``job1_*``   East   4.0 ns     4.0 ns      0 ns        sg13g2_buf_4, 10 fF
``cpl0_*``, ``cpl1_*``   East   4.0 ns     4.0 ns      0 ns        sg13g2_buf_4, 10 fF
=======================  =====  =========  ==========  ==========  =====================

The east ports have the larger budget because the crypto lanes sit farther
away. The south edge carries the ports in the following table, with their
timing in each mode.

=========================  ==================================  ==================================
Ports                      Function                            Shift
=========================  ==================================  ==================================
``clk``                    125 MHz (8 ns)                      25 MHz (40 ns)
``rst_n``                  Asynchronous assertion, at most     Tester input of 10 ns, which
                           2.0 ns of wire to the synchronizer  reaches every clear directly
``test_mode``              Static low                          Static high
``scan_en``                Static low                          High during shift
``scan_in``, ``scan_out``  2.0 ns in and out                   10 ns in and out
=========================  ==================================  ==================================

The removal of ``rst_n`` is not checked in function, because its release
is random with respect to ``clk`` and the synchronizer takes it. In the
shift mode the data ports of the other edges also have the budget of
10 ns, because the tester drives and samples every pin a quarter period
from the edge.

2.2 Pins
--------

The pins stand on the west, east and south edges as in the following
table, as they are placed in run C22. Each band runs from the centre of
its first pin to the centre of its last, in um from the south-west die
corner. Every pin reaches the die edge, neighbouring pins on one layer
stand at least two routing tracks apart, and no pin stands within 5 um of
a die corner. The north edge has no pins.

=====  ==========================================  ========================  ==============  =====
Edge   Ports                                       Band (um)                 Layers          Pins
=====  ==========================================  ========================  ==============  =====
West   ``ing_*``, ``egr_*``                        y 968.10 to 1399.02       Metal5          422
East   ``job0_*``, ``job1_*``, ``cpl0_*``,         y 1599.78 to 1960.98      Metal3, Metal5  648
       ``cpl1_*``
South  ``clk``, ``rst_n``, ``scan_en``,            x 202.56 to 552.00        Metal2, Metal4  41
       ``test_mode``, other ``scan_*``
South  ``scan_in[3]``, ``scan_out[2]``,            x 2646.72 to 2769.60      Metal2          3
       ``scan_out[3]``
=====  ==========================================  ========================  ==============  =====

The west pins cross the column of SA table and lifetime SRAMs on Metal5,
in bus order on the open tracks nearest mid-height of the die. The east
pins stand above the replay SRAM columns and end 5.2 um below the keep-out,
beside the lane arbiter. The main south band lies below the west logic
column, and the reset synchronizer stands two rows above the ``rst_n``
pin. The three scan pins of the chains that end in the east strip (the
end of chain 2 and both ends of chain 3) stand on the south edge between
the two replay SRAM columns, near their flip-flops.

2.3 Order at the ports
----------------------

The Sundress-ESP Interface Specification fixes the order of the outcomes
wherever requests meet on one SA, one thread or one table. Its rules are
summarized in the following table, each with its section there.

=======  ======================================================
Section  Rule
=======  ======================================================
1.1      No port accepts a transfer from the assertion of
         ``rst_n`` until the sweep ends, and the first transfer
         is taken at exactly the 517th rising edge after the
         release.
2.4      Every drop names one reason. The checks are made in the
         order of the codes, and the first that fails gives the
         reason. From release 1.4 a dummy packet is not given
         codes 11 and 12.
4.1, 5   Packets are dispatched in ingress order. A packet
         behind an ``install`` or ``remove`` waits until its
         last write and invalidation have reached every engine.
4.2      Of two inbound packets with one sequence number, only
         the first commit succeeds, and the other is dropped
         with ``replay_commit``. A dummy packet (next header 59)
         commits like a forwarded one and is dropped with
         ``dummy``, a discard that is not an error. From
         release 1.4 it commits whatever its padding and counts
         toward its SA's lifetime.
4.4      Packets already past their lookup when their SA
         expires complete with the parameters that they hold.
         Later packets are dropped with ``sa_expired``.
4.5      For every outbound SA, packets leave egress in
         sequence-number order, and a dropped packet never
         blocks its SA. Inbound packets, control responses and
         notices leave in any order.
4.6      The egress merge serves the engines and the
         configuration unit round robin, one packet at a time.
5        From the acceptance of an ``install`` until its new SA
         entry is written, a hard expiry of that SA is
         discarded. The old SA's hard notice is still sent.
5        Whether a packet accepted before a ``read`` is counted
         in the values read is free.
7        Each job goes to a free lane, one that holds no job
         (``jobN_valid`` low) whatever its ready, lane 0 first
         when both are free.
         Completions are matched to their jobs by the tag
         {``engine``, ``thread``}, and a completion for a thread
         that waits for none is dropped and counted as stale.
=======  ======================================================

Because completions are matched by tag, they may return in any order, and
the order list cannot deadlock when they do (Sundress-ESP Design
Specification, Section 4.6).

2.4 Engine partition budget
---------------------------

The four engines are placed from one netlist and one layout under one
partition budget, which holds in all four placements, the mirrored ones
included (Sundress-ESP Design Specification, Section 8.12). Placements 0
to 3 are ``u_engine0`` to ``u_engine3`` from the south, R0, MX, R0 and MX.
Each crossing between the levels is one path from a flip-flop to a
flip-flop through the top's wires. The delays count from the mean clock
arrival at the engine's flip-flops, so the engine's insertion delay
cancels and no clock latency is set at its ports. Inputs are driven by
sg13g2_buf_4 from an ideal edge, and outputs drive 50 fF.

The top presents these at every engine pin that both levels use with an
sg13g2_buf_4 beside the pin, which it keeps, with its net to the pin, from
later repair. An output drives only that buffer and the wire to it, at
most 28.5 fF at the slow corner (runs C26 and E16). An input is driven by
the buffer, whose edge follows the edge of the top's net, so at the
engine's own loads it is up to 70.9 ps slower than the budget's driver
gives at the slow corner and 29.2 ps at the fast corner. That miss is an open item, and the flat timing
reports every pin's load and edge in each placement.

The budget was revised once, on the early side alone. With a minimum of
0 ns, flat timing on runs C14 and E8 left the outputs that feed the lane
arbiter, the replay unit and the egress slots with only 25 to 80 ps of
hold at the fast corner in placements 0 and 1, because their top
endpoints stand close to the engine's edges. From runs E10 and C16 on,
``job_data*``, ``seq_req_*``, ``out_valid``, ``out_data*``, ``out_last``,
``out_ordered`` and ``out_thread*`` have a minimum output delay of -0.1 ns
in both modes, so that the engine keeps 0.1 ns of hold at its own pins.
Every other port keeps the first budget.

The revised budget of the functional mode is given in the following
table, with the worst flat slack of each group over the four placements,
with maximum RC at the slow corner and minimum RC at the fast corner, on
the layout with the pin buffers.

====  ====  ========================================  ======  =======  ==========================  ============================
Edge  Dir   Ports                                     Max     Min      Worst setup (placement)     Worst hold (placement)
====  ====  ========================================  ======  =======  ==========================  ============================
West  In    ``pkt_valid``, ``pkt_sop``, ``pkt_eop``,  4.5 ns  0 ns     +1.205 ns,                  +0.424 ns,
            ``pkt_data*``, ``pkt_desc*``,                              ``fill_rsp_data[94]`` (0)   ``life_ack`` (1)
            ``out_credit``, ``out_permit_*``,
            ``fill_rsp_*``, ``life_ack``
West  Out   ``pkt_credit``, ``fill_req_*``,           4.5 ns  0 ns     +4.596 ns,                  +0.149 ns,
            ``life_valid``, ``life_sa*``,                              ``pkt_credit`` (0)          ``life_hard[23]`` (2)
            ``life_bytes*``, ``life_soft*``,
            ``life_hard*``
West  Out   ``out_valid``, ``out_data*``,             4.5 ns  -0.1 ns  +2.309 ns,                  +0.188 ns,
            ``out_last``, ``out_ordered``,                             ``out_data[8]`` (3)         ``out_data[22]`` (1)
            ``out_thread*``
West  In    ``rst_n``                                 4.5 ns  0 ns     +0.785 ns (0)               +1.323 ns (2)
West  Both  ``scan_in*``, ``scan_out*``               4.5 ns  0 ns     +0.765 ns,                  +0.369 ns,
                                                                       ``scan_out[1]`` (2)         ``scan_in[1]`` (0)
East  In    ``seq_slot``, ``seq_rsp_*``,              4.5 ns  0 ns     +2.633 ns,                  +0.405 ns,
            ``job_credit``, ``cpl_valid``,                             ``seq_rsp_seq[12]`` (2)     ``cpl_data[22]`` (2)
            ``cpl_data*``
East  Out   ``seq_req_*``, ``job_data*``              4.5 ns  -0.1 ns  +4.664 ns,                  +0.154 ns,
                                                                       ``job_data[65]`` (0)        ``seq_req_seq[25]`` (1)
East  Out   ``job_valid``                             4.5 ns  0 ns     +5.482 ns (0)               +0.241 ns (2)
====  ====  ========================================  ======  =======  ==========================  ============================

These figures are those of runs C26 and E16 (make check-flat). Against
runs C22 and E12 of release 1.1, timed with the nominal RC at every
corner, the worst hold of an engine port rose from +0.056 to +0.149 ns,
because each crossing now passes one more buffer, and the worst setup
fell from +1.102 to +0.765 ns, which includes the maximum RC at the slow
corner.

In shift every engine port has 20 ns, half the 40 ns period, with the
same minimums. There the worst flat slack at an engine port is +22.241 ns
of setup (``rst_n``, placement 0) and +0.149 ns of hold
(``life_hard[23]``, placement 2), on the same layouts. The budget files and the flat timing of
every port in every placement are part of the hand-off (Section 8.1).

3. Clock
========

The clock enters on the south edge at ``clk`` (Section 2.2). A root
buffer at the pin drives one tree to the top's flip-flops, clock gates and
7 SRAMs and to the clock pins of the four engines. Each engine has its own
tree behind its clock pin, and the top's tree reaches the engine pins
earlier by the engine's insertion delay, so that the flip-flops of both
levels are balanced. Skew at flip-flops must stay within 0.7 ns across the
top and the engines. There is no other clock, and scan shift uses the same
pin at 25 MHz.

The clock figures of both levels are given in the following table, as
the release run measured them on the sign-off extraction of the engine of
run E12 and the top of run C22 (record release-02).

=========================================================  ==============================  ======================
Figure                                                     Value                           Run
=========================================================  ==============================  ======================
Engine's insertion delay, clock pin to its flip-flops      1.700 ns slow, 0.724 ns fast    E12
Top's mean insertion delay at its flip-flops               2.677 ns slow, 1.162 ns fast    C22
Spread over the top's flip-flops                           0.249 ns slow, 0.156 ns fast    signoff-28
Skew at flip-flops across both levels                      0.261 ns slow, 0.156 ns fast    signoff-27, signoff-28
Clock tree path of the cluster's Liberty view (estimate)   1.964 to 2.422 ns slow,         C22
                                                           0.984 to 1.264 ns fast
=========================================================  ==============================  ======================

Both insertion delays are about 0.2 ns longer at the slow corner than in
release 1.0 (1.495 ns in the engine and 2.450 ns in the top), and the
skew across both levels fell from 0.369 to 0.261 ns there.

The top's tree reaches the engine pins earlier than its own flip-flops by
about the engine's insertion delay. The chip's tree must balance the
cluster's ``clk`` pin against the packet buffer and the crypto subsystem
by the clock tree path of the cluster's Liberty view (Section 8.1),
because the port budgets of Section 2.1 count from the clock arrival at
the cluster's flip-flops.

4. Keep-out and Power
=====================

4.1 Keep-out
------------

A 500 x 400 um keep-out at the north-east corner of the cluster (x
2457.76 to 2957.76 um, y 1966.28 to 2366.28 um, run C22) is left for the
crypto subsystem's key fuse bank and its programming supply. The cluster
places no cells, pins or signal wires there. The keep-out has a placement
blockage and a routing blockage on every signal layer from Metal1 to
TopMetal1, the rows within 10 um of it are removed, and the top's
TopMetal1 straps stop below it. Only the cluster's TopMetal2 straps cross
it (Section 4.2), and the fuse bank and its supply must keep clear of
them.

The cluster's LEF abstract is written with the keep-out's routing
obstructions taken off, so it leaves the keep-out open below TopMetal2 for
the fuse bank and its supply (Section 8.1). The fuse bank is placed there
by the chip, and its programming supply can reach it from the north or
east die edge.

The cluster routes signals on Metal1 to TopMetal1 over the rest of its
outline, and its TopMetal2 straps carry its power across the whole die,
so the chip routes no signals over the cluster.

4.2 Supply straps and IR drop
-----------------------------

The cluster's supply pins are its TopMetal2 straps, which run east to west
over the whole die, the keep-out included, from x 0.96 to 2956.80 um.
They are given in the following table (run C22). The gap between a VSS
strap and the VDD strap above it is 25 um (Sundress-ESP Floorplan,
Section 4.4).

=====  =======  =======  ==============================  ======
Net    Width    Pitch    Centres (y um)                  Straps
=====  =======  =======  ==============================  ======
VSS    5.0 um   60 um    10 + 60k, from 10 to 2350       40
VDD    5.0 um   60 um    40 + 60k, from 40 to 2320       39
=====  =======  =======  ==============================  ======

The chip's grid must join these straps on TopMetal2. Below them the top's
TopMetal1 straps feed the cell rails and the SRAMs, and the engines'
TopMetal1 supply pins meet the TopMetal2 straps directly. TopMetal2 lines
wider than 5 um must keep 5 um of spacing where they run side by side for
more than 50 um, at the boundary too. The cluster's straps are 5.0 um wide,
so the rule binds only the chip's wider lines beside them.

The static IR-drop limit of 3% per rail is shared out as 1.5% in the top,
from its TopMetal2 straps to the engine pins and its own cells, and 1.5%
in each engine, from its TopMetal1 pins to its cells (Sundress-ESP Design
Specification, Section 8.10). The drop in the chip's grid up to the
cluster's straps comes on top of these shares. With ideal supplies at
those pins the sign-off drop is 0.13% on VDD and 0.13% on VSS in the top
(run signoff-28), and 0.02% on VDD and 0.02% on VSS in the engine (run
signoff-27).

5. Scan
=======

Scan is full scan with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chains 0 to 3 belong to the top, and engine e
(``u_engine0`` to ``u_engine3``) owns chains 4e+4 to 4e+7, as listed in
the Sundress-ESP Design Specification, Section 6.2. ``test_mode`` must be
held high in every test mode, because it bypasses the reset synchronizer
and opens the clock gates. In function ``scan_en`` and ``test_mode`` are
low. ``scan_out`` is driven low in the RTL, and in the layout each bit
follows the last flip-flop of its chain, so in function it is known after
reset but carries no meaning (Sundress-ESP Interface Specification,
Section 1.2). The scan pins stand on the south edge (Section 2.2).

6. Packet Buffer
================

The packet buffer must do the following.

* Send each packet's header region with its descriptor on the first beat,
  in ``hdr_len``/16 beats rounded up (Sundress-ESP Interface
  Specification, Sections 2.1 and 2.2).
* For an inbound packet, send the first ``hdr_len`` bytes of the packet,
  from the outer IP header through the ESP header and the IV.
* For an outbound packet, send the SA's outer-header template, an IPv4
  (20 bytes) or IPv6 (40 bytes) header followed by a UDP header (8 bytes)
  when the SA uses encapsulation. The cluster rewrites only the length,
  checksum and protocol or next-header fields, so addresses, TTL or hop
  limit, traffic class, flow label and UDP ports must be correct in the
  template.
* Set DF in an IPv4 template. Every packet of an SA carries the
  template's Identification, which IP allows only for atomic datagrams
  (Updated Specification of the IPv4 ID Field, Section 4.1).
* Handle DSCP and ECN between inner and outer headers, since the cluster
  neither reads nor writes an inner header (Security Architecture for the
  Internet Protocol, Section 5.1.2, and Tunnelling of Explicit Congestion
  Notification, Section 4): set them in each outbound template, and on
  decapsulation apply the outer header's ECN to the inner header, which
  the slot holds together with the outer header.
* For an inbound packet with an IPv6 outer header and UDP encapsulation,
  verify a UDP checksum other than 0 over the whole datagram (Internet
  Protocol, Version 6 (IPv6) Specification, Section 8.1) and discard a
  packet whose checksum fails before it reaches ingress. The cluster sees
  only the header region, so it drops a checksum of 0 with ``bad_header``
  and cannot verify any other value.
* Join each forwarded packet's new header region with its payload as the
  egress descriptor directs (Sundress-ESP Interface Specification, Section
  2.3), and free the slot on every forward, drop or response.
* Treat a notice (status 3, slot 0) as a message for the control plane that
  frees no slot.
* Accept egress without waiting for the cluster to accept ingress. The
  cluster frees a thread only when its packet has left on egress, so egress
  that waits for ingress can deadlock.

7. Crypto Subsystem
===================

The crypto subsystem must do the following (Sundress-ESP Interface
Specification, Section 7).

* Return exactly one completion for every job, on either lane, with the
  job's ``thread`` and ``engine`` tag unchanged. Completions may return in
  any order.
* Hold a completion while ``cpl0_ready`` or ``cpl1_ready`` is low, which
  includes the whole reset and sweep.
* Inbound, check the ICV with the job's full 64-bit sequence number, decrypt
  the region from the IV to the ICV, and return ``icv_ok``, the pad length
  and next header from the trailer, and ``pad_valid`` set only when the pad
  bytes are 1, 2, 3 and so on.
* Outbound, encrypt the inner packet with the job's pad length and next
  header, generate the IV, and write the IV, the ciphertext and the ICV
  into the slot after the place of the ESP header.
* Outbound, return in ``data_sum`` (bits 23:8 of the completion) the ones'
  complement sum of the bytes that it wrote after the ESP header. The engine needs it for the UDP
  checksum under an IPv6 header, and a wrong sum leaves that packet with a
  checksum that its peer rejects. It is not read for an IPv4 header or
  without UDP.
* Set ``error`` when it cannot run a job. The cluster then drops the packet
  with ``icv_fail``.

At one packet every 10 cycles the 64 threads of the cluster allow a mean
residence of 640 cycles for each packet. The cluster's own steps take about
125 cycles of it besides the crypto round trip (job taken to completion
offered), so the rate holds only up to a mean round trip of about 515
cycles (Sundress-ESP Design Specification, Section 8.4).

8. Hand-off Views
=================

The hand-off views are listed in the following table. ``make handoff``
builds them from the routed databases (Section 8.1).

===========  ===================================================  ====================
View         Contents                                             Corners or modes
===========  ===================================================  ====================
GDS          Assembled layout of the top with the four engines    None
LEF          Abstract with pins, obstructions and the keep-out    None
Liberty      Timing model of ``esp_cluster`` at its ports          Slow, typical, fast
Netlist      Verilog netlist, with ``esp_engine`` as one module   None
SPEF         Parasitics of the top and of the engine, from one    Slow, typical, fast
             set of extraction rules
SDC          Constraints of the cluster                           ``func``, ``shift``
===========  ===================================================  ====================

8.1 Manifest
------------

``make handoff`` writes the views below ``build/handoff`` from the routed
databases of run E12 (engine) and run C22 (top) and from the flat timing on
both. It copies the files that the layout already writes, writes the others
in layout sessions of their own, and compares the timing of the stand-alone
constraints with that of the project's constraints. It ends with a check
that every file is present, is not empty and names its design and macros.
``make check-handoff`` shows that the check fails on a LEF without its
``MACRO`` line and on constraints that still source a file, and that the
comparison fails when the ingress budget is moved by 0.1 ns. With the
layout of both levels in place, ``make handoff`` took 35 s on 8 threads
in the release run (record release-02), and its check passed all 124
items.

The engine's files stand in ``esp_engine/`` and are listed in the
following table. Every one comes from run E12.

==============================  ==================================  ==============================================  =========
File                            Contents                            Made from                                       Estimates
==============================  ==================================  ==============================================  =========
``esp_engine.gds``              Layout of the engine with its       Copy of ``build/layout/esp_engine/final.gds``   None
                                four SRAMs
``esp_engine.lef``              Abstract with pins, Metal1 to       ``build/layout/esp_engine/esp_engine.lef``,     None
                                TopMetal1 closed over the outline   slow session of ``flow/engine/abstract.tcl``
                                                                    on ``final.odb``
``esp_engine_slow.lib``,        Timing model at each corner         ``build/layout/esp_engine/esp_engine_*.lib``,   None
``esp_engine_typ.lib``,                                             one session a corner on ``final.odb`` with
``esp_engine_fast.lib``                                             the sign-off extraction of that corner
``esp_engine.v``                Routed netlist                      Copy of ``build/layout/esp_engine/final.v``     None
``esp_engine_slow.spef``,       Parasitics of the engine's wires    Sign-off extraction of each corner              None
``esp_engine_typ.spef``,                                            (``build/signoff/parasitics/esp_engine``)
``esp_engine_fast.spef``
``esp_engine.func.sdc``,        Stand-alone partition budget        ``flow/common/handoff_sdc.tcl`` from            None
``esp_engine.shift.sdc``                                            ``constraints/esp_engine.*.sdc`` on
                                                                    ``final.odb``
==============================  ==================================  ==============================================  =========

The top's files stand in ``esp_cluster/`` and are listed in the following
table. They come from run C22, with the engine of run E12 in it.

==============================  ==================================  ==============================================  =====================
File                            Contents                            Made from                                       Estimates
==============================  ==================================  ==============================================  =====================
``esp_cluster.gds``             Assembled layout of the top, the    Copy of ``build/layout/esp_cluster/final.gds``  None
                                four engines and all 23 SRAMs
``esp_cluster_top.gds``         The top's own layout with its 7     ``scripts/handoff/top_gds.py`` from the         None
                                SRAMs, where ``esp_engine`` is an   assembled layout
                                empty cell at its four placements
``esp_cluster.lef``             Abstract with pins, merged          Slow session of ``flow/cluster/abstract.tcl``   None
                                obstructions and the keep-out open  on ``final.odb``
                                below TopMetal2
``esp_cluster_slow.lib``,       Timing model at each corner         ``flow/cluster/abstract.tcl``, one session a    Arcs of the engine
``esp_cluster_typ.lib``,                                            corner with the engine's view and the top's     scan ports and the
``esp_cluster_fast.lib``                                            sign-off extraction of that corner              clock tree paths
``esp_cluster.v``               Routed netlist of the top, with     Copy of ``build/layout/esp_cluster/final.v``    None
                                ``esp_engine`` as a module
``esp_cluster_flat.v``          The engine's routed netlist         ``handoff.mk`` from both ``final.v`` files      None
                                followed by the top's
``esp_cluster_slow.spef``,      Parasitics of the top's wires       Sign-off extraction of each corner              None
``esp_cluster_typ.spef``,                                           (``build/signoff/parasitics/esp_cluster``)
``esp_cluster_fast.spef``
``esp_cluster.func.sdc``,       Stand-alone constraints             ``flow/common/handoff_sdc.tcl`` from            None
``esp_cluster.shift.sdc``                                           ``constraints/esp_cluster.*.sdc`` on
                                                                    ``final.odb``
==============================  ==================================  ==============================================  =====================

The budget and the flat timing stand in ``budget/``, and the timing
comparisons in ``checks/``. They are listed in the following table.

==================================  ==================================  ==========================================  ======================
File                                Contents                            Made from                                   Estimates
==================================  ==================================  ==========================================  ======================
``esp_engine.func.sdc``,            Partition budget with its one       Copies of the engine's stand-alone          None
``esp_engine.shift.sdc``            revision (Design Specification,     constraints, run E12
                                    Section 8.12)
``flat_func_slow.rpt``,             Flat timing of both levels at the   ``build/flat``, ``make flat`` on both       None
``flat_func_fast.rpt``,             RC corners, with each engine        levels' sign-off extraction
``flat_shift_slow.rpt``,            port's budget, its worst slack and
``flat_shift_fast.rpt``             each pin's load or input edge in
                                    each of the four placements
``compare_esp_engine_func.rpt``,    Timing of each routed level under   ``scripts/handoff/compare_sdc.tcl``, runs   The top's figures
``compare_esp_engine_shift.rpt``,   the project's and the stand-alone   E12 and C22
``compare_esp_cluster_func.rpt``,   constraints
``compare_esp_cluster_shift.rpt``
==================================  ==================================  ==========================================  ======================

The cluster's Liberty views and the comparison on the top time the engines
by their Liberty views. The arcs of ``scan_in[19:4]`` and ``scan_out[19:4]``,
which the top passes straight to the engines, therefore rest on an
abstract and are estimates, and so are the clock tree paths, because the
engines' share of the tree comes from their views. The flat timing reads
both netlists with their parasitics and is the figure across both levels.
Every SRAM has a Liberty view at each of the three corners, so no figure
rests on a typical-only SRAM model.

The clock tree paths of the cluster's Liberty views on run C22 are given
in the following table, at the sharpest clock slew. The chip's tree
balances the cluster's ``clk`` pin by them (Section 3). They are
estimates.

==========  ===================  ===================
Corner      Shortest path (ns)   Longest path (ns)
==========  ===================  ===================
Slow        1.964                2.422
Typical     1.353                1.663
Fast        0.984                1.264
==========  ===================  ===================

The stand-alone constraints hold every constraint of the project's file,
written out port by port with each figure in full. They are generated in a
session that reads the routed database with the parasitics of the slow and
fast corners. Each port delay names as its reference pin the register
clock pin nearest the mean clock arrival at both corners. The project's
constraints measure that pin when they are read, and the stand-alone ones
name it. Each file says in its header from which file and database it was
generated. The driving cells name no library, so the files read at any
corner. The comparison reads
both files in turn in one session of the routed level at both corners and
fails where WNS, TNS or the worst slack of a port group differs by more
than 1 ps. It gave the figures in the following table on run C22, where
both files agree to within 0.1 ps. They are estimates, because the
engines are timed by their views.

=========================  ===============  ===============  ===============  ===============
Figure on run C22 (ns)     Setup, func      Hold, func       Setup, shift     Hold, shift
=========================  ===============  ===============  ===============  ===============
WNS                        0.4068           0.0564           21.9401          0.0564
TNS                        0.0000           0.0000           0.0000           0.0000
``ing_*``                  2.7975           0.1419           27.9975          0.1419
``egr_*``                  0.5251           0.2098           25.7251          0.2098
``job*``                   0.7668           0.1738           26.7668          0.1738
``cpl*``                   1.1269           0.1911           27.1269          0.1911
=========================  ===============  ===============  ===============  ===============

The engine's stand-alone budget agrees in the same way on run E12. Its
setup WNS is 0.5638 ns in function and 17.1899 ns in shift, its hold WNS is
0.0761 ns in both modes, and the worst slack of each of its port groups
(``pkt_*``, ``out_*``, ``fill_*``, ``life_*``, ``seq_*``, ``job_*`` and
``cpl_*``) is the same under both files.

The SPEF files and the Liberty views of both levels come from the sign-off
command's extraction of each final layout, one run for each level with a
folder of its own. The kit has one set of extraction rules, whose
capacitance that extraction scales by 1.12 at the slow corner (maximum RC)
and by 0.88 at the fast corner (minimum RC) and keeps as it is at the
typical corner. The resistance is the same at every corner. The
stand-alone constraints and their comparison read the layout's own
extraction, which has the nominal RC at every corner, because both files
of a comparison are timed on the same parasitics. The cluster's Liberty views time ``rst_n``
without the exception that cuts the synchronizer's bypass in function,
because the model writer leaves out exceptions with ``-through``, so its
check there is tighter than the constraints. The LEF of the cluster is
written with the keep-out's routing obstructions taken off, so that the
keep-out is open below TopMetal2 for the fuse bank and its supply. The
engine's LEF closes Metal1 to TopMetal1 over its whole outline and leaves
TopMetal2 to the top.

The check confirms presence and names only. The views have not been read
back into a chip-level session, and the top's own GDS has not been run
through DRC or LVS on its own.

8.2 Views of release 1.2
------------------------

Sections 8.2 to 8.4 give the views of earlier releases, which the make
rules of commit 01e0066 write. The views of release 1.5 are those of
Section 8.1.

Release 1.2 changes the engine by an ECO on its routed database (Design
Specification, Section 5.4, and record eco-01). ``make handoff-eco``
writes the same views below ``build/eco/handoff`` from the patched engine
(run E13) and from the top of run C22 with that engine's views and GDS
(run C23), runs the same check, and lists every file as the same as the
release 1.1 view in ``build/handoff`` or changed from it, in
``build/eco/handoff_changes.txt``. The views that changed are listed in the
following table. Every other view is the same file.

==============================================  ==========================================================
File                                            Why it changed
==============================================  ==========================================================
``esp_engine/esp_engine.gds``,                  The patch's cells and routes in the engine, and so in the
``esp_cluster/esp_cluster.gds``                 assembled layout
``esp_engine/esp_engine.v``,                    The patched netlist of the engine
``esp_cluster/esp_cluster_flat.v``
``esp_engine/esp_engine_*.spef``                The parasitics of the rerouted nets
``esp_engine/esp_engine_*.lib``,                The engine's arcs moved by a few picoseconds, and the
``esp_cluster/esp_cluster_*.lib``               cluster's views take the engine's
``budget/flat_*.rpt``                           Flat timing on the patched engine
==============================================  ==========================================================

The engine's LEF, its stand-alone constraints and the partition budget,
and the top's netlist, LEF, SPEF, constraints and own GDS are the same
files as in release 1.1. The check passed all 124 items on the release
1.2 views.

8.3 Views of release 1.3
------------------------

Release 1.3 adds spare cells to both levels (Section 10). ``make
handoff-spare`` writes the same views below ``build/spare/handoff`` from
the engine and the top with spares (runs E14 and C24), runs the same
check, and lists every file as the same as the release 1.2 view in
``build/eco/handoff`` or changed from it, in
``build/spare/handoff_changes.txt``. The views that changed are listed in
the following table. Every other view is the same file.

==============================================  ==========================================================
File                                            Why it changed
==============================================  ==========================================================
``esp_engine/esp_engine.gds``,                  The spares, their tie cells and tie nets, the rerouted
``esp_cluster/esp_cluster.gds``,                wires and the new fill in both levels
``esp_cluster/esp_cluster_top.gds``
``esp_engine/esp_engine.v``,                    The netlists with spares
``esp_cluster/esp_cluster.v``,
``esp_cluster/esp_cluster_flat.v``
``esp_engine/esp_engine.lef``                   The antenna figures of pin ``scan_in[0]``, whose net the
                                                router moved; the pins and obstructions are the same
``esp_engine/esp_engine_*.spef``,               The parasitics of the tie nets and of the rerouted nets
``esp_cluster/esp_cluster_*.spef``
``esp_engine/esp_engine_*.lib``,                Arcs moved by a few picoseconds, and the cluster's views
``esp_cluster/esp_cluster_*.lib``               take the engine's
``budget/flat_*.rpt``                           Flat timing on the layouts with spares
==============================================  ==========================================================

The stand-alone constraints of both levels, the partition budget and the
top's LEF are the same files as in release 1.2. The check passed all 124
items on the release 1.3 views.

8.4 Views of release 1.4
------------------------

Release 1.4 fixes the engine in metal (Section 11). ``make handoff-metal``
writes the same views below ``build/metal/handoff`` from the fixed engine
and the top kept whole with it (runs E15 and C25), runs the same check,
and lists every file as the same as the release 1.3 view in
``build/spare/handoff``, which it writes first where it is missing, or
changed from it, in ``build/metal/handoff_changes.txt``. The views that
changed are listed in the following table. Every other view is the same
file.

==============================================  ==========================================================
File                                            Why it changed
==============================================  ==========================================================
``esp_engine/esp_engine.gds``,                  The fix's wires and vias on Metal1 to Metal5, in the
``esp_cluster/esp_cluster.gds``                 engine and in the four engines of the merged top
``esp_engine/esp_engine.v``,                    The spares' new connections
``esp_cluster/esp_cluster_flat.v``
``esp_engine/esp_engine_*.spef``                The parasitics of the touched nets
``esp_engine/esp_engine_*.lib``,                Arcs moved by the fix, and the top's views take the
``esp_cluster/esp_cluster_*.lib``               engine's
``esp_engine/esp_engine.*.sdc``,                The layout named in the header, and the reference register
``esp_cluster/esp_cluster.*.sdc``,              of the port budgets, the one nearest the mean clock
``budget/esp_engine.*.sdc``                     arrival, which the fix's loads moved
``budget/flat_*.rpt``                           Flat timing on the fixed layouts
==============================================  ==========================================================

The top's own GDS (``esp_cluster/esp_cluster_top.gds``), its netlist,
LEF and SPEF, and the engine's LEF are the same files as in release 1.3.
The check passed all 124 items on the release 1.4 views, and the
stand-alone constraints time both levels equal to the project's within
1 ps in both modes. Up to release 1.3 the sessions that write the
stand-alone constraints, compare them and write the top's Liberty views
read the frozen design's layouts (runs E12 and C22) whatever views were
asked for, since the make rules did not give them the layout's folder.
They now do, and the views of releases 1.2 and 1.3 that ``make
handoff-eco`` and ``make handoff-spare`` write are those of their own
layouts.

9. Known Limits
===============

In the release run of release 1.3 (record release-04) the engine with
spares gave SIGNOFF PASS, also with the release bars, and the top with
spares passed every check but the goal on the die area, so its verdict is
SIGNOFF OPEN. In the release run of release 1.2 (record release-03) the
patched engine gave SIGNOFF PASS (run signoff-38), and the frozen engine
again (run signoff-36). The top with the patched engines passed 29 checks and left
open the goal on the die area and the frozen check, which the sign-off
command refuses for a layout kept whole, so its verdict is SIGNOFF OPEN
(run signoff-39). The frozen top left open the die area and its mutant
draw, as in release 1.1 (runs signoff-37 and signoff-28). The items in the
following table are still open, so the cluster is not signed off against
every target. Each is named by its key in the list of open sign-off
items, and the ECO top's rows (``esp_cluster_eco:``) repeat the die area
and add the frozen check and the goals on its figures, with the byte
comparison of run C23's DEF and netlist with run C22's standing in.

====================================  ========================================  ==========================================
Item                                  Figure                                    Reason
====================================  ========================================  ==========================================
``hdr_width_sizing``                  The engine's cell count changes by only   Only the parser's step datapath scales
                                      3% over the range of ``HDR_WIDTH``        with the width. The thread contexts, the
                                      (26,399 to 27,245 cells, run synth-02),   cache tags and the port flip-flops, which
                                      against the third of the cluster that     are most of the engine, do not.
                                      the specification expects.                ``HDR_WIDTH`` is 32.
``esp_cluster:goals:die_area_um2``    6.999 mm2 (2957.76 x 2366.28 um, run      At that outline the west logic column is
                                      C22) against the outline of 6.72 mm2.     202 to 227 um wide, too narrow for the
                                                                                vertical wiring of the engine buses and
                                                                                the west units. Three floorplans there
                                                                                (attempts A to C) left 65,321 to 91,478
                                                                                overflow tracks at global routing.
``utilization_esp_cluster``           48.04% of the top's rows at the           At 62% the west logic column is 212.5 um
                                      floorplan (runs C21 and C22) against      wide. Global routing then left 76,308
                                      62% within one point.                     overflow tracks on its vertical layers
                                                                                (attempt C), where its middle cut needs
                                                                                about 1,316 tracks and has about 890.
``esp_cluster:mutants:all``           25 of the top's 30 mutants caught         Survivor 14, a bit of the header reader's
                                      (83.3%) against at least 85% (run         step compare, differs only at a step that
                                      signoff-28, record mutants-05).           the reader never reaches. The sign-off
                                                                                command proved it equivalent in release
                                                                                1.0 but leaves its proof undecided on the
                                                                                new RTL, so the project's own proof
                                                                                (``make check-proofs``) stands in.
====================================  ========================================  ==========================================

The rate on one outbound SA, which release 1.0 left open, is met in
release 1.1. The bench measures 8.00 cycles per 64-byte packet on one SA,
the worse of the two directions, against 10 (run signoff-28).

The design also has the weaknesses in the following table, which miss no
target.

====================================  ========================================  ==========================================
Weakness                              Figure                                    Reason
====================================  ========================================  ==========================================
Small hold margin of the top          +0.048 ns at sign-off (run signoff-28),   The margin is positive in every mode and
                                      +0.045 ns in flat timing (runs C22 and    at every corner. In flat timing the worst
                                      E12).                                     hold path runs from the ``scan_in[1]`` pin
                                                                                to a flip-flop of the SA table, not
                                                                                through an engine port.
Global-route overflow                 9,159 tracks at global routing after      The detailed router closes it with no
                                      placement (run C22).                      violation in its third round.
====================================  ========================================  ==========================================

The views have been checked for presence and names only (Section 8.1).
Test patterns are not part of the hand-off.

10. Spare Cells
===============

Release 1.5 is laid out anew and carries no spare cells. The spares of
this section are those of releases 1.3 and 1.4.

Release 1.3 carries spare cells in both levels for a fix made in the
metal layers alone (Sundress-ESP Design Specification, Section 11). Each
engine holds 46 clusters of 771 spares and 254 tie cells, and the top
holds 76 clusters of 735 spares and 279 tie cells. The spares are named
``spare_CC_NN`` (cluster CC, cell NN) and their tie cells
``spare_CC_tie_low_K`` and ``spare_CC_tie_high_K``, so a spare of engine 2
is ``u_engine2/spare_CC_NN`` in the assembled netlist. Every cell of every
cluster is listed with its site and orientation in the level's
coordinates and, for the engine, in each of the four placements, in the
generated files ``spare/esp_engine_spares.txt`` and
``spare/esp_cluster_spares.txt``, which also give the reach of each
master.

The engine is placed R0 in positions 0 and 2 and mirrored about its
horizontal axis (MX) in positions 1 and 3, so a cluster at engine point
(x, y) lies at (557.76 + x, Y + y) in an R0 placement and at
(557.76 + x, Y + 574.56 - y) in an MX placement, where Y is the
placement's lower edge (0, 597.24, 1194.48 and 1791.72 um). A cell in an
MX placement also takes the other row orientation. The engine's cluster
centres in top coordinates are given in the following generated list,
with the count of spares and tie cells, the cluster's spread (the
farthest spare from its centre), the distance from its centre to the
nearest spare flip-flop and the cells that the cluster lacks.

.. include:: ../spare/esp_engine_clusters.txt
   :literal:

The engine's clusters are drawn in the following figure (run E14), with
each spare in red, each tie cell in blue and each cluster's centre as a
cross.

.. image:: figures/engine_spares.png
   :width: 100%

The top's clusters lie in its west column and east strip, as drawn in the
following figure (run C24).

.. image:: figures/cluster_spares.png
   :width: 60%

.. include:: ../spare/esp_cluster_clusters.txt
   :literal:

A fix that uses spares must keep to the rules in the following table.

==============================  ===============================================================
Item                            Rule
==============================  ===============================================================
Layers                          Only Metal1 to Metal5 in an engine and up to TopMetal1 in the
                                top change, with their vias. Base layers stay as in release 1.3.
Inputs                          An input taken into use is disconnected from its tie net. A tie
                                net left with no load is removed with its wires, and the tie
                                cell stays.
Outputs                         A spare's output drives at most the library's fanout of 8. A
                                net between the top's west column and east strip (about 2 mm)
                                needs the cluster's ``buf_4``, or an existing strong driver.
Existing nets                   A spare that reads an existing net loads its driver, which is
                                timed again and buffered at its source where needed.
Antennas                        A new long net takes the cluster's diode at its gate, or
                                changes layer near the gate.
Flip-flops                      The clock pin joins the nearest leaf of the ungated clock tree
                                that drives fewer than 8 sinks, unless the logic belongs behind
                                a thread clock gate, the reset pin the level's reset net, and
                                the flop joins a scan chain or is listed beside one. Skew, hold
                                and the scan flush are checked again.
Checks                          The equivalence proof, the sign-off of both levels with a
                                ``[frozen]`` table against release 1.3, and flat timing in all
                                four placements are run again.
==============================  ===============================================================

No spare flip-flop stands within 100 um of the read-data pins of the
lifetime SRAM or of SA-table word 1, so a fix that adds a capture stage on
their read data cannot meet the capture margin of the Design
Specification's Section 8.1 with a spare.

11. Metal Fix
=============

Release 1.4 fixes findings D4 and D5 of the dummy-packet change in the
engine's metal layers alone (Sundress-ESP Design Specification, Section
12). Fourteen spares of release 1.3 are rewired in run E15. No cell is
added, removed, moved or changed, fill included, and the top is run C24
kept whole with the fixed engine (run C25). A chip that already carries
release 1.3 needs only the masks that the XOR of the fixed layouts against
their starts finds, which are given in the following table (``make
metal-masks``, changed area in um2). No front-end layer (active, poly,
implants, wells, contacts) differs, and the same comparison of run E14
against run E13 fails on those layers, as it must.

==========  ================  ===============  ===============
Layer       GDS layer         Engine (E15)     Top (C25)
==========  ================  ===============  ===============
Metal1      8/0               2.261            9.043
Metal2      10/0              112.914          451.656
Metal3      30/0              276.792          1107.168
Metal4      50/0              209.842          839.368
Metal5      67/0              415.489          1661.956
Via1        19/0              2.707            10.827
Via2        29/0              9.021            36.085
Via3        49/0              3.935            15.740
Via4        66/0              2.888            11.552
==========  ================  ===============  ===============

The top's figures are four times the engine's, one for each placement.
TopMetal1, TopMetal2, their vias and the pad openings do not change, so
the revision needs the nine masks of the table.

The spares that the fix uses, by master and cluster, and the free spares
that remain within 100 um of each engine unit's registers are given in
the following generated list (``make metal-spare-use``). A unit is a
top-level instance of the engine, and its registers stand for its logic,
because synthesis flattens the rest.

.. include:: ../spare/esp_engine_metal_spares.txt
   :literal:

The kit's density rules were run once on both layouts of release 1.4
through the sign-off command (``signoff/esp_engine_metal_density.toml``
and ``signoff/esp_cluster_metal_density.toml``, with ``--only drc``, runs
signoff-62 and signoff-63). They do not gate the release. The global
densities that the deck reports are given in the following table.

============  ==============  ==============  ==============  ============
Layer         Rule (minimum)  Engine (E15)    Top (C25)       Result
============  ==============  ==============  ==============  ============
Activ         35% to 55%      38.39%          35.54%          pass
GatPoly       15%             17.55%          17.22%          pass
Metal1        35% to 60%      36.21%          33.75%          top fails
Metal2        35% to 60%      19.07%          20.61%          fail
Metal3        35% to 60%      26.84%          26.00%          fail
Metal4        35% to 60%      19.28%          23.64%          fail
Metal5        35% to 60%      20.76%          16.23%          fail
TopMetal1     25% to 70%      23.71%          23.33%          fail
TopMetal2     25% to 70%      0.00%           16.68%          fail
============  ==============  ==============  ==============  ============

In the top the deck also fails the coverage of 25% in windows of 800 x 800
um on Metal1 (1 window), Metal2 (31), Metal3 (15), Metal4 (25) and Metal5
(29). Neither level carries metal fill, so the chip's fill must add metal
fill inside the block on Metal1 to TopMetal2 until every global density
and every window meets the kit's minimum, keeping the fill shapes clear of
the routing and of the SRAMs' own layers as the kit's fill rules give. The
base layers need nothing: Activ and GatPoly pass in both levels, the
top's Activ by 0.54 points. Since fill goes on metal masks, a chip with
release 1.3's base layers takes it without new base masks, but the fill
changes every metal mask of the revision.

A further fix on the layouts of release 1.4 keeps to the rules of Section
10. A spare counts as free only while every input is on its tie net, so
the mapping of a later fix never takes one of the fourteen. The tie nets
that the fix left without loads keep their tie cells, and their wires are
removed.
