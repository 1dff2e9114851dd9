..
   ---------------------------------------------------------------------
   floorplan.rst    Floorplan of the engine and the cluster
   ---------------------------------------------------------------------

======================
Sundress-ESP Floorplan
======================

The cluster is laid out along its data flow from west to east. Packets
enter from the packet buffer on the west edge, pass through one of four
engines that stand in a column across the middle of the die, leave for the
crypto lanes on the east edge and return to the same engine. A west strip
holds the SA table, the lifetime counters, the configuration unit, the
dispatcher and the egress merge, and an east strip holds the replay banks
and the lane arbiter. Each unit is held in its own strip, so that only the
planned traffic between the strips crosses the engine column. The planned
regions are those of the Sundress-ESP Design Specification, Section 7. The
figures below come from the layout runs listed in Section 9.

1. Regions
==========

The regions of the cluster as laid out in run C5 are listed in the
following table. Coordinates are in um from the south-west die corner.

==============  ===============================  ===================================================
Region          Place (um)                       Contents
==============  ===============================  ===================================================
Die             2909.28 x 2400.30                6.983 mm2, set from the synthesized areas
                                                 (Section 2)
West strip      x 0 to 509.28                    SA table and lifetime SRAMs turned R90 against the
                                                 die edge (x 0.96 to 192.30), logic column x 202.30
                                                 to 499.28
Engine column   x 509.28 to 2409.28              ``u_engine0`` to ``u_engine3`` from the south,
                                                 R0, MX, R0, MX, with 34.02 um channels
East strip      x 2409.28 to 2909.28             Replay SRAMs in two columns from the south, bank
                                                 logic between them, lane arbiter above them
Keep-out        x 2409.28 to 2909.28,            No cells, pins or signal wires, TopMetal2 grid only
                y 2000.30 to 2400.30
==============  ===============================  ===================================================

The channels between engines carry no cells. Rows within 10 um of an
engine are cut by its halo, and the rows that would remain in a channel
are removed as well. The MX engines put their SRAM backs against their
neighbours' SRAM backs, so no engine pin faces a channel.

2. Outline
==========

2.1 Engine
----------

The engine is 1900 um wide, set by its SA cache row, and its height h is
set from the synthesized cell area at 62% utilization of the placeable
area. The placeable area is the core less the macros and their halos::

    core height = (A_cells / 0.62 + A_blocked) / W_core, rounded to whole rows

    h = core height + 2 x 3.78 um

The core is inset 4.80 um on the west and east edges and 3.78 um (one row)
on the north and south edges, so W_core is 1890.40 um. Each macro row
stands in a core corner, with 10 um of halo on its exposed sides and 10 um
between its two macros, so the blocked area does not depend on h. The
derivation for run E3 is given in the following table.

=================================  ====================  ==============================================
Item                               Value                 Source
=================================  ====================  ==============================================
A_cells                            460,990 um2           Synthesized netlist, ``HDR_WIDTH`` 32
Header buffer row with halo        1425.66 x 146.97 um   2 x 702.83 + 10 + 10 by 136.97 + 10
SA cache row with halo             1588.96 x 74.36 um    2 x 784.48 + 10 + 10 by 64.36 + 10
A_blocked                          327,684 um2           Sum of the two rows
Core height                        567.00 um             150 rows of 3.78 um
h                                  574.56 um
Utilization by the formula         61.95%
Utilization of the rows            62.18%                Cell area over the rows left after the cuts
=================================  ====================  ==============================================

The engine's east pins must stand clear of the keep-out at position 3,
which covers the lowest 400 um of that engine's east edge (Section 3.2).
Their 347 pins then need h of about 560 um.

2.2 Cluster
-----------

The die is 4h + 3c tall for a channel width c, rounded up to whole rows.
Its width is the sum of the three strips. The east strip is 500 um wide,
as wide as the keep-out above it, so that the keep-out never covers an
engine. The west strip holds the SRAM column and a logic column that is
sized for the cells of the west units at the start utilization of 62%::

    die height    H = 4h + 3c
    logic column  w = A_west / (0.62 x H)
    west strip      = 0.96 + 191.34 + 10 + w + 10, rounded up to a 0.48 um site
    die width       = west strip + 1900 + 500

