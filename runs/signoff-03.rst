..
   ---------------------------------------------------------------------
   signoff-03.rst    Engine sign-off on the rebuilt GDS
   ---------------------------------------------------------------------

=====================================================
Run signoff-03: The Engine Passes on Its Rebuilt GDS
=====================================================

The GDS merge wrote the time of the merge into each file, so a rebuild of
the unchanged engine (run E6's DEF, sha256 c069e7c0...) gave a new GDS,
and the top's levels check, which looks for a passing engine run on the
same GDS, could no longer find run signoff-02. The merge now writes no
timestamps, so the same layout always gives the same file
(sha256 b65f204e...). The whole sign-off run was repeated on it, on 6
cores in 21 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 214 s
   PASS  lvs          11 of 11 items passed, 715 s
   PASS  gatesim      24 of 24 items passed, 890 s
   PASS  mutants      2 of 2 items passed, 1149 s
   PASS  drc          3 of 3 items passed, 1254 s
   SIGNOFF PASS esp_engine: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The figures are those of runs signoff-01 and signoff-02: setup slack
+0.357 ns, hold slack +0.083 ns, 24.85 mW. They are in
``runs/signoff.csv``, which the run wrote.
