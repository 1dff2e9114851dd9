# Sundress-ESP

Sundress-ESP is the IPsec ESP cluster of a four-port gigabit VPN gateway,
implemented in IHP SG13G2 at 125 MHz. The top level, `esp_cluster`, holds
the SA parameter table, the sequence and anti-replay unit, the lifetime
counters, the dispatcher, the cipher-lane arbiter and the egress merge,
with 7 SRAMs. Four copies of one hardened partition, `esp_engine`, each with
16 packet threads and 4 SRAMs, parse the headers, build the cipher jobs and
complete the packets. The cluster has 136,019 cells at synthesis.

**Release 1.3 is commit 44f3962. The engine is signed off (SIGNOFF
PASS), also with the release bars; the top is not.** After it only the
documents and the hand-off rules changed (record
[release-04](runs/release-04.rst)). Release 1.2 is commit
d979a02, release 1.1 is commit db66c4b and release 1.0 is commit 763353b.
Release 1.3 is a base-layer revision of release 1.2's layouts that carries
spare cells in both levels, so that a functional fix found after tape-out
can be made in the metal layers alone (Design Specification, Section 11,
and record [spare-01](runs/spare-01.rst)). A scripted stage places 46
clusters of 771 spares in each engine and 76 clusters of 735 spares in
the top into the fill of the routed layouts of release 1.2, ties every
input through the kit's tie cells, and routes only the tie nets: no
existing cell moves, and both netlists are proved equal to release 1.2's
RTL. The engine's mix is sized from trial fixes of two open departures of
release 1.2 (findings D4 and D5), which it covers twice over within reach
of the nets that they drive. make still rebuilds releases 1.1 and 1.2 bit
for bit. The RTL is release 1.2's: release 1.1's frozen RTL with the
patches in [eco/](eco/) (record [eco-01](runs/eco-01.rst)), which treat an
inbound ESP dummy packet (next header 59) as the protocol asks. The top's
sign-off run ends SIGNOFF OPEN on its die area alone: 6.999 mm2 against
the outline of 6.72 mm2 fixed at RTL freeze, with its rows at 48.04%
against the start utilization of 62% (three floorplans at that outline did
not route, record [layout-07](runs/layout-07.rst)). Its mutant draw
passes (26 of 30), where the frozen top of release 1.1 still catches 25 of
30 against 26 (a `tool:` row). All stand in the
[pending list](signoff/pending).

![Routed top level](doc/figures/cluster_routed.png)

The routed top level of run C22, drawn without supply nets by
`make picture`: the SA table and lifetime SRAMs against the west edge with
the logic column beside them, the four engines (light blue blocks) in the
column with 22.68 um channels, the replay SRAMs facing pin to pin in the
east strip, and the keep-out at the north-east corner.

## Targets and results

