..
   ---------------------------------------------------------------------
   mutants-02.rst    Mutant run after the bench's second round
   ---------------------------------------------------------------------

==================================================
Run mutants-02: Survivors Answered by Better Tests
==================================================

The mutant check ran again with the default draw on the bench of commit
57ba1ce and the same RTL as run mutants-01 (commit 0ffc334), on 6 cores.
The design was not changed.

The following table gives the counts before and after.

=========  ======  ==================  ==================  ======
Draw       Drawn   mutants-01 caught   mutants-02 caught   Bar
=========  ======  ==================  ==================  ======
All        30      23 (76.7%)          26 (86.7%)          85%
Control    20      17 (85.0%)          18 (90.0%)          70%
=========  ======  ==================  ==================  ======

The new tests and the survivors they caught are listed below.

* Exact lifetime crossings: four SAs, one per home engine, with limits that
  have bit 10 set, installed a few packets short of the limit; each notice
  must carry the count of the packet that crossed it. This caught the
  hard-limit bit from engine 1.
* Cache invalidation in every entry: 256 SAs fill every entry of every
  engine, are reinstalled with new SPIs and must forward, then removed and
  must drop. This caught the invalidation lost in one entry of engine 2.
* The exact sweep length (the 517th edge) caught the synchronizer's first
  stage without reset.
* Egress held off for 200 cycles while responses queue caught the inverted
  response back-pressure.

Five mutants still survive, and for each the bench's author found no
stimulus at the ports that shows it: the header buffer's upper half written
in every cycle (it touches only beats of a packet that is dropped anyway),
the cache SRAM reading during a write (that read data is never sampled),
a thread's header length without reset (written at parse before any use),
the beat-count flag judged at every beat (the last beat rewrites it), and
one thread's commit-wait state stuck (it needs a response that cannot
arrive). One control mutant, the cache hit flag of engine 3, survives
unexplained. These are listed as weaknesses of the bench. The bench's
twelve runs now take 6.2 s of simulation in all.
