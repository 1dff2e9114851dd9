..
   ---------------------------------------------------------------------
   runs.rst    Table of implementation runs
   ---------------------------------------------------------------------

======================
Sundress-ESP Run Table
======================

Every run that decided something has a record beside this file. Slack is
at the slow corner with OCV 5% and 0.24 ns of setup uncertainty, before
the clock tree (ideal clock) unless the stage is a detailed route. Area is
standard-cell area from synthesis, macros excluded.

The following table lists the runs in order.

==========  ======  ==============  ==========  ========  ======  ==================  ===  ===============  ==============
Run         Level   Stage           WNS (ns)    TNS (ns)  Hold    Overflow (tracks)   DRC  Cell area (um2)  Record
==========  ======  ==============  ==========  ========  ======  ==================  ===  ===============  ==============
synth-01    engine  synthesis       met (est.)  0         n/a     n/a                 n/a  663,353          synth-01.rst
synth-01    top     synthesis       met (est.)  0         n/a     n/a                 n/a  916,212          synth-01.rst
E1          engine  placement       +0.738      0         n/a     91 (scratch route)  n/a  663,691          layout-01.rst
C1          top     placement       -1.366      -337.4    n/a     not run             n/a  916,212          layout-01.rst
C2          top     placement       +0.175      0         n/a     50% of die over     n/a  916,212          layout-01.rst
synth-02    engine  synthesis       met (est.)  0         n/a     n/a                 n/a  460,810          synth-02.rst
synth-02    top     synthesis       met (est.)  0         n/a     n/a                 n/a  637,525          synth-02.rst
E3          engine  global route    +0.626      0         n/a     115                 n/a  460,990          layout-02.rst
C5          top     global route    -1.126      -40.4     n/a     105,830             n/a  637,740          layout-02.rst
C6          top     global route    -1.289      -27.0     n/a     100,124             n/a  637,740          layout-02.rst
C7          top     global route    -0.959      -32.6     n/a     108,104             n/a  637,740          layout-02.rst
E4          engine  detailed route  +0.666      0         +0.027  114                 0    460,990          layout-03.rst
E5          engine  detailed route  +0.754      0         +0.096  218                 0    460,990          layout-03.rst
C8          top     global route    -1.010      -17.8     n/a     108,619             n/a  637,740          layout-03.rst
E6          engine  detailed route  +0.547      0         +0.076  n/a                 0    460,990          layout-03.rst
signoff-01  engine  sign-off        +0.357      0         +0.083  n/a                 0    460,990          signoff-01.rst
signoff-02  engine  sign-off        +0.357      0         +0.083  n/a                 0    460,990          signoff-02.rst
signoff-03  engine  sign-off        +0.357      0         +0.083  n/a                 0    460,990          signoff-03.rst
C9          top     detailed route  n/a         n/a       n/a     7,961               61   637,740          layout-04.rst
C10         top     detailed route  n/a         n/a       n/a     8,418               3    637,740          layout-04.rst
C11         top     detailed route  +0.417      0         +0.036  6,367               0    637,740          layout-04.rst
signoff-04  top     sign-off        -0.015      -0.030    n/a     n/a                 0    637,740          signoff-04.rst
E7          engine  detailed route  +0.375      0         +0.019  n/a                 0    459,661          layout-05.rst
signoff-05  engine  sign-off        +0.404      0         -0.015  n/a                 0    459,661          layout-05.rst
C12         top     detailed route  +0.245      0         +0.095  8,691               0    636,440          layout-05.rst
signoff-06  top     sign-off        -0.082      -0.082    n/a     n/a                 n/a  636,440          layout-05.rst
E8          engine  ECO             +0.375      0         +0.088  n/a                 0    459,661          layout-05.rst
C13         top     ECO             +0.137      0         +0.065  7,928               0    636,440          layout-05.rst
signoff-07  engine  sign-off        +0.404      0         +0.076  n/a                 0    459,661          signoff-07.rst
signoff-08  top     sign-off        -0.213      -0.425    n/a     n/a                 n/a  636,440          signoff-07.rst
C14         top     ECO             +0.161      0         +0.063  7,928               0    636,440          signoff-07.rst
signoff-09  top     sign-off        +0.014      0         +0.062  n/a                 n/a  636,440          signoff-07.rst
signoff-10  top     sign-off        +0.014      0         +0.062  n/a                 0    636,440          signoff-10.rst
E9          engine  ECO             +0.474      0         +0.097  n/a                 0    459,661          layout-06.rst
signoff-11  engine  sign-off        +0.359      0         +0.095  n/a                 0    459,661          layout-06.rst
C15         top     ECO             +0.472      0         +0.075  n/a                 0    638,493          layout-06.rst
signoff-12  top     sign-off        n/a         n/a       n/a     n/a                 n/a  638,493          layout-06.rst
E10         engine  ECO             +0.503      0         +0.085  n/a                 0    459,661          layout-06.rst
signoff-13  engine  sign-off        +0.513      0         +0.065  n/a                 0    459,661          layout-06.rst
C16         top     ECO             +0.453      0         +0.060  14,125              0    636,662          layout-06.rst
signoff-14  top     sign-off        n/a         n/a       n/a     n/a                 n/a  636,662          layout-06.rst
C17         top     ECO             +0.454      0         +0.060  14,125              0    636,662          layout-06.rst
signoff-15  top     sign-off        +0.288      0         +0.042  n/a                 0    636,662          layout-06.rst
A           top     global route    -2.041      n/a       n/a     91,478              n/a  636,662          layout-07.rst
B           top     global route    -1.451      n/a       n/a     65,321              n/a  636,662          layout-07.rst
C           top     global route    -0.971      n/a       n/a     76,308              n/a  636,662          layout-07.rst
C18         top     ECO             +0.425      0         +0.074  14,144              0    636,662          release-01.rst
signoff-16  engine  sign-off        +0.513      0         +0.065  n/a                 0    459,661          release-01.rst
signoff-17  top     sign-off        +0.254      0         +0.059  n/a                 0    636,662          release-01.rst
signoff-18  engine  release         +0.513      0         +0.065  n/a                 0    459,661          release-01.rst
signoff-19  top     release         +0.254      0         +0.059  n/a                 0    636,662          release-01.rst
E11         engine  ECO             n/a         n/a       n/a     n/a                 n/a  n/a              layout-08.rst
C19         top     ECO             +0.381      0         +0.057  10,343              0    n/a              layout-08.rst
E12         engine  ECO             +0.564      0         +0.076  n/a                 0    461,237          layout-08.rst
signoff-20  engine  sign-off        +0.458      0         +0.062  n/a                 0    461,237          layout-08.rst
C20         top     detailed route  -0.007      n/a       n/a     12,441              n/a  n/a              layout-08.rst
C21         top     ECO             +0.407      0         +0.056  9,159               0    642,598          layout-08.rst
signoff-21  top     sign-off        +0.195      0         +0.048  n/a                 0    642,598          layout-08.rst
C22         top     antenna         +0.407      0         +0.056  9,159               0    642,598          layout-08.rst
signoff-22  top     sign-off        +0.195      0         +0.048  n/a                 n/a  642,598          layout-08.rst
signoff-23  engine  sign-off        +0.458      0         +0.062  n/a                 0    461,237          release-02.rst
signoff-24  top     sign-off        +0.195      0         +0.048  n/a                 0    642,598          release-02.rst
signoff-25  engine  release         +0.458      0         +0.062  n/a                 0    461,237          release-02.rst
signoff-26  top     release         n/a         n/a       n/a     n/a                 n/a  n/a              release-02.rst
signoff-27  engine  sign-off        +0.458      0         +0.062  n/a                 0    461,237          release-02.rst
signoff-28  top     sign-off        +0.195      0         +0.048  n/a                 0    642,598          release-02.rst
signoff-29  engine  release         +0.458      0         +0.062  n/a                 0    461,237          release-02.rst
signoff-30  top     release         +0.195      0         +0.048  n/a                 0    642,598          release-02.rst
E13         engine  logic ECO       +0.481      0         +0.076  n/a                 0    461,015          eco-01.rst
C23         top     GDS with E13    +0.407      0         +0.056  9,159               0    642,598          eco-01.rst
signoff-31  engine  sign-off        +0.449      0         +0.062  n/a                 0    461,015          eco-01.rst
signoff-32  engine  sign-off        +0.449      0         +0.062  n/a                 0    461,015          eco-01.rst
signoff-33  engine  record          +0.449      0         +0.062  n/a                 n/a  461,015          eco-01.rst
signoff-34  top     sign-off        +0.195      0         +0.048  n/a                 0    642,598          eco-01.rst
signoff-35  top     mutants         n/a         n/a       n/a     n/a                 n/a  642,598          eco-01.rst
signoff-36  engine  sign-off        +0.458      0         +0.062  n/a                 0    461,237          release-03.rst
signoff-37  top     sign-off        +0.195      0         +0.048  n/a                 0    642,598          release-03.rst
signoff-38  engine  sign-off        +0.449      0         +0.062  n/a                 0    461,015          release-03.rst
signoff-39  top     sign-off        +0.195      0         +0.048  n/a                 0    642,598          release-03.rst
E14         engine  spare cells     +0.475      0         +0.076  n/a                 0    461,015          spare-01.rst
C24         top     spare cells     +0.403      0         +0.056  n/a                 0    642,598          spare-01.rst
signoff-40  engine  sign-off        +0.444      0         +0.062  n/a                 0    461,015          spare-01.rst
signoff-41  engine  record          +0.444      0         +0.062  n/a                 n/a  461,015          spare-01.rst
signoff-42  top     record          +0.197      0         +0.048  n/a                 n/a  642,598          spare-01.rst
signoff-43  top     frozen (1.2)    n/a         n/a       n/a     n/a                 n/a  642,598          spare-01.rst
signoff-44  top     mutants (1.1)   n/a         n/a       n/a     n/a                 n/a  642,598          spare-01.rst
signoff-45  engine  sign-off        +0.444      0         +0.062  n/a                 0    461,015          spare-01.rst
signoff-46  engine  sign-off        +0.444      0         +0.062  n/a                 0    461,015          spare-01.rst
signoff-47  top     record          n/a         n/a       n/a     n/a                 n/a  642,598          spare-01.rst
signoff-48  top     sign-off        +0.197      0         +0.048  n/a                 0    642,598          spare-01.rst
signoff-49  engine  sign-off        +0.444      0         +0.062  n/a                 0    461,015          release-04.rst
signoff-50  top     sign-off        +0.197      0         +0.048  n/a                 0    642,598          release-04.rst
signoff-51  engine  release         +0.444      0         +0.062  n/a                 0    461,015          release-04.rst
signoff-52  top     release         +0.197      0         +0.048  n/a                 0    642,598          release-04.rst
E15         engine  metal fix       +0.385      0         +0.076  n/a                 0    461,015          metal-01.rst
C25         top     metal fix       +0.403      0         +0.056  n/a                 0    642,598          metal-01.rst
signoff-53  engine  sign-off        n/a         n/a       n/a     n/a                 n/a  461,015          metal-01.rst
signoff-54  engine  sign-off        +0.260      0         +0.062  n/a                 0    461,015          metal-01.rst
signoff-55  engine  slack           +0.313      0         +0.062  n/a                 n/a  461,015          metal-01.rst
signoff-56  engine  record          +0.400      0         +0.062  n/a                 0    461,015          metal-01.rst
signoff-57  top     record          +0.197      0         +0.048  n/a                 0    642,598          metal-01.rst
signoff-58  engine  sign-off        +0.400      0         +0.062  n/a                 0    461,015          release-05.rst
signoff-59  top     sign-off        +0.197      0         +0.048  n/a                 0    642,598          release-05.rst
signoff-60  engine  release         +0.400      0         +0.062  n/a                 0    461,015          release-05.rst
signoff-61  top     release         +0.197      0         +0.048  n/a                 0    642,598          release-05.rst
signoff-62  engine  density         n/a         n/a       n/a     n/a                 6    461,015          metal-01.rst
signoff-63  top     density         n/a         n/a       n/a     n/a                 12   642,598          metal-01.rst
signoff-64  top     frozen (1.2)    n/a         n/a       n/a     n/a                 n/a  642,598          metal-01.rst
signoff-65  top     mutants (1.1)   n/a         n/a       n/a     n/a                 n/a  642,598          metal-01.rst
E16         engine  detailed route  +0.410      0         +0.078  n/a                 0    464,064          layout-09.rst
C26/1       top     detailed route  -0.329      n/a       n/a     11,123              0    639,512          layout-09.rst
C26/2       top     detailed route  n/a         n/a       n/a     n/a                 542  639,512          layout-09.rst
C26/3       top     detailed route  n/a         n/a       n/a     n/a                 n/a  639,512          layout-09.rst
C26         top     ECO             +0.279      0         +0.058  10,399              0    639,512          layout-09.rst
signoff-66  engine  sign-off        +0.459      0         +0.068  n/a                 0    464,064          layout-09.rst
signoff-67  top     sign-off        +0.306      0         +0.038  n/a                 0    639,512          layout-09.rst
==========  ======  ==============  ==========  ========  ======  ==================  ===  ===============  ==============

