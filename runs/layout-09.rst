..
   ---------------------------------------------------------------------
   layout-09.rst    Release 1.5 layouts with the IPv6 UDP checksum
   ---------------------------------------------------------------------

==================================================
Release 1.5: Runs E16 and C26, signoff-66 and 67
==================================================

Release 1.5 adds the UDP checksum under an IPv6 outer header to the
engine (Sundress-ESP Design Specification, Section 4.9) by a third patch,
``eco/checksum/rtl.patch``, which make applies after those of releases 1.2
and 1.4 to a copy in ``build/src``. Both levels are laid out anew from
that copy with a flow that writes the engine's views and times the flat
assembly from the sign-off command's extraction at the RC corners, and
that puts a buffer beside every engine pin. All runs used 8 threads
except where a table says otherwise.

1. Synthesis and Outline
========================

The engine's synthesis grew from 26,507 cells (release 1.4's RTL) to
26,931, and its standard-cell area from 458,635 to 464,064 um2 (the same
script, cells counted from the netlist). A first form of the change, which
read the template again in the completion stage and carried the crypto
subsystem's sum in completion bits 40:25, gave 465,940 um2 and widened the
top's lane arbiter. The top's RTL is release 1.4's, at 29,938 cells.

The engine's floorplan used to derive its height from the cell area at
62%. With the new area that gave 151 rows and a die over the outline of
1,092,000 um2, so the floorplan now keeps the 150 rows fixed at RTL freeze
and reports the utilization: 62.68% by the floorplan's count and 62.91% by
the own utilization check, within 62% +- 1.

2. Engine: Run E16 and signoff-66
=================================

Run E16 routed with no violation at the first pass. The rebuilt engine is
the same DEF at 4 and 8 threads (MD5 66eec073...). The sign-off command
passed every check (signoff-66, 29 passed, with ``--record``):

.. code-block:: text

   PASS  slack        42 of 42 items passed, 105 s
   PASS  drc          3 of 3 items passed, 1191 s
   SIGNOFF PASS esp_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ==============  ==============
Figure                                 Release 1.4     Release 1.5
=====================================  ==============  ==============
Setup slack (sign-off)                 +0.400 ns       +0.459 ns
Hold slack (sign-off)                  +0.062 ns       +0.068 ns
Power                                  24.86 mW        24.33 mW
Static IR drop                         0.02%           0.03%
Coverage (lines, branches)             100%, 99.2%     100%, 99.1%
Mutants (all, control)                 29/30, 18/20    29/30, 18/20
Skew at flip-flops (own, slow, fast)   0.177 ns        0.156, 0.074 ns
Worst wire current (own)               10.7%           12.4%
=====================================  ==============  ==============

3. Views and Flat Timing at the RC Corners
==========================================

The sign-off command's ``--only parasitics`` run writes each level's
extraction at the slow corner with the rules' capacitance times 1.12, at
the fast corner times 0.88, and nominal at the typical corner. The
engine's Liberty views are written from those files, one corner a session,
and the flat timing reads them for both levels. The flat script fails on
any other file, which ``make check-flat`` shows on the layout's own
extraction, which has the nominal capacitance at every corner:

.. code-block:: text

   flat_timing: esp_cluster parasitics build/layout/esp_cluster/final_slow.spef are not the sign-off extraction with maximum RC
   FAIL

4. Top: Run C26
===============

The top's new stage puts sg13g2_buf_4 beside each of the 1,432 engine
outputs and 1,732 engine inputs that both levels use (34 port and 2 branch
buffers besides), after the scan stage. The input buffers stand 23.0 um
from their pins on the median and 57.5 um at most, the output buffers
41.8 um and 83.6 um. The first four routes of the top with this stage,
each from the same placement (the same file at 4 and 8 threads), went as
the following table gives.

======  =========================================================  ============================================
Try     Route stage                                                Result
======  =========================================================  ============================================
1       Setup and hold repair on the global routes (4 threads)     Setup -0.329 ns on the extracted routes
                                                                   (``job1_ready`` to the lane arbiter, 2.4 ns
                                                                   of hold delay cells on the path)
2       Setup repair once more after hold repair (6 threads)       542 router violations left
3       Hold repair keeping the setup margin (6 threads)           3,969 hold buffers, stopped in routing
4       Setup repair alone, slack judged after the ECO stage       Route clean, setup -0.306 ns, ECO +0.279 ns
======  =========================================================  ============================================

