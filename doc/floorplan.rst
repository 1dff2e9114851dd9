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

The regions of the cluster as laid out in run C13 are listed in the
following table. Coordinates are in um from the south-west die corner.

==============  ===============================  ===================================================
Region          Place (um)                       Contents
==============  ===============================  ===================================================
Die             2957.76 x 2366.28                6.999 mm2, the die ceiling (Section 2)
West strip      x 0 to 557.76                    SA table and lifetime SRAMs turned R90 against the
                                                 die edge (x 0.96 to 192.30), logic column x 202.30
                                                 to 547.76
Engine column   x 557.76 to 2457.76              ``u_engine0`` to ``u_engine3`` from the south,
                                                 R0, MX, R0, MX, with 22.68 um channels
East strip      x 2457.76 to 2957.76             Replay SRAMs in two columns from the south, bank
                                                 logic between them, lane arbiter above them
Keep-out        x 2457.76 to 2957.76,            No cells, pins or signal wires, TopMetal2 grid only
                y 1966.28 to 2366.28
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

The die is 4h + 3c tall for a channel width c, a whole number of rows.
Its width is the sum of the three strips. The east strip is 500 um wide,
as wide as the keep-out above it, so that the keep-out never covers an
engine. The channels take the fewest rows that reach the 20 um floor, and
the west strip takes the rest of the die ceiling::

    die height    H = 4h + 3c
    die width     W = 7.0 mm2 / H, rounded down to a 0.48 um site
    west strip      = W - 1900 - 500
    logic column  w = west strip - (0.96 + 191.34 + 10) - 10

The 191.34 um is the depth of a 512x64 SRAM turned R90, and each 10 um is
a halo. The floorplan fails if w would hold the west cells (A_west, every
cell that goes to the west strip by the rule of Section 5.1) at more than
the start utilization of 62%. The engine column starts on the site grid,
so that the engines' vertical tracks line up with the top's. The
derivation for run C13 is given in the following table.

=================================  ====================  ==============================================
Item                               Value                 Source
=================================  ====================  ==============================================
h                                  574.56 um             Run E3
c                                  22.68 um              Six rows (Section 2.3)
H                                  2366.28 um            626 rows
A_west                             441,376 um2           West units and the cells that go with them
A_east                             195,264 um2           East units and the cells that go with them
w                                  345.46 um             54.0% for A_west
West strip                         557.76 um
Die                                2957.76 x 2366.28 um  6.999 mm2
Utilization of the top's rows      47.58%                At the floorplan, over the rows of both strips
=================================  ====================  ==============================================

The first rule sized the logic column for A_west at exactly 62% (296.66 um
in run C5). Scan flip-flops (64 um2 against 49 um2 for a plain one, on
6,484 west flip-flops), timing repair and tie cells then took the column
to 80% of its rows, and global routing left 36,695 overflow tracks on its
vertical layers even at the shares of Section 7 (run C8 placement). The
engine meets the same growth and routes, but the west column also carries
every engine bus. The 62% of the specification is a start figure for the
top's placeable area, and the die area that the 7.0 mm2 ceiling left went
to the west column rather than to wider channels. The east strip is set
by the keep-out and holds its cells at 36% of its rows, so the top as a
whole started at 47.62% of its rows in release 1.0, and at 48.04% in
release 1.1, where the new egress merge adds 806 cells.

The outline fixed at RTL freeze allows 6.72 mm2, and the start
utilization is 62% of the rows within one point. Both are missed. At the
outline the west logic column is 202 to 227 um wide, and at 62% it is
212.5 um. Three floorplans at that outline, with the egress order list
in the east strip, mirrored engines, the lane arbiter between the replay
banks and the lifetime SRAM at mid-height, left 65,321 to 91,478
overflow tracks at global routing, on the vertical layers of the west
column, whose middle cut needs about 1,300 tracks there against 855 to
945. The attempts are recorded in the record of attempts A to C, and
both misses stand in the pending list.

2.3 Channel width
-----------------

The channels take the fewest whole rows that reach the 20 um of the plan,
six rows (22.68 um), and the specification allows up to 40 um. The wires
between the strips have nowhere else to go (Section 6), and the router
does not spread them evenly over the three channels. The widths were first
compared on the netlists of run C5, with the global router keeping back
half of Metal3 and 15% of Metal5, and the results are given in the
following table.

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

