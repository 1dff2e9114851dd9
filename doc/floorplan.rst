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
holds the SA table, the lifetime counters, the dispatcher and the egress
merge, and an east strip holds the replay banks and the lane arbiter. The
planned regions are those of the Sundress-ESP Design Specification,
Section 7. The figures below come from the layout runs listed in Section 7
of this document.

1. Regions
==========

The regions of the cluster as laid out in run C2 are listed in the
following table. Coordinates are in um from the south-west die corner.

==============  ===============================  ===================================================
Region          Place (um)                       Contents
==============  ===============================  ===================================================
Die             2800.00 x 3054.24                8.552 mm2
Engine column   x 400 to 2300                    ``u_engine0`` to ``u_engine3`` from the south,
                                                 R0, MX, R0, MX, with 20 um channels
West strip      x 0 to 400                       SA table and lifetime SRAMs turned R90 against the
                                                 die edge, logic column x 202 to 400
East strip      x 2300 to 2800                   Replay SRAMs in two columns from the south, bank
                                                 logic between them, lane arbiter above them
Keep-out        x 2300 to 2800, y 2654 to 3054   No cells, pins or signal wires, TopMetal2 grid only
==============  ===============================  ===================================================

The channels between engines carry no cells. Their rows are cut by the
engines' 10 um halos, and the MX engines put their SRAM backs against their
neighbours' SRAM backs, so no pin faces a channel.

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
derivation for run E1 is given in the following table.

=================================  ====================  ==============================================
Item                               Value                 Source
=================================  ====================  ==============================================
A_cells                            663,691 um2           Synthesized netlist, 40,394 cells, 7,182 flops
Header buffer row with halo        1425.66 x 146.97 um   2 x 702.83 + 10 + 10 by 136.97 + 10
SA cache row with halo             1588.96 x 74.36 um    2 x 784.48 + 10 + 10 by 64.36 + 10
A_blocked                          327,684 um2           Sum of the two rows
Core height                        740.88 um             196 rows of 3.78 um
h                                  748.44 um
Utilization by the formula         61.86%
Utilization of the rows            62.02%                Cell area over the rows left after the cuts
=================================  ====================  ==============================================

2.2 Cluster
-----------

The die is 2800 um wide and 4h + 60 um tall, rounded up to whole rows. At
h = 748.44 um this is 3054.24 um, so the die is 8.552 mm2 and misses the
specification's ceiling of 7.0 mm2. The ceiling allows h up to 610 um,
which holds at most about 501,000 um2 of engine cells at 62%, so the engine
logic must shrink by about 24%. The header datapath width does not close
the gap, because the four widths from 32 to 128 synthesize within 2.5% of
each other. The lower bound on h is about 580 um, where the engine's east
pin band at position 3 still ends below the keep-out.

The top's outline follows from the engine column, so its utilization is a
result. Run C2 starts from 916,713 um2 of top cells on 1,566,415 um2 of rows,
which is 58.52% and within the 62% start target. The core is the die but
for 0.96 um on the west, so that no cell rail reaches the west edge, where
it would become a supply pin.

3. Engine
=========

3.1 Macros
----------

Every SRAM of the kit used here has all its signal pins on Metal2 along the
bottom edge of its LEF (y from 0 to 0.26 um) and its supply pins
(``VDD!``, ``VDDARRAY!``, ``VSS!``) in upright Metal4 stripes. R0 therefore
faces the pins south, MX north, R90 east and R270 west, since R90 turns
the macro counterclockwise. The engine's macros are placed as in the
following table (run E1), rows starting at the west edge of the core.

=====================================  ================================  ======  ==================  =========
Instance                               Master                            Orient  Lower left (um)     Pins face
=====================================  ================================  ======  ==================  =========
``u_hdr_buf.u_sram_high.u_macro``      RM_IHPSG13_2P_256x32_c2_bm_bist   R0      4.80, 607.69        South
``u_hdr_buf.u_sram_low.u_macro``       RM_IHPSG13_2P_256x32_c2_bm_bist   R0      717.63, 607.69      South
``u_sa_cache.u_sram_word0.u_macro``    RM_IHPSG13_1P_64x64_c2_bm_bist    MX      4.80, 3.78          North
``u_sa_cache.u_sram_word1.u_macro``    RM_IHPSG13_1P_64x64_c2_bm_bist    MX      799.28, 3.78        North
=====================================  ================================  ======  ==================  =========

Both rows leave the east end of the engine free, 479 um beside the header
row and 316 um beside the SA cache row, for the logic behind the east pins.

3.2 Pins
--------

The engine's pins are placed on the edges and bands in the following
table. Bands are in the engine's own coordinates. At least two tracks
separate neighbouring pins.

