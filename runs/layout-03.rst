..
   ---------------------------------------------------------------------
   layout-03.rst    Engine clock tree, routing and GDS
   ---------------------------------------------------------------------

=================================================
Runs E4, E5: Engine Clock Tree, Routing and GDS
=================================================

The placed engine of run E3 was taken through the clock tree, global and
detailed routing, antenna repair, fill and the GDS merge. Repair ran at the
slow and fast corners in one session, and the reports and views were made
one corner a session, as sign-off times them.

The first tree trial, with no skew bound, clocked the SRAMs about 1 ns
before the flip-flops (latency 664 to 1562 ps, skew 898 ps), which left
every SRAM data input to hold repair. Bounding the tree builder's skew at
0.2 ns gave latency 1473 to 1625 ps with 1,559 clock buffers.

Run E4 then failed the sign-off command's electrical check on 287 ports
that met a flip-flop with no buffer ("287 ports meet logic with no buffer
or pad between"), because every engine port is registered at its pin, and
its fast hold was only +6.9 ps at an SRAM data input
(``fill_rsp_data_in[89]`` to ``u_sa_cache.u_sram_word1`` ``A_DIN[25]``).
Run E5 buffers every port before the tree and repairs setup and hold again
on the global routes.

The following table gives the figures of both runs (the routed figures on
extracted parasitics).

=================================  ================  ================
Figure                             E4 routed         E5 routed
=================================  ================  ================
Setup WNS, slow / fast (ns)        +0.666 / +2.028   +0.754 / +2.030
Hold WNS, slow / fast (ns)         +0.075 / +0.027   +0.235 / +0.096
Setup and hold TNS                 0                 0
Mean insertion, slow / fast (ns)   1.522 / 0.690     1.493 / 0.654
Flip-flop spread, slow (ns)        0.186             0.275
Global-route overflow (tracks)     114               218
Router DRC violations              0                 0
Antenna violations                 0                 0
Row utilization                    82.38%            82.83%
=================================  ================  ================

The sign-off command's slack, electrical, routing, antenna, placement,
macros and grid checks all pass on E5, with these lines from its report:

.. code-block:: text

   PASS  placement    3 of 3      PASS  grid       7 of 7      PASS  antenna   1 of 1
   PASS  macros      11 of 11     PASS  electrical 19 of 19    PASS  slack    39 of 39
   PASS  routing      6 of 6

Its figures: setup slack +0.682 / +1.547 / +2.008 ns and hold +0.261 /
+0.161 / +0.102 ns at the slow, typical and fast corners, clock skew
0.171 ns, port-register skew 0.095 ns, clock slew 59 ps, and a mean clock
arrival at the flip-flops of 1.607 / 1.027 / 0.698 ns, to which the top's
tree must balance. The engine's views (LEF and a Liberty view per
corner) are now written from this routed database, and the top is placed
against them (run C8: placed WNS +0.118 ns, 108,619 overflow tracks after global
route, as before).

The tree, port buffers and hold buffers take the engine from 77.0% to
82.8% of its rows, which leaves little room for a later ECO. Not run here:
the full sign-off run of the engine (started separately), density rules,
power and IR.

Run E6 repeats E5 with the partition budget's reset release timed as a
clocked input (4.5 ns, like every engine input) in place of a bounded
asynchronous path. Its routed figures on the project's own extraction are
setup +0.547 ns (slow) and hold +0.076 ns (fast), with no router or
antenna violation; the whole sign-off run on it is run signoff-01.