The 191.34 um is the depth of a 512x64 SRAM turned R90, and each 10 um is
a halo. A_west counts every cell that goes to the west strip by the rule
of Section 5.1, and the engine column then starts on the site grid, so
that the engines' vertical tracks line up with the top's. The derivation
for run C5 is given in the following table.

=================================  ====================  ==============================================
Item                               Value                 Source
=================================  ====================  ==============================================
h                                  574.56 um             Run E3
c                                  34.02 um              Nine rows (Section 2.3)
H                                  2400.30 um            635 rows
A_west                             441,480 um2           West units and the cells that go with them
A_east                             196,246 um2           East units and the cells that go with them
w                                  296.66 um
West strip                         509.28 um
Die                                2909.28 x 2400.30 um  6.983 mm2
Utilization of the top's rows      51.00%                At the floorplan, over the rows of both strips
=================================  ====================  ==============================================

The die keeps within the specification's ceiling of 7.0 mm2 by 0.017 mm2.
With nine-row channels the west-strip cells may grow to about 452,000 um2
before the ceiling is reached, and the channels then narrow by a row
(Section 2.3). The east strip is set by the keep-out and holds its cells
at 36% of its rows, so the top as a whole starts at 51%.

The specification's plan gives the west strip 400 um. At 62% that holds
about 279,000 um2 of cells at this die height, against 441,480 um2 in
run C5. The strip is therefore sized from the area, as the engine is.

2.3 Channel width
-----------------

The channels take as many whole rows as the die ceiling leaves, up to the
specification's 40 um, and never fewer than the 20 um of the plan. With
the netlists of run C5 that is nine rows (34.02 um). The wires between the
strips have nowhere else to go (Section 6), and the router does not spread
them evenly over the three channels, because the middle one is the nearest
for most of them. The widths were compared on the netlists of run C5, and
the results are given in the following table.

=================================  ==================  ==================  ==================
Item                               Six rows            Nine rows (C5)      Ten rows
=================================  ==================  ==================  ==================
Channel                            22.68 um            34.02 um            37.80 um
Die                                2913.60 x 2366.28   2909.28 x 2400.30   2907.84 x 2411.64
Die area                           6.894 mm2           6.983 mm2           7.013 mm2
Usable channel tracks              214.5               324.0               360.3
Crossing nets in channels 1 to 3   7, 101, 32          13, 109, 30         15, 115, 27
Middle channel use                 141%                101%                96%
Crossing nets over the engines     0                   0                   0
Share of the die over capacity     13.2%               12.6%               12.4%
Overflow                           108,563 tracks      105,830 tracks      104,722 tracks
WNS at global route                -0.815 ns           -1.126 ns           -1.207 ns
VDD drop estimate                  0.26%               0.22%               0.48%
=================================  ==================  ==================  ==================

Ten rows, the widest within 40 um, miss the die ceiling. Six rows leave the
middle channel with 101 nets on 106 tracks, which detailed routing is
unlikely to complete over 1900 um, while nine rows leave a third of its
160 tracks free. The rest of the figures move little with the width, because
the overflow left lies in the strips (Section 7). On the top's netlist
before its reduction (run C3, 333 crossing nets) the choice was starker:
20 um channels sent 150 nets over the engines, where they have no track,
and 37.80 um channels sent 57.

3. Engine
=========

3.1 Macros
----------

Every SRAM of the kit used here has all its signal pins on Metal2 along the
bottom edge of its LEF (y from 0 to 0.26 um) and its supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) in upright Metal4 stripes. R0 therefore
faces the pins south, MX north, R90 east and R270 west, since R90 turns
the macro counterclockwise. The engine's macros are placed as in the
following table (run E3), rows starting at the west edge of the core.

