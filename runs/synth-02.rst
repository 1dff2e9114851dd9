..
   ---------------------------------------------------------------------
   synth-02.rst    Synthesis of the reduced RTL and the width choice
   ---------------------------------------------------------------------

===========================================
Run synth-02: Reduced RTL, HDR_WIDTH Chosen
===========================================

Both levels were cut after run synth-01 (commits 33ab61a and 0ffc334) and
synthesized again with the same settings: slow corner, technology LEF for
wire loads, registers kept, the engine at each ``HDR_WIDTH`` with its
partition budget, the top with the engines as black boxes. The outline
follows the floorplan's formula, engine width 1900 um, engine core area =
cell area / 0.62 plus the two blocked macro rows.

The following table gives the result for each width. The die here is the
plan's formula, 2800 x (4h + 60) um.

=========  ============  ==================  =========  ========  ======  =========
Width      Engine cells  Engine area (um2)   Top cells  Total     h (um)  Die (mm2)
=========  ============  ==================  =========  ========  ======  =========
32         26,399        460,810             29,288     134,884   567.0   6.52
64         26,535        462,478             29,288     135,428   570.8   6.56
96         27,081        470,433             29,288     137,612   574.6   6.60
128        27,245        471,999             29,288     138,268   578.3   6.65
=========  ============  ==================  =========  ========  ======  =========

Every width keeps the die within 7.0 mm2, and 32 gives the total nearest
130,000 cells, so ``HDR_WIDTH`` is 32. The engine's cell area fell from
663,353 to 460,810 um2 and the top's from 916,212 to 637,525 um2. The
synthesis estimate meets 8 ns at every width (0.11 to 0.27 ns to spare).
For the top it reports a miss of 0.16 ns on ``rst_n`` through the reset
bypass mux, a path that the function constraints cut and that placement
timing meets.

The width moves the engine by only 3% (26,399 to 27,245 cells), against
the third of the cluster that the specification expects at 32. Only the
parser's step datapath scales with the width. The 16 thread contexts (about
2,600 flip-flops), the 64 cache tags and the port flip-flops do not, and the
completion stage works in 64-bit egress beats whatever the width. This is a
difference from the specification's sizing assumption and is listed as a
weakness. At 32 the bench gives 6.97 cycles per packet (mixed SAs) and 8.0
on one SA, within the limit of 10.

At h = 567 um the plan's die (2328 um tall) would be shorter than the west
column of three turned 512x64 SRAMs (2353 um). The layout derives the
channels and the west strip from the areas instead (run layout-02).
