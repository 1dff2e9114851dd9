# Sundress-ESP

Sundress-ESP is the IPsec ESP cluster of a four-port gigabit VPN gateway,
implemented in IHP SG13G2 at 125 MHz. The top level, `esp_cluster`, holds
the SA parameter table, the sequence and anti-replay unit, the lifetime
counters, the dispatcher, the cipher-lane arbiter and the egress merge,
with 7 SRAMs. Four copies of one hardened partition, `esp_engine`, each with
16 packet threads and 4 SRAMs, parse the headers, build the cipher jobs and
complete the packets. The cluster has 134,533 cells at synthesis.

**Release 1.0 is commit 763353b. The engine is signed off (SIGNOFF PASS);
the top is not.** The top's sign-off run ends SIGNOFF OPEN: every one of its
30 checks passes except the die-area goal, because its die of 6.999 mm2
exceeds the outline of 6.72 mm2 fixed at RTL freeze, and its rows start
at 47.62% against the start utilization of 62%. Three floorplans at that
outline did not route (record [layout-07](runs/layout-07.rst)). After the
release a new bench measurement found that one outbound SA runs at 32
cycles per 64-byte packet against the specification's 10. All three
misses stand in the [pending list](signoff/pending).

![Routed top level](doc/figures/cluster_routed.png)

The routed top level of run C18, drawn without supply nets by
`make picture`: the SA table and lifetime SRAMs against the west edge with
the logic column beside them, the four engines (light blue blocks) in the
column with 22.68 um channels, the replay SRAMs facing pin to pin in the
east strip, and the keep-out at the north-east corner.

## Targets and results

