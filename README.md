# Sundress-ESP

Sundress-ESP is the IPsec ESP cluster of a four-port gigabit VPN gateway,
implemented in IHP SG13G2 at 125 MHz. The top level, `esp_cluster`, holds
the SA parameter table, the sequence and anti-replay unit, the lifetime
counters, the dispatcher, the cipher-lane arbiter and the egress merge,
with 7 SRAMs. Four copies of one hardened partition, `esp_engine`, each with
16 packet threads and 4 SRAMs, parse the headers, build the cipher jobs and
complete the packets. The cluster has 135,731 cells at synthesis.

**Release 1.1 is commit db66c4b. The engine is signed off (SIGNOFF PASS);
the top is not.** Release 1.0 is commit 763353b. Release 1.1 changes the
outbound order rule, so that one outbound SA runs at one 64-byte packet
per 7.24 cycles where release 1.0 took 33.00, against the specification's
10. The top's sign-off run ends SIGNOFF OPEN, with 29 checks passed and
two open: its die of 6.999 mm2
exceeds the outline of 6.72 mm2 fixed at RTL freeze, with its rows at
48.04% against the start utilization of 62% (three floorplans at that
outline did not route, record [layout-07](runs/layout-07.rst)), and its
mutant draw catches 25 of 30 against 26, because the sign-off command
leaves one mutant undecided that its own proof had settled in release
1.0. All three stand in the [pending list](signoff/pending).

![Routed top level](doc/figures/cluster_routed.png)

The routed top level of run C22, drawn without supply nets by
`make picture`: the SA table and lifetime SRAMs against the west edge with
the logic column beside them, the four engines (light blue blocks) in the
column with 22.68 um channels, the replay SRAMs facing pin to pin in the
east strip, and the keep-out at the north-east corner.

## Targets and results

The following table gives each target of the specification against the
figure measured by the release run (record [release-02](runs/release-02.rst)),
which rebuilt both levels at commit db66c4b from a clean checkout with
`make signoff`. Slack figures include OCV and uncertainty, and the sign-off
figures are the worst over its corners.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock, setup and hold | 8 ns, slack >= 0 | engine: setup +0.458 ns, hold +0.062 ns; top: setup +0.195 ns, hold +0.048 ns (sign-off, the engines by their views) | signoff-27, signoff-28 | yes |
| Flat timing across both levels | slack >= 0 | setup +0.409 ns (function, slow), hold +0.045 ns (function and shift, fast); every engine port meets in all four placements, the worst by +0.056 ns of hold | `make check-flat` on C22 and E12 | yes |
| Throughput, mixed SAs | <= 10 cycles per 64-byte packet | 6.68 (6.97 in release 1.0) | bench `test=workload` in signoff-28 | yes |
| Throughput, one SA | <= 10 cycles per packet in each direction | 8.00, the worse of inbound 8.00 and outbound 7.24 (release 1.0: outbound 33.00); also run on both final netlists | bench `test=one_sa` in signoff-27, signoff-28 | yes |
| Sequence request to grant | <= 8 cycles | 5 at every engine | bench `test=latency` in signoff-28 | yes |
| SA cache fill | <= 8 cycles | 4 measured, 7 worst by construction | bench `test=latency` in signoff-28 | yes |
| Engine outline | <= 1,092,000 um2 | 1,091,664 um2 (1900.00 x 574.56 um) | E12 | yes |
| Top outline | <= 6,720,000 um2 | 6,998,888 um2 (2957.76 x 2366.28 um) | C22 | **no** (pending) |
| Utilization at start | 62% +- 1 of the rows | engine 62.24%; top 48.04% | E12, C22 | engine yes, top **no** (pending) |
| Channels between partitions | <= 40 um | 22.68 um | C22 | yes |
| Cells | about 130,000 | 135,731 at synthesis | synthesis of E12 and C22 | yes |
| Scan chains | 4 per level | 4 per level, all 20 flushed in simulation of the final netlists | `make check-scan` on C22 and E12 | yes |
| Static IR drop | 1.5% per level | engine 0.02%, top 0.13% (sign-off, supplies ideal at the TopMetal1 and TopMetal2 pins) | signoff-27, signoff-28 | yes |
| Skew at flip-flops | <= 0.7 ns | 0.261 ns slow, 0.156 ns fast over the top's flip-flops and the engines'; engine alone 0.174 ns (own check on the sign-off extraction) | `make targets` on signoff-27, signoff-28 | yes |
| DC electromigration | technology limits | worst wire at 18.6% of its limit (top, VSS on Metal1), 9.1% in the engine; worst via 5.8% (own check on the sign-off currents) | `make targets` on signoff-27, signoff-28 | yes |
| Mutants (sign-off) | 26 of 30, 14 of 20 | engine 29 of 30 and 18 of 20; top 25 of 30 and 19 of 20 (record [mutants-05](runs/mutants-05.rst)) | signoff-27, signoff-28 | engine yes, top **no** (pending, tool) |
| Coverage (sign-off) | 90% lines and branches | top 99.7% lines, 98.4% branches; engine 100% and 99.0% | signoff-28 | yes |
| DRC and LVS | kit decks clean | engine and top clean with the kit's main and extra rules (the top's with the engines as signed-off black boxes) | signoff-27, signoff-28 | yes |
| Antennas, layer by layer | ratio < 200 | worst 199.91 on the whole GDS, engines and SRAMs in it (own check, diodes counted only from the layer that joins them) | `make targets` on C22 | yes |

