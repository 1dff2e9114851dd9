..
   ---------------------------------------------------------------------
   synth-01.rst    First synthesis of both levels
   ---------------------------------------------------------------------

========================================
Run synth-01: First Synthesis, Too Large
========================================

The first full RTL (commit d4aacfc) was synthesized at the slow corner
(1.08 V, 125 C) with the technology LEF for wire loads, the register policy
kept and the thread clock gates kept. The engine was synthesized with its
partition budget at each ``HDR_WIDTH``, and the top with the engines as
black boxes. Every run met 8 ns by the synthesis estimate (0.02 to 0.15 ns
to spare).

The outline follows the floorplan's formula: engine core area = cell area /
0.62 plus the two blocked macro rows (315,263 um2), engine width 1900 um,
die 2800 um x (4h + 60 um). The following table gives the result for each
width.

=========  ============  ==================  =========  ========  ======  =========
Width      Engine cells  Engine area (um2)   Top cells  Total     h (um)  Die (mm2)
=========  ============  ==================  =========  ========  ======  =========
32         39,910        652,272             53,789     213,429   729.5   8.34
64         40,009        657,284             53,789     213,825   733.3   8.38
96         40,801        667,996             53,789     216,993   744.7   8.51
128        40,394        663,353             53,789     215,365   740.9   8.47
=========  ============  ==================  =========  ========  ======  =========

No width keeps the die within the specification's 7.0 mm2, so the sizing
rule (nearest 130,000 cells among the widths that fit) selects nothing.
``HDR_WIDTH`` moved the engine by only 2%, against the third of the
cluster that the specification expects, because the engine captured header
fields into fixed registers and rewrote the outbound header in a fixed
56-byte buffer. The height limit of 610 um allows about 510,600 um2 of
engine cells, so the engine needed about 22% less logic.

The top also did not fit its strips: 916,212 um2 of cells at 62% is
1.48 mm2, against about 1.16 mm2 of placeable area in the west and east
strips less the SRAMs and the keep-out.

The following table lists the largest modules (width 128, hierarchy kept
in a separate run).

==================  ========  ========================================
Module              Cells     Cause
==================  ========  ========================================
``esp_egress``      22,965    Five 8-beat buffers of 66 bits, order list
``esp_thread_ctl``  14,811    2,801 flops and a full context mux per stage
``esp_replay``      11,071    Two banks with their own EX logic
``esp_lane_arb``    9,556     A 256-bit job buffer per engine and per lane
``esp_sa_cache``    9,459     64 tags with hold counts
``esp_completion``  7,272     Fixed 56-byte header buffer
==================  ========  ========================================

Decision: both levels are reduced in the RTL before the outline is set,
with the context read shared in the engine, the outbound header rebuilt
in the header buffer at ``HDR_WIDTH`` bits a cycle, and smaller merge and
lane buffers in the top. Not run: placement, which waits for the smaller
netlists.
