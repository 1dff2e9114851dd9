..
   ---------------------------------------------------------------------
   mutants-05.rst    Mutant draws on the release 1.1 RTL
   ---------------------------------------------------------------------

===================================================
Run mutants-05: Mutant Draws on the Release 1.1 RTL
===================================================

The sign-off command's mutant check ran with its default draws on the
release 1.1 RTL and bench, in runs signoff-20 (engine) and signoff-21
(top), and once more alone on the top (``--only mutants``), with the same
result. The design and the draws were not changed. The following table
gives the counts against those of record mutants-04.

=======  =======  ================  ================  ======
Draw     Set      mutants-04        This run          Bar
=======  =======  ================  ================  ======
Top      All      26 of 30          25 of 30          26
Top      Control  19 of 20          19 of 20          14
Engine   All      28 of 30          29 of 30          26
Engine   Control  18 of 20          18 of 20          14
=======  =======  ================  ================  ======

1. Top
======

The top's draw holds the same mutants as before, since a draw follows each
expression's own text. Mutant 14 sets bit 1 of the header reader's step
compare (``step == 13``) stuck at 0, so the compare also holds at step 15.
The reader stops at step 13 and takes a new start before it counts again,
so step 15 is never reached while a step is valid, and the mutant changes
nothing. The command proved this in release 1.0 and replaced the mutant.
On the new RTL its proof did not finish within its budget, in both runs,
so the mutant counts as a survivor and the draw stands at 25 of 30. The
item is listed in the pending list with a reason that starts with
``tool:``. It was tried again in the release run (signoff-28) and in a
run of the mutant check alone with ``patience = 10`` in place of 3, in a
copy of the top's configuration; survivor 14 stayed undecided in both,
since the patience setting does not lengthen the proof's budget. In its
place ``make check-proofs`` stands in: a PDR proof of the reader
that its finish equals the mutated compare in every reachable state,
which passes, and the same proof with bit 0 instead, which fails at step
17. Survivors 16, 17, 25 and 30 are those argued in record mutants-04,
and control survivor 105 is the thread's response taken in any state,
argued there as its number 105.

2. Engine
=========

Survivors 23 and 101 are engine survivors 24 and 102 of record mutants-04
(the IPv4 checksum wait left early, and the lookup pointer moved in every
cycle), argued there. Survivor 105 is new. It holds the thread compare of
the permitted offer at 1, so a head is offered as permitted whenever the
permit is valid, also in the 4 cycles after an ordered send while the
permit still names the thread just sent. The completion stage still checks
the thread before the first beat, so order holds, and the head is only
built ahead of an unordered packet sooner. Made by hand, this mutant passed
every run, and the shared-home case of the one_sa run went from 8.46 to
8.97 cycles per packet, within the limit of 10. It was answered by an
assertion in the thread control: an outbound head goes ahead of a ready
unordered packet only with the permit for its own thread, which is the
priority rule of Section 4.6. Made by hand again, the mutant fails the
one_sa run on that assertion in the simulator and in Verilator, at 81.94 us
into the run (the shared-home case). Synthesis ignores the assertion, and
the engine netlist is the same file as before (checked by its MD5 sum).
The sign-off command's mutant check, however, simulates the RTL as Yosys
writes it, without assertions, so survivor 105 still survives its draw in
the release run (signoff-27). No port of the engine or of the cluster
tells the mutant apart within the specification's limits. The order of
first beats from one engine can differ only between an ordered and an
unordered packet, which the specification leaves free, and the rate stays
under 10 cycles per packet. It stays listed as a weakness of the bench.

The two survivors of record mutants-04 that only moved how soon an engine
offers its outbound head no longer exist as such. Engine mutant 16 changed
the permit hold count, which the new engine does not have. Mutant 97
popped the outbound queue in every cycle. Made by hand on the new RTL, the
same fault fails the one_sa and order runs with no progress and the
workload run with an outbound packet forwarded before any job.

3. What Went Unchecked
======================

Engine survivor 105 and the four top survivors of record mutants-04 have
no bench test that the sign-off command's draw can see, for the reasons
above. The hand-made mutants were run in the simulator on three runs
each, not through the sign-off command.
