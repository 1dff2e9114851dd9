..
   ---------------------------------------------------------------------
   layout-05.rst    Both levels after the reset fix, with ECO stages
   ---------------------------------------------------------------------

=====================================================
Runs E7, E8, C12, C13: Reset Fix and Routed Repair
=====================================================

The thread clock gates of the engine now open while reset is asserted
(commit c6a83c4), so both levels were built again from synthesis.

Run E7 took the engine to GDS as before, with no router or antenna
violation, and on this flow's extraction +0.375 ns setup (slow) and
+0.019 ns hold (fast). The whole sign-off run on it (run signoff-05)
failed two checks. Its extraction takes the rules' capacitance times 0.88
at the fast corner and 1.12 at the slow one, against the nominal value of
this flow, and it read the hold into an SA cache SRAM 34 ps earlier:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst input7654/X 345.3 fF (at most 300)
   FAIL  slack        40 of 42 items passed
         fail hold/func/fast_1p32V_m40C: -0.015004 ns (at least 0), fill_rsp_data_in[83]$_DFF_PN0_/Q to
              u_sa_cache.u_sram_word1.u_macro/A_DIN[19]

Run E8 adds an ECO stage on the routed database (``flow/engine/eco.tcl``):
the router's repair on extracted wires, aiming 0.2 ns past zero in setup
and 0.06 ns in hold, with a fifth of each slew limit and 15% of each load
limit kept in hand, then fill, a check-only pass of the router and the
antenna check. One round took fast hold from +0.019 to +0.088 ns and left
no pin at a limit, with setup unchanged at +0.375 ns.

Run C12 took the top to GDS against E7's views, with the shift-mode hold
repair and the load margin of run C11's answers. The router again ended
with no violation and no antenna net. On this flow's extraction it had
+0.245 ns setup (slow) and +0.095 ns hold (fast). The sign-off run on it
(run signoff-06) passed gatesim (24 of 24), structure and the removal
check now, and failed two checks:

.. code-block:: text

   FAIL  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst load_slew17925/A 3.241 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer6933/X 609.1 fF (at most 600)
   FAIL  slack        47 of 48 items passed
         fail setup/func/slow_1p08V_125C: -0.081985 ns (at least 0), u_egress.grant[1]$_DFFE_PN0P_/Q to
              u_egress.egr_tdata[89]$_DFFE_PP_/D; 1 of 20671 endpoints miss

The sign-off timing of the top reads 0.33 ns later than this flow's on the
egress merge, from the same capacitance factor. Run signoff-06 was stopped
after these checks, before LVS, mutants and DRC, to free the cores for the
next run. An ECO stage on run C12's routed database with a setup target
of 0.35 ns gained only 0.04 ns in one kept round of three. Run C13
therefore aims setup repair 0.35 ns past zero already at the clock tree
and route stages, and ends with the same ECO stage, which may spend area
for slack (``set_opt_config -area_per_period 20``).