The following table gives each target of the specification against the
figure measured by the release run of release 1.3 (record
[release-04](runs/release-04.rst)), which rebuilt every level at commit
44f3962 from a clean checkout with `make signoff`. The engine's figures
are those of the engine with spares (run E14), and the top's those of run
C24, the top with its spares and the engines'. Release 1.2's figure
stands beside each where it moved. Slack figures include OCV and
uncertainty, and the sign-off figures are the worst over its corners.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock, setup and hold | 8 ns, slack >= 0 | engine: setup +0.444 ns (release 1.2: +0.449), hold +0.062 ns; top: setup +0.197 ns (+0.195), hold +0.048 ns (sign-off, the engines by their views) | signoff-49, signoff-50 | yes |
| Flat timing across both levels | slack >= 0 | setup +0.406 ns (function, slow; release 1.2: +0.409), hold +0.045 ns (function and shift, fast); every engine port meets in all four placements, the worst by +0.057 ns of hold | `make check-flat-spare` on C24 and E14 | yes |
| Throughput, mixed SAs | <= 10 cycles per 64-byte packet | 6.68 | bench `test=workload` in signoff-50 | yes |
| Throughput, one SA | <= 10 cycles per packet in each direction | 8.00, the worse of inbound 8.00 and outbound 7.24; also run on both final netlists | bench `test=one_sa` in signoff-49, signoff-50 | yes |
| Sequence request to grant | <= 8 cycles | 5 at every engine | bench `test=latency` in signoff-50 | yes |
| SA cache fill | <= 8 cycles | 4 measured, 7 worst by construction | bench `test=latency` in signoff-50 | yes |
| Engine outline | <= 1,092,000 um2 | 1,091,664 um2 (1900.00 x 574.56 um), kept by the spare stage | E14 | yes |
| Top outline | <= 6,720,000 um2 | 6,998,888 um2 (2957.76 x 2366.28 um) | C24 | **no** (pending) |
| Utilization at start | 62% +- 1 of the rows | engine 62.24%; top 48.04% | E12, C22 | engine yes, top **no** (pending) |
| Channels between partitions | <= 40 um | 22.68 um | C24 | yes |
| Cells | about 130,000 | 136,019 at synthesis, as in release 1.2; the spare stage adds 1,025 spare and tie cells to each engine and 1,014 to the top | synthesis of E13 and C22, runs E14 and C24 | yes |
| Scan chains | 4 per level | 4 per level, all 20 flushed in simulation of the final netlists; the 35 spare flip-flops of each engine and the top's 64 stay off the chains | `make check-scan-spare` on C24 and E14 | yes |
| Static IR drop | 1.5% per level | engine 0.02%, top 0.13% (sign-off, supplies ideal at the TopMetal1 and TopMetal2 pins), as in release 1.2 | signoff-49, signoff-50 | yes |
| Skew at flip-flops | <= 0.7 ns | 0.264 ns slow, 0.156 ns fast over the top's flip-flops and the engines'; engine alone 0.176 ns (own check on the sign-off extraction, spare flip-flops with tied clocks left out), as in release 1.2 | `make targets-spare` | yes |
| DC electromigration | technology limits | worst wire at 18.6% of its limit (top, VSS on Metal1) and 10.7% in the engine, as in release 1.2; the engine's VDD rose from 8.0% to 8.5% and the top's from 17.2% to 17.5%; worst via 5.8% (own check on the sign-off currents) | `make targets-spare` | yes |
| Mutants (sign-off) | 26 of 30, 14 of 20 | engine 29 of 30 and 18 of 20; top with release 1.2's RTL 26 of 30 and 19 of 20; the frozen top of release 1.1 25 of 30 (runs signoff-37 and signoff-44, record [mutants-05](runs/mutants-05.rst)) | signoff-49, signoff-50 | release 1.3 yes, frozen top **no** (pending, tool) |
| Coverage (sign-off) | 90% lines and branches | engine 100% lines and 99.0% branches; top 99.7% and 98.4% | signoff-49, signoff-50 | yes |
| DRC and LVS | kit decks clean | engine and top clean with the kit's main and extra rules (the top's with the engines as signed-off black boxes) | signoff-49, signoff-50 | yes |
| Antennas, layer by layer | ratio < 200 | worst 199.91 on the whole GDS, engines and SRAMs in it, as in release 1.2 (own check, diodes counted only from the layer that joins them); on run C23 it was located at the top's own net `u_dispatch.pkt_data[18]`, a Metal4 wire at the input of `rebuffer6405`, not in a kit macro (record spare-01), and it was not located again on run C24 | `make targets-spare` on C24 | yes |

The runs are listed in the [Run Table](runs/runs.rst), each with its record.

## State

The RTL of both levels was frozen at commit c6a83c4 (Design
Specification, Section 10), and release 1.1 changes it for the outbound
order rule alone (Section 4.6). The RTL of release 1.1 is held by the
specification's lock, and release 1.2 changes the engine for the dummy
packet by the patches in `eco/`, which make applies to a copy under
`build/eco/src`, and by an ECO on the routed engine (Section 5.4).
Release 1.3 changes no RTL: it adds spare cells to the routed layouts of
release 1.2 (Section 11). Closed:

