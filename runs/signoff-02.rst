..
   ---------------------------------------------------------------------
   signoff-02.rst    Engine sign-off after the bench's reset change
   ---------------------------------------------------------------------

=====================================================
Run signoff-02: The Engine Passes Its Whole Sign-off
=====================================================

The one check that failed in run signoff-01, gatesim from an all-ones
start, came from the bench and not from the engine. ``test=reset_min``
drove random inputs for 40 cycles with ``rst_n`` high before its first
reset, so the top's RTL assertions around the engine judged a state that no
reset had made. Every run of the bench now holds reset from time 0 (commit
b3518da). The random inputs still run while that first reset holds the
start state that the simulator gives, and the minimum-length reset is still
tested by the reset in mid-traffic. The mutant check on the new bench still
catches 26 of 30 and 18 of 20.

The sign-off command then ran whole on ``signoff/esp_engine.toml`` with the
routed engine of run E6, on 8 cores in 18 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 145 s
   PASS  gatesim      24 of 24 items passed, 467 s
   PASS  lvs          11 of 11 items passed, 487 s
   PASS  mutants      2 of 2 items passed, 675 s
   PASS  drc          3 of 3 items passed, 1097 s
   PASS  record       26 of 26 items passed, 0 s
   SIGNOFF PASS esp_engine: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

Its figures are those of run signoff-01: setup slack +0.357 ns and hold
slack +0.083 ns at the worst corners, clock latency 1.592 ns, skew
0.171 ns, 24.85 mW on the workload and 0.02% static drop. The top's
``levels`` check can now find a passing run of the engine on this GDS and
RTL, once the top itself is routed.
