..
   ---------------------------------------------------------------------
   spare-01.rst    Spare cells in both levels of release 1.3
   ---------------------------------------------------------------------

==================================================
Spare Cells: Runs E14 and C24, signoff-40 to 48
==================================================

Release 1.3 adds spare cells to the routed layouts of release 1.2, so
that a later functional fix can be made in the metal layers alone
(Sundress-ESP Design Specification, Section 11). The plan is generated
from the final DEF of runs E13 and C23 by ``flow/common/spare_plan.py``,
and the spare stage (``flow/common/spare.tcl``) places the spares and
their tie cells in the fill, routes the tie nets alone, fills again and
writes the GDS. Run E14 is the engine with spares and run C24 the top of
run C23 with its own spares and E14's views and GDS. make rebuilds runs
E12, C22, E13 and C23 first with the GDS sums of record release-03
(``make check-earlier-releases``).

1. Plan
=======

The engine is 82.9% full, and its fill lies in short runs: of 11,230
runs, 822 are 8 um or longer and about 110 are long enough for a spare
flip-flop (16.8 um). A first generator that put every cluster's cells
within 30 um of a grid point failed at the engine's west edge, where the
rows are full. The cluster point was then taken where the most fill lies
near the centre of each grid cell's logic, flip-flops were placed first
for every cluster with a reach of 100 um, and gates may stand up to
150 um off. The plans are given in the following table.

==============================  ==============  ==============
Figure                          Engine (E14)    Top (C24)
==============================  ==============  ==============
Clusters                        46              76
Spares                          771             735
Of which flip-flops             35              64
Of which antenna diodes         46              75
Tie cells                       254             279
Fill cells replaced             1,455           1,473
Nets with wires over the sites  1,499           2,407
==============================  ==============  ==============

The first plan of the engine had 13 spares a cluster, sized to about 2%
of the cells before the trial fixes were counted. The trial fixes of
findings D4 and D5 (``make trials``) gave 257 and 895 new cells at
register inputs, and about 6 and 13 cells at the shared nets, and the
mix became 16 cells a cluster so that both fixes pass twice over
(``make spare-readiness``). The review of the plan (Sundress-ESP Design
Review, Section 7) added a diode to every cluster, a ``buf_4`` to the
top's and the west band's clusters, and the reach of each master.

The readiness check gives the following counts of spares within 100 um
(along x plus y) of each fix's shared nets, against twice the need.

==========  ==========  ======  ========  ========
Fix         Function    Need    Twice     In reach
==========  ==========  ======  ========  ========
D4          inverter    1       2         13
D4          and2        2       4         5
D4          nor3        1       2         6
D4          or2         2       4         9
D5          inverter    2       4         26
D5          nand3       1       2         8
D5          nor2        1       2         8
D5          and2        2       4         8
D5          or2         5       10        16
D5          aoi         2       4         8
D4 and D5   all         19      38        140
==========  ==========  ======  ========  ========

Every row passes. The check fails, as it must, on a copy of the fixes
that asks for 50 OR2 gates for D5.

2. Spare Stage
==============

The stage removes the planned fill cells, places each spare and tie cell
at its site with the row's orientation, connects the tie nets and routes
them by incremental global and detailed routing. The detailed router's
first pass left 1,498 violations in the engine and 2,612 in the top, all
closed in its second pass, and its antenna check found no violation on
the routed wires (global routing had estimated one in each level). No cell of the start
database moved or changed master, which the stage checks. At 4 threads
the engine's stage took about 2 minutes and repeated bit for bit (GDS
MD5 ``14ef6b66...`` twice on the first plan). The final layouts are given
in the following table.

==============================  =====================  =====================
Item                            Engine (E14)           Top (C24)
==============================  =====================  =====================
Final GDS MD5                   ``81c605c9...``        ``c9d179dc...``
New nets (tie nets)             254                    279
Existing nets rerouted          614                    1,048
Of which clock nets             34                     28
Start cells moved or resized    0                      0
==============================  =====================  =====================

The engine's abstract equals that of run E13 but for the antenna figures
of pin ``scan_in[0]``, whose net the router moved (0.05%). The top's
database carries E13's abstract, so the top's stage compares the two
without their antenna lines and stops on any other difference, and the
sign-off command reads E14's abstract.

3. Sign-Off Bounds
==================

The frozen tables are generated from the plan (``make
spare-frozen-tables``). The command's clock-tree check counts each spare
flip-flop as a register added to the tree, and its frozen check fails on
a listed name that matches no change, so the tables list the spare
flip-flops and give the replaced fill cells in comments. Two bounds
failed and were revised after their causes were found.

- Rerouted nets: the first bound, two and a half times the tie nets (520
  for 208 on the first plan), failed at 680 (run signoff-40). 353 of the
  472 existing nets that the router moved had wires on Metal1 or Metal2
  over a new cell, whose pins stand in their way. The bound is now the
  tie nets plus every net with such wires, which the generator counts
  from the start DEF: 1,753 for the engine, which measured 868 (run
  signoff-41), and 2,686 for the top.
- Cells added: the first bound of the final plan, all spares and tie
  cells (1,025), failed at 979 (run signoff-41). The command counts no
  antenna diode as a cell, as it counts no fill, so the 46 diodes are left
  out, and the top's bound leaves out its 75.