=====  ===============================================  ====================  ==============  =====
Edge   Ports                                            Band (um)             Layers          Pins
=====  ===============================================  ====================  ==============  =====
West   ``pkt_*``, ``out_*``, ``fill_*``, ``life_*``,    y 78.14 to 597.69     Metal3, Metal5  510
       ``clk``, ``rst_n``, ``scan_*``, ``test_mode``
East   ``seq_*``, ``job_*``, ``cpl_*``                  y 568.44 to 743.44    Metal3, Metal5  347
=====  ===============================================  ====================  ==============  =====

The west band lies between the SA cache row's halo and the header row's
halo. The east band is the engine's upper 180 um less the corner spacing.
At position 3, mirrored, it covers die y 2310.32 to 2485.32, which is
169 um below the keep-out.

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

The top's macros are placed as in the following table (run C2).

==============================================  ================================  ======  =================  ==========
Instance                                        Master                            Orient  Lower left (um)    Pins face
==============================================  ================================  ======  =================  ==========
``u_engine0``                                   esp_engine                        R0      400.00, 0.00       West, east
``u_engine1``                                   esp_engine                        MX      400.00, 768.44     West, east
``u_engine2``                                   esp_engine                        R0      400.00, 1536.88    West, east
``u_engine3``                                   esp_engine                        MX      400.00, 2305.32    West, east
``u_lifetime.u_sram.u_macro``                   RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 0.00         East
``u_sa_table.u_sram_word0.u_macro``             RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 1134.87      East
``u_sa_table.u_sram_word1.u_macro``             RM_IHPSG13_1P_512x64_c2_bm_bist   R90     0.96, 2269.74      East
``u_replay.u_bank0.u_sram_esn.u_macro``         RM_IHPSG13_1P_256x64_c2_bm_bist   R90     2360.00, 0.00      East
``u_replay.u_bank0.u_sram_window.u_macro``      RM_IHPSG13_1P_256x64_c2_bm_bist   R270    2681.06, 0.00      West
``u_replay.u_bank1.u_sram_esn.u_macro``         RM_IHPSG13_1P_256x64_c2_bm_bist   R90     2360.00, 804.48    East
``u_replay.u_bank1.u_sram_window.u_macro``      RM_IHPSG13_1P_256x64_c2_bm_bist   R270    2681.06, 804.48    West
==============================================  ================================  ======  =================  ==========

Each replay bank takes one row of the east strip, its ESN SRAM in the inner
column and its window SRAM in the outer column, with 202 um of bank logic
between the two pin edges. The kit's LEFs put every SRAM's signal pins on
its bottom edge, so the inner column is R90 (pins east) and the outer
column R270 (pins west). The opposite choice would turn both pin edges away
from the bank logic. A 60 um band of logic between
the engine column and the inner column serves the engines' east pins.

4.2 Pins
--------

The top's pins are placed as in the following table.

=====  ==========================================  ========================  ==============  =====
Edge   Ports                                       Band (um)                 Layers          Pins
=====  ==========================================  ========================  ==============  =====
West   ``ing_*``, ``egr_*``                        y 1038.24 to 2013.06      Metal5          422
East   ``job*``, ``cpl*``                          y 1598.96 to 2649.24      Metal3, Metal5  648
South  ``clk``, ``rst_n``, ``scan_en``,            x 202.30 to 395.00        Metal2, Metal4  40
       ``test_mode``, other ``scan_*``
South  ``scan_in[3:2]``, ``scan_out[3:2]``         x 2488.78 to 2671.06      Metal2, Metal4  4
=====  ==========================================  ========================  ==============  =====

The west pins reach the logic column across the SRAM column on Metal5.
Those SRAMs are turned, so their Metal4 supply pins run east to west and
join TopMetal1 straps through stacked vias, and the Metal5 pads of those
vias close about two thirds of the Metal5 tracks over the column. The pins
are therefore put only on open tracks, nearest to mid-height first, which
spreads them over 975 um. The east pins stand above the replay columns and
below the keep-out, beside the lane arbiter. The scan pins of chains 2 and 3
stand between the replay columns, near the east strip's flip-flops.

4.3 Keep-out
------------

The keep-out has a hard placement blockage and a routing blockage on every
signal layer from Metal1 to TopMetal1. Rows within 10 um of it are removed,
so that no cell rail ends unconnected under its edge. The TopMetal1 straps
of the top stop below it, and only TopMetal2 straps cross it.

4.4 Power grid
--------------

The top's grid is given in the following table. TopMetal2 lines are at most
5 um wide, so the wide-line spacing rule of 5 um over runs of 50 um does
not bind them, and their gaps are 25 um or more anyway.

