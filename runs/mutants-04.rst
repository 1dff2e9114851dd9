..
   ---------------------------------------------------------------------
   mutants-04.rst    Survivors of the release draws answered
   ---------------------------------------------------------------------

==============================================
Run mutants-04: Survivors of the Release Draws
==============================================

The release run's mutant check passed its bars at both levels but left 6
survivors in the top's draw and 7 in the engine's. The bench was
strengthened from the specification, and the check ran again with the
default draws on the same RTL. The design and the draws were not changed.
The engine's draw is simulated through the cluster's bench, with the
mutant in all four engines.

The following table gives the counts before and after.

=======  =======  ================  ================  ======
Draw     Set      Release run       This run          Bar
=======  =======  ================  ================  ======
Top      All      26 of 30          26 of 30          26
Top      Control  18 of 20          19 of 20          14
Engine   All      27 of 30          28 of 30          26
Engine   Control  16 of 20          18 of 20          14
=======  =======  ================  ================  ======

The sign-off report names the run that caught each new one::

    104,control,caught,"test=cache,seed=9","rtl/esp_sa_cache.sv:148: ..."
    25,all,caught,"test=errors,seed=5","rtl/esp_sa_cache.sv:462: ..."
    91,control,caught,"test=errors,seed=5","rtl/esp_sa_cache.sv:395: ..."
    112,control,caught,"test=errors,seed=5","rtl/esp_thread_ctl.sv:570: ..."

1. New Tests
============

The errors run now checks the ESP payload limits on SAs of engine 0. An
inbound payload of no bytes and one of 20 bytes on a 16-byte block must be
dropped as ``bad_payload``, and so must an outbound packet of 65,472 bytes
on a 16-byte block, whose pad of 14 alone takes the outer length to 65,536.
This catches engine mutant 25 (the minimum of 2 bytes read as 0) and
control mutant 91 (the 16-byte block checked as 4). The same run fills 15
threads of engine 0 with held packets and sends a packet of 48 header
bytes in 2 beats and then in 4 beats, which must each take the sixteenth
thread and be dropped as ``bad_descriptor``. This catches control mutant
112, which lost the beat event of thread 15.

The cache run's phase of eighty SAs of one home engine, with two long
held jobs, a remove and a reinstall amid traffic, now runs for engine 0
and then for engine 3, and the run's watchdog is 90,000 cycles. This
catches top mutant 104, under which engine 3 missed every hit in entries
12 to 63, refilled the SA into more entries and then read an entry that
held another SA. A cache that looked up again while one entry of each
engine was held was tried first and did not catch it, because the refills
then leave every copy at the same index. The twelve runs now take 7.8 s
of simulation in all, 3.1 s of it in the cache run.

Each new check was shown to fail on a copy of the RTL under build/ with
the fault put in by hand, while the clean RTL passed all twelve runs. The
following table lists those runs, with the error that each printed on
engine 0 (or on engine 3 for the cache).

==========================================  ======  ====================================================
Fault put in by hand                        Run     Error
==========================================  ======  ====================================================
Payload minimum 0, not 2                    errors  slot 52 (inbound sa 60) came out as bad_padding
16-byte block checked as 4 in the cache     errors  slot 53 (inbound sa 72) came out as status 0 none
Thread 15 takes first beats, not the rest   errors  slot 72 (inbound sa 60) came out as status 0 none
Hits in cache entries 12 to 63 dropped      cache   slot 2472 (inbound sa 31) dropped as sa_invalid
==========================================  ======  ====================================================

2. Survivors That No Port Can Show
==================================

The following survivors change no value that the specification defines,
and the reason is given for each.

* Top 16, the header buffer's high word written for every beat. It
  differs only for beats past the eighth, whose high words are written
  into words of the same thread. Such a packet has a beat count other
  than its ``hdr_len`` allows, so it is dropped as ``bad_descriptor``
  without a header read, and the next packet of the thread writes every
  word that it reads.
* Top 17, the cache SRAM's read enable held high during a write. The
  macro then shows the written word after the write, but the capture
  flop has already taken the word of any read in the cycle before, and
  a read is used only in the cycle that its read pipeline names.
* Top 25, one thread's header byte count without reset. Every packet
  writes it when its parse ends, before the cache, the job builder or the
  completion stage reads it, and a thread leaves reset free.
* Top 30, one thread's beat-count flag judged at every beat. The last
  beat of every packet writes it again with the same value, and the
  parser reads it only after that beat is in the header buffer.
* Top 105, one thread's response taken in any state. The replay unit
  answers each request exactly once and only for the requesting thread,
  which waits in one of the two wait states until then, and a reset
  clears both sides together.
* Engine 24, the IPv4 checksum wait left when the sum is not ready. The
  stage then leaves the wait 3 cycles sooner, and the checksum word is
  read at least 2 cycles after the sum is final, so only the time of the
  descriptor moves. The order of unordered packets is free, and the merge
  keeps each outbound SA in sequence order.
* Engine 102, the lookup stage's round-robin pointer moved to the offered
  thread in every cycle. Only which waiting thread is looked up first
  after an idle cycle changes, and no thread can wait forever. The
  specification leaves this order free.

Two survivors change only how soon an engine offers the head of its
outbound queue, and each packet still leaves in sequence order, because
the merge's permit names the thread that may leave.

* Engine 16, bit 1 of the permit hold count inverted on its decrement.
  The hold after an ordered packet still lasts 8 cycles, but at zero the
  count runs 0, 2, 3, so the head can be offered only in one cycle of
  three.
* Engine 97, the outbound queue popped in every cycle. The head passes
  every slot in 16 cycles, and a waiting thread's slot is not written
  again before it leaves, so each ordered packet waits up to about 16
  cycles longer. With this fault made by hand every run passed, and the
  one outbound SA's rate moved from 32.00 to 40.09 cycles per packet.

The only limit that the specification puts on this time is the packet
rate, and the clean design already misses it on one outbound SA (Section 3),
so these two cannot be caught from the specification until that is met.

3. What Failed or Went Unchecked
================================

The one_sa run now also measures 300 outbound packets of 64 bytes on one
SA of engine 0. The clean RTL gives 32.00 cycles per packet against the
limit of 10, because each packet may leave only after the one before it
on the SA has left egress, and that loop through the merge's permit takes
about 32 cycles. The run prints the figure
(``one_sa_outbound_cycles_per_packet``) without a verdict, so that the
mutant check can still run, and the miss stands as an open item with its
figure under ``throughput_one_sa_outbound``. The throughput target
(``scripts/targets/throughput.py``, in ``make targets``) reads the three
rate figures from the sign-off report and fails on any over 10 cycles
that the pending list does not hold, and fails on its bad input. The
inbound figure of the same run is 8.00.

The faults were put in by hand into all four engines. Top mutant 104 is
in engine 3 alone, and the sign-off run above shows the cache run
catching it there. The reasons for the survivors above are by reading of
the RTL against the specification, not by proof. Coverage, gate-level
runs and the rest of sign-off were not run on this bench.
