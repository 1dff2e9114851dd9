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
==========  ======  ==============  ==========  ========  ======  ==================  ===  ===============  ==============

Placed slack before global route: E3 +0.766 ns, C5 +0.118 ns, C6 +0.137
ns, C7 +0.111 ns, C8 +0.118 ns. Hold is the fast-corner figure on
extracted parasitics for the routed runs. The top has not reached detailed
routing. The mutant and coverage runs of the bench are recorded in
mutants-01.rst to mutants-03.rst.
