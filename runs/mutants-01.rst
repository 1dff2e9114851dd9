..
   ---------------------------------------------------------------------
   mutants-01.rst    First mutant and coverage runs of the bench
   ---------------------------------------------------------------------

==========================================
Run mutants-01: First Mutants and Coverage
==========================================

The sign-off command's mutant check ran on the bench of commit 76a5b0b and
the RTL of commit 0ffc334, with the default draw, on 6 cores in 650 s.
Coverage ran on the same sources and passed (90% of lines and branches
or better).

The following table gives the mutant counts.

=========  ======  ======  ==========  ======
Draw       Drawn   Caught  Share       Bar
=========  ======  ======  ==========  ======
All        30      23      76.7%       85%
Control    20      17      85.0%       70%
=========  ======  ======  ==========  ======

Two more mutants of the 'all' draw were proved equivalent and replaced.
The survivors show where the bench is weak:

* the hard limit's upper bits from engine 1 (a limit of 1 unit was the
  only one tested near its crossing);
* an invalidation that never applies in engine 2's cache;
* the header buffer's upper half written in every cycle in engine 2;
* the SA cache SRAM reading during a write;
* the reset synchronizer's first stage without its reset, which moves the
  release by one cycle inside the window that the bench accepted;
* a thread's header length without reset;
* the beat-count check of one thread of engine 0 judged at every beat;
* in control logic, the cache hit flag, one thread's commit-wait state and
  the configuration unit's response back-pressure.

Decision: each survivor gets a test from the specification (exact limit
crossings in every engine, invalidation in every engine, multi-beat
packets over every thread, back-pressure on responses, and an exact sweep
length), and the check runs again. The design is not changed for them.