=====================================  ================================  ======  ==================  =========
Instance                               Master                            Orient  Lower left (um)     Pins face
=====================================  ================================  ======  ==================  =========
``u_hdr_buf.u_sram_high.u_macro``      RM_IHPSG13_2P_256x32_c2_bm_bist   R0      4.80, 433.81        South
``u_hdr_buf.u_sram_low.u_macro``       RM_IHPSG13_2P_256x32_c2_bm_bist   R0      717.63, 433.81      South
``u_sa_cache.u_sram_word0.u_macro``    RM_IHPSG13_1P_64x64_c2_bm_bist    MX      4.80, 3.78          North
``u_sa_cache.u_sram_word1.u_macro``    RM_IHPSG13_1P_64x64_c2_bm_bist    MX      799.28, 3.78        North
=====================================  ================================  ======  ==================  =========

Both rows leave the east end of the engine free, 474 um beside the header
row and 311 um beside the SA cache row, for the logic behind the east pins.

3.2 Pins
--------

The engine's pins are placed on the edges and bands in the following
table. Bands are in the engine's own coordinates. At least two tracks
separate neighbouring pins.

=====  ===============================================  ====================  ==============  =====
Edge   Ports                                            Band (um)             Layers          Pins
=====  ===============================================  ====================  ==============  =====
West   ``pkt_*``, ``out_*``, ``fill_*``, ``life_*``,    y 78.14 to 423.81     Metal3, Metal5  510
       ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
East   ``seq_*``, ``job_*``, ``cpl_*``                  y 410.00 to 569.56    Metal3, Metal5  347
=====  ===============================================  ====================  ==============  =====

The west band lies between the SA cache row's halo and the header row's
halo. The east band starts 10 um above the lowest 400 um of the edge and
ends at the corner spacing. At position 3, mirrored, it covers die y
1830.74 to 1990.30, which ends 10 um below the keep-out.

3.3 Power grid
--------------

The engine's grid is given in the following table. Its TopMetal1 straps are
the block's supply pins, which the top joins from TopMetal2.

===========  ======================  =========  =========  =============  ======================
Layer        Use                     Width      Pitch      Pair spacing   Reaches
===========  ======================  =========  =========  =============  ======================
Metal1       Cell rails              0.44 um    Row        -              Cut rows
Metal5       Straps over each SRAM   3.0 um     20 um      4 um           SRAM Metal4 pins
TopMetal1    Straps, block pins      6.0 um     50 um      6 um           Rails and Metal5 straps
===========  ======================  =========  =========  =============  ======================

4. Cluster
==========

4.1 Macros
----------

The top's macros are placed as in the following table (run C5). The
engine column starts at the west strip's width, and the replay columns
follow from the engine column's east edge.

==============================================  ================================  ======  =================  ==========
Instance                                        Master                            Orient  Lower left (um)    Pins face
==============================================  ================================  ======  =================  ==========
``u_engine0``                                   esp_engine                        R0      509.28, 0.00       West, east
``u_engine1``                                   esp_engine                        MX      509.28, 608.58     West, east
``u_engine2``                                   esp_engine                        R0      509.28, 1217.16    West, east
``u_engine3``                                   esp_engine                        MX      509.28, 1825.74    West, east
``u_lifetime.u_sram.u_macro``                   RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 0.00         East
``u_sa_table.u_sram_word0.u_macro``             RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 807.91       East
``u_sa_table.u_sram_word1.u_macro``             RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 1615.82      East
``u_replay.u_bank0.u_sram_esn.u_macro``         RM_IHPSG13_1P_256x64_c2_bm_bist   R90     2469.28, 0.00      East
``u_replay.u_bank0.u_sram_window.u_macro``      RM_IHPSG13_1P_256x64_c2_bm_bist   R270    2789.54, 0.00      West
``u_replay.u_bank1.u_sram_esn.u_macro``         RM_IHPSG13_1P_256x64_c2_bm_bist   R90     2469.28, 804.48    East
``u_replay.u_bank1.u_sram_window.u_macro``      RM_IHPSG13_1P_256x64_c2_bm_bist   R270    2789.54, 804.48    West
==============================================  ================================  ======  =================  ==========

