# Sundress-ESP

Sundress-ESP is the IPsec ESP cluster of a four-port gigabit VPN gateway,
implemented in IHP SG13G2 at 125 MHz. The top level, `esp_cluster`, holds
the SA parameter table, the sequence and anti-replay unit, the lifetime
counters, the dispatcher, the cipher-lane arbiter and the egress merge,
with 7 SRAMs. Four copies of one hardened partition, `esp_engine`, each with
16 packet threads and 4 SRAMs, parse the headers, build the cipher jobs and
complete the packets. The cluster has 136,019 cells at synthesis.

**Release 1.4 is commit 9db6c8b. The engine is signed off (SIGNOFF
PASS), also with the release bars; the top is not.** After it only the
documents and the hand-off rules changed (record
[release-05](runs/release-05.rst)). Release 1.3
is commit 44f3962, release 1.2 is commit d979a02, release 1.1 is commit
db66c4b and release 1.0 is commit 763353b. Release 1.4 closes two
departures of the dummy-packet change (findings D4 and D5): an inbound
dummy packet (next header 59) with a good ICV now commits whatever its
padding, and a committed dummy counts toward its SA's lifetime like a
forwarded packet (Interface Specification, Sections 4.2 and 4.4). The fix
is made as it would be on silicon already built: 14 spare cells of
release 1.3 are rewired in the engine's metal layers (run E15, Design
Specification, Section 12, and record [metal-01](runs/metal-01.rst)). No
cell is added, removed, moved or changed, fill included, an XOR of the
GDS by layer finds only Metal1 to Metal5 and Via1 to Via4 changed, and
the fixed netlist is proved equal to the new RTL, release 1.2's with a
second patch in [eco/metal/](eco/metal/). The top keeps run C24 whole
with the fixed engine (run C25). make still rebuilds releases 1.1 to 1.3
bit for bit. The top's sign-off run ends SIGNOFF OPEN on two items. Its
die is 6.999 mm2 against the outline of 6.72 mm2 fixed at RTL freeze,
with its rows at 48.04% against the start utilization of 62% (three
floorplans at that outline did not route, record
[layout-07](runs/layout-07.rst)), and the command's frozen check refuses
a top kept whole (a `tool:` row, with a byte comparison standing in). Both
stand in the [pending list](signoff/pending).

![Routed top level](doc/figures/cluster_routed.png)

The routed top level of run C22, drawn without supply nets by
`make picture`: the SA table and lifetime SRAMs against the west edge with
the logic column beside them, the four engines (light blue blocks) in the
column with 22.68 um channels, the replay SRAMs facing pin to pin in the
east strip, and the keep-out at the north-east corner.

## Targets and results