- The [Design Specification](doc/specification.rst), the
  [Interface Specification](doc/interface.rst), the
  [integration notes](doc/integration.rst) with the hand-off manifest, the
  [floorplan](doc/floorplan.rst) and the
  [Design Review](doc/design_review.rst) table.
- Murphi models of the SA protocol, the outbound order rule and the
  replay pipeline (`make model`), with fault variants that must fail.
- Full RTL of both levels, and a self-checking bench of twelve runs that
  passes the sign-off command's bench, coverage and gate-level checks. Its
  one_sa run judges both directions on one SA with a verdict, and its
  order run checks the sequence order of every outbound SA under
  diversion over all four engines, completions out of order from both
  lanes, every outbound drop and egress holds of up to 300 cycles.
- Both levels through synthesis, placement, clock tree, detailed routing
  with no router or antenna violation, an ECO stage on the extracted
  routed database, an antenna stage on the top that OpenROAD's check
  judges, and GDS merged with the SRAM and engine GDS, each routed netlist
  proved equal to the RTL.
- The partition budget's one revision from flat timing: the engine
  outputs `job_data`, `seq_req_*` and `out_*` keep 0.1 ns of hold at
  their pins (record [layout-06](runs/layout-06.rst)).
- The engine's whole sign-off run with SIGNOFF PASS (signoff-27 in
  release 1.1, signoff-36 rebuilt in release 1.2), also with the release
  bars (signoff-29), and the top's with every check passed but the
  die-area goal and the mutant draw (signoff-28 and signoff-37 OPEN, and
  FAIL with the release bars in signoff-30).
- The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty
  per corner, netlists, SPEF per corner and stand-alone SDC per mode,
  with the budget and the flat timing per placement.
- The dummy-packet change of release 1.2: the specifications and the
  review's findings D1 to D7, the message model with the new case and
  fault variants 12 and 13, the bench's dummy cases in its errors run
  (`eco/tb.patch`), which fail on the frozen RTL (`make check-eco-bench`)
  and pass on the patched RTL, and the ECO stage on run E12's routed
  database (`make eco`): the points where the routed netlist differs from
  the patched synthesis, a patch of 242 cells for the 48 changed register
  inputs with 195 dead cells removed, a repair held to the patch, every
  other cell locked, incremental routing, antenna rounds, fill and GDS.
  It is a base-layer ECO, since the engine has no spare cells. The patched
  engine passes its whole sign-off with its frozen table (signoff-38), its
  netlist is proved equal to the patched RTL, and the scan flush, the
  reset checks and flat timing pass on the ECO's layouts. The top keeps
  run C22 whole (run C23).
- The spare cells of release 1.3: the plan in the Design Specification
  (Section 11) and the Integration Notes (Section 10), sized from trial
  fixes of findings D4 and D5 (`make trials`) and reviewed (findings R1 to
  R12 of the Design Review), the generated plans and lists of spares with
  their sites in each level and in each engine placement
  ([spare/](spare/)), and the spare stage on the routed databases of runs
  E13 and C23 (`make spare`, runs E14 and C24), which holds every
  existing cell, routes only the tie nets and repeats bit for bit at its
  pinned thread count. The engine with spares passes its whole sign-off
  with its frozen table, also with the release bars; both netlists are
  proved equal to release 1.2's RTL; the scan flush, the reset checks,
  flat timing and the readiness check of the trial fixes pass
  (`make spare-checks`).

![Spare clusters of the engine](doc/figures/engine_spares.png)

The engine of run E14 with its spare cells (red), tie cells (blue) and
cluster centres (crosses), drawn by `make spare-pictures`; the SRAMs are
grey.

Open, with their figures in the [pending list](signoff/pending):

- The sign-off command's frozen check cannot judge the top of release
  1.2, whose layout is run C22's kept whole: it refuses a start layout
  that equals the final one, and the goals on its figures then have none.
  These rows' reasons start with `tool:`, and the byte comparison of the
  top's final DEF and netlist with run C22's in `make eco-cluster` stands
  in, with a copy of one cell moved as its bad case.