===========  ============================  =========  =========  =============  =================================
Layer        Use                           Width      Pitch      Pair spacing   Reaches
===========  ============================  =========  =========  =============  =================================
Metal1       Cell rails                    0.44 um    Row        -              Strips, cut rows
TopMetal1    Straps in the strips          4.0 um     60 um      10 um          Rails, turned SRAMs by stacked vias
TopMetal2    Straps over the whole die     5.0 um     60 um      25 um          Engine TopMetal1 pins, TopMetal1
===========  ============================  =========  =========  =============  =================================

The static drop limit of 3% is shared as 1.5% in the engine and 1.5% in the
top. A first estimate on the placed runs E1 and C2 is given in the following
table. It is taken at the typical corner with default switching activity,
each level fed over its own top straps, and the top's figure leaves out the
engines' current, so both figures are estimates only.

=======  ===========  ==========  ==========  ===================================================
Level    Power        VDD drop    VSS drop    Worst place
=======  ===========  ==========  ==========  ===================================================
Engine   74.7 mW      0.29%       0.27%       -
Top      121 mW       2.33%       0.78%       Repair buffers at the west end of the channel
                                              between engines 0 and 1 (74 of 65,573 pins over 1.5%)
=======  ===========  ==========  ==========  ===================================================

The top's hot spot sits where the east-west wires crowd into the channel
(Section 5.1), so it is expected to move once that crossing is resolved.

5. West Strip Track Budget
==========================

The west logic column runs from the SRAM column's halo at x 202.30 to the
engine column at x 400. Its vertical tracks are about 410 on Metal2, 410 on
Metal4 and 45 on TopMetal1 after the power straps, and TopMetal1 adds about
45 over the SRAM column, for about 910 in all. Each engine's west pins carry
165 private wires (``pkt_valid``, ``pkt_credit``, 77 of ``out_``, 11 of
``fill_``, 75 of ``life_``) and 8 scan wires. The broadcast ``pkt_`` bus
has 194 wires and the broadcast fill response 139. The dispatcher and the
egress merge sit at mid-height, the lifetime logic by its SRAM in the
south, and the scan pins on the south edge. The wires across each cut are
counted in the following table.

=====================================  ====================================================  =====  =========
Cut                                    Wires                                                 Count  Of tracks
=====================================  ====================================================  =====  =========
Channel between engines 0 and 1        Broadcasts 333, engine 0 other than ``life_`` 90,     675    74%
                                       ``life_`` of engines 1 to 3 225, scan 24, resets 3
Below the merge (engines 1 and 2)      Broadcasts 333, engines 0 and 1 other than            682    75%
                                       ``life_`` 180, ``life_`` of engines 2 and 3 150,
                                       scan 16, resets 3
Above the merge                        Broadcasts 333, engines 2 and 3 other than            682    75%
                                       ``life_`` 180, ``life_`` of engines 2 and 3 150,
                                       scan 16, resets 3
Channel between engines 2 and 3        Broadcasts 333, engine 3 other than ``life_`` 90,     509    56%
                                       ``life_`` of engine 3 75, scan 8, resets 3
=====================================  ====================================================  =====  =========

The worst cut is near 680 wires, above the 500 that the plan expected,
because each engine's ``life_`` and ``out_`` buses together take 152 wires.

5.1 East-west crossing
----------------------

The engines' abstract blocks every signal layer up to TopMetal1, and
TopMetal2 carries power only, so a wire between the strips can cross the
engine column only in the three channels. Each channel is 20 um tall and
offers about 47 tracks on each of Metal3 and Metal5, about 280 in all. In
run C2, 689 signal nets join cells in both strips. Only part of them is
planned traffic (configuration writes and reads of the replay banks, the
order list appends and the status pulses), and the rest is logic that
placement split between the strips, most visibly the egress merge
(Section 7). The crossing needs about 2.5 times what the channels hold.

5.2 First global route
----------------------

A first global route was run on E1 and C2, with the usable share of tracks
cut to 0.5 on Metal2 and 0.7 on the layers above. Its results are given in
the following table.

=======  ==========  ========  ========  ========  ========  =========  ===================================
Run      All layers  Metal2    Metal3    Metal4    Metal5    TopMetal1  Over capacity
=======  ==========  ========  ========  ========  ========  =========  ===================================
E1       51.5%       49.1%     50.5%     56.2%     50.7%     -          91 tracks, 0.1% of the die
C2       94.9%       125.0%    87.6%     112.6%    71.0%     159.6%     50% of the die, worst at the west
                                                                        end of the channel between engines
                                                                        0 and 1
=======  ==========  ========  ========  ========  ========  =========  ===================================

The engine routes. The cluster does not, because of the crossing of
Section 5.1 and because the west logic column carries both the engine buses
and the cells of the west strip. Wider channels (the specification allows
40 um) would give about 560 tracks, which is still short of the crossing,
so the crossing itself must shrink, by keeping the egress merge whole in the
west strip or by moving units between the strips.

