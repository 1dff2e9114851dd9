..
   ---------------------------------------------------------------------
   metal-01.rst    Metal fix of findings D4 and D5 in release 1.4
   ---------------------------------------------------------------------

==================================================
Metal Fix: Runs E15 and C25, signoff-53 to 57
==================================================

Release 1.4 closes findings D4 and D5 of the dummy-packet change by a fix
in the engine's metal layers alone (Sundress-ESP Design Specification,
Section 12). The RTL is release 1.2's with ``eco/metal/rtl.patch``, the
bench release 1.2's with ``eco/metal/tb.patch``, both applied by make to a
copy under ``build/metal/src``. Run E15 is run E14 with 14 spares rewired,
and run C25 is run C24 kept whole with E15's views and GDS. make rebuilds
runs E12 to C24 first and compares their GDS with the sums of record
release-04 (``make check-releases-metal``).

1. Differences and Fix
======================

The equivalence tool compares run E14's routed netlist, with fill,
diodes and spares taken off, with the synthesis of the patched RTL. It
finds 222 differing points: 218 register, clock-gate and port register
inputs and the 4 scan outputs, which the layout stitches. The reader of
the difference run takes every point from the log and its witness from
the report, as for the trials of release 1.3. The written fix
(``eco/metal/fixes.txt``) checks 6 nets of run E14 against their RTL
functions, and its simulation against the new synthesis leaves 0 of the
218 inputs differing over 80,640 patterns (random, with the dummy's fields
held, and from 171 witnesses). The fixed netlist is then proved equal to
the patched RTL by the equivalence tool and by the sign-off command's
equiv and rtl checks.

The first mapping took 9 spares, each at the centroid of all the cells
that it connects, and cost the engine 0.26 ns of setup in the layout's own
report. Each change that followed had a cause found in the worst path,
as the following table gives (setup at the slow corner, the layout's
report and the sign-off command).

=====  ==========================================================  ========  ==========  ==========
Step   Change                                                      Spares    Layout      Sign-off
=====  ==========================================================  ========  ==========  ==========
E14    Start, release 1.3                                          0         +0.475      +0.444
1      Gates at the centroid of their cells                        9         +0.212      not run
2      Gates among the loads that they take over and their old     9         +0.349      not run
       driver, since D4's AND2 stood between the padding gates
       and release 1.2's decode 850 um east
3      D4 moves only the two gates that rank padding ahead of the  9         +0.369      fanout
       dummy test, and its third load, on the path into the                  fails
       threads' reason bits, keeps the condition
4      The copy of the DECIDE gate reads state bits from nets      10        +0.360      +0.260
       with room, since the register and inverter it first read
       drove 9 loads against 8
5      NAND2 and INV_4 at each forward driver in place of AND2,    12        +0.369      +0.313
       which drove 0.10 pF of loads 250 um west in 0.73 ns
6      Two inverters beside release 1.2's NAND3 decode drive the   14        +0.385      +0.400
       850 um wire to D4's AND2, which took the NAND3 1.9 ns
=====  ==========================================================  ========  ==========  ==========

The last step's worst path runs from the padding length through D4's
AND2 into a thread's state bit. The fix uses no spare flip-flop, so the
clock tree and the scan chains are those of run E14.

2. Metal Stage
==============

The stage connects the spares in 63 edits, which touch 40 nets, 14 of
them new, destroys their wires and routes them by incremental global and
detailed routing at 4 threads. The first detailed route left 20 router
violations, which its repair rounds closed. OpenROAD's antenna check of
the stage's DEF and the router's own check found no violation, so no
spare diode is used. The stage's check of every start cell passed: no
cell was added, removed, moved, turned or given another master, fill
included. The sign-off command counts the same (signoff-56).

==============================  ===============  ================
Figure                          Plan bound       Run E15
==============================  ===============  ================
Cells added, removed, resized   0                0
or moved
Nets rerouted                   132              46
Spare diodes used               n/a              0
Worst antenna ratio, layer by   200              199.74 (E14:
layer, engine GDS                                199.74)
==============================  ===============  ================

