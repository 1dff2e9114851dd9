..
   ---------------------------------------------------------------------
   release-04.rst    Release 1.3 run from a clean checkout
   ---------------------------------------------------------------------

=================================================
Release 1.3: Runs E12 to C24, signoff-49 to 52
=================================================

Release 1.3 was built at commit d0d4f54 from a clean clone beside the
locked limits, so that the sign-off command's lock check ran, with an
empty ``build/`` folder, on 8 threads (the ECO and spare stages pinned at
4). ``make signoff`` rebuilt the frozen design of release 1.1 (runs E12
and C22), the ECO of release 1.2 (runs E13 and C23) and the spare stage
of release 1.3 (runs E14 and C24) from synthesis to GDS, compared the GDS
of releases 1.1 and 1.2 with their sums, and then signed off release 1.3:
the sign-off command whole on the engine (run signoff-49), then side by
side the top (run signoff-50) followed by its release bars (run
signoff-52), the engine's release bars (run signoff-51) and the own
checks, and last the targets. ``make handoff``, ``make handoff-eco`` and
``make handoff-spare`` then wrote and checked the hand-off views of the
three releases. The configurations of releases 1.1 and 1.2 were not
signed off again: they stand on runs signoff-36 to 39 (record
release-03), whose layouts this run rebuilt bit for bit.

A first release run at commit aa532c0 stopped after 1,089 s, once every
layout had been rebuilt, because the bad case of the GDS-sum comparison
passed: its malformed sum was skipped with a warning. Commit d0d4f54 made
the bad case a well-formed sum with one digit changed. While the run at
d0d4f54 signed off the levels, the clock-skew target was found to stop on
the spare flip-flops' tied clocks (on the working tree), so commit
44f3962, which changes only ``scripts/targets/clock_skew.tcl``, was
pulled into the clone before the run reached its targets step. No layout,
sign-off run or other check read that file, so release 1.3 is commit
44f3962. The wall times are given in the following table.

========================  ===========  ==============================================
Step                      Wall time    Result
========================  ===========  ==============================================
``make signoff``          8,312 s      Exit 0
``make handoff``          588 s        124 view checks passed, exit 0
``make handoff-eco``      25 s         Stopped: no flat reports of release 1.2
``make check-flat-eco``   742 s        Exit 0
``make handoff-eco``      20 s         124 view checks passed, 17 views changed
``make handoff-spare``    11 s         124 view checks passed, 23 views changed
========================  ===========  ==============================================

``make handoff-eco`` copies release 1.2's flat timing reports, which only
release 1.2's sign-off lane made, so it stopped until ``make
check-flat-eco`` had made them; the hand-off rules now make their own flat
reports first. The first ``make handoff-spare``, run before that, had
found no release 1.2 reports to compare its own with, and its second run
listed the 23 changed views of the Integration Notes, Section 8.3.

1. Layouts
==========

The final GDS of every level is the same file as in the working tree and,
for releases 1.1 and 1.2, as in record release-03, by their MD5 sums,
which ``make check-earlier-releases`` compared (and failed on a sum with
one digit changed, as it must). They are given in the following table.

==========  ======  ==============  ==================================
Run         Level   Release         Final GDS MD5
==========  ======  ==============  ==================================
E12         engine  1.1             ``2e5589b4d9720f44f60f3a13190ddb1a``
C22         top     1.1             ``ac987d366c45a27e657c533f90b5ad8b``
E13         engine  1.2             ``1ce124ef0bcef592384339ff83da43f7``
C23         top     1.2             ``04e7410a371ad426db0be72a005c7b4f``
E14         engine  1.3             ``81c605c9086ec832ed83173e16efa117``
C24         top     1.3             ``c9d179dcca0a2a45020cdfe2475ad428``
==========  ======  ==============  ==================================

The spare stage therefore repeats at its pinned thread count, and make
still rebuilds releases 1.1 and 1.2 bit for bit.

2. Sign-off
===========

The sign-off runs are compared with those of release 1.2 in the following
table.