4. Results
==========

The own checks on runs E14 and C24 passed: the scan flush of all 20
chains (256 bits each, the engine's 35 spare flops counted apart from
its 5,505 chained flops), the four-state reset checks of both levels,
flat timing of both levels in all four placements, the equivalence of
both netlists with spares (``make equiv-engine-spare`` and ``make
equiv-cluster-spare``, EQUIVALENT) and the check of the committed lists.
The flow's timing and flat timing are given in the following table beside
release 1.2's.

==============================  ==============  ==============
Figure (ns)                     Release 1.2     Release 1.3
==============================  ==============  ==============
Engine setup, slow (flow)       +0.481          +0.475
Engine hold, fast (flow)        +0.076          +0.076
Engine flop skew, slow (flow)   0.251           0.251
Top setup, slow (flow)          +0.407          +0.403
Top hold, fast (flow)           +0.056          +0.056
Flat setup, func slow           +0.409          +0.406
Flat hold, func fast            +0.045          +0.045
Worst port hold, flat           +0.056          +0.057
==============================  ==============  ==============

The engine's sign-off of the first plan (run signoff-40) passed every
check but the record, which had no row for the new configuration: setup
+0.444 ns and hold +0.062 ns against +0.449 and +0.062 ns in release 1.2,
IR drop 0.021% and power 24.86 mW. Its DRC took 1,422 s, most of the
run. Run signoff-41 recorded the engine's figures of the final plan
(setup +0.444 ns, hold +0.062 ns, 979 cells added, 868 nets rerouted),
and run signoff-42 those of the top (setup +0.197 ns, hold +0.048 ns,
939 cells added, and every check that it ran passed but the die-area
goal, which is pending as in release 1.2). The top's power row was
written again in run signoff-47 (145.63 mW), once the engine of the
final plan had passed whole in run signoff-46, because the top counts
each engine's power from that run (46.19 mW without it). On the working
tree the engine then passed whole (run signoff-46, SIGNOFF PASS, 31
checks) and the top passed every check but the die-area goal (run
signoff-48, SIGNOFF OPEN, 31 checks), with its frozen table against run
C23 (64 spare flops listed, 939 cells added, none removed, resized or
moved, 1,326 nets rerouted against a bound of 2,686). The release run
signs off both levels whole again (record release-04).

5. Layout Checks
================

The layout figures of the levels with spares are given in the following
table beside those of release 1.2, from the sign-off runs signoff-46 and
signoff-48 and from ``make targets-spare``.

==========================================  ==========================  ==========================
Figure                                      Release 1.2 (E13, C23)      Release 1.3 (E14, C24)
==========================================  ==========================  ==========================
Static IR drop, engine and top              0.02%, 0.13%                0.02%, 0.13%
Skew at flip-flops, slow and fast           0.264 ns, 0.156 ns          0.264 ns, 0.156 ns
Engine skew alone, slow and fast            0.176 ns, 0.071 ns          0.176 ns, 0.071 ns
Electromigration, engine VDD and VSS        8.0%, 10.7%                 8.5%, 10.7%
Electromigration, top VDD and VSS           17.2%, 18.6%                17.5%, 18.6%
Antenna ratio, whole GDS, up to Metal1      54.28                       54.28
Antenna ratio, up to Metal2 and Metal3      196.91, 196.91              196.91, 196.91
Antenna ratio, up to Metal4 and above       199.91                      199.91
==========================================  ==========================  ==========================

The spare flip-flops, whose clocks are tied, are left out of the skew
figures, and the check still fails on any other flop that no clock
reaches. The antenna ratios come from the project's strict copy of the
kit's antenna deck, which counts a diode only from the layer that joins
it, and which the sign-off command does not run; the command's own
antenna check passed on both levels. The worst ratio, 199.91 against 200,
was located on run C23 by a copy of that deck that lists the worst gates
of each layer. It is the top's own net ``u_dispatch.pkt_data[18]``, in the
logic column beside the SA-table SRAMs, at input A of ``rebuffer6405``
(an ``sg13g2_buf_1`` at 264.48, 963.90 um): about 170 um of the router's
Metal4 reaches the driver only through a short Metal5 hop, so while
Metal4 is etched no diffusion joins the gate (0.72 on Metal1, 1.73 on
Metal2, 0.80 on Metal3 and 196.66 on Metal4). OpenROAD's antenna check
gives the same net 199.19 without the cell's own Metal1 pin. It lies in
the project's routing, not in a kit macro, and it is the same on release
1.1's run C22. The engine's worst is 199.74 on net ``net7801`` into
``pkt_desc_in[30]``, on Metal3, and the highest ratio at a gate inside a
kit SRAM is 177.78 (SA-table word 1, pin ``A_DIN[37]``, on Metal2). On
run C24 the figures are the same, and the worst gate was not located
again.

Not done: the leaf of the ungated clock tree nearest each spare flop is
not listed (finding R1), no spare flop lies near the read data of the
lifetime and SA-table SRAMs (R2), the boxes of the fixes are typed in from
the trial's shared nets and 17 of D5's changed register inputs are not
worked out (R11), and the kit's density rules are not checked (R8).