The following table gives each target of the specification against the
figure measured by the release run (record [release-01](runs/release-01.rst)),
which rebuilt both levels at commit 763353b from a clean checkout with
`make signoff`. Slack figures include OCV and uncertainty, and the sign-off
figures are the worst over its corners.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock, setup and hold | 8 ns, slack >= 0 | engine: setup +0.513 ns, hold +0.065 ns; top: setup +0.254 ns, hold +0.059 ns (sign-off, the engines by their views) | signoff-16, signoff-17 | yes |
| Flat timing across both levels | slack >= 0 | setup +0.426 ns (function, slow), hold +0.070 ns (function and shift, slow); every engine port meets in all four placements, the worst by +0.091 ns of hold | `make flat` on C18 and E10 | yes |
| Throughput, mixed SAs | <= 10 cycles per 64-byte packet | 6.97 | bench `test=workload` in signoff-17 | yes |
| Throughput, one SA | <= 10 cycles per packet | inbound 8.0 (signoff-17); outbound 32.0, measured after the release (record [mutants-04](runs/mutants-04.rst)) | bench `test=one_sa` | inbound yes, outbound **no** (pending) |
| Sequence request to grant | <= 8 cycles | 5 at every engine | bench `test=latency` in signoff-17 | yes |
| SA cache fill | <= 8 cycles | 4 measured, 7 worst by construction | bench `test=latency` in signoff-17 | yes |
| Engine outline | <= 1,092,000 um2 | 1,091,664 um2 (1900.00 x 574.56 um) | E10 | yes |
| Top outline | <= 6,720,000 um2 | 6,998,888 um2 (2957.76 x 2366.28 um) | C18 | **no** (pending) |
| Utilization at start | 62% +- 1 of the rows | engine 62.02%; top 47.62% | E10, C18 | engine yes, top **no** (pending) |
| Channels between partitions | <= 40 um | 22.68 um | C18 | yes |
| Cells | about 130,000 | 134,533 at synthesis | synthesis of E10 and C18 | yes |
| Scan chains | 4 per level | 4 per level, all 20 flushed in simulation of the final netlists | `make check-scan` on C18 and E10 | yes |
| Static IR drop | 1.5% per level | engine 0.03%, top 0.12% (sign-off, supplies ideal at the TopMetal1 and TopMetal2 pins) | signoff-16, signoff-17 | yes |
| Skew at flip-flops | <= 0.7 ns | 0.369 ns slow, 0.155 ns fast over the top's flip-flops and the engines' (own check on the sign-off extraction); engine alone 0.170 ns | `make targets` on signoff-16, signoff-17 | yes |
| DC electromigration | technology limits | worst wire at 23.8% of its limit (top, VSS on Metal1), 14.8% in the engine; worst via 5.6% (own check on the sign-off currents) | `make targets` on signoff-16, signoff-17 | yes |
| Mutants (sign-off) | 26 of 30, 14 of 20 | engine 27 of 30 and 16 of 20, top 26 of 30 and 18 of 20 in the release; 28, 18, 26 and 19 with the bench of record [mutants-04](runs/mutants-04.rst) | signoff-16, signoff-17, mutants-04 | yes |
| Coverage (sign-off) | 90% lines and branches | top 99.7% lines, 98.3% branches | signoff-17 | yes |
| DRC and LVS | kit decks clean | engine and top clean (the top's with the engines as signed-off black boxes) | signoff-16, signoff-17 | yes |
| Antennas, layer by layer | ratio < 200 | worst 199.87 on the whole GDS, engines and SRAMs in it (own check, diodes counted only from the layer that joins them) | `make targets` on C18 | yes |

The runs are listed in the [Run Table](runs/runs.rst), each with its record.

## State

The RTL of both levels is frozen at commit c6a83c4 (Design
Specification, Section 10). Closed in release 1.0:

- The [Design Specification](doc/specification.rst), the
  [Interface Specification](doc/interface.rst), the
  [integration notes](doc/integration.rst) with the hand-off manifest, the
  [floorplan](doc/floorplan.rst) and the
  [Design Review](doc/design_review.rst) table.
- Murphi models of the SA protocol and the replay pipeline (`make model`).
- Full RTL of both levels, and a self-checking bench of twelve runs that
  passes the sign-off command's bench, coverage and mutant checks.
- Both levels through synthesis, placement, clock tree, detailed routing
  with no router or antenna violation, an ECO stage on the extracted
  routed database, and GDS merged with the SRAM and engine GDS, each
  routed netlist proved equal to the RTL.
- The partition budget's one revision from flat timing: the engine
  outputs `job_data`, `seq_req_*` and `out_*` keep 0.1 ns of hold at
  their pins (record [layout-06](runs/layout-06.rst)).
- The engine's whole sign-off run with SIGNOFF PASS (signoff-16), also
  with the release bars (signoff-18), and the top's with every check
  passed but the die-area goal (signoff-17 OPEN, and FAIL with the release
  bars in signoff-19).
- The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty
  per corner, netlists, SPEF per corner and stand-alone SDC per mode,
  with the budget and the flat timing per placement.

Open, with their figures in the [pending list](signoff/pending):

- The top's die exceeds the outline of 6.72 mm2, and its rows start at
  47.62% instead of 62%. At the outline the west logic column is 202 to
  227 um wide, and its middle cut needs about 1,300 vertical tracks
  against 855 to 945 (record [layout-07](runs/layout-07.rst)).
- On one outbound SA the cluster sends one 64-byte packet every 32
  cycles, against 10: each packet may leave only after the one before it
  on the SA has left egress, and that loop through the merge's permit takes
  about 32 cycles. The bench measured it after the release (record
  [mutants-04](runs/mutants-04.rst)); the design is unchanged.
- `HDR_WIDTH` moves the engine by only 3%, against the third of the cluster
  that the specification expects.

Weaknesses: global routing of the top leaves 14,144 overflow tracks,
which the detailed router closes in its first round; two nets, one of
them along a channel, which has no rows, are still split by the routed
ECO stage;
after the release the bench gained tests that catch four more mutants,
and three in the top's draw and four in the engine's still survive
(record mutants-04), each argued to change nothing that the specification
defines, or only an outbound delay that the missed rate above hides. The
bench of release 1.0 is that of commit 763353b; the later tests have run
through the bench, coverage and mutant checks, not the gate-level runs.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs, at full size:
the sign-off command's lock, design, bench, coverage and mutant checks; the
four-state reset checks of both levels; synthesis of both levels; both
levels through placement, clock tree, detailed routing, the ECO stage and
GDS, each stage passing a gate that fails on an unmatched constraint, an
unconstrained endpoint, an illegal macro, an open supply pin or negative
slack not listed in `signoff/pending`, and each route failing on a router
or antenna violation; the floorplan check; the scan flush through all 20
chains; flat timing across both levels in both modes at the slow and fast
corners; the sign-off command's early run on each placed DEF; and the
equivalence proof of each routed netlist against the RTL. Each own check
also runs on its bad inputs in `tests/cases/` and must fail there. The run
ends with a line `ci: N passed, N failed`. A clean clone with an empty
HOME passed all 11 steps in 29 minutes on 15 cores at commit 277d613,
after the later bench tests, and laid out both levels bit for bit as the
release run did (a trial at c6ec11b beside a sign-off run took 34).

`make signoff` rebuilds both levels to GDS, runs the sign-off command whole
on both levels, and then the project's own checks: the targets, flat
timing, the scan flush of the final netlists and the reset checks. It took 86
minutes (5,179 s on 8 threads) from a clean checkout at commit 763353b. `make handoff` then writes the
hand-off views into `build/handoff` and checks them. Other targets:
`make model` (protocol models, outside CI), `make bench`, `make synth`,
`make layout`, `make flat`, `make picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. Synthesis, placement and routing,
simulation and equivalence run through the team's tools, which are named
only under [tools/](tools/README.rst) with their versions and the steps
that each runs. OpenROAD draws the pictures and reads the floorplan check,
OpenSTA runs the flat timing and writes the stand-alone constraints,
KLayout merges the GDS and runs the TopMetal2 spacing and layer-by-layer
antenna checks, Verilator runs the bench inside the sign-off command, and
rumur (Debian) runs the protocol models.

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