The hold repair on the global routes' estimates read a hold miss of
-0.48 ns over 230 ns of total at the fast corner, mostly into the SA
table's SRAM data pins, where the extracted route of try 4 had +0.007 ns
with no hold repair at all. Try 4 is run C26. Its route stage only reports
its slack, and the ECO stage repairs setup and hold on the extracted
routes and its gate judges them. The top's figures from the flow's own
extraction are +0.279 ns of setup and +0.156 ns of hold at the slow
corner and +0.058 ns of hold at the fast corner, with global routing at
10,399 overflow tracks and no router or antenna violation.

5. Engine Pin Budget
====================

The flat run reports each engine pin's load and input edge against the
budget in every placement. The following table gives the worst at the
slow corner before the pin buffers (the top of runs C22 and E12, rebuilt
in a scratch checkout of release 1.1's design with this flow's RC-corner
timing) and with them.

=========  =================  =================  ==================  ======================
Placement  Load before (fF)   Load with (fF)     Edge before (ps)    Edge with (ps, budget)
=========  =================  =================  ==================  ======================
0          229.6              18.9               1328.6              103.7 (32.9)
1          237.5              28.5               1328.6              103.8 (32.9)
2          224.6              18.6               1245.2              102.3 (32.9)
3          227.3              23.2               1389.6              103.2 (33.9)
=========  =================  =================  ==================  ======================

Loads over 50 fF went from 896 to 0. Inputs slower than the budget went
from 1,727 to 1,696 of the 1,732 that the engines read at the slow corner,
and 1,699 at the fast corner (worst 44.2 ps against 15.0 ps). The input
side stays an open item (``flat_engine_pin_edges``), since only a second
revision of the budget or room for a buffer and two inverters at each
input would meet it.

6. Flat Timing and Sign-off of the Top
======================================

Flat timing on runs C26 and E16 at the RC corners passes in both modes:

=====================================  ===============  ===============
Figure                                 Release 1.4      Release 1.5
=====================================  ===============  ===============
Setup WNS, function, slow              +0.386 ns        +0.130 ns
Hold WNS, function, fast               +0.046 ns        +0.018 ns
Worst engine port, setup               n/a              +0.765 ns (``scan_out[1]``, 2)
Worst engine port, hold                +0.058 ns        +0.149 ns (``life_hard[23]``, 2)
Shift, setup and hold                  +21.890, +0.046  +22.232, +0.018 ns
=====================================  ===============  ===============

Release 1.4's figures were timed at the nominal RC at every corner.

The sign-off command ran whole on run C26 with ``--record`` (signoff-67)
and passed 29 checks, DRC with the kit's extra rules and the levels check
on signoff-66 among them, and left open the die-area goal on its pending
row:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2084 s
   OPEN  goals        2 of 3 items passed, 0 s
   SIGNOFF OPEN esp_cluster (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

=====================================  ==============  ==============
Figure                                 Release 1.4     Release 1.5
=====================================  ==============  ==============
Setup slack (sign-off)                 +0.197 ns       +0.306 ns
Hold slack (sign-off)                  +0.048 ns       +0.038 ns
Power                                  145.64 mW       144.05 mW
Static IR drop                         0.13%           0.11%
Coverage (lines, branches)             99.7%, 98.5%    99.7%, 98.5%
Mutants (all, control)                 26/30, 19/20    26/30, 19/20
Skew at flip-flops (own, slow, fast)   0.265, 0.156    0.269, 0.154 ns
Worst wire current (own)               18.6%           17.9%
Top rows at the floorplan (own)        48.04%          47.98%
=====================================  ==============  ==============

The mutant draw's survivors are those argued in record mutants-04, so the
draw passes on release 1.5's RTL, where release 1.1's left survivor 14
undecided, and its pending row was taken out. Both routed netlists are
proved equal to the patched RTL, the scan flush passes on all 20 chains
and the four-state reset checks pass on the final netlists. The release
bars (``--release``) were not run on these layouts.

7. What Went Unchecked
======================

The first form of the checksum change was judged by simulation alone. The
chain of a buffer and two inverters at each engine input was laid out
once, in a scratch build of release 1.1's netlists, not on runs C26 and
E16. The spare stage of release 1.3 was not run on these layouts, which
carry no spare cells. The kit's density rules were not run on them.
