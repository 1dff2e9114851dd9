..
   ---------------------------------------------------------------------
   integration.rst    Integration notes for the gateway chip
   ---------------------------------------------------------------------

==============================
Sundress-ESP Integration Notes
==============================

Sundress-ESP (``esp_cluster``) is delivered to the gateway chip as one hard
block with a planned outline of 2800 x 2420 um, which is fixed at RTL
freeze. It connects to the packet buffer on its west edge, to the crypto
subsystem on its east edge, and takes its clock, reset and test signals on
its south edge. It has one clock and one reset. The ports and fields are
defined in the Sundress-ESP Interface Specification, and the design in the
Sundress-ESP Design Specification.

1. Reset
========

``rst_n`` is the gateway's datapath reset. The chip must assert it together
with the interface resets of the packet buffer and of the crypto subsystem,
so that no job, completion or partly sent packet survives on either side.
It must stay low for at least 4 rising edges of ``clk`` (Interface
Specification, Section 1.1). Assertion may be asynchronous, and the
cluster synchronizes the release.

After release the cluster sweeps its tables for 512 cycles. Until the sweep
ends, ``ing_tready``, ``cpl0_ready`` and ``cpl1_ready`` stay low, and
``egr_tvalid``, ``job0_valid`` and ``job1_valid`` stay low. The first
transfer is taken at exactly the 517th rising edge of ``clk`` after the
release (Interface Specification, Section 1.1). Packets
inside the cluster at the assertion are lost, and the packet buffer must
free their slots on its own reset.

A reset of the cluster without the crypto subsystem's interface reset is
not supported, because a completion from before the reset can then meet a
new job on the same tag (Design Specification, Section 5.1).

2. Ports and Budgets
====================

The port budgets of the functional mode are listed by edge in the
following table. Delays are referenced to the clock edge at the cluster's
``clk`` pin, and the chip's side of each path must fit within them. Every
output is driven by a flip-flop and every input is captured by a
flip-flop, so the cluster's side is one register and its wire.

=======================  =====  =========  ==========  ==========  =====================
Ports                    Edge   Input max  Output max  Min (both)  Driver and load
=======================  =====  =========  ==========  ==========  =====================
``ing_*``                West   3.2 ns     3.2 ns      0 ns        sg13g2_buf_4, 10 fF
``egr_*``                West   3.2 ns     3.2 ns      0 ns        sg13g2_buf_4, 10 fF
``job0_*``, ``job1_*``   East   4.0 ns     4.0 ns      0 ns        sg13g2_buf_4, 10 fF
``cpl0_*``, ``cpl1_*``   East   4.0 ns     4.0 ns      0 ns        sg13g2_buf_4, 10 fF
=======================  =====  =========  ==========  ==========  =====================

The east ports have the larger budget because the crypto lanes sit farther
away. The south edge carries the ports in the following table.

========================================  ==========================================
Ports                                     Timing
========================================  ==========================================
``clk``                                   125 MHz in function, 25 MHz in scan shift
``rst_n``                                 Asynchronous assertion, synchronized release
``test_mode``                             Static, high in every test mode
``scan_en``                               Static in each mode, high during shift
``scan_in``, ``scan_out``                 10 ns in and out in shift (a quarter period)
========================================  ==========================================

In the shift mode the data ports of the other edges also have the budget
of 10 ns, because the tester drives and samples every pin a quarter period
from the edge.

3. Clock
========

The clock enters on the south edge. Inside the cluster one tree drives the
top's flip-flops, its 7 SRAMs and the clock pins of the four engines, and
it is balanced against the engine insertion delay that the partition
budget states. Skew at flip-flops stays within 0.7 ns across the top and
the engines. The chip's tree must balance the cluster's ``clk`` pin
against the packet buffer and the crypto subsystem using the cluster's
insertion delay from its Liberty view. There is no other clock, and scan
shift uses the same pin at 25 MHz.

4. Keep-out and Power
=====================