6. Scan Chains
==============

Every flip-flop is swapped for its scan twin after the floorplan, and each
level is stitched into four chains after a first global placement. The
engine's flip-flops are cut into four bands of equal count from the south,
and each band is threaded in a serpentine over stripes of 20 um with an
even stripe count, so that every chain leaves and returns on the west side
where its pins are. The top's chains 0 and 1 are the west strip's flip-flops
in two halves, and chains 2 and 3 the east strip's. The reset synchronizer
heads chain 0, first stage first, so that no chain ends on it and neither
stage gains a new load. Before the chains are cut, both stages of the
synchronizer and its test bypass are set into the row two rows above the
``rst_n`` pin and held there through the timing-driven placement, because
the placer alone had put the second stage 2 mm from the first. The chains
are given in the following table.

=========  =====================================  ======  =================================================
Level      Chain and ports                        Flops   Last flip-flop
=========  =====================================  ======  =================================================
Engine     0, ``scan_in[0]`` to ``scan_out[0]``   1796    ``u_sa_cache.tags[57][6]``
Engine     1                                      1796    ``fill_req_sa[2]``, through an end buffer
Engine     2                                      1796    ``pkt_data_in[33]``
Engine     3                                      1794    ``u_thread_ctl.g_thread[5].number[20]``
Cluster    0, ``scan_in[0]`` to ``scan_out[0]``   2792    ``u_egress.entry_data[2117]``
Cluster    1                                      2789    ``u_sa_table.u_sram_word1.read_data[60]``
Cluster    2                                      2616    ``u_replay.request_seq[217]``
Cluster    3                                      2615    ``u_egress.out_permit_thread[14]``
=========  =====================================  ======  =================================================

Engine e's chains run from the top's ``scan_in[4e+7:4e+4]`` to its
``scan_out[4e+7:4e+4]``. No lockup latch is inserted. Every flip-flop of a
level hangs on that level's one clock tree, and a chain that passes
between thread clock gates stays within that tree, so hold in shift is left
to hold repair after the tree is built. ``scan_en`` gets a root buffer and a
tree with a fanout of at most 8 (1205 nets in the engine, 1774 in the top).

7. Placement
============

Placement runs at the slow corner (1.08 V, 125 C) with scan flip-flops and
clock gates in, 5% derates, 0.24 ns setup uncertainty and ideal clocks. The
target is a worst setup slack no worse than -0.40 ns at both levels. The
runs are listed in the following table. Each took the first synthesized
netlists, with ``HDR_WIDTH`` at 128.

====  =======  ===============  ============  ===========  ==========  ===========
Run   Level    Density target   Cells (um2)   Row use      WNS (ns)    TNS (ns)
====  =======  ===============  ============  ===========  ==========  ===========
E1    Engine   0.70             801,180       74.9%        +0.738      0.000
C1    Cluster  0.70             1,195,960     76.3%        -1.366      -337.391
C2    Cluster  0.85             1,175,525     75.0%        +0.175      0.000
====  =======  ===============  ============  ===========  ==========  ===========

In E1 the worst end is the recovery check of ``u_completion.udp_length[4]``
from ``rst_n`` (+0.738 ns), and the worst clocked path runs from
``u_sa_cache.sa[2]`` to ``u_sa_cache.entry[0]`` (+0.763 ns). In C1 the west
logic column was spread so thin that paths of the egress merge missed by
1.37 ns (worst end ``u_egress.bytes_left[6]``), so the top's density target
was raised to 0.85. In both runs about a third of the egress merge's cells
(1777 and 1602 of 4853) stand in the east strip, beside the replay unit that
feeds its order list. In C2 the worst path runs from ``egr_tready`` to
``u_egress.slot_first[11]`` (+0.175 ns). The top is timed against the
engine's view written from E1, before its clock tree.

8. Checks
=========

``scripts/check_floorplan.tcl`` holds a placed level to this floorplan and
its scan targets. It reads the level's ``macros.def`` for the utilization at
the floorplan and its ``place.def`` for the rest, and checks the
utilization, the macro orientations and pin edges of Sections 3.1 and 4.1,
the keep-out, the pin sides, the four chains and their cover, the scan
enable tree, and the signal and supply layers of the flow and the layout.
It prints one line for each item and exits with 1 if any item fails or a
file is missing. It runs in OpenROAD:

    CHECK_LEVEL=esp_engine openroad -no_init -exit scripts/check_floorplan.tcl

``tests/cases/floorplan_turned_sram.tcl`` is a bad input. Given as
``CHECK_CASE``, it turns one SA cache SRAM back to R0 and moves
``job_valid`` to the west edge of the loaded engine, and the check then
fails the macro, its row and the pin sides.
