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

8.1 Manifest
------------

``make handoff`` writes the views below ``build/handoff`` from the routed
databases of run E10 (engine) and run C17 (top) and from the flat timing on
both. It copies the files that the layout already writes, writes the others
in layout sessions of their own, and compares the timing of the stand-alone
constraints with that of the project's constraints. It ends with a check
that every file is present, is not empty and names its design and macros.
``make check-handoff`` shows that the check fails on a LEF without its
``MACRO`` line and on constraints that still source a file, and that the
comparison fails when the ingress budget is moved by 0.1 ns. With the
layout of both levels in place, ``make handoff`` took 34 s on 4 threads.

The engine's files stand in ``esp_engine/`` and are listed in the
following table. Every one comes from run E10.

==============================  ==================================  ==============================================  =========
File                            Contents                            Made from                                       Estimates
==============================  ==================================  ==============================================  =========
``esp_engine.gds``              Layout of the engine with its       Copy of ``build/layout/esp_engine/final.gds``   None
                                four SRAMs
``esp_engine.lef``              Abstract with pins, Metal1 to       ``build/layout/esp_engine/esp_engine.lef``,     None
                                TopMetal1 closed over the outline   slow session of ``flow/engine/abstract.tcl``
                                                                    on ``final.odb``
``esp_engine_slow.lib``,        Timing model at each corner         ``build/layout/esp_engine/esp_engine_*.lib``,   None
``esp_engine_typ.lib``,                                             one session a corner on ``final.odb``
``esp_engine_fast.lib``
``esp_engine.v``                Routed netlist                      Copy of ``build/layout/esp_engine/final.v``     None
``esp_engine_slow.spef``,       Parasitics of the engine's wires    Extraction of the final report of each corner   None
``esp_engine_typ.spef``,                                            (``build/layout/esp_engine/final_*.spef``)
``esp_engine_fast.spef``
``esp_engine.func.sdc``,        Stand-alone partition budget        ``flow/common/handoff_sdc.tcl`` from            None
``esp_engine.shift.sdc``                                            ``constraints/esp_engine.*.sdc`` on
                                                                    ``final.odb``
==============================  ==================================  ==============================================  =========

The top's files stand in ``esp_cluster/`` and are listed in the following
table. They come from run C17, with the engine of run E10 in it.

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
``esp_cluster_typ.lib``,                                            corner with the engine's view of that corner    scan ports and the
``esp_cluster_fast.lib``                                                                                            clock tree paths
``esp_cluster.v``               Routed netlist of the top, with     Copy of ``build/layout/esp_cluster/final.v``    None
                                ``esp_engine`` as a module
``esp_cluster_flat.v``          The engine's routed netlist         ``handoff.mk`` from both ``final.v`` files      None
                                followed by the top's
``esp_cluster_slow.spef``,      Parasitics of the top's wires       Extraction of the final report of each corner   None
``esp_cluster_typ.spef``,                                           (``build/layout/esp_cluster/final_*.spef``)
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
``esp_engine.shift.sdc``            revision (Design Specification,     constraints, run E10
                                    Section 8.12)
``flat_func_slow.rpt``,             Flat timing of both levels, with    ``build/flat``, ``make flat`` on runs       None
``flat_func_fast.rpt``,             each engine port's budget and its   C17 and E10
``flat_shift_slow.rpt``,            worst slack in each of the four
``flat_shift_fast.rpt``             placements
``compare_esp_engine_func.rpt``,    Timing of each routed level under   ``scripts/handoff/compare_sdc.tcl``, runs   The top's figures
``compare_esp_engine_shift.rpt``,   the project's and the stand-alone   E10 and C17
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

The clock tree paths of the cluster's Liberty views on run C17 are given
in the following table, at the sharpest clock slew. The chip's tree
balances the cluster's ``clk`` pin by them (Section 3). They are
estimates.

==========  ===================  ===================
Corner      Shortest path (ns)   Longest path (ns)
==========  ===================  ===================
Slow        1.844                2.224
Typical     1.209                1.480
Fast        0.840                1.063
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
than 1 ps. It gave the figures in the following table on run C17, where
both files agree to within 0.1 ps. They are estimates, because the
engines are timed by their views.

=========================  ===============  ===============  ===============  ===============
Figure on run C17 (ns)     Setup, func      Hold, func       Setup, shift     Hold, shift
=========================  ===============  ===============  ===============  ===============
WNS                        0.4535           0.0596           22.6657          0.0596
TNS                        0.0000           0.0000           0.0000           0.0000
``ing_*``                  2.7704           0.1782           27.9704          0.1782
``egr_*``                  0.6989           0.2215           25.8989          0.2215
``job*``                   1.0361           0.1083           27.0361          0.1083
``cpl*``                   1.3959           0.1736           27.3959          0.1736
=========================  ===============  ===============  ===============  ===============

The engine's stand-alone budget agrees in the same way on run E10. Its
setup WNS is 0.5026 ns in function and 17.0765 ns in shift, its hold WNS is
0.0855 ns in both modes, and the worst slack of each of its port groups
(``pkt_*``, ``out_*``, ``fill_*``, ``life_*``, ``seq_*``, ``job_*`` and
``cpl_*``) is the same under both files.

The kit has one set of extraction rules, so the three SPEF files of each
level carry the same parasitics and differ only in rounding. No maximum or
minimum RC corner is delivered. The cluster's Liberty views time ``rst_n``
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

9. Not Yet Delivered
====================

No view of the table in Section 8 is delivered yet, because the design has
not been synthesized or laid out. The following figures also wait for the
layout: the cluster's clock insertion delay, the pin positions and strap
pitch, the per-placement flat timing with the revised partition budget,
and the IR-drop results. The cluster is not signed off, and test patterns
are not part of the hand-off.
