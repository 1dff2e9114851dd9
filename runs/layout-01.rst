..
   ---------------------------------------------------------------------
   layout-01.rst    First placement of both levels
   ---------------------------------------------------------------------

================================
Runs E1, C1, C2: First Placement
================================

The first netlists (run synth-01, ``HDR_WIDTH`` 128) were placed at both
levels with scan flops swapped in, four chains per level stitched by
location, and timing repair at the slow corner with the ideal clock.

The following table gives the figures.

====  ==========================  =========  =========  ==========  ===============
Run   Level                       Outline    WNS (ns)   TNS (ns)    Global route
====  ==========================  =========  =========  ==========  ===============
E1    esp_engine                  1900 x     +0.738     0           0.1% of the die
                                  748.44                            over capacity
C1    esp_cluster, density 0.70   2800 x     -1.366     -337.4      not run
                                  3054.24
C2    esp_cluster, density 0.85   2800 x     +0.175     0           50% of the die
                                  3054.24                           over capacity
====  ==========================  =========  =========  ==========  ===============

The die (8.55 mm2) was over the specification's 7.0 mm2 because the engine
logic was too large, which run synth-01 had shown. The top's first global
route (94.9% usage, worst at the west mouth of the channel between engines
0 and 1) showed that it could not route. The engines' abstracts close every
signal layer, TopMetal1 runs north to south and TopMetal2 carries power, so
top wires between the west and east strips can only pass through the
channels, about 280 tracks at 20 um. In C2, 689 nets joined cells of both
strips: the planned traffic (configuration words to and from the replay
unit, order-list appends, status) and a third of the egress merge's cells,
which the placer had pulled next to the replay unit that appends to it.

Two faults of the plan were found here. The kit's LEFs put every SRAM's
signal pins on its bottom edge, so the replay columns face pin to pin with
the inner column R90 and the outer column R270, the opposite of the plan.
The turned SRAMs' supply via stacks closed two thirds of the Metal5 tracks
over the west SRAM column, so the west pins spread over 975 um.

Decision: the top narrows its west-east traffic in the RTL (replay words 32
bits a cycle, order list kept whole in the merge), the placer holds every
unit to its strip, and the channel width follows from the crossing count
within the specification's 40 um. Not run: detailed routing, clock tree.