Nine rows were taken then, since six left the middle channel at 141% of
its usable tracks. The other figures moved little with the width, because
the overflow lay in the strips (Section 7). At the shares that the top
now routes with (Section 7), six rows give each channel 84.8 usable
tracks, and run C13 put 40, 80 and 24 nets into channels 1 to 3 (47%, 94%
and 28%), which detailed routing completed. The 34 um of die height that
three narrower channels free widen the west logic column by 48 um, which
the vertical buses need more (Section 7). On the top's netlist before its
reduction (run C3, 333 crossing nets) 20 um channels sent 150 nets over
the engines, where they have no track, and 37.80 um channels sent 57.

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

The top's macros are placed as in the following table (run C13). The
engine column starts at the west strip's width, and the replay columns
follow from the engine column's east edge.

==============================================  ================================  ======  =================  ==========
Instance                                        Master                            Orient  Lower left (um)    Pins face
==============================================  ================================  ======  =================  ==========
``u_engine0``                                   esp_engine                        R0      557.76, 0.00       West, east
``u_engine1``                                   esp_engine                        MX      557.76, 597.24     West, east
``u_engine2``                                   esp_engine                        R0      557.76, 1194.48    West, east
``u_engine3``                                   esp_engine                        MX      557.76, 1791.72    West, east
``u_lifetime.u_sram.u_macro``                   RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 0.00         East
``u_sa_table.u_sram_word0.u_macro``             RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 790.90       East
``u_sa_table.u_sram_word1.u_macro``             RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 1581.80      East
``u_replay.u_bank0.u_sram_esn.u_macro``         RM_IHPSG13_1P_256x64_c2_bm_bist   R90     2517.76, 0.00      East
``u_replay.u_bank0.u_sram_window.u_macro``      RM_IHPSG13_1P_256x64_c2_bm_bist   R270    2837.88, 0.00      West
``u_replay.u_bank1.u_sram_esn.u_macro``         RM_IHPSG13_1P_256x64_c2_bm_bist   R90     2517.76, 804.48    East
``u_replay.u_bank1.u_sram_window.u_macro``      RM_IHPSG13_1P_256x64_c2_bm_bist   R270    2837.88, 804.48    West
==============================================  ================================  ======  =================  ==========

Each replay bank takes one row of the east strip, its ESN SRAM in the inner
column (R90, pins east) and its window SRAM in the outer column (R270,
pins west), so that both pin edges face the 251 um of bank logic between
them. The inner column stands 60 um from the engine column, which leaves
a 40 um band of rows between the two halos for the logic behind the
engines' east pins. The floorplan check holds every turned SRAM
to the orientation and pin edge in this table.

4.2 Pins
--------

The top's pins are placed as in the following table.

=====  ==========================================  ========================  ==============  =====
Edge   Ports                                       Band (um)                 Layers          Pins
=====  ==========================================  ========================  ==============  =====
West   ``ing_*``, ``egr_*``                        y 968.10 to 1399.02       Metal5          422
East   ``job*``, ``cpl*``                          y 1598.96 to 1961.28      Metal3, Metal5  648
South  ``clk``, ``rst_n``, ``scan_en``,            x 202.30 to 552.76        Metal2, Metal4  41
       ``test_mode``, other ``scan_*``
South  ``scan_out[2]``, ``scan_in[3]``,            x 2646.54 to 2827.88      Metal2, Metal4  3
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
TopMetal1    Straps in the strips          2.0 um     60 um      8 um           Rails, turned SRAMs by stacked vias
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
Top      C13    0.80%       0.79%       East strip and the west column beside the middle channel
                                        (no pin over 1.5%)
=======  =====  ==========  ==========  ============================================================

In run C2 the TopMetal1 straps stood 60 um apart and 4 um wide. The
buffers that drive the channel wires crowd into a few rows at the column's
edge, and their current came down through the one or two via stacks that
each of those rails had. Run C5 put them 30 um apart and 2 um wide,
which doubles the stacks on every rail for the same TopMetal1 area. The
short ``VDD!`` stripes of the turned SRAMs (38.8 um long) also fell
between straps 60 um apart and met at least one at 30 um. Each strap,
however, brings a stack of vias down to every rail that it crosses, and
each stack closes Metal2 to Metal5 tracks beside it. With the outline of
run C13, global routing left 24,214 overflow tracks with pairs every 30 um
and 8,418 with pairs every 60 um (trials T8 and T9 in the record of runs
C9 to C11). The top therefore has its pairs 60 um apart again, 2 um wide.
The drop stays under 0.8% on both rails, because the buffers at the
channel mouths now spread over a wider column.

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
global router keeps back 30% of Metal3 and 10% of Metal5 for detailed
routing (Section 7). The budget of each channel is given in the following
table for run C13, with the nets whose global routes cross the middle of
the engine column in that channel.

