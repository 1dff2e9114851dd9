..
   ---------------------------------------------------------------------
   release-01.rst    Release 1.0 run from a clean checkout
   ---------------------------------------------------------------------

===============================================
Release 1.0: Runs C18, signoff-16 to signoff-19
===============================================

Release 1.0 was built at commit 763353b from a clean clone with an empty
``build/`` folder, on 8 threads. ``make signoff`` rebuilt both levels from
synthesis to GDS with their ECO stages, ran the sign-off command whole on
the engine (run signoff-16) and on the top (run signoff-17), and then the
project's own checks: the targets, flat timing in both modes at the slow
and fast corners with its bad case, the scan flush of the final netlists
through all 20 chains with its bad cases, and the four-state reset checks.
``make handoff`` then wrote and checked the hand-off views, and the sign-off
command ran once more on each level with ``--release`` (runs signoff-18
and signoff-19). The wall times are given in the following table.

======================  ===========  ======================================
Step                    Wall time    Result
======================  ===========  ======================================
``make signoff``        5,179 s      Exit 0
``make handoff``        35 s         124 view checks passed, exit 0
Release run, engine     413 s        SIGNOFF PASS (signoff-18)
Release run, top        1,163 s      SIGNOFF FAIL on the die area (signoff-19)
======================  ===========  ======================================

1. Layouts
==========

The engine's final GDS is the same file as run E10's, and the top's is the
same file as that of a scratch run of commit 8e3ec11 at the same thread
count, which is run C18. Run C18 differs from run C17 in one setting: the
design repair after placement buffers every wire over 1 mm. Its figures
on this flow's extraction are compared with run C17's in the following
table.

=================================  ============  ============
Figure                             C17           C18
=================================  ============  ============
Overflow after placement (tracks)  14,125        14,144
Detailed route rounds              3             1
Setup WNS after the ECO (slow)     +0.454 ns     +0.425 ns
Hold WNS after the ECO (fast)      +0.060 ns     +0.074 ns
Nets split by the ECO stage        2             2
Row utilization at the end         72.08%        72.45%
=================================  ============  ============

The ECO stage still splits two nets. ``net16270`` runs about 2.1 mm from
the replay unit to the west column along the channel between
``u_engine0`` and ``u_engine1``, where no row stands, so design repair
has no place for a repeater along it, and its ECO buffer was legalized
956 um from the middle of the net, at the channel's west end. The other,
``_03769_`` (bit 42 of the SA table's write data), is 0.63 mm long inside
the west column. A first trial that applied the same wire limit
after the clock tree as well lengthened the tree and left -0.226 ns of
setup and -0.212 ns of hold at global routing, so the limit is set only
after placement.

2. Sign-off
===========

The sign-off runs are compared with those of the first full pass in the
following table.

=================================  ============  ============  ============  ============
Figure                             signoff-13    signoff-16    signoff-15    signoff-17
=================================  ============  ============  ============  ============
Level                              engine        engine        top           top
Layout                             E10           E10           C17           C18
Verdict                            PASS          PASS          PASS          OPEN
Setup slack                        +0.513 ns     +0.513 ns     +0.288 ns     +0.254 ns
Hold slack                         +0.065 ns     +0.065 ns     +0.042 ns     +0.059 ns
Power                              24.56 mW      24.56 mW      143.77 mW     143.89 mW
Static IR drop                     0.03%         0.03%         0.16%         0.12%
Mutants (all, control)             90%, 80%      90%, 80%      86.7%, 90%    86.7%, 90%
=================================  ============  ============  ============  ============

Run signoff-17 passed 30 checks and left one open, the goal on the die
area that the outline fixed at RTL freeze adds:

.. code-block:: text

   OPEN  goals        2 of 3 items passed, 0 s
           fail die_area_um2: 6.9989e+06 (at most 6.72e+06) [open: ...]
   SIGNOFF OPEN esp_cluster (not signed off): 30 passed; open: goals;
   not applicable: frozen, rebuilt, faults

Run signoff-15 passed before that goal was in the limits. The release
runs repeat the same checks with nothing allowed open: run signoff-18
ends SIGNOFF PASS with 30 checks, and run signoff-19 ends SIGNOFF FAIL
with 30 passed and the same die-area goal failed, its pending row no
longer taken. The mutant runs
of both levels left survivors within the limits, among them
``u_engine2.u_hdr_buf.high_write`` stuck at 1 and a thread's
``hdr_bytes`` never reset; they are the next work on the bench.

3. Own Checks
=============

The project's own checks on the release layouts gave the figures in the
following table.

=================================  ==================================================
Check                              Figure
=================================  ==================================================
Utilization at the floorplan       engine 62.02%, top 47.62% (listed open)
Channels                           22.68 um, three
Skew at flip-flops                 0.369 ns slow, 0.155 ns fast across both levels
DC electromigration                worst wire 23.8% (top), 14.8% (engine)
TopMetal2 spacing                  79 shapes, none wider than 5 um
Antennas, layer by layer           worst ratio 199.87, none over 200
Latencies                          sequence 5, fill 4 cycles, at most 8
Flat timing, function              setup +0.426 ns (slow), hold +0.070 ns (slow)
Flat timing, shift                 setup +22.496 ns (slow), hold +0.070 ns (slow)
Scan flush                         20 chains of the final netlists, all passed
Reset, four-state                  both levels passed
Hand-off views                     124 items, constraints equal in timing
=================================  ==================================================

Not run in this release: a chip-level session that reads the hand-off
views back, and DRC or LVS of the top's own GDS without the engines.