Each replay bank takes one row of the east strip, its ESN SRAM in the inner
column (R90, pins east) and its window SRAM in the outer column (R270,
pins west), so that both pin edges face the 201 um of bank logic between
them. A 60 um band of logic between the engine column and the inner column
serves the engines' east pins. The floorplan check holds every turned SRAM
to the orientation and pin edge in this table.

4.2 Pins
--------

The top's pins are placed as in the following table.

=====  ==========================================  ========================  ==============  =====
Edge   Ports                                       Band (um)                 Layers          Pins
=====  ==========================================  ========================  ==============  =====
West   ``ing_*``, ``egr_*``                        y 984.48 to 1416.66       Metal5          422
East   ``job*``, ``cpl*``                          y 1598.96 to 1995.30      Metal3, Metal5  648
South  ``clk``, ``rst_n``, ``scan_en``,            x 202.30 to 504.28        Metal2, Metal4  41
       ``test_mode``, other ``scan_*``
South  ``scan_out[2]``, ``scan_in[3]``,            x 2598.06 to 2779.54      Metal2, Metal4  3
       ``scan_out[3]``
=====  ==========================================  ========================  ==============  =====

The west pins reach the logic column across the SRAM column on Metal5.
Those SRAMs are turned, so their Metal4 supply stripes run east to west
and join the TopMetal1 straps through stacked vias. Each stack is built
of single-cut vias, so its tallest Metal5 shape is the 0.62 um pad of the
TopMetal1 via, which closes about three tracks. With the full via arrays
of run C2 each stack closed about eight, two thirds of Metal5 over the
column was shut, and the pins spread over 975 um. The pins go on the open
tracks nearest mid-height, two tracks apart, and now take 432 um. The east
pins stand above the replay columns and below the keep-out, beside the
lane arbiter. The scan pins of the chains that end in the east strip stand
between the replay columns, near its flip-flops.

4.3 Keep-out
------------

The keep-out has a hard placement blockage and a routing blockage on every
signal layer from Metal1 to TopMetal1, which the global router reads as
obstructions. Rows within 10 um of it are removed, so that no cell rail
ends unconnected under its edge. The TopMetal1 straps of the top stop
below it, and only TopMetal2 straps cross it.

4.4 Power grid
--------------

The top's grid is given in the following table. TopMetal2 lines are at most
5 um wide, so the wide-line spacing rule of 5 um over runs of 50 um does
not bind them, and their gaps are 25 um or more anyway.

===========  ============================  =========  =========  =============  =================================
Layer        Use                           Width      Pitch      Pair spacing   Reaches
===========  ============================  =========  =========  =============  =================================
Metal1       Cell rails                    0.44 um    Row        -              Strips
TopMetal1    Straps in the strips          2.0 um     30 um      8 um           Rails, turned SRAMs by stacked vias
TopMetal2    Straps over the whole die     5.0 um     60 um      25 um          Engine TopMetal1 pins, TopMetal1
===========  ============================  =========  =========  =============  =================================

The core is inset two sites from the west and east die edges, and the
rows along the south and north die edges are removed, so that no cell rail
reaches an edge, where it would become a supply pin or stand half outside
the die.

The static drop limit of 3% is shared as 1.5% in the engine and 1.5% in the
top. The estimates after placement are given in the following table. They
are taken at the typical corner with default switching activity, each
level fed over its own top straps, and the top's figure leaves out the
engines' current, so both figures are estimates only.

=======  =====  ==========  ==========  ============================================================
Level    Run    VDD drop    VSS drop    Worst place
=======  =====  ==========  ==========  ============================================================
Engine   E3     0.36%       0.33%       Logic between the SRAM rows
Top      C2     2.33%       0.78%       Repair buffers at the west mouth of the channel between
                                        engines 0 and 1 (74 of 65,573 pins over 1.5%)
Top      C5     0.22%       0.61%       Repair buffers at the west mouth of the middle channel
                                        (no pin over 1.5%)
=======  =====  ==========  ==========  ============================================================

