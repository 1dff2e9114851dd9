..
   ---------------------------------------------------------------------
   release-05.rst    Release 1.4 run from a clean checkout
   ---------------------------------------------------------------------

=================================================
Release 1.4: Runs E12 to C25, signoff-58 to 61
=================================================

Release 1.4 was built at commit 9db6c8b from a clean clone beside the
locked limits, so that the sign-off command's lock check ran, with an
empty ``build/`` folder, on 8 threads (the ECO, spare and metal stages
pinned at 4). ``make signoff`` rebuilt the frozen design of release 1.1
(runs E12 and C22), the ECO of release 1.2 (runs E13 and C23), the spare
stage of release 1.3 (runs E14 and C24) and the metal fix of release 1.4
(runs E15 and C25) from synthesis to GDS, compared the GDS of releases
1.1 to 1.3 with their sums, and then signed off release 1.4: the sign-off
command whole on the fixed engine (run signoff-58), then side by side the
top (run signoff-59) followed by its release bars (run signoff-61), the
engine's release bars (run signoff-60) and the own checks, and last the
targets. ``make handoff-metal`` then wrote and checked the hand-off views
of releases 1.3 and 1.4, after the clone took commit 74df13b, which
changes only the hand-off rules. The configurations of releases 1.1 to
1.3 were not signed off again: they stand on runs signoff-36 to 39 and 49
to 52 (records release-03 and release-04), whose layouts this run rebuilt
bit for bit. The wall times are given in the following table.

========================  ===========  ==============================================
Step                      Wall time    Result
========================  ===========  ==============================================
``make signoff``          5,311 s      Exit 0
``make handoff-metal``    HANDOFF_S    124 view checks passed on each release's
                                       views, 23 views changed
========================  ===========  ==============================================

1. Layouts
==========

The final GDS of every level is the same file as in the working tree and,
for releases 1.1 to 1.3, as in record release-04, by their MD5 sums, which
``make check-releases-metal`` compared (and failed on a sum with one digit
changed, as it must). They are given in the following table.

==========  ======  ==============  ==================================
Run         Level   Release         Final GDS MD5
==========  ======  ==============  ==================================
E12         engine  1.1             ``2e5589b4d9720f44f60f3a13190ddb1a``
C22         top     1.1             ``ac987d366c45a27e657c533f90b5ad8b``
E13         engine  1.2             ``1ce124ef0bcef592384339ff83da43f7``
C23         top     1.2             ``04e7410a371ad426db0be72a005c7b4f``
E14         engine  1.3             ``81c605c9086ec832ed83173e16efa117``
C24         top     1.3             ``c9d179dcca0a2a45020cdfe2475ad428``
E15         engine  1.4             ``bba547d27a95fe0b2f60f2c81d58dd09``
C25         top     1.4             ``fa9e3711e31228bf45fa4e759d29e91a``
==========  ======  ==============  ==================================

The metal stage therefore repeats at its pinned thread count, and make
still rebuilds releases 1.1 to 1.3 bit for bit.

2. Sign-off
===========

The sign-off runs are compared with those of release 1.3 in the following
table.

=================================  ============  ============  ============  ============  ============  ============
Figure                             signoff-49    signoff-58    signoff-60    signoff-50    signoff-59    signoff-61
=================================  ============  ============  ============  ============  ============  ============
Level                              engine        engine        engine        top           top           top
Release                            1.3           1.4           1.4           1.3           1.4           1.4
Bars                               usual         usual         release       usual         usual         release
Verdict                            PASS          PASS          PASS          OPEN          OPEN          FAIL
Setup slack                        +0.444 ns     +0.400 ns     +0.400 ns     +0.197 ns     +0.197 ns     +0.197 ns
Hold slack                         +0.062 ns     +0.062 ns     +0.062 ns     +0.048 ns     +0.048 ns     +0.048 ns
Power                              24.86 mW      24.86 mW      24.86 mW      145.63 mW     145.64 mW     145.64 mW
Static IR drop                     0.02%         0.02%         0.02%         0.13%         0.13%         0.13%
Coverage (lines, branches)         100%, 99.0%   100%, 99.2%   100%, 99.2%   99.7%, 98.4%  99.7%, 98.5%  99.7%, 98.5%
Mutants (all, control)             96.7%, 90%    96.7%, 90%    96.7%, 90%    86.7%, 95%    86.7%, 95%    86.7%, 95%
DRC run time                       1,398 s       971 s         561 s         2,429 s       1,445 s       809 s
=================================  ============  ============  ============  ============  ============  ============

Runs signoff-58 and signoff-60 passed all 31 of their checks that had
something to judge, the lock and record checks among them. The frozen
table against run E14 held: no cell added, removed, resized or moved, the
base layers the same, and 46 nets rerouted against the bound of 132 set
from the fix before its first layout. Run signoff-59 passed 30 checks,
the mutant draw (26 of 30), the levels check on run signoff-58 and the
record check among them, and left open the die-area goal and the frozen
check on their pending rows:

.. code-block:: text

   OPEN  frozen       0 of 1 items passed
           error run: frozen.start is the final layout itself
   SIGNOFF OPEN esp_cluster_metal (not signed off): 30 passed; open: frozen, goals;
   not applicable: rebuilt, faults

The command refuses a start layout that equals the final one, as for
release 1.2's top, and the top of release 1.4 is run C24 kept whole, so
the goals on the frozen figures have none either. ``make metal-cluster``
compared the top's final DEF and netlist with run C24's byte for byte
(equal), and the comparison failed on a copy with one cell moved, as it
must. With the release bars nothing may be open, so run signoff-61 ended
SIGNOFF FAIL on the same items (exit 1, which ``make signoff`` prints and
keeps), with the same 30 checks passed.

3. Own Checks
=============

Every own check passed, each with its bad case failing where it has one.
Their figures are given in the following table beside release 1.3's.

==========================================  ==========================  ==========================
Check                                       Release 1.3                 Release 1.4
==========================================  ==========================  ==========================
Flat timing, function (setup, hold)         +0.406 ns, +0.045 ns        +0.386 ns, +0.046 ns
Flat timing, shift (setup, hold)            +21.890 ns, +0.045 ns       +21.890 ns, +0.046 ns
Worst engine port in any placement (hold)   +0.057 ns                   +0.058 ns
Skew at flip-flops, slow and fast           0.264 ns, 0.156 ns          0.265 ns, 0.156 ns
Engine skew alone, slow                     0.176 ns                    0.177 ns
Electromigration, worst wire (top, engine)  18.6%, 10.7%                18.6%, 10.7%
Antenna ratio, whole GDS of the top         199.91                      199.91
Antenna ratio, engine GDS alone             199.74 (run E14)            199.74
Scan flush of the final netlists            20 of 20 chains             20 of 20 chains
Four-state reset, final netlists            pass                        pass
Netlists against the RTL                    engine and top equivalent   engine and top equivalent
Masks that differ from the start            n/a                         Metal1 to Metal5, Via1 to
                                                                        Via4 in both levels
Committed list of spares used               n/a                         equal to the fix
Fix without D4, fix over the fanout         n/a                         fail, as they must
limit (bad cases)
Gate beside the fix's spares (case)         n/a                         takes another spare
==========================================  ==========================  ==========================

Not run in this release run: the kit's density rules, which were run once
on the same layouts in the working tree (runs signoff-62 and 63, record
metal-01), and the sign-off of the configurations of releases 1.1 to 1.3.
