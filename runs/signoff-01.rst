..
   ---------------------------------------------------------------------
   signoff-01.rst    First whole sign-off run of the engine
   ---------------------------------------------------------------------

==============================================
Run signoff-01: First Whole Run of the Engine
==============================================

The sign-off command ran whole on ``signoff/esp_engine.toml`` with the
routed engine of run E6 (commit 9814c00: the reset release timed as a
clocked input), on 8 cores in 18 minutes, and recorded its figures in
``runs/signoff.csv`` (written by the command's ``--record`` option). Its
verdict was SIGNOFF FAIL with 27 checks passed and one failed:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1057 s
   PASS  lvs          11 of 11 items passed, 389 s
   PASS  slack        42 of 42 items passed, 101 s
   PASS  routing      6 of 6 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 618 s
   FAIL  gatesim      22 of 24 items passed, 387 s
           fail synth/test=reset_min,seed=11: fails from ones: %Error: esp_sa_table.sv:289:
           Assertion failed in esp_cluster_tb.dut.u_sa_table: 'assert' failed.

The following table gives its main figures.

============================  ===============
Figure                        Value
============================  ===============
Setup slack, worst corner     +0.357 ns
Hold slack, worst corner      +0.083 ns
Clock latency at flip-flops   1.592 ns
Clock skew                    0.171 ns
Utilization (cells, macros)   84.5%
Power (workload)              24.85 mW
Static IR drop                0.02%
============================  ===============

The one failure is in the top's RTL, which the engine's bench simulates
around the engine's netlist. The run ``test=reset_min`` drives random inputs
with ``rst_n`` high before its first reset, as a random start, and from an
all-ones start the flip-flop that arms the top's assertions (the sweep-done
flag) is already high, so an assertion on the SA table's fill requests
fires on a state that no reset has made. From the three random starts and
in every other run it passes. No flip-flop can arm the assertions safely
before a first reset, because any flip-flop can start high, so the fix
must come from the bench's random start (a reset first, with the random
state from the simulator's own start) or from assertions that the start
state cannot arm. It is listed in ``signoff/pending`` until then.

Not run here: the density rules, which the command checks only when they
are asked for.