In run C2 the TopMetal1 straps stood 60 um apart and 4 um wide. The
buffers that drive the channel wires crowd into a few rows at the column's
edge, and their current came down through the one or two via stacks that
each of those rails had. The straps now stand 30 um apart and 2 um wide,
which doubles the stacks on every rail for the same TopMetal1 area. The
short ``VDD!`` stripes of the turned SRAMs (38.8 um long) also fell
between straps 60 um apart and now meet at least one.

5. Strip Placement
==================

5.1 Sides of the cells
----------------------

Synthesis keeps the names of the registers and macros of each unit, but
not those of the logic between them. Every cell is therefore given a side
before placement. The units' own cells take their unit's strip, the die
pins and engine pins their edge. A cell whose output cone reaches only one
side goes to that side, so that a path between the strips is cut at the
register that launches it. A cell whose cone reaches both sides goes with
its inputs, and the few cells still open take the side of most of their
neighbours. Clock, supply and nets of more than 64 pins do not count. In
run C5 every one of the 19,974 unnamed cells got a side this way, and 141
nets join the two sides. Of these, 68 are driven by a register of the
replay unit and 53 by one of the configuration unit, 16 by unnamed cells,
and the rest are the clock, the synchronized reset, ``scan_en`` and one
status pulse of the lane arbiter. On the top's netlist before its
reduction (run C3) 333 nets joined the sides, 165 of them from the
replay unit and 144 from the configuration unit.

5.2 Regions
-----------

The placer keeps every cell that belongs to no region out of every region,
whatever its type. The region types were tried as in the following table,
on the scan stage of the cluster.

=====================================================  ==========  ==================================================
Regions                                                Result      Reason
=====================================================  ==========  ==================================================
Exclusive fence on each strip, the units' named cells  Failed      No rows left for the unnamed cells
Inclusive region on each strip, the units' named       Failed      The same, since the placer closes any region
cells                                                              that holds cells to all others
Suggested region on each strip, the units' named       Failed      The same
cells
Inclusive region on each strip in bands of seven       Placed      New cells of timing repair in the free rows
rows with one free row between bands, every cell
given a side
=====================================================  ==========  ==================================================

The regions hold both global placements, the first one and the timing-driven
one after scan stitching. They are then taken off, so that design and
timing repair can put their buffers beside the cells that they serve.
Legalization then moves no cell far enough to change strips. In a trial
that kept the regions through repair, the new cells had only the free rows,
and paths of the replay banks missed by 3.3 ns. Run C5 places every unit
cell on its own side (checked), and 152 nets cross the engine column after
placement, where repair has split some of the 141 into buffered parts.

6. Channel Crossing
===================

The engines' abstract blocks every signal layer up to TopMetal1, and
TopMetal2 carries power only, so a wire between the strips can cross the
engine column only in the three channels, on Metal3 and Metal5. The
global router keeps back half of Metal3 and 15% of Metal5 for detailed
routing. The budget of each channel is given in the following table for
run C5, with the nets whose global routes cross the middle of the engine
column in that channel.

=========  =====================  ==============  ==============  ======  =======
Channel    Place (um)             Tracks          Usable tracks   Nets    Use
=========  =====================  ==============  ==============  ======  =======
1          y 574.56 to 608.58     160             108.0           13      12%
2          y 1183.14 to 1217.16   160             108.0           109     101%
3          y 1791.72 to 1825.74   160             108.0           30      28%
All                               480             324.0           152     47%
=========  =====================  ==============  ==============  ======  =======

No crossing net is routed over the engines. The middle channel is the
nearest for the configuration unit, which sits at mid-height of the west
strip, and takes most of the crossing. The crossing is the configuration
path to the replay unit and back, 32 bits a cycle in each direction, the
order list appends and the status signals. In run C3, with 128-bit words
in each direction, the middle channel took 181 nets and 57 more went over
the engines. The floorplan check allows the nets that join the strips 65%
of the channels' Metal3 and Metal5 tracks, 312 of 480 in run C5.

