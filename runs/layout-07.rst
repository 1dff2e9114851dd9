..
   ---------------------------------------------------------------------
   layout-07.rst    Floorplans at the outline of RTL freeze
   ---------------------------------------------------------------------

====================================================
Attempts A to C: the Top at 62% within 6.72 mm2
====================================================

The outline fixed at RTL freeze allows the top a die of at most
6,720,000 um2, and the Design Specification gives 62% as the start
utilization of the top's placeable area. Run C17 has a die of 2957.76 x
2366.28 um (6.999 mm2) and starts at 47.62% of its rows, so both are
missed. Three floorplans were laid out at full size to global routing to
meet them.
None routes, and the cause is the same in all three: the west logic
column is too narrow for the vertical wiring that the engine buses and
the west units need. Run C17's floorplan therefore stays, and both misses
are listed in signoff/pending.

1. Fixed Geometry
=================

The die height is set by four engines and three channels (4 x 574.56 +
3 x 22.68 = 2366.28 um), and the west column of three 512x64 SRAMs turned
R90 needs that height (3 x 784.48 um). The engine column is 1900 um wide
and the east strip 500 um, as wide as the keep-out. The die width left
for the west strip is therefore at most 6,720,000 / 2366.28 - 2400 =
439.9 um, of which the SRAM column with its halo takes 202.30 um and the
engine halo 10 um. The floorplan check and the utilization target count
the rows, which the channels (three slivers of 2.68 x 1900 um between the
engine halos) and the rows along the die edges and the keep-out do not
have. At 62% the top's cells (637,199 um2 in the netlist) need 1,027,740
um2 of rows, which a logic column of 212.5 um gives (a die of 2824.80 x
2366.28 um, 6.684 mm2). The band of 61% to 63% allows 205.7 to 219.7 um,
and the die ceiling 227.4 um on the site grid. Moving cells between the
strips changes their densities, not these widths.

2. Attempts
===========

The attempts and run C17 are compared in the following table. Each
attempt used the netlists and engine views of runs C17 and E10, and was
judged at global routing with the top's shares of the Sundress-ESP
Floorplan, Section 7. Utilization is that of the floorplan check (cells
over rows) at the floorplan; the strips' figures are those of the sizing
in the floorplan stage.

=================================  ===========  ===========  ===========  ===========
Item                               C17          A            B            C
=================================  ===========  ===========  ===========  ===========
Die (um)                           2957.76      2814.72      2839.20      2824.80
Die area (mm2)                     6.999        6.660        6.718        6.684
West logic column (um)             345.46       202.42       226.90       212.50
Utilization of the top's rows      47.62%       63.48%       60.03%       62.01%
Utilization, west column           53.9%        68.7%        61.3%        65.5%
Utilization, east strip            36.8%        57.7%        57.7%        57.7%
Nets across the engine column      139          150          151          150
WNS after placement (ns)           +0.617       +0.152       +0.261       +0.276
WNS at global route (ns)           -0.541       -2.041       -1.451       -0.971
Usage Metal2 / Metal4              61.7/69.3%   87.7/84.7%   82.6/82.9%   83.6/83.1%
Usage TopMetal1                    51.8%        114.9%       102.8%       107.6%
Overflow (tracks)                  14,125       91,478       65,321       76,308
=================================  ===========  ===========  ===========  ===========

Attempt A (commit f2633be) sized the west logic column so that the cells
of both strips start at 62% of the top's placeable area, counted with the
channel slivers, which put its rows at 63.48%, outside the band. The
egress merge's order list (its 64 tag slots, the grant queues, the append
registers and the permits, 111,600 um2) went to the east strip beside
the replay unit that appends to it, so that only the removal tag and the
permits cross the channels. Every engine was mirrored, so that the east
pins of the four engines meet the east strip at even steps of 597 um and
the top one stays below the keep-out. The replay banks stood at the
south edge and below the keep-out, and the lane arbiter and the
cipher-lane pins took the 367 um band between them, so that no engine's
jobs cross more than one bank. Design repair buffered every wire over
1 mm. Placement kept +0.152 ns, but global routing left 91,478 overflow
tracks, 51,600 of them on the vertical layers of the west logic column
along its whole height and 10,500 in the east strip's bank 0 region. The
congestion map is ``doc/figures/attempt_a_congestion.png``.

Attempt B took the die to the ceiling (a 226.90 um logic column, 60.03%
of the rows) and put the lifetime SRAM between the two SA table SRAMs,
so that the lifetime requests of the four engines meet at mid-height
instead of at the south edge. It left 65,321 overflow tracks
(``doc/figures/attempt_b_congestion.png``), against 67,687 with the
lifetime SRAM at the south edge. With the replay banks stacked from the
south and the lane arbiter above them, as in run C17, it left 70,954.
With the order list kept in the west column, the west cells no longer fit
the west strip's rows (114% of its region), and placement stopped.

