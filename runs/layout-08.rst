..
   ---------------------------------------------------------------------
   layout-08.rst    Outbound order change, both levels laid out again
   ---------------------------------------------------------------------

=========================================================
Outbound Order Change: Runs E11 to C22, signoff-20 to 22
=========================================================

Release 1.1 changes the outbound order rule (Design Specification,
Section 4.6). The bench's one outbound SA ran at 33.00 cycles per 64-byte
packet on the release 1.0 RTL, worst over four templates (IPv4 32.00, IPv6
26.01, IPv4 and UDP 33.00, IPv6 and UDP 27.03), and its order run stopped
under egress holds of 100 to 300 cycles, with the merge's assertions on
its queue and list. The new rule builds the next ordered packet's header
before its permit and removes an order entry when the packet reaches the
merge. The engine's thread control and completion stage changed with it,
so both levels were laid out again on run C18's floorplan, with the flow
at 8 threads (6 for run E12).

1. Why the Engine Changed
=========================

The engine's completion stage takes about 19 cycles from the offer of an
outbound packet to its first beat (context, SA read, three length steps
and the IPv4 template sum). In release 1.0 the offer waited for the
permit, and the permit for the packet ahead to leave egress. A rule in
the top alone was tried on the working tree. With the permit given at the
predecessor's arrival in the merge, one SA ran at 23.00 cycles per packet,
all of it the engine's 21 cycles from permit to first beat plus 2 in the
top. Giving every queue head its permit, with the order kept by the merge
at selection, reached 7.15, but packets then reach the buffers out of
order while the engine frees and reuses their threads, which is the
deadlock of release 1.0 under long holds. Keeping their order would need
order records outside the 64 thread entries, in the west column. The
engine therefore builds the header ahead and holds only the first beat.

2. Engine
=========

Run E11 had the first form of the rule, in which a packet given back to
an unordered one was offered again only with its permit. The review of
the rule showed that this misses the rate when an outbound and an inbound
SA share engines (finding P2, Sundress-ESP Design Review, Section 5), so
the RTL changed again before any sign-off, and run E12 is the engine of
release 1.1. Runs E10 and E12 are compared in the following table.

===================================  ============  ============
Figure                               E10           E12
===================================  ============  ============
Cells at synthesis                   26,326        26,424
Standard-cell area (um2)             459,661       461,237
Row utilization at the floorplan     62.02%        62.24%
Setup WNS after the ECO (flow)       +0.503 ns     +0.564 ns
Hold WNS after the ECO (flow)        +0.085 ns     +0.076 ns
Setup at sign-off                    +0.513 ns     +0.458 ns
Hold at sign-off                     +0.065 ns     +0.062 ns
Power at sign-off                    24.56 mW      24.85 mW
Verdict                              PASS          PASS (signoff-20)
===================================  ============  ============

Setup at sign-off fell by 55 ps. Its worst path moved from
``u_completion.thread`` to ``u_job_builder.sa`` to
``u_completion.state[3]`` to ``u_sa_cache.sa[2]``, where the completion
stage's state now also decides the give-back and the permit check before
the first beat, ahead of the SA cache's arbitration between its readers.
Hold is the same kind of path as before (the fill data into the cache's
SRAM) and moved by 3 ps.

3. Top
======

Run C19 was the top with the new merge and the engine views of run E11.
Run C20, with the views of run E12, stopped at the route stage's gate at
-0.007 ns of setup on the path from ``u_egress.grant[1]`` through the
read-pointer mux and the buffer read to ``u_egress.egr_tuser[18]``. The
same path was the top's worst at the release 1.0 sign-off (+0.254 ns,
to ``egr_tdata[98]``). The merge now loads a copy of the granted engine's
read pointer at the grant, so the read starts from a flip-flop, and run
C21 is the top of release 1.1. Runs C18 and C21 are compared in the
following table.

=====================================  ============  ============
Figure                                 C18           C21
=====================================  ============  ============
Cells at synthesis                     29,256        30,062
Standard-cell area (um2)               636,662       642,598
Row utilization at the floorplan       47.62%        48.04%
Overflow after placement (tracks)      14,144        9,159
Nets across the west middle cut        1,217         1,176
Worst setup at the route stage's gate  +0.179 ns     +0.014 ns
Detailed route rounds                  1             3
Setup WNS after the ECO (slow)         +0.425 ns     +0.407 ns
Hold WNS after the ECO (fast)          +0.074 ns     +0.056 ns
Nets split by the ECO stage            2             0
Row utilization at the end             72.45%        72.17%
=====================================  ============  ============

The utilization at the end is that of the final DEF, as the utilization
target reads it, and for run C21 it was read on run C22, which adds one
diode. The nets across the west column's cuts were counted by
``scripts/west_cut.tcl`` on each run's placed DEF, and are given in the
following table. A net counts when all its pins lie west of a line 5 um
inside the engine column. Run C19 had 10,343 overflow tracks and 1,177
nets at the middle cut, and run C20 12,441 tracks.