- The top's die exceeds the outline of 6.72 mm2, and its rows start at
  48.04% instead of 62%. At the outline the west logic column is 202 to
  227 um wide, and its middle cut needs about 1,300 vertical tracks
  against 855 to 945 (record [layout-07](runs/layout-07.rst)).
- The frozen top's mutant draw catches 25 of 30 against 26 (runs
  signoff-35 and signoff-37). Survivor 14 (a bit of the header reader's
  step compare) differs only at a step that the reader never reaches, and
  the sign-off command proved it equivalent in release 1.0 and on release
  1.2's RTL (run signoff-39, 26 of 30), but leaves its proof undecided
  within its budget on release 1.1's RTL; a retry with a patience of 10 in
  place of 3 left it undecided too, since that setting does not lengthen
  the proof's budget. This
  row's reason starts with `tool:`, and `make check-proofs` stands in:
  a PDR proof with SymbiYosys that the reader's finish equals the
  mutated compare in every reachable state, which fails on a wrong bit
  as its bad case.
- `HDR_WIDTH` moves the engine by only 3%, against the third of the cluster
  that the specification expects.
- From the spare plan's review: the nearest ungated clock leaf with room
  is not listed for each spare flip-flop (finding R1), no spare flip-flop
  lies within 100 um of the read data of the lifetime and SA-table SRAMs
  (R2), the kit's density rules are not checked by the sign-off command in
  any release (R8), and the boxes of the trial fixes are typed in, with 17
  of D5's 186 changed register inputs not worked out (R11).