The runs are listed in the [Run Table](runs/runs.rst), each with its record.

## State

The RTL of both levels was frozen at commit c6a83c4 (Design
Specification, Section 10), and release 1.1 changes it for the outbound
order rule alone (Section 4.6). Closed:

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
- The engine's whole sign-off run with SIGNOFF PASS (signoff-27), also
  with the release bars (signoff-29), and the top's with every check
  passed but the die-area goal and the mutant draw (signoff-28 OPEN, and
  FAIL with the release bars in signoff-30).
- The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty
  per corner, netlists, SPEF per corner and stand-alone SDC per mode,
  with the budget and the flat timing per placement.

Open, with their figures in the [pending list](signoff/pending):

- The top's die exceeds the outline of 6.72 mm2, and its rows start at
  48.04% instead of 62%. At the outline the west logic column is 202 to
  227 um wide, and its middle cut needs about 1,300 vertical tracks
  against 855 to 945 (record [layout-07](runs/layout-07.rst)).
- The top's mutant draw catches 25 of 30 against 26. Survivor 14 (a bit
  of the header reader's step compare) differs only at a step that the
  reader never reaches, and the sign-off command proved it equivalent in
  release 1.0 but leaves its proof undecided within its budget on the new
  RTL; a retry with a patience of 10 in place of 3 left it undecided
  too, since that setting does not lengthen the proof's budget. This
  row's reason starts with `tool:`, and `make check-proofs` stands in:
  a PDR proof with SymbiYosys that the reader's finish equals the
  mutated compare in every reachable state, which fails on a wrong bit
  as its bad case.
- `HDR_WIDTH` moves the engine by only 3%, against the third of the cluster
  that the specification expects.

Weaknesses: global routing of the top leaves 9,159 overflow tracks, which
the detailed router closes in its third round; the top's setup margin at
sign-off fell from +0.254 to +0.195 ns on the merge's buffer read (record
[layout-08](runs/layout-08.rst)); in the mutant draws, four top survivors
and engine survivor 105 are argued to change nothing that the
specification defines (records mutants-04 and mutants-05). Survivor 105
fails an assertion of the thread control in the simulator, but the sign-off
command simulates its mutants without assertions. The top's DRC with the
kit's extra rules ran in run signoff-28; the release bars leave those
rules out above 10,000 cells.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs, at full size:
the sign-off command's lock, design, bench, coverage and mutant checks; the
four-state reset checks of both levels; the proof of the header reader's
finish that stands in for the undecided mutant, with its bad case;
synthesis of both levels; both levels through placement, clock tree,
detailed routing, the ECO stage, the top's antenna stage and GDS, each
stage passing a gate that fails on an unmatched constraint, an
unconstrained endpoint, an illegal macro, an open supply pin or negative
slack not listed in `signoff/pending`, and each route failing on a router
or antenna violation; the floorplan check; the scan flush through all 20
chains; the four-state reset checks on the final netlists; flat timing
across both levels in both modes at the slow and fast
corners; the sign-off command's early run on each placed DEF; and the
equivalence proof of each routed netlist against the RTL. Each own check
also runs on its bad inputs in `tests/cases/` and must fail there. The run
ends with a line `ci: N passed, N failed`. A clean clone of commit
db66c4b with an empty HOME passed all 13 steps in 40 minutes (2,400 s) on 15 cores, beside the release's
`make signoff` on 8 threads and a run of the top's mutant check; an
earlier clean clone of commit 09ccd66, without the reset checks on the
final netlists, passed its 12 steps in 34 minutes beside one sign-off
run.

`make signoff` rebuilds both levels to GDS, runs the sign-off command whole
on both levels, and then the project's own checks: the targets, flat
timing, the scan flush of the final netlists, the reset checks on the RTL
and the final netlists, and the reader proof. It took 114 minutes
(6,866 s on 8 threads, beside a CI run) from a clean checkout at commit
db66c4b (record [release-02](runs/release-02.rst)).
`make handoff` then writes the
hand-off views into `build/handoff` and checks them. Other targets:
`make model` (protocol models, outside CI), `make bench`, `make synth`,
`make layout`, `make flat`, `make picture`.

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
| `constraints/` | SDC by mode, and the engine's partition budget |
| `flow/` | Layout stages of both levels, from the floorplan to the ECO stage and GDS, and the views |
| `scripts/` | Floorplan and scan-target check, flat timing, own target checks, hand-off checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, floorplan, models, review |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs of the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

`build/` holds every result and is never committed.