==========  ======  ======
Cut (um)    C18     C21
==========  ======  ======
300         736     734
586         873     801
900         1,068   1,068
1183        1,217   1,176
1500        1,066   1,093
1780        1,006   972
==========  ======  ======

The merge gained the arrival queue (32 entries of 2 bits and two 6-bit
pointers), removal of up to four entries a cycle and the head-slot copy,
and lost the thread field of every buffer slot and the removal path from
the output stage, 806 cells more in all. The middle cut and the overflow
are both lower than in run C18. No net needed a split in the ECO stage,
where run C19 split one (``_03330_``, in the west column).

4. Antennas, Run C22
====================

Run signoff-21 on run C21 failed its antenna check on one net,
``net15950`` (``A_ADDR[2]`` of the SA table's second SRAM), with a
ratio of 217 on Metal4 against 200, while the flow's own check had passed
the routed database. OpenROAD's antenna check finds the same net, so the
top gained a stage after the ECO that runs OpenROAD's check on the ECO's
DEF, puts a diode beside each pin that it names, routes those nets again
and checks once more. In run C22 it added one diode
(``antenna_diode_0``) and routed one net again, and OpenROAD's check then
found no violation. Run C22's ECO DEF is the same file as run C21's (by
its MD5 sum), and the stage left setup at +0.407 ns on this flow's
extraction.

5. Sign-off and Flat Timing
===========================

Run signoff-22 ran the sign-off command whole on run C22 with
``--record``. Every check that finished passed but two. The mutant check stays open on
its pending row (25 of 30 caught against 26, record mutants-05), and LVS
stopped on the engine macro, because this build held no engine sign-off
report for the same GDS, which ``make signoff`` runs first. The run was
then stopped during its DRC, which with the kit's extra rules had taken
over 90 minutes beside other runs. The release run repeats both levels in
that order, DRC included (record release-02). Being stopped, run
signoff-22 wrote no report and no figures to the record file. Its setup
and hold were read from its timing reports and equal those of the release
run's top (signoff-28), whose figures are compared with release 1.0 in
the following table.

=====================================  ============  ============
Figure                                 signoff-17    signoff-28
=====================================  ============  ============
Setup slack (slow)                     +0.254 ns     +0.195 ns
Hold slack (fast)                      +0.059 ns     +0.048 ns
Power                                  143.89 mW     145.57 mW
=====================================  ============  ============

The worst setup path is the merge's buffer read, as in release 1.0,
where it ran from ``u_egress.grant[1]`` to ``egr_tdata[98]``. It now runs
from the head-slot copy ``u_egress.head_slot[0]`` through the slot decode
to ``u_egress.egr_tdata[76]``. On the sign-off extraction one
``sg13g2_nor2_1`` of the read mux drives 135 fF in 1.446 ns, which is most
of the 59 ps lost. The flow's extraction reads the same path with more
slack, so its ECO stage left the gate at its size. The worst hold path is
``u_lifetime.write_word[9]`` into the lifetime SRAM, a unit that did not
change, and it moved with the placement.

Flat timing (``make check-flat``) read both levels at the slow and fast
corners in both modes, on runs C22 and E12. Its figures are compared with
release 1.0 in the following table.

=====================================  ============  ============
Figure                                 C18 and E10   C22 and E12
=====================================  ============  ============
Setup, function (slow)                 +0.426 ns     +0.409 ns
Hold, function, worst corner           +0.070 ns     +0.045 ns
Worst hold at an engine port           +0.091 ns     +0.056 ns
Setup, shift (slow)                    +22.496 ns    +21.891 ns
=====================================  ============  ============

The worst flat setup path runs inside the top, from
``u_lifetime.request_valid[2]`` to the lifetime SRAM's ``A_ADDR[5]``,
through two hold delay cells on the SRAM's address. The worst flat hold
is at the fast corner, from the port ``scan_in[1]`` to the first
flip-flop of its chain (``u_sa_table.expire_data[47]``), which the
stitching by location chose anew for the changed netlist. The worst hold
at an engine port is ``job_data[85]`` in placement 2 at the fast corner,
one of the outputs with the revised budget, and the engine's placement
around it changed with run E12.
Each of these is positive, and none lies on the changed outbound path.

6. What Failed or Went Unchecked
================================

Run C20 failed its route gate and was not carried further. Runs E11 and
C19 ran on RTL that was changed again, so neither was signed off. The
overflow after placement varies between these runs by about 3,000 tracks
(9,159 to 12,441) with the same floorplan, so the fall from 14,144 is
partly that variation. The cut counts of release 1.0 in record layout-07
came from an earlier script that is not in the repository, so this
record compares runs C18 and C21 with the one script only.