=================================  ============  ============  ============  ============  ============  ============
Figure                             signoff-38    signoff-49    signoff-51    signoff-39    signoff-50    signoff-52
=================================  ============  ============  ============  ============  ============  ============
Level                              engine        engine        engine        top           top           top
Release                            1.2           1.3           1.3           1.2           1.3           1.3
Bars                               usual         usual         release       usual         usual         release
Verdict                            PASS          PASS          PASS          OPEN          OPEN          FAIL
Setup slack                        +0.449 ns     +0.444 ns     +0.444 ns     +0.195 ns     +0.197 ns     +0.197 ns
Hold slack                         +0.062 ns     +0.062 ns     +0.062 ns     +0.048 ns     +0.048 ns     +0.048 ns
Power                              24.85 mW      24.86 mW      24.86 mW      145.60 mW     145.63 mW     145.63 mW
Static IR drop                     0.02%         0.02%         0.02%         0.13%         0.13%         0.13%
Coverage (lines, branches)         100%, 99.0%   100%, 99.0%   100%, 99.0%   99.7%, 98.4%  99.7%, 98.4%  99.7%, 98.4%
Mutants (all, control)             96.7%, 90%    96.7%, 90%    96.7%, 90%    86.7%, 95%    86.7%, 95%    86.7%, 95%
DRC run time                       n/a           1,398 s       939 s         2,208 s       2,429 s       1,268 s
=================================  ============  ============  ============  ============  ============  ============

Runs signoff-49 and signoff-51 passed all 31 of their checks that had
something to judge, the lock check among them, which ran because the
clone stood beside the locked limits. The frozen table held: 979 cells
added (the 725 spares that the command counts as cells and the 254 tie
cells), none removed, resized or moved, and 868 nets rerouted against a
bound of 1,753. Setup at sign-off lost 5 ps against release 1.2, within
the 10 ps allowed. Run signoff-50 passed 31 checks, the frozen check
against run C23 (939 cells added, 1,326 nets rerouted against 2,686),
the mutant draw (26 of 30) and the levels check on run signoff-49 among
them, and left open the die-area goal on its pending row:

.. code-block:: text

   OPEN  goals        8 of 9 items passed, 0 s
           fail die_area_um2: 6.9989e+06 (at most 6.72e+06) [open: 6,998,888 um2, ...]
   SIGNOFF OPEN esp_cluster_spare (not signed off): 31 passed; open: goals;
   not applicable: rebuilt, faults

With the release bars nothing may be open, so run signoff-52 ended
SIGNOFF FAIL on the same die-area goal, with the same 31 checks passed
and no other item failed (exit 1, which ``make signoff`` prints and
keeps). Runs signoff-51 and signoff-52 ran the DRC with the bars of a
release, which leave the kit's extra rules out above 10,000 cells, so
their DRC took less time; runs signoff-49 and signoff-50 ran the kit's
main and extra rules and found no marker.

Because run C24 differs from run C23 by its spares, the frozen check
judged the top, where release 1.2's kept layout left it a ``tool:`` row
(run signoff-39), which stays for that configuration.

3. Own Checks
=============

Every own check passed, each with its bad case failing where it has one.
Their figures are given in the following table beside release 1.2's.

==========================================  ==========================  ==========================
Check                                       Release 1.2                 Release 1.3
==========================================  ==========================  ==========================
Flat timing, function (setup, hold)         +0.409 ns, +0.045 ns        +0.406 ns, +0.045 ns
Flat timing, shift (setup, hold)            +21.891 ns, +0.045 ns       +21.890 ns, +0.045 ns
Worst engine port in any placement (hold)   +0.056 ns                   +0.057 ns
Skew at flip-flops, slow and fast           0.264 ns, 0.156 ns          0.264 ns, 0.156 ns
Engine skew alone, slow                     0.176 ns                    0.176 ns
Electromigration, worst wire (top, engine)  18.6%, 10.7%                18.6%, 10.7%
Antenna ratio, whole GDS                    199.91                      199.91
Scan flush of the final netlists            20 of 20 chains             20 of 20 chains
Four-state reset, final netlists            pass                        pass
Netlists against the RTL                    engine equivalent           engine and top equivalent
Readiness of the trial fixes                n/a                         every function twice over
Committed lists of spares                   n/a                         equal to the plans
==========================================  ==========================  ==========================

The scan flush counted the 35 spare flip-flops of each engine and the 64
of the top apart from the chained ones, and the skew figures leave them
out. The equivalence proofs ran on the netlists with spares, the engine's
against release 1.2's patched RTL and the top's against its RTL with the
engines as boxes of run E14's views.

CI ran on another clean clone of commit 44f3962 with an empty HOME, beside
the release run's top sign-off and own checks, and passed all 23 steps in
1,497 s (``ci: 23 passed, 0 failed``). Release 1.2's 17 steps had taken
1,410 s with nothing else running.

4. Not Run
==========

The configurations of releases 1.1 and 1.2 were not signed off again in
this run; they stand on runs signoff-36 to 39 (record release-03), and
their layouts were rebuilt bit for bit. Their two ``tool:`` rows were
tried again on the working tree (runs signoff-43 and 44), with the same
results. CI was not timed with nothing else running at the release
commit. The worst antenna gate of run C24 was not located again; the
figure is the one located on run C23 (record spare-01).