Attempt C sized the logic column from the rows, to 212.50 um and 62.01%
of the rows, with the lifetime SRAM at mid-height as in attempt B. It left
76,308 overflow tracks (``doc/figures/attempt_c_congestion.png``), on the
same layers and along the same height of the west column as attempt A.

Two side runs kept run C17's outline. With every engine mirrored and the
lane arbiter between the replay banks, global routing left 16,846
overflow tracks against 14,125: the east strip's bank 0 region kept
8,289, because engine 0's jobs and sequence requests still run 640 um
north through it, and the middle channel took 6,580 of horizontal
overflow. With the order list in the east strip as well, the paths from
``egr_tready`` to the list's slots missed by 0.075 ns after placement,
and the stage gate stopped the run.

3. Cause
========

The nets that cross horizontal cuts of the west column after placement
are counted in the following table. A net is counted when all its pins
lie west of a line 5 um inside the engine column (so the engines' west
pins count), once at each cut that the span of its pins crosses. The
usable vertical tracks are those of Metal2 and Metal4 after the router's
shares of 30% and 10%, and of TopMetal1, across the logic column and the
two 10 um halos beside it, and of TopMetal1 over the SRAM column, since
the SRAMs block Metal1 to Metal4. The via stacks of the supply straps
close a few percent more.

=================================  ============  ============  ============  ============
Cut (y um)                         C17           A             B             C
=================================  ============  ============  ============  ============
300                                828           638           686           676
586                                947           1,034         1,011         995
900                                1,111         1,088         987           1,007
1183                               1,389         1,371         1,309         1,316
1500                               1,100         1,153         1,111         1,126
1780                               1,090         1,051         1,178         1,168
Usable vertical tracks             about 1,370   about 855     about 945     about 890
=================================  ============  ============  ============  ============

The demand at the middle cut is about the same in every floorplan, 1,309
to 1,389 nets, because the engine buses and the west units meet there
whatever the column's width. What changes is the supply. At run C17's
width the middle cut has about as many tracks as nets, and its overflow
lies elsewhere. At the outline the column has two thirds of them or less.
At the middle cut of attempt A, the packet broadcast to the engines takes
192 nets and the SA fill broadcast 133, and these run the whole height in
any arrangement. The rest is the units' own logic (449 nets between
unnamed cells, 174 of the SA table, 123 of the egress merge) and the
engines' output beats and lifetime requests.

The remedies that the cut counts allow were weighed as follows.

- The engine's ``life_soft`` and ``life_hard`` ports carry 48 limit bits
  per engine that the lifetime unit could read from the SA table. They
  take at most 48 nets at any cut of attempt A (5%), so the RTL change
  was not made.
- Mirroring every engine and moving the lane arbiter (attempts A and C)
  shortened the east strip's vertical runs but did not reach the west
  column, where the overflow lies.
- Moving the lifetime SRAM to mid-height (attempt B) saved 3.5%. No SRAM
  of the west column fits elsewhere: a 512x64 SRAM is 784.48 um long,
  more than the east strip's width and its free band's height.
- A wider and lower engine would lower the die, but the west SRAM column
  needs 2353 um of height.
- Halving the packet data to 64 bits would free 64 tracks at every cut,
  still far short. It changes the dispatcher, the engine's packet port
  and the configuration path, and leaves the rate of one 64-byte packet
  per 10 cycles at 9 cycles of bus time, so it was not tried.
- Turning the engines R90 would make the west units' strip a wide, low
  one along the south edge, with Metal3 and Metal5 for its buses. Within
  6.72 mm2 the north strip is then at most 522 um tall, which leaves at
  most 112 um of east edge below the keep-out for the 648 cipher-lane
  pins (they take 362 um in run C17), and the engines' edge pins would
  face north and south on the engine's horizontal layers.
- Channels of 37.80 um raise the die to 2411.64 um and narrow the column
  to 174.2 um. Lower router shares (15% and 5%) add about 95 tracks at
  226.9 um, and run C8 did not converge at those shares.

4. Outcome
==========

Run C17's floorplan (2957.76 x 2366.28 um, 47.62% of its rows at the
floorplan) stays the design. The die area and the top's start utilization are listed in
signoff/pending under ``esp_cluster:goals:die_area_um2`` and
``utilization_esp_cluster``, with the figures above. The floorplan check
and the utilization target now hold each level at 62% plus or minus one
point and the top's die at 6.72 mm2, and report a listed miss as open.
The engine's outline (1900.00 x 574.56 um, 1,091,664 um2) meets its
goal of 1,092,000 um2 and was not laid out again.

Not run: detailed routing of attempts A to C, since none reached global
routing with an overflow that the detailed router has closed before
(run C8 did not converge from 36,695 tracks). The cut counts and track
estimates were made by a script outside the flow, from the placed
databases of the runs named.
