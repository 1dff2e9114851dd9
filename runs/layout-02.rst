..
   ---------------------------------------------------------------------
   layout-02.rst    Placement and global route on the reduced netlists
   ---------------------------------------------------------------------

=========================================================
Runs E3, C5: Placement and Global Route, Reduced Netlists
=========================================================

The reduced netlists (run synth-02, ``HDR_WIDTH`` 32, RTL of commit
0ffc334) were placed at both levels with the flow of commit a4391d0. Each
unit of the top was held to its strip through both global placements by
inclusive regions in bands of seven rows with a free row between bands, and
the regions were removed before repair. Exclusive, inclusive and suggested
regions on the units' own cells all stopped the placer, because it closes a
region that holds cells to every other cell.

The following table gives the figures (slow corner, scan in, OCV 5%,
uncertainty 0.24 ns, ideal clock).

=====================================  ==========================  ==============================
Figure                                 esp_engine (E3)             esp_cluster (C5)
=====================================  ==========================  ==============================
Outline (um)                           1900.00 x 574.56            2909.28 x 2400.30 (6.983 mm2)
Utilization at the floorplan           61.95%                      62% west strip, 51.0% of rows
Utilization after placement            77.0%                       66.9% (west strip 81.2%)
Placed WNS / TNS (ns)                  +0.766 / 0                  +0.118 / 0
WNS / TNS with global-route RC (ns)    +0.626 / 0                  -1.126 / -40.4
Global-route usage, overflow           51.9%, 115 tracks           62.4%, 105,830 tracks
Die over capacity                      0.2%                        12.6%
Static drop estimate (VDD, VSS)        0.36%, 0.33%                0.22%, 0.61%
Nets between the strips                not applicable              141 planned, 152 placed
=====================================  ==========================  ==============================

The channels are the widest whole number of rows, between 20 and 40 um,
that keeps the die within 7.0 mm2: nine rows (34.02 um). Six rows left the
middle channel at 141% of its usable tracks and ten rows made the die
7.013 mm2. The west strip is sized from its cells at 62%, so the die is
2909.28 um wide in place of the plan's 2800 um.

The engine routes. The top does not yet: Metal2 is at 128% in the west
logic column, and the congestion map shows the hot band from about a
quarter to three quarters of the column's height, where the dispatcher,
the merge and the engines' west pins meet, and a second band between the
replay columns. A placement density of 0.85 had been chosen on the
unreduced netlist (C1 missed by 1.366 ns at 0.70), so the top was placed
again at 0.65 (C6) and 0.75 (C7) from the same scan database to see whether
the packing caused it. It did not, as the following table shows.

=====  ========  ===============  ================  ===================  ==============
Run    Density   Placed WNS (ns)  Global-route WNS  Overflow (tracks)    Metal2 usage
=====  ========  ===============  ================  ===================  ==============
C6     0.65      +0.137           -1.289            100,124              124.4%
C7     0.75      +0.111           -0.959            108,104              127.9%
C5     0.85      +0.118           -1.126            105,830              127.8%
=====  ========  ===============  ================  ===================  ==============

The demand is vertical: Metal2 and Metal4 together carry about 89% of
their capacity over the whole die, while Metal3 and Metal5 carry 67% and
36%. The west logic column (297 um) carries every bus between the west
units and the four engines up and down the die: the broadcast ``pkt_`` and
``fill_rsp_`` buses (about 340 wires), and each engine's ``out_`` beats and
``life_`` updates (about 145 wires an engine, of which 48 are the soft and
hard limits). The fix must therefore cut vertical wires or give the column
more width, for instance by sending the lifetime limits once per install
to the lifetime unit in place of with every update, which removes 192
wires. That is an interface change at both levels and is left for the next
round with the other routing work.

Not run: clock tree, detailed routing, antenna repair. The channel counts
come from global-route guides, and the drop figures are estimates at the
typical corner with default activity and without the engines' current.