=========  =====================  ==============  ==============  ======  =======
Channel    Place (um)             Tracks          Usable tracks   Nets    Use
=========  =====================  ==============  ==============  ======  =======
1          y 574.56 to 597.24     106             84.8            40      47%
2          y 1171.80 to 1194.48   106             84.8            80      94%
3          y 1769.04 to 1791.72   106             84.8            24      28%
All                               318             254.4           144     57%
=========  =====================  ==============  ==============  ======  =======

No crossing net is routed over the engines. In run C5 the middle channel,
nearest to the configuration unit at mid-height of the west strip, took
most of the crossing, and in run C13 it takes 80 of 144 nets.
The crossing is the configuration
path to the replay unit and back, 32 bits a cycle in each direction, the
order list appends and the status signals. In run C3, with 128-bit words
in each direction, the middle channel took 181 nets and 57 more went over
the engines. The floorplan check allows the nets that join the strips 65%
of the channels' Metal3 and Metal5 tracks, 206 of 318 in run C13.

The west strip's logic column also carries the engine buses along the
engine column on Metal2, Metal4 and TopMetal1. At 297 um wide (run C8) it
had about 618 tracks on each of Metal2 and Metal4 and about 50 on
TopMetal1 after the straps, and the via stacks of the straps closed about
a sixth of the Metal2 and Metal4 tracks. The global routes of that
placement crossed each horizontal cut of the column with 1,060 to 1,260
nets, about as many as its tracks. Of the 949 nets across the cut between
engines 0 and 1, when each buffered net is counted once from its driver to
its loads, 333 belong to the dispatcher's broadcast and the SA table's
fill responses, 138 are output beats of engines 1 to 3 whose egress slots
the full column had placed below the cut, about 160 are lifetime requests
and the lifetime SRAM's words, and about 250 are logic of the units
themselves. At 345 um
(run C13) the column has about 720 tracks on each of Metal2 and Metal4.

7. Global Route
===============

Each level is routed globally after placement and judged there, before
any detailed routing. The engine's router keeps back 65% of Metal2, 50% of
Metal3 and 15% of the layers above, and the top's 30% of Metal2 and
Metal3 and 10% of the layers above. The tracks are those of the kit's
technology LEF: 0.48 um on the vertical layers Metal2 and Metal4, 0.42 um
on Metal1, Metal3 and Metal5, and 3.28 um on TopMetal1, all starting at 0.
The results are given in the following table.

=======  ==========  ========  ========  ========  ========  =========  ==================================
Run      All layers  Metal2    Metal3    Metal4    Metal5    TopMetal1  Over capacity
=======  ==========  ========  ========  ========  ========  =========  ==================================
E3       51.9%       58.7%     65.7%     45.6%     47.0%     -          115 tracks, 0.2% of the die
C2       94.9%       125.0%    87.6%     112.6%    71.0%     159.6%     50% of the die
C3       74.4%       138.1%    90.0%     83.3%     47.1%     74.4%      187,163 tracks, 24% of the die
C5       62.4%       127.8%    68.2%     76.9%     36.0%     71.8%      105,830 tracks, 13% of the die
C13      47.7%       61.9%     46.7%     69.5%     27.7%     52.1%      7,928 tracks
=======  ==========  ========  ========  ========  ========  =========  ==================================

Run C2 used the first netlists, a share of 0.5 on Metal2 and 0.3 above,
and is given for comparison. Usage in run C13 is taken against its lower
shares, so it reads lower for the same wires. In run C5 the overflow lay
on the vertical layers of the west logic column, which held its cells at
80% of its rows after placement and carried the engine buses, and in the
bank logic between the replay columns. On the placement of run C8, lower
shares alone (30%, 30% and 10%) left 36,695 overflow tracks, and at 15%,
15% and 5% the detailed router still found 100,000 violations and did
not converge. A lower density target or a placement driven by routability
changed the overflow by 3% or less, since the west column was full. The
wider west column, the sparser TopMetal1 straps and the wider bank logic
(Sections 2.2 and 4) took the overflow from 36,695 to 7,961 tracks at the
same shares, and the detailed router then converged (runs C9 to C13). Moving the
lane arbiter between the replay banks was tried and raised it to 29,876,
because each bank's logic then had only its own height. The trials are
recorded in the run record of runs C9 to C11. The congestion map of each
level (``global_route_congestion.png`` in its layout folder) marks the
gcells over capacity, from yellow at one track to dark red at the worst,
over the macro outlines and the keep-out. The router's report holds the
20,000 worst gcells.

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

10. Clock Tree and Routing of the Top
=====================================