Weaknesses: global routing of the top leaves 9,159 overflow tracks, which
the detailed router closes in its third round; the top's setup margin at
sign-off fell from +0.254 to +0.195 ns on the merge's buffer read (record
[layout-08](runs/layout-08.rst)); in the mutant draws, four top survivors
and engine survivor 105 are argued to change nothing that the
specification defines (records mutants-04 and mutants-05). Survivor 105
fails an assertion of the thread control in the simulator, but the sign-off
command simulates its mutants without assertions. The ECO's patch adds
loads to nets of the decoded thread numbers, and the engine's worst setup
path at sign-off (into a thread's clock gate enable) lost 9 ps. Release
1.2 keeps two departures from ESP for dummy packets: one with bad padding
is dropped as an error without a commit, and dummies do not count toward
the SA's byte lifetime (findings D4 and D5). The bench waits a fixed 150
cycles for lifetime updates before it reads the counts, and its mutant
draw puts no mutant on the patch's lines, which 24 mutants run by hand
cover instead (record eco-01). The spares of release 1.3 could not all
stand within 100 um of every logic cell where the rows are full: along x
plus y, 7 to 13% of the engine's logic cells and 23 to 28% of the top's
have no spare gate of a given master within 100 um, and 36.5% and 39.8%
no spare flip-flop, and 11 of the engine's clusters and 12 of the top's
have no flip-flop. The spare stage's router moved the wires of 614
existing nets in the engine and 1,048 in the top, among them 34 and 28
clock nets, whose cells and connections are unchanged. The top's DRC with
the kit's extra rules ran in the release runs. The sign-off command's
`--release` runs, whose bars leave those rules out above 10,000 cells,
were made on both levels of release 1.3 and not for release 1.2.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs, at full size, in
three lanes side by side: the sign-off command's lock, design, bench,
coverage and mutant checks, the four-state reset checks of both levels,
the proof of the header reader's finish that stands in for the undecided
mutant with its bad case, the lock, design and bench checks of both ECO
configurations, and the patched bench's run on the frozen RTL, which must
fail on a dummy packet; synthesis of both levels and both levels through
placement, clock tree, detailed routing, the ECO stage, the top's antenna
stage and GDS, each stage passing a gate that fails on an unmatched
constraint, an unconstrained endpoint, an illegal macro, an open supply
pin or negative slack not listed in `signoff/pending`, and each route
failing on a router or antenna violation, then the floorplan check, the
scan flush through all 20 chains, the four-state reset checks on the final
netlists, flat timing across both levels in both modes at the slow and
fast corners, the sign-off command's early run on each placed DEF and the
equivalence proof of each routed netlist against the RTL; and, once both
levels are routed, the engine's logic ECO to GDS with the top's GDS merged
with it, the proof of the ECO's netlist against the patched RTL, the
spare stage of both levels to GDS with the check of the committed lists
of spares and the readiness check of the trial fixes, the proofs of both
netlists with spares against release 1.2's RTL, and the lock, design and
bench checks of both configurations with spares. Each own check also runs
on its bad inputs in `tests/cases/` or beside its rule and must fail
there. The run ends with a line `ci: N passed, N failed`. A clean clone of
commit 44f3962 with an empty HOME passed all 23 steps in 25 minutes
(1,497 s) on 15 cores beside the release run's top sign-off; release
1.2's 17 steps had taken 24 minutes (1,410 s) with nothing else running.

The whole sign-off runs, the own checks on the final layouts and the
hand-off views run only in `make signoff` and `make handoff*`, outside
CI. `make signoff` rebuilds every level to GDS (releases 1.1 and 1.2 and
the spare stage of release 1.3), compares the GDS of releases 1.1 and 1.2
with their sums of record release-03 (`make check-earlier-releases`), and
signs off release 1.3: the sign-off command whole on the engine with
spares, then side by side on the top, with the release bars on both
levels, and the own checks (proofs, scan flush, reset checks, flat timing,
readiness, lists, and the targets). The configurations of releases 1.1 and
1.2 stand on their records (release-02 and release-03), and
`make signoff-frozen` and `make signoff-eco` run them again. It took 139
minutes (8,312 s on 8 threads, the ECO and spare stages pinned at 4) from
a clean checkout beside the locked limits at commit d0d4f54, with the
targets at 44f3962 (record [release-04](runs/release-04.rst)).
`make handoff` writes the hand-off views into `build/handoff` and checks
them, `make handoff-eco` writes those of release 1.2 into
`build/eco/handoff`, and `make handoff-spare` those of release 1.3 into
`build/spare/handoff`, each listing the views that changed from the
release before. Other targets: `make model` (protocol models, outside CI),
`make bench`, `make synth`, `make layout`, `make eco`, `make spare`,
`make trials`, `make flat`, `make picture`, `make spare-pictures`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. Synthesis, placement and routing,
simulation and equivalence run through the team's tools, which are named
only under [tools/](tools/README.rst) with their versions and the steps
that each runs. OpenROAD draws the pictures, reads the floorplan check
and judges and repairs the top's antennas after the ECO stage, because the
router's own check passed a net that the sign-off command's failed,
OpenSTA runs the flat timing and writes the stand-alone constraints,
KLayout merges the GDS and runs the TopMetal2 spacing and layer-by-layer
antenna checks, Verilator runs the bench inside the sign-off command,
SymbiYosys runs the reader proof, and rumur (Debian) runs the protocol
models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, reference model and neighbour models |
| `model/` | Murphi protocol models |
| `eco/` | Release 1.2's RTL and bench patches, the make rules of the ECO on the frozen design, and the trial fixes that size the spares (`eco/trial/`) |
| `spare/` | Release 1.3's spare plan settings and make rules, the generated lists of spares and clusters, the fixes that the spares must cover and their readiness check |
| `designs/` | Design files of the engine and of the ECO's patched copies |
| `constraints/` | SDC by mode, and the engine's partition budget |
| `flow/` | Layout stages of both levels, from the floorplan to the ECO stage and GDS, and the views |
| `scripts/` | Floorplan and scan-target check, flat timing, own target checks, hand-off checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, floorplan, models, review |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs of the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

`build/` holds every result and is never committed.