The bound on rerouted nets was set before the run from the 33 nets that
the first mapping touched and 3 neighbours for each, since the spare stage
of release 1.3 moved 2.4 existing nets for each new one. The router moved
6 nets that the fix did not touch.

3. Masks
========

``make metal-masks`` compares each fixed GDS with its start by an XOR of
the merged shapes of every layer. In both levels only Metal1 to Metal5
and Via1 to Via4 differ (table in the Integration Notes, Section 11), and
no front-end layer does. The engine's report reads as follows (changed
area in um2).

::

    layer      name                        changed um2   polygons
    8/0        Metal1.drawing                    2.261        129
    10/0       Metal2.drawing                  112.914       1487
    19/0       Via1.drawing                      2.707        232
    29/0       Via2.drawing                      9.021        362
    30/0       Metal3.drawing                  276.792        925
    49/0       Via3.drawing                      3.935        109
    50/0       Metal4.drawing                  209.842        413
    66/0       Via4.drawing                      2.888         80
    67/0       Metal5.drawing                  415.489        158
    masks that differ: Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
    base layers that differ: none

The same comparison of run E14 against run E13
fails on Activ, GatPoly, Cont, pSD, NWell and the diode recognition
layer, which the spares of release 1.3 added, as it must.

4. Results
==========

The following table gives the figures of the fixed engine and the top
beside those of release 1.3 (record release-04).

==============================  ==============  ==============  ====================
Figure                          Release 1.3     Release 1.4     Run
==============================  ==============  ==============  ====================
Engine setup, hold (ns)         +0.444, +0.062  +0.400, +0.062  signoff-56
Top setup, hold (ns)            +0.197, +0.048  +0.197, +0.048  signoff-57
Flat setup, hold (ns)           +0.406, +0.045  +0.386, +0.046  ``make
                                                                check-flat-metal``
Engine power (mW)               24.86           24.86           signoff-56
Engine IR drop                  0.02%           0.02%           signoff-56
Engine mutants                  29/30, 18/20    29/30, 18/20    signoff-56
Engine coverage                 100%, 99.0%     100%, 99.2%     signoff-56
==============================  ==============  ==============  ====================

Runs signoff-53 to 55 are engine runs on the working tree while the fix
was brought up: 53 on the first mapping failed on the fanout of two nets
and was stopped when the layout was built again, 54 on step 4 failed only
on its record check, since the configuration had no rows yet, and 55 ran
the slack, electrical and frozen checks on step 5. Run signoff-56 wrote
the engine's rows and passed every check, and signoff-57 wrote the top's.

The scan flush passed on all 20 chains of the fixed netlists, the
four-state reset checks passed on both levels, and the fix's own bad
cases failed as they must: a fix without its D4 part leaves the threads'
reason bits differing, a copy gate on the nets at fanout 8 stops on the
fanout limit, and a gate beside D4's spare on run E15 takes another
spare.

The kit's density rules, run once through the sign-off command's density
configurations with ``--only drc`` (runs signoff-62 and 63), pass on Activ
and GatPoly in both levels and fail the global minimum of Metal2 to
TopMetal2 in both and of Metal1 in the top (33.75% against 35%), and in
the top the coverage of 800 x 800 um windows on Metal1 to Metal5, since
neither level carries metal fill. The figures are in the Integration
Notes, Section 11. The engine's run took 919 s and the top's 1,560 s.

The two ``tool:`` rows of earlier releases were tried again with the same
command (1.6d): release 1.2's frozen check of the top still refuses its
start as the final layout (run signoff-64), and release 1.1's top draw
still catches 25 of 30, with survivor 14 undecided (run signoff-65).

Not done: the mapping chooses the spares of one master in turn, not
together, so a later gate of a master can stand 164 um away (D5's DECIDE
copy); no test resets an engine while a dummy waits for its
acknowledgement (finding M7).