The following table gives each target of the specification against the
figure measured by the release run of release 1.4 (record
[release-05](runs/release-05.rst)), which rebuilt every level at commit
9db6c8b from a clean checkout with `make signoff`. The engine's figures
are those of the fixed engine (run E15), and the top's those of run C25,
run C24 with the fixed engine. Release 1.3's figure stands beside each
where it moved. Slack figures include OCV and uncertainty, and the
sign-off figures are the worst over its corners.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock, setup and hold | 8 ns, slack >= 0 | engine: setup +0.400 ns (release 1.3: +0.444), hold +0.062 ns; top: setup +0.197 ns (+0.197), hold +0.048 ns (+0.048) (sign-off, the engines by their views) | signoff-58, signoff-59 | yes |
| Flat timing across both levels | slack >= 0 | setup +0.386 ns (function, slow; release 1.3: +0.406), hold +0.046 ns (function and shift, fast; +0.045); every engine port meets in all four placements, the worst by +0.058 ns of hold (`job_data[85]`, placement 2; release 1.3: +0.057) | `make check-flat-metal` on C25 and E15 | yes |
| Throughput, mixed SAs | <= 10 cycles per 64-byte packet | 6.68 | bench `test=workload` in signoff-59 | yes |
| Throughput, one SA | <= 10 cycles per packet in each direction | 8.00, the worse of inbound 8.00 and outbound 7.24; also run on both final netlists | bench `test=one_sa` in signoff-58, signoff-59 | yes |
| Sequence request to grant | <= 8 cycles | 5 at every engine | bench `test=latency` in signoff-59 | yes |
| SA cache fill | <= 8 cycles | 4 measured, 7 worst by construction | bench `test=latency` in signoff-59 | yes |
| Engine outline | <= 1,092,000 um2 | 1,091,664 um2 (1900.00 x 574.56 um), kept by the metal fix | E15 | yes |
| Top outline | <= 6,720,000 um2 | 6,998,888 um2 (2957.76 x 2366.28 um) | C25 | **no** (pending) |
| Utilization at start | 62% +- 1 of the rows | engine 62.24%; top 48.04% | E12, C22 | engine yes, top **no** (pending) |
| Channels between partitions | <= 40 um | 22.68 um | C25 | yes |
| Cells | about 130,000 | 136,019 at synthesis, as in release 1.2; the spare stage of release 1.3 added 1,025 spare and tie cells to each engine and 1,014 to the top, and the metal fix adds none | synthesis of E13 and C22, runs E14, C24 and E15 | yes |
| Scan chains | 4 per level | 4 per level, all 20 flushed in simulation of the final netlists; the fix uses no spare flip-flop, and the 35 spare flip-flops of each engine and the top's 64 stay off the chains | `make check-scan-metal` on C25 and E15 | yes |
| Static IR drop | 1.5% per level | engine 0.02%, top 0.13% (sign-off, supplies ideal at the TopMetal1 and TopMetal2 pins), as in release 1.3 | signoff-58, signoff-59 | yes |
| Skew at flip-flops | <= 0.7 ns | 0.265 ns slow (release 1.3: 0.264 ns), 0.156 ns fast over the top's flip-flops and the engines'; engine alone 0.177 ns (0.176 ns) (own check on the sign-off extraction, spare flip-flops with tied clocks left out) | `make targets-metal` | yes |
| DC electromigration | technology limits | worst wire at 18.6% of its limit (top, VSS on Metal1) and 10.7% in the engine, worst via 5.8%, as in release 1.3 (own check on the sign-off currents) | `make targets-metal` | yes |
| Mutants (sign-off) | 26 of 30, 14 of 20 | engine 29 of 30 and 18 of 20; top with release 1.4's RTL 26 of 30 and 19 of 20; 41 mutants by hand on the lines of the RTL patch, of which 39 are caught and 2 argued equivalent; the frozen top of release 1.1 25 of 30 (runs signoff-37 and signoff-44, record [mutants-05](runs/mutants-05.rst)) | signoff-58, signoff-59 | release 1.4 yes, frozen top **no** (pending, tool) |
| Coverage (sign-off) | 90% lines and branches | engine 100% lines and 99.2% branches (release 1.3: 99.0%); top 99.7% and 98.5% (98.4%) | signoff-58, signoff-59 | yes |
| DRC and LVS | kit decks clean | engine and top clean with the kit's main and extra rules (the top's with the engines as signed-off black boxes); the kit's density rules, run once outside the release's gate, are given in the Integration Notes, Section 11 | signoff-58, signoff-59 | yes |
| Antennas, layer by layer | ratio < 200 | worst 199.91 on the whole GDS of the top, engines and SRAMs in it (release 1.3: 199.91), and 199.74 on the fixed engine alone, as on run E14 (own check, diodes counted only from the layer that joins them) | `make targets-metal` on C25, `make metal-checks` on E15 | yes |

The runs are listed in the [Run Table](runs/runs.rst), each with its record.

## State