The west strip's logic column also carries the engine buses along the
engine column on Metal2, Metal4 and TopMetal1. At 297 um wide it has about
618 tracks on each of Metal2 and Metal4 and about 80 on TopMetal1 after
the straps, about 1,300 in all. The busiest cuts, below and above the
egress merge, carry about 680 wires of the engine buses, about half of
these tracks, on top of the strip's own wiring.

7. Global Route
===============

Each level is routed globally after placement and judged there, before
any detailed routing. The router keeps back 65% of Metal2, 50% of Metal3
and 15% of the layers above. The tracks are those of the kit's technology
LEF: 0.48 um on the vertical layers Metal2 and Metal4, 0.42 um on Metal1,
Metal3 and Metal5, and 3.28 um on TopMetal1, all starting at 0. The
results are given in the following table.

=======  ==========  ========  ========  ========  ========  =========  ==================================
Run      All layers  Metal2    Metal3    Metal4    Metal5    TopMetal1  Over capacity
=======  ==========  ========  ========  ========  ========  =========  ==================================
E3       51.9%       58.7%     65.7%     45.6%     47.0%     -          115 tracks, 0.2% of the die
C2       94.9%       125.0%    87.6%     112.6%    71.0%     159.6%     50% of the die
C3       74.4%       138.1%    90.0%     83.3%     47.1%     74.4%      187,163 tracks, 24% of the die
C5       62.4%       127.8%    68.2%     76.9%     36.0%     71.8%      105,830 tracks, 13% of the die
=======  ==========  ========  ========  ========  ========  =========  ==================================

Run C2 used the first netlists, a share of 0.5 on Metal2 and 0.3 above,
and is given for comparison. The engine routes. In run C5 the overflow
left is on the vertical layers of the west logic column, which holds its
cells at 81% of its rows after placement and carries the engine buses,
in the 60 um band beside the engine column's east edge, and in the bank
logic between the replay columns. The east strip ends placement at 48% of
its rows, so moving logic from the west strip to the east would relieve
the worst of it. The congestion map of each level (``global_route_congestion.png`` in its
layout folder) marks the gcells over capacity, from yellow at one track
to dark red at the worst, over the macro outlines and the keep-out. The
router's report holds the 20,000 worst gcells.

8. Scan Chains
==============

Every flip-flop is swapped for its scan twin after the floorplan, and each
level is stitched into four chains after a first global placement. The
engine's flip-flops are cut into four bands of equal count from the south,
and each band is threaded in a serpentine over stripes of 20 um with an
even stripe count, so that every chain leaves and returns on the west side
where its pins are. The top's four chains have equal length. The west strip
holds two thirds of the top's flip-flops, so chains 0 and 1 lie in the
west strip, chain 2 starts there and ends in the east strip, and chain 3
lies in the east strip. Each part is threaded in its own serpentine. The
reset synchronizer heads chain 0, first stage first, so that no chain ends
on it and neither stage gains a new load. Before the chains are cut, both
stages of the synchronizer and its test bypass are set into the row two
rows above the ``rst_n`` pin and held there through the timing-driven
placement. The chains are given in the following table.

=========  =====================================  ======  =================================================
Level      Chain and ports                        Flops   Last flip-flop
=========  =====================================  ======  =================================================
Engine     0, ``scan_in[0]`` to ``scan_out[0]``   1377    ``fill_rsp_data_in[36]``
Engine     1                                      1377    ``pkt_data_in[122]``
Engine     2                                      1377    ``pkt_data_in[11]``
Engine     3                                      1377    ``u_parser.u_checksum.step_sum[18]``
Cluster    0, ``scan_in[0]`` to ``scan_out[0]``   2279    ``u_egress.g_engine[3].g_slot[0].data[23]``
Cluster    1                                      2279    ``u_dispatch.buffer_data[120]``
Cluster    2                                      2279    ``u_replay.request_sa[7]``
Cluster    3                                      2278    ``u_replay.phase_error_pulse[0]``
=========  =====================================  ======  =================================================

