..
   ---------------------------------------------------------------------
   release-02.rst    Release 1.1 run from a clean checkout
   ---------------------------------------------------------------------

===================================================
Release 1.1: Runs E12 and C22, signoff-27 to 30
===================================================

Release 1.1 was built at commit db66c4b from a clean clone with an empty
``build/`` folder, on 8 threads. ``make signoff`` rebuilt both levels from
synthesis to GDS with their ECO stages and the top's antenna stage, ran
the sign-off command whole on the engine (run signoff-27) and on the top
(run signoff-28), and then the project's own checks: the targets, flat
timing in both modes at the slow and fast corners with its bad case, the
scan flush of the final netlists through all 20 chains with its bad
cases, the four-state reset checks and the reader proof with its bad
case. ``make handoff`` then wrote and checked the hand-off views, and the
sign-off command ran once more on each level with ``--release`` (runs
signoff-29 and signoff-30). The wall times are given in the following
table.

======================  ===========  ======================================
Step                    Wall time    Result
======================  ===========  ======================================
``make signoff``        6,866 s      Exit 0
``make handoff``        42 s         124 view checks passed, exit 0
Release run, engine     795 s        SIGNOFF PASS (signoff-29)
Release run, top        1,436 s      SIGNOFF FAIL (signoff-30)
======================  ===========  ======================================

1. Layouts
==========

The engine's final GDS is the same file as run E12's, and the top's is
the same file as run C22's, both by their MD5 sums (``2e5589b4...`` and
``ac987d36...``), so the flow repeated both layouts bit for bit at 8
threads. Run C22's figures on this flow's extraction are compared with
release 1.0 in record layout-08.

2. Sign-off
===========

The sign-off runs are compared with those of release 1.0 in the
following table.

=================================  ============  ============  ============  ============
Figure                             signoff-16    signoff-27    signoff-17    signoff-28
=================================  ============  ============  ============  ============
Level                              engine        engine        top           top
Layout                             E10           E12           C18           C22
Verdict                            PASS          PASS          OPEN          OPEN
Setup slack                        +0.513 ns     +0.458 ns     +0.254 ns     +0.195 ns
Hold slack                         +0.065 ns     +0.062 ns     +0.059 ns     +0.048 ns
Power                              24.56 mW      24.85 mW      143.89 mW     145.57 mW
Static IR drop                     0.03%         0.02%         0.12%         0.13%
Coverage (lines, branches)         not given     100%, 99.0%   99.7%, 98.3%  99.7%, 98.4%
Mutants (all, control)             90%, 80%      96.7%, 90%    86.7%, 90%    83.3%, 95%
=================================  ============  ============  ============  ============

Run signoff-27 passed all 29 of its checks that had something to judge.
Run signoff-28 passed 28 and left two open on their pending rows, the
goal on the die area and the top's mutant draw:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 1005 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others
           proved equivalent) [open: tool: ...]
   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6.9989e+06 (at most 6.72e+06) [open: ...]
   SIGNOFF OPEN esp_cluster (not signed off): 28 passed; open: mutants,
   goals; not applicable: lock, frozen, rebuilt, faults

The top's DRC ran the kit's main and extra rules, ending 2,007 s into the
run, and found no marker, and its LVS found the engine clean from run
signoff-27's report. The mutant survivor that keeps the top's draw under
its bar is survivor 14, which the command proved equivalent in release
1.0 and leaves undecided now (record mutants-05). ``make check-proofs``
proved it in this run. The item was tried again in a run of the mutant
check alone with ``patience = 10`` in place of 3 in a copy of the top's
configuration, which left survivor 14 undecided too: the patience
setting does not lengthen the proof's budget. The record check of both
runs passed against ``runs/signoff.csv``, which holds runs signoff-20 and
signoff-21. Run C22 moved only the top's cell area (by 5 um2, its diode)
and its wire length (by 20 um) from run
C21, so the file was left as it is. With the release bars, run signoff-29
passed all 29 checks with the figures of run signoff-27, and run
signoff-30 failed on the same two items as run signoff-28, since a
release allows no open item; its other 28 checks passed, its DRC without
the kit's extra rules, which the release bars leave out above 10,000
cells.

A first release run at commit 09ccd66 (runs signoff-23 to signoff-26)
rebuilt the same two layouts, by their MD5 sums, and gave the same
figures in runs signoff-23 to signoff-25 as the runs above; its
``make signoff`` took 5,819 s. Run signoff-26, the top's release run,
was cut off when the machine was shut down and gave no verdict. The
release was then run again, whole, at commit db66c4b, which adds the
documents of release 1.1 and the reset checks on the final netlists.

The bench figures of the sign-off runs are compared with release 1.0 in
the following table. Each is the same in both runs of a release.

==================================  ============  ============
Figure                              Release 1.0   Release 1.1
==================================  ============  ============
Mixed SAs (cycles per packet)       6.97          6.68
One SA, worse direction             8.00          8.00
One SA, inbound                     8.00          8.00
One SA, outbound (worst template)   33.00         7.24
Sequence latency, worst engine      5 cycles      5 cycles
Fill latency, worst engine          4 cycles      4 cycles
==================================  ============  ============

Release 1.0's figure ``one_sa_cycles_per_packet`` was the inbound rate
alone. Its outbound rate comes from the release 1.0 RTL on the new bench
(record layout-08), and the outbound rate of release 1.1 from the same
run in the simulator (IPv6 and UDP template, the worst of four). The
gate-level runs of both sign-off runs passed every bench run on the
synthesized and the final netlists, so the one_sa verdict of at most 10
cycles in each direction and the order checks held there too.

3. Own Checks
=============

The project's own checks on the release layouts gave the figures in the
following table.

=================================  ==================================================
Check                              Figure
=================================  ==================================================
Utilization at the floorplan       engine 62.24%, top 48.04% (listed open)
Channels                           22.68 um, three
Skew at flip-flops                 0.261 ns slow, 0.156 ns fast across both levels
DC electromigration                worst wire 18.6% (top), 9.1% (engine)
TopMetal2 spacing                  79 shapes, none wider than 5 um
Antennas, layer by layer           worst ratio 199.91 up to Metal4, none over 200
Latencies                          sequence 5, fill 4 cycles, at most 8
Flat timing, function              setup +0.409 ns (slow), hold +0.045 ns (fast)
Flat timing, shift                 setup +21.891 ns (slow), hold +0.045 ns (fast)
Scan flush                         20 chains of the final netlists, all passed
Reset, four-state                  both levels passed on the RTL and on the final netlists
Reader proof                       proved by PDR, and its bad case failed
Hand-off views                     124 items, constraints equal in timing
=================================  ==================================================

The four-state reset checks on the final netlists (``make
check-reset-final``) passed on both levels in ``make signoff``, and their
bad case, a copy of the top's netlist whose reset synchronizer stages
have no reset, failed there with ``egr_tvalid`` unknown after reset.

Flat timing is compared with release 1.0 in record layout-08. Its worst
hold moved from +0.070 ns (slow) to +0.045 ns (fast), on the path from
the port ``scan_in[1]`` to the first flip-flop of its chain, and the worst
hold at an engine port from +0.091 to +0.056 ns (``job_data[85]``,
placement 2). Both are positive.

Not run in this release: a chip-level session that reads the hand-off
views back, and DRC or LVS of the top's own GDS without the engines.