The RTL of both levels was frozen at commit c6a83c4 (Design
Specification, Section 10), and release 1.1 changes it for the outbound
order rule alone (Section 4.6). The RTL of release 1.1 is held by the
specification's lock, and release 1.2 changes the engine for the dummy
packet by the patches in `eco/`, which make applies to a copy under
`build/eco/src`, and by an ECO on the routed engine (Section 5.4).
Release 1.3 changes no RTL: it adds spare cells to the routed layouts of
release 1.2 (Section 11). Release 1.4 changes the engine's completion
stage again by a second patch in `eco/metal/`, applied to a copy under
`build/metal/src`, and by a fix in metal on the spares of release 1.3
(Section 12). Closed:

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
- The metal fix of release 1.4: the specifications first (Interface
  Specification, Sections 2.4, 4.2 and 4.4; Design Specification,
  Sections 5.4 and 12), the message model with fault variant 13 turned
  round and new variants 14 and 15, an independent review of the change
  and its fix (findings M1 to M7 of the Design Review, D4 and D5 passed),
  the bench patch (`eco/metal/tb.patch`), whose dummy cases fail on release
  1.3's RTL and pass on release 1.4's (`make check-metal-bench`), with 41
  hand mutants on the patch's lines, and the fix on run E14's routed
  database (`make metal`, runs E15 and C25): the points where the routed
  netlist differs from the new synthesis, a written fix of 14 spares on
  named nets checked against their RTL functions and simulated against the
  new synthesis at all 218 changed inputs, and a stage that connects the
  spares and routes only the touched nets with no cell added, removed,
  moved or changed. The fixed engine passes its whole sign-off with its
  frozen table against run E14, also with the release bars; both netlists
  are proved equal to release 1.4's RTL; the scan flush, the reset checks,
  flat timing, the layer-by-layer antenna check and the XOR of the masks
  pass (`make metal-checks`).

![Metal fix of the engine](doc/figures/engine_metal_fix.png)

The fixed engine of run E15, drawn by `make metal-picture`: the 14 spares
that the fix uses (dark red) with lines to every cell on their nets (blue
for D4, green for D5), the other spares (light red) and the SRAMs (grey).

![Spare clusters of the engine](doc/figures/engine_spares.png)

The engine of run E14 with its spare cells (red), tie cells (blue) and
cluster centres (crosses), drawn by `make spare-pictures`; the SRAMs are
grey.

Open, with their figures in the [pending list](signoff/pending):

- The sign-off command's frozen check cannot judge the tops of releases
  1.2 and 1.4, whose layouts are runs C22 and C24 kept whole: it refuses
  a start layout that equals the final one, and the goals on its figures
  then have none. These rows' reasons start with `tool:`, and the byte
  comparison of the top's final DEF and netlist with its start in
  `make eco-cluster` and `make metal-cluster` stands in, with a copy of
  one cell moved as its bad case.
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
  is not listed for each spare flip-flop (finding R1; the fix of release
  1.4 uses no flip-flop), no spare flip-flop lies within 100 um of the
  read data of the lifetime and SA-table SRAMs (R2), the kit's density
  rules are not part of the sign-off command's run (R8; run once on
  release 1.4, where the base layers pass, and Metal2 to TopMetal2 in
  both levels and Metal1 in the top miss their minimum for want of metal
  fill, Integration Notes, Section 11), and the boxes of the trial fixes are typed
  in (R11; the 17 inputs are worked out from the real patch in Design
  Specification, Section 12.2).
- From the fix's review: no test resets an engine while a dummy waits for
  its lifetime acknowledgement (finding M7).
- Departure D6: the cluster never sends an outbound dummy packet.

