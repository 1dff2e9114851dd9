..
   ---------------------------------------------------------------------
   layout-04.rst    Cluster outline for routing, clock tree and route
   ---------------------------------------------------------------------

=====================================================
Runs C9, C10: The Cluster Routes
=====================================================

Run C8 placed the top at +0.118 ns, but global routing left 108,619
overflow tracks, most of them on Metal2 and Metal4 in the west logic
column. The column was sized for the west cells at 62% of its rows, and
after scan swap, tie cells and repair it held them at 78 to 90% in every
100 um bin from the south edge to the north. Its 6,484 flip-flops are 72%
of its cell area, and a scan flip-flop takes 64 um2 against 49 um2 for a
plain one. On top of that the column carries every engine bus. The global
routes of run C8 crossed each horizontal cut of the column with 1,060 to
1,260 nets, against about 1,100 usable tracks on Metal2, Metal4 and
TopMetal1.

Trials on the placement of run C8, judged at global route, are given in
the following table. All but the first two keep back 30% of Metal2 and
Metal3 and 10% of the layers above, in place of the engine's 65%, 50%
and 15%.

=====  ==========================================================  =================  ============================
Trial  Change                                                      Overflow (tracks)  Result
=====  ==========================================================  =================  ============================
C8     As placed, engine shares                                    108,218            -
T1     No share kept back                                          4                  Bound only, no margin
T2     Shares of 30%, 30% and 10%                                  36,695             Base of the trials below
T3     Shares of 15%, 15% and 5%                                   17,636             Router 100,170, 64,584,
                                                                                      95,699 violations, stopped
T4     Density target 0.62                                         37,095             No gain, column full
T5     Density 0.75, placement driven by routability               36,359             No gain, column full
T6     T5 with the synthesis buffers removed before placement      39,553             Worse
T7     TopMetal1 pairs every 60 um in place of 30 um               20,114             Taken
T8     Six-row channels, west strip to the die ceiling             24,214             Taken
T9     T7 and T8 (run C10's outline)                               8,418              Taken
T10    T9 with the inner replay column one halo from the engines   7,961              Router 2 violations without
                                                                                      a tree; 61 in run C9
T11    T10 with the lane arbiter between the two replay banks      29,876             Worse, each bank's logic
                                                                                      then has only its own height
T12    T10 with TopMetal1 pairs every 90 um                        6,981              Not taken, drop margin
T13    T10 with density target 0.72                                13,458             Worse
=====  ==========================================================  =================  ============================

In trial T2 the cut between engines 0 and 1 was crossed by 949 nets when
each buffered net is counted once: 333 of the dispatcher's broadcast and
the SA table's fill responses, 138 output beats of engines 1 to 3 whose
egress slots the full column had placed below the cut, about 160 of the
lifetime unit and its SRAM, and about 250 of the units' own logic. The
via stacks under the TopMetal1 straps closed about a sixth of the column's
Metal2 and Metal4 tracks.

Run C9 took trial T10 through the clock tree and detailed routing. The
router converged from 78,241 violations to 61 in five passes and stopped
there, 49 of them at x 2458 to 2464 um, y 700 to 800 um, where the east
pins of engine 1 had only the 10 um halo to turn up to Metal5 over the
inner replay SRAMs. The router's check also found 416 nets over the
antenna ratio of 200 (208 to 300), on long top wires that the repair on
global routes had not foreseen.

Run C10 keeps the 40 um band beside the engines (trial T9) and, after the
first detailed route, repairs antennas on the detailed routes and routes
again from the standing wires, up to three rounds. Diodes now also stand
beside every input port buffer, since ten of the eleven antenna nets left
after the first round were ``ing_*`` wires that cross the SRAM column on
Metal5 into a delay cell (ratios 350 to 880). The rounds left three
violations of 0.20 um Metal2 spacing and no antenna net. All three lay at
x 2837.66 um, between the entries of ``A_DOUT`` and ``A_BM`` pins of the
outer (R270) replay SRAMs, which stand 0.25 um apart. Against the core
edge that column's pin strip straddled a Metal2 track (offset 0.26 to
0.52 um on the 0.48 um grid), while the inner column's pins lie between
tracks (0.12 to 0.38 um). Neither a new seed nor rerouting the six nets
with vias kept inside the pins cleared them.

Run C11 moves the outer column 0.14 um west, onto the inner column's
offset. The first detailed route ended with no violation and no antenna
net. The figures of runs C10 and C11 are given in the following table,
on this flow's own extraction.

=================================  ==================  ==================
Figure                             C10                 C11
=================================  ==================  ==================
Die                                2957.76 x 2366.28   2957.76 x 2366.28
Overflow after placement           8,418 tracks        6,367 tracks
Overflow at the route stage        11,195 tracks       6,395 tracks
Router violations left             3                   0
Antenna nets left                  1                   0
Setup WNS, slow (ns)               -                   +0.417
Hold WNS, fast (ns)                -                   +0.036
Flop skew, slow (ns)               -                   0.242
Row utilization after routing      -                   69.45%
Static drop estimate, VDD / VSS    0.64% / 0.70%       0.57% / 0.70%
=================================  ==================  ==================

The whole sign-off run on run C11 (run signoff-04) passed DRC, LVS,
antenna, routing, IR and 22 further checks, and failed four: gatesim from
two of three random starts, 118 constant outputs that the configuration
did not list, 3 engine output pins over their 300 fF load limit (up to
313.8 fF), and a removal check from ``rst_n`` at the reset synchronizer in
shift mode (-0.015 ns, fast corner). Run C12 answers them (run record
layout-05).