A 500 x 400 um keep-out at the north-east corner of the cluster is left for
the crypto subsystem's key fuse bank and its programming supply. The
cluster places no cells and routes no signals there, and only its TopMetal2
power grid crosses it. The fuse bank is placed there by the chip, and its
programming supply can reach it from the north or east edge.

The cluster routes signals on Metal1 to TopMetal1 over its whole outline,
and its TopMetal2 straps carry its power across the whole die, so the chip
routes no signals over the cluster. The chip's supply joins the cluster's
TopMetal2 straps. TopMetal2 lines wider than 5 um must keep 5 um of spacing
where they run side by side for more than 50 um, at the boundary too. The
cluster's static IR-drop limit of 3% per rail is shared out as 1.5% in the
top and 1.5% in each engine, measured from its TopMetal2 straps, and any
drop in the chip's grid up to them adds to it. Strap pitch and widths are
given in the Sundress-ESP Floorplan document.

5. Scan
=======

Scan is full scan with 20 chains on ``scan_in[19:0]`` and
``scan_out[19:0]``. Chains 0 to 3 belong to the top, and engine e
(``u_engine0`` to ``u_engine3``) owns chains 4e+4 to 4e+7, as listed in
Section 6.2 of the Design Specification. ``test_mode`` must be held high in
every test mode, because it bypasses the reset synchronizer and opens the
clock gates. In function ``scan_en`` and ``test_mode`` are low and
``scan_out`` is driven low.

6. Packet Buffer
================

The packet buffer must do the following.

* Send each packet's header region with its descriptor on the first beat,
  in ``hdr_len``/16 beats rounded up (Interface Specification, Sections 2.1
  and 2.2).
* For an inbound packet, send the first ``hdr_len`` bytes of the packet,
  from the outer IP header through the ESP header and the IV.
* For an outbound packet, send the SA's outer-header template, an IPv4
  (20 bytes) or IPv6 (40 bytes) header followed by a UDP header (8 bytes)
  when the SA uses encapsulation. The cluster rewrites only the length,
  checksum and protocol or next-header fields, so addresses, TTL or hop
  limit, traffic class, flow label and UDP ports must be correct in the
  template.
* Join each forwarded packet's new header region with its payload as the
  egress descriptor directs (Interface Specification, Section 2.3), and free
  the slot on every forward, drop or response.
* Treat a notice (status 3, slot 0) as a message for the control plane that
  frees no slot.
* Accept egress without waiting for the cluster to accept ingress. The
  cluster frees a thread only when its packet has left on egress, so egress
  that waits for ingress can deadlock.

7. Crypto Subsystem
===================

The crypto subsystem must do the following (Interface Specification,
Section 7).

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
* Set ``error`` when it cannot run a job. The cluster then drops the packet
  with ``icv_fail``.

At one packet every 10 cycles the 64 threads of the cluster allow a mean
residence of 640 cycles for each packet, and the crypto round trip must fit
within it for the rate to hold.

8. Hand-off Views
=================

The planned hand-off views are listed in the following table. The Makefile
builds them from the routed databases.

===========  ===================================================  ====================
View         Contents                                             Corners or modes
===========  ===================================================  ====================
GDS          Assembled layout of the top with the four engines    None
LEF          Abstract with pins, obstructions and the keep-out    None
Liberty      Timing model of ``esp_cluster`` at its ports          Slow, typical, fast
Netlist      Verilog netlist, with ``esp_engine`` as one module   None
SPEF         Parasitics of the top and of the engine              Maximum, typical and
                                                                  minimum RC
SDC          Constraints of the cluster                           ``func``, ``shift``
===========  ===================================================  ====================

9. Not Yet Delivered
====================

No view of the table in Section 8 is delivered yet, because the design has
not been synthesized or laid out. The following figures also wait for the
layout: the cluster's clock insertion delay, the pin positions and strap
pitch, the per-placement flat timing with the revised partition budget,
and the IR-drop results. The cluster is not signed off, and test patterns
are not part of the hand-off.