Weaknesses: global routing of the top leaves 9,159 overflow tracks, which
the detailed router closes in its third round; the top's setup margin at
sign-off fell from +0.254 to +0.195 ns on the merge's buffer read (record
[layout-08](runs/layout-08.rst)); in the mutant draws, four top survivors
and engine survivor 105 are argued to change nothing that the
specification defines (records mutants-04 and mutants-05). Survivor 105
fails an assertion of the thread control in the simulator, but the sign-off
command simulates its mutants without assertions. The metal fix costs the
engine 44 ps of setup at sign-off (+0.444 to +0.400 ns) on the path from
the padding length through D4's spare into a thread's state bit, after
drivers were added where the first mapping lost 0.18 ns. The fix's
mapping takes the spares of one master in turn, so D5's copy of the
DECIDE gate stands 164 um from its load where a joint choice would be
nearer. The bench reads the counts after a fixed pause (150 cycles, 300
after the many-dummies case), its run on release 1.3 raises the error
limit to reach the grepped lines, one hand mutant is caught only through
the timing of one case at its seed, and two are argued equivalent from
traces, not proved. Up to release 1.3 the hand-off sessions that write
the stand-alone constraints, compare them and write the top's Liberty
views read the frozen design's layouts whatever release was asked for;
the hand-off rules give them the release's layouts since commit 74df13b,
after the release commit, so the views of releases 1.2 and 1.3 that the
tags of those releases write are of the frozen layouts (Integration Notes,
Section 8.4). The ECO's patch adds
loads to nets of the decoded thread numbers, and the engine's worst setup
path at sign-off (into a thread's clock gate enable) lost 9 ps. Releases
1.2 and 1.3 keep two departures from ESP for dummy packets: one with bad
padding is dropped as an error without a commit, and dummies do not count
toward the SA's byte lifetime (findings D4 and D5, fixed in release 1.4).
The bench of release 1.2 waits a fixed 150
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
were made on both levels of releases 1.3 and 1.4 and not for release 1.2.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs, at full size, in
three lanes side by side, the last of which splits in two once the spare
stage is built: the sign-off command's lock, design, bench,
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
bench checks of both configurations with spares; and release 1.4's lock,
design and bench checks of both configurations of the metal fix, its
bench on release 1.3's RTL, which must fail on the dummy cases, the
synthesis of its RTL, the metal fix of both levels to GDS, the proof of
the fixed engine against its RTL and the check of the committed list of
spares used. Each own check also runs
on its bad inputs in `tests/cases/` or beside its rule and must fail
there. The run ends with a line `ci: N passed, N failed`. A clean clone of
commit 8d6be98, which differs from release 1.4's commit only in documents
and the hand-off rules, passed all 29 steps in 20 minutes (1,209 s) on 15
cores with an empty HOME and nothing else running.
Release 1.3's 23 steps had taken 25 minutes (1,497 s) beside its release
run's top sign-off, and release 1.2's 17 steps 24 minutes (1,410 s) with
nothing else running.

The whole sign-off runs, the own checks on the final layouts and the
hand-off views run only in `make signoff` and `make handoff*`, outside
CI. `make signoff` rebuilds every level to GDS (releases 1.1 and 1.2,
the spare stage of release 1.3 and the metal fix of release 1.4),
compares the GDS of releases 1.1 to 1.3 with their sums of record
release-04 (`make check-releases-metal`), and signs off release 1.4: the
sign-off command whole on the fixed engine, then side by side on the top,
with the release bars on both levels, and the own checks (proofs, scan
flush, reset checks, flat timing, the list of spares used, the fix's bad
cases, the engine's layer-by-layer antennas, the XOR of the masks, and
the targets). The configurations of releases 1.1 to 1.3 stand on their
records (release-02 to release-04), and `make signoff-frozen`,
`make signoff-eco` and `make signoff-spare` run them again. It took 89
minutes (5,311 s on 8 threads, the ECO, spare and metal stages pinned at
4) from a clean checkout beside the locked limits at commit 9db6c8b
(record [release-05](runs/release-05.rst)).
`make handoff` writes the hand-off views into `build/handoff` and checks
them, `make handoff-eco` writes those of release 1.2 into
`build/eco/handoff`, `make handoff-spare` those of release 1.3 into
`build/spare/handoff` and `make handoff-metal` those of release 1.4 into
`build/metal/handoff`, each listing the views that changed from the
release before. The kit's density rules run through the sign-off command
on configurations of their own (`signoff/esp_*_metal_density.toml`, with
`--only drc`), outside the release's gate. Other targets: `make model`
(protocol models, outside CI), `make bench`, `make synth`, `make layout`,
`make eco`, `make spare`, `make metal`, `make trials`, `make flat`,
`make picture`, `make spare-pictures`, `make metal-picture`.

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
| `eco/` | Release 1.2's RTL and bench patches, the make rules of the ECO on the frozen design, the trial fixes that size the spares (`eco/trial/`), and release 1.4's patches, written fix, make rules, mask comparison and hand mutants (`eco/metal/`) |
| `spare/` | Release 1.3's spare plan settings and make rules, the generated lists of spares and clusters, the fixes that the spares must cover and their readiness check, and the generated list of spares that release 1.4's fix uses and leaves |
| `designs/` | Design files of the engine and of the ECO's patched copies |
| `constraints/` | SDC by mode, and the engine's partition budget |
| `flow/` | Layout stages of both levels, from the floorplan to the ECO, spare and metal stages and GDS, and the views |
| `scripts/` | Floorplan and scan-target check, flat timing, own target checks, hand-off checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, floorplan, models, review |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs of the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

`build/` holds every result and is never committed.
