..
   ---------------------------------------------------------------------
   signoff-04.rst    First whole sign-off run of the routed top
   ---------------------------------------------------------------------

=====================================================
Run signoff-04: The Top's First Whole Sign-off
=====================================================

The sign-off command ran whole on ``signoff/esp_cluster.toml`` with the
routed top of run C11 and the engine of run E6 (whose passing run
signoff-03 the levels check found), on 8 cores in 27 minutes. It passed 26
checks, DRC and LVS of the merged GDS among them, and failed four:

.. code-block:: text

   FAIL  structure    5 of 7 items passed, 36 s
         fail constant_output: 118 constant outputs not listed under [[allow]] what = "constant_output"
         fail listed: 1 [[allow]] names that match no finding: unread_input ing_tuser
   FAIL  electrical   17 of 19 items passed, 224 s
         fail capacitance/func/slow_1p08V_125C: 3 pins over; worst u_engine0/job_data[56] 313.8 fF (at most 300)
   FAIL  slack        47 of 48 items passed, 232 s
         fail removal/shift/fast_1p32V_m40C: -0.015318 ns (at least 0), rst_n to u_reset_sync.second_stage$_DFF_PN0_/RESET_B
   FAIL  gatesim      12 of 24 items passed, 437 s
         fail synth/test=workload,seed=1: fails from seed2, seed3: %Error: esp_engine.sv:646: Assertion failed
   PASS  lvs          12 of 12 items passed, 872 s
   PASS  drc          3 of 3 items passed, 1595 s
   SIGNOFF FAIL esp_cluster (not signed off): 26 passed; failed: gatesim, structure, slack, electrical

The failing items by class, with what each needed:

=============  =====================================================  =====================================================
Class          Cause                                                  Answer
=============  =====================================================  =====================================================
Function       A reset held low from power-up has no falling edge,    Thread clock gates open while reset is asserted;
               so the simulator cleared the thread flops behind       the bench lets reset fall 1 ps after time 0, and
               closed gates only at their next gated edge. A thread   the assertions that wait for the sweep also wait
               left READY sent an egress beat during the sweep. The   for reset to be released (commit c6a83c4)
               RTL failed alike in 9 of 52 random starts.
Structure      The reserved cipher-job fields (bits 31:17, 127:116,   Listed under [[allow]] constant_output; the
               255:224 of both lanes) are constant 0. The reserved    unread-input entry lists ing_tkeep and the
               descriptor bits of ing_tuser now reach a port buffer   completions' reserved bits only
               with a diode.
Electrical     Three engine outputs drive long top wires whose        Design repair keeps 15% of each load limit
               extracted load is up to 4.6% over 300 fF.
Timing         In shift mode rst_n reaches the synchronizer's clears  A hold repair under the shift constraints
               as a tester input, a removal check that function       (stage hold_shift)
               mode does not time.
=============  =====================================================  =====================================================

Not yet run at this point: flat timing and the project's own target checks
on the routed top, which follow in runs C12 and signoff-06.
