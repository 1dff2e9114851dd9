..
   ---------------------------------------------------------------------
   mutants-03.rst    Mutant runs after the shared latency monitor
   ---------------------------------------------------------------------

==================================================
Run mutants-03: The Shared Latency Monitor's Draw
==================================================

The replay unit's and the SA table's latency monitors became one module
(commit a3207bb), which moved that code into a file of its own and so
changed the draw. The check then caught 25 of 30 in the 'all' draw, below
the bar of 26. The new survivor held bit 0 of the SA table's longest fill
latency of engine 1 at 1 when a fill completed without raising the
maximum, so a fill latency of 4 read back as 5. The bench accepted 5,
because the interface specification allows 4 to 7 under load.

The latency run now sends two lone fills to every engine, one after the
other, and requires each engine's longest fill latency to be exactly 4,
which is what a fill served at once takes. A copy of the RTL with that
fault made by hand fails the run ("lone fills of engine 1 took up to 5
cycles, not 4"), and the clean RTL passes it.

The following table gives the counts.

=====================================  ========  ========
Bench                                  All       Control
=====================================  ========  ========
Before the new test (mutants-02's)     25 of 30  18 of 20
With two lone fills in every engine    26 of 30  18 of 20
=====================================  ========  ========

The remaining survivors are those of run mutants-02.