Engine e's chains run from the top's ``scan_in[4e+7:4e+4]`` to its
``scan_out[4e+7:4e+4]``. No lockup latch is inserted. Every flip-flop of a
level hangs on that level's one clock tree, and a chain that passes
between thread clock gates stays within that tree, so hold in shift is left
to hold repair after the tree is built. ``scan_en`` gets a root buffer and a
tree with a fanout of at most 8 (991 nets in the engine, 1522 in the top).

9. Placement
============

Placement runs at the slow corner (1.08 V, 125 C) with scan flip-flops and
clock gates in, 5% derates, 0.24 ns setup uncertainty and ideal clocks. The
target is a worst setup slack no worse than -0.40 ns at both levels. The
runs are listed in the following table. E1, C1 and C2 took the first
synthesized netlists. E2 took the reduced engine at ``HDR_WIDTH`` 128, and
C3 took E2's views and the top's netlist before its reduction. E3 and C5
took the reduced netlists of both levels, with ``HDR_WIDTH`` at 32.

====  =======  ===============  ============  ===========  ==========  ===========  ==========
Run   Level    Density target   Cells (um2)   Row use      WNS (ns)    TNS (ns)     Crossing
====  =======  ===============  ============  ===========  ==========  ===========  ==========
E1    Engine   0.70             801,180       74.9%        +0.738      0.000        -
E2    Engine   0.70             583,337       77.2%        +0.836      0.000        -
E3    Engine   0.70             570,645       77.0%        +0.766      0.000        -
C1    Cluster  0.70             1,195,960     76.3%        -1.366      -337.391     -
C2    Cluster  0.85             1,175,525     75.0%        +0.175      0.000        689
C3    Cluster  0.85             1,145,803     75.7%        +0.096      0.000        332
C5    Cluster  0.85             835,956       66.9%        +0.118      0.000        152
====  =======  ===============  ============  ===========  ==========  ===========  ==========

In E3 the worst clocked path ends at
``u_completion.u_checksum.step_sum[17]`` (+0.77 ns), and the recovery
checks from ``rst_n`` keep +0.79 ns. In C5 the worst clocked path runs
from the lifetime SRAM's data output to its capture flip-flop
(``u_lifetime.u_sram.read_data[2]``, +0.13 ns), which is the 512x64 read
margin of the specification. With global-route parasitics the worst slack
reads +0.626 ns in E3 and -1.126 ns in C5. The worst ends of C5 there are
egress registers (``u_egress.egr_tuser[39]``, -1.13 ns) and the lifetime
SRAM's address pins (-1.10 ns), in the crowded west logic column. In C2
about a third of the egress merge's cells stood in the east strip, beside
the replay unit that feeds its order list, and 689 nets crossed. The top
is timed against the engine's views written from E3, before its clock
tree.

10. Checks
==========

``scripts/check_floorplan.tcl`` holds a placed level to this floorplan and
its scan targets. It reads the level's ``macros.def`` for the utilization at
the floorplan and its ``place.def`` for the rest. It checks the
utilization, the macro orientations and pin edges of Sections 3.1 and 4.1,
the engine column with equal channels of at most 40 um and no rows in
them, the 500 um east strip, the die area of at most 7.0 mm2, the keep-out,
the strip of every unit cell and the channel crossing of Section 6, the
pin sides, the four chains and their cover, the scan enable tree, and the
signal and supply layers of the flow and the layout. It prints one line for
each item and exits with 1 if any item fails or a file is missing. It runs
in OpenROAD:

    CHECK_LEVEL=esp_cluster openroad -no_init -exit scripts/check_floorplan.tcl

Two bad inputs are kept in ``tests/cases``, each given as ``CHECK_CASE``.
``floorplan_turned_sram.tcl`` turns one SA cache SRAM of the engine back to
R0 and moves ``job_valid`` to the west edge, and the check fails the macro,
its row and the pin sides. ``floorplan_split_strip.tcl`` turns the first
replay ESN SRAM to R270, moves the configuration unit into the east strip,
moves the top engine 10 um north and lays a row into the channel below
it, and the check fails the macro, the strip units, the channel crossing,
the engine column, the channel widths and the channel rows.