Placed slack before global route: E3 +0.766 ns, C5 +0.118 ns, C6 +0.137
ns, C7 +0.111 ns, C8 +0.118 ns, C11 +0.647 ns, C13 +0.113 ns. Hold is the
fast-corner figure on extracted parasitics for the routed runs, on this
flow's extraction for the layout runs and on the sign-off command's for
the sign-off runs; a sign-off row gives the worst of setup, or of removal
where that is the check that fails (signoff-04, signoff-08). Overflow for the top's
routed runs is that of global routing after placement. Runs signoff-06
and signoff-08 were stopped after their timing checks had failed, before
DRC. Run signoff-09 gave no verdict (its LVS looked for the engine's
report while run signoff-07 was rewriting it), and run signoff-10 repeated
it on the same layout to SIGNOFF PASS. Runs E9 to signoff-12 tried the
early budget revision in a scratch checkout; runs signoff-12 and
signoff-14 failed checks other than slack (record layout-06), so their
slack is left out. Runs E10 to signoff-15 carry the revision. Attempts
A to C are floorplans at the outline fixed at RTL freeze, judged at
global routing (record layout-07); their slack is that of global
routing. Runs C18 to signoff-19 are the release run from a clean
checkout (record release-01), and runs signoff-18 and signoff-19 are the
sign-off command's release runs on the same layouts. Runs E11 to signoff-22 carry the outbound order rule of
release 1.1 (record layout-08). Run E11's figures are not given, because
its RTL changed again before any sign-off and its reports were not
kept, and the cell area of runs C19 and C20 is not given for the same
reason. Run C20 stopped at the route stage's gate, whose slack it gives.
Run C22 is run C21 with the antenna stage after the ECO, and run
signoff-22 was stopped in its DRC after its LVS had failed for want of an
engine report in that build. Runs signoff-23 to signoff-26 are a first
release 1.1 run from a clean checkout at commit 09ccd66, on the same
layouts as E12 and C22; run signoff-26 was cut off when the machine was
shut down, and gave no figures. Runs signoff-27 to signoff-30 are the
release run at commit db66c4b, on the same layouts again (record
release-02). Runs E13 and C23 are the dummy-packet ECO of release 1.2: E13 is run
E12's routed database with the patch, and C23 is run C22's layout kept
whole with E13's views and GDS (record eco-01). Runs signoff-31 to 35
are sign-off runs on the working tree while the ECO was brought up: 31
left out the function checks and failed on the frozen table and on a
first bound of rerouted nets, 32 failed only on the record check before
the ECO configurations had rows, 33 wrote the engine's rows, 34 wrote the
top's rows and failed on the frozen check, which the command refuses for
a kept layout, and on the levels check, since run 32 had not passed, and
35 tried the frozen top's mutant draw again. Runs signoff-36 to 39 are the release 1.2 run from a clean checkout at
commit d979a02, which rebuilt runs E12, C22, E13 and C23 bit for bit
(record release-03): 36 and 37 on the frozen design, 38 and 39 on the
ECO. Runs E14 and C24 are the layouts of release 1.3 with spare cells in
the fill of runs E13 and C23 (record spare-01). Run signoff-40 signed off
the engine of a first plan with fewer spares and failed only on its
record check, and runs signoff-41 and 42 wrote the rows of both levels
with spares and ran the logic, frozen and goal checks on the final plan.
Runs signoff-43 and 44 tried release 1.2's frozen check of the top and
release 1.1's mutant draw of the top again, with the same results. Run
signoff-45 signed off the final engine and failed only on one figure that
its rows lacked, which a record run of the constraint check added, and run
signoff-46 passed whole. Run signoff-47 wrote the top's power, with the
engines counted from run signoff-46, and its endpoint count, and run
signoff-48 signed off the top with spares, open on its die area alone.
Runs signoff-49 to 52 are the release 1.3 run from a clean checkout at
commit d0d4f54, with the targets at 44f3962, which rebuilt runs E12 to
C24 bit for bit (record release-04): 49 and 50 with the usual bars, 51
and 52 with the release bars. Runs E15 and C25 are the layouts of release
1.4, run E14 with the metal fix of findings D4 and D5 on 14 spares and
run C24 kept whole with E15's views and GDS (record metal-01). Runs
signoff-53 to 55 are engine runs while the fix was brought up (53 failed
on the fanout of two nets and was stopped, 54 failed only on its record
check, 55 ran the slack checks), 56 wrote the engine's rows and passed,
and 57 wrote the top's rows. Runs signoff-58 to 61 are the release 1.4
run from a clean checkout (record release-05), and runs signoff-62 and 63
ran the kit's density rules once on runs E15 and C25, where the DRC column
counts the rules that failed. Runs signoff-64 and 65 tried release 1.2's
frozen check of the top and release 1.1's mutant draw of the top again,
with the same results (the start refused as the final layout, and 25 of
30 with survivor 14 undecided). Runs E16 and C26 are the layouts of
release 1.5, laid out anew with the IPv6 UDP checksum, the engine pin
buffers and the RC-corner views (record layout-09). Runs C26/1 to C26/3
are the top's first routes with the pin buffers from the same placement:
1 missed setup on its extracted routes, 2 left router violations and 3
was stopped in routing. Their cell area, and that of E16 and C26, is
counted from the synthesized netlist with the kit's cell sizes. Runs
signoff-66 and 67 signed off both levels with ``--record``. The mutant and
coverage runs of the bench are recorded in
mutants-01.rst to mutants-05.rst, the flat timing runs in the records
of runs signoff-09 and layout-06, and the packet rate at fixed crypto
round trips in rate-01.rst.