The top's tree drives its flip-flops, clock gates and SRAMs and the four
engine clock pins, from a root buffer at the ``clk`` pin on the south
edge. Each engine view carries the engine's own insertion delay (1.45 ns
at the slow corner in run E10) as its clock tree path, and the tree builder
reaches the engine pins that much earlier than the top's flip-flops. The
tree's own skew is bounded at 0.2 ns, and leaves hold 8 sinks at most.
After the tree, diodes stand beside every engine input pin, every gate
that an engine output drives and every input port buffer, 4,206 in run
C13, because the engine abstract carries no antenna figures and the west
ports cross the SRAM column on Metal5.

Timing repair then runs at the slow and fast corners together, first
under the function constraints with the scan controls free, then under
the shift constraints for hold alone, where ``rst_n`` reaches the reset
synchronizer's clears as a tester input. Global routing keeps back the
shares of Section 7, and the detailed router runs until it ends with no
violation, followed by up to three rounds of antenna repair and routing
again. A last stage repairs timing and limits on the extracted routed
database, routes the touched nets again and checks that routing and
antennas stay clean. Where a route leaves a violation through two rounds,
the third routes the nets near it first and off Metal1, and where the
repair on the extracted routes leaves a long net over its slew limit
less 20%, the ECO stage puts a buffer halfway along it. Every session
takes the technology LEF's via resistance, which the sign-off extraction
uses, in place of the tenth of it that the platform's RC script sets.
Design repair after placement buffers every wire longer than 1 mm, so
that no long top net reaches routing without a repeater except where it
runs along a channel, which has no rows. Run C18, against the views of run
E10 with the revised early budget of the Design Specification, Section
8.12, is the top of release 1.0, and run C22, against the views of run
E12, is the top of release 1.1 on the same floorplan. Their figures are
given in the following table, the timing on this flow's extraction and
the clock on the sign-off extraction of runs signoff-17 and signoff-28.

=================================  ==============  ==============  ==================================
Figure                             C18             C22             Note
=================================  ==============  ==============  ==================================
Mean insertion at the flip-flops   2.450 ns slow,  2.677 ns slow,  Engine pins earlier by the
                                   1.084 ns fast   1.162 ns fast   engine's own insertion
Skew at flip-flops                 0.369 ns slow,  0.261 ns slow,  Top and engine flip-flops
                                   0.155 ns fast   0.156 ns fast
Setup WNS                          +0.425 ns slow  +0.407 ns slow
Hold WNS                           +0.074 ns fast  +0.056 ns fast
Row utilization                    72.45%          72.17%          At the end, of the rows left by
                                                                   macros, halos and the keep-out
Global-route overflow              14,144 tracks   9,159 tracks    Before detailed routing
Router and antenna violations      0 and 0         0 and 0         Closed in the first round (C18)
                                                                   and in the third (C22)
Nets split by the ECO stage        2               0               One along a channel (C18)
=================================  ==============  ==============  ==================================

After the ECO stage of run C22, OpenROAD's antenna check found one net
over its ratio that the router's check had passed, and a diode was placed
beside its SRAM pin (record layout-08).

11. Checks
==========

``scripts/check_floorplan.tcl`` holds a placed level to this floorplan and
its scan targets. It reads the level's ``macros.def`` for the utilization at
the floorplan and its ``place.def`` for the rest. It checks the
utilization, the macro orientations and pin edges of Sections 3.1 and 4.1,
the engine column with equal channels of at most 40 um and no rows in
them, the 500 um east strip, the die area of at most 6.72 mm2, the keep-out,
the strip of every unit cell and the channel crossing of Section 6, the
pin sides, the four chains and their cover, the scan enable tree, and the
signal and supply layers of the flow and the layout. Utilization must lie
within one point of 62% at both levels. It prints one line for each item
and exits with 1 if any item fails or a file is missing. An item that
fails but stands in the pending list under its key is printed as open
(``utilization_LEVEL``, and ``esp_cluster:goals:die_area_um2`` for the
die area). It runs in OpenROAD:

    CHECK_LEVEL=esp_cluster openroad -no_init -exit scripts/check_floorplan.tcl

Two bad inputs are kept in ``tests/cases``, each given as ``CHECK_CASE``.
``floorplan_turned_sram.tcl`` turns one SA cache SRAM of the engine back to
R0 and moves ``job_valid`` to the west edge, and the check fails the macro,
its row and the pin sides. ``floorplan_split_strip.tcl`` turns the first
replay ESN SRAM to R270, moves the configuration unit into the east strip,
moves the top engine 10 um north and lays a row into the channel below
it, and the check fails the macro, the strip units, the channel crossing,
the engine column, the channel widths and the channel rows. It is run
with an empty pending list, so it also fails the top's utilization and
die area. The engine's case also removes every tenth row, and the check
fails its utilization.
