# Sundress-ESP

Sundress-ESP is the IPsec ESP cluster of a four-port gigabit VPN gateway,
implemented in IHP SG13G2 at 125 MHz. The top level, `esp_cluster`, holds
the SA parameter table, the sequence and anti-replay unit, the lifetime
counters, the dispatcher, the cipher-lane arbiter and the egress merge,
with 7 SRAMs. Four copies of one hardened partition, `esp_engine`, each with
16 packet threads and 4 SRAMs, parse the headers, build the cipher jobs and
complete the packets. The cluster has 134,884 cells at synthesis.

![Placed top level](doc/figures/cluster_placed.png)

The placed top level of run C5 (commit 0ffc334 RTL, a4391d0 flow), drawn
without supply nets by `make picture`: the SA table and lifetime SRAMs in
the west strip, the four engines (grey blocks) in the column, the replay
SRAMs facing pin to pin in the east strip and the keep-out at the
north-east corner.

**The design is not signed off.** The engine partition is routed with its
GDS and views, and its whole sign-off run gives SIGNOFF PASS (run
signoff-02). The top is placed and globally routed against the routed
engine (run C8) but does not route yet, so the cluster is not signed off.

## Targets and results

The following table gives each target of the specification against the
figure measured so far, with the run that made it. Slack figures include
OCV and uncertainty; the top's are before its clock tree.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, setup and hold | 8 ns, slack >= 0 | engine routed: setup +0.357 ns, hold +0.083 ns (sign-off, worst corners); top placed +0.108 ns, -1.010 ns after global route | signoff-02, C8 |
| Throughput, mixed SAs | <= 10 cycles per 64-byte packet | 6.97 | bench `test=workload`, commit 0ffc334 |
| Throughput, one SA | <= 10 cycles per packet | 8.0 | bench `test=one_sa`, commit 0ffc334 |
| Sequence request to grant | <= 8 cycles | 5 at every engine | bench `test=latency` |
| SA cache fill | <= 8 cycles | 4 measured, 7 worst by construction | bench `test=latency` |
| Die area | <= 7.0 mm2 | 6.983 mm2 | C5 |
| Utilization at start | 62% | engine 61.95%, top west strip 62% | E3, C5 |
| Channels between partitions | <= 40 um | 34.02 um | C5 |
| Cells | about 130,000 | 134,884 | synth-02 |
| Scan chains | 4 per level | 4 per level, all 20 flushed in simulation | E3, C8, `make check-scan` |
| Static IR drop | 1.5% per level | engine 0.02% (sign-off); top 0.61% (estimate, typical corner) | signoff-01, C5 |
| Skew at flip-flops | <= 0.7 ns | engine 0.171 ns (sign-off), top tree not built | signoff-01 |
| DC electromigration | technology limits | engine 10% of the Metal1 limit (own check on a scratch routed run); top not routed | E4 |
| Mutants (sign-off) | 85% of 30, 70% of 20 | 86.7% of 30, 90% of 20 | mutants-03 |
| Coverage (sign-off) | 90% lines and branches | passed | mutants-01 |

The runs are listed in the [Run Table](runs/runs.rst), each with its record.

## State

Closed at this stage:

- The [Design Specification](doc/specification.rst), the
  [Interface Specification](doc/interface.rst), the integration notes, the
  floorplan and the [Design Review](doc/design_review.rst) table.
- Murphi models of the SA protocol and the replay pipeline (`make model`).
- Full RTL of both levels, and a self-checking bench of twelve runs that
  passes the sign-off command's bench, coverage and mutant checks.
- Scan flush through all 20 chains of the placed netlists, and the
  four-state check that no control output is unknown after reset.
- Synthesis at the slow corner with equivalence to the RTL, and placement
  of both levels at full size with scan chains, within the slack target.
- The engine through clock tree, detailed routing (no router or antenna
  violation) and GDS, with SIGNOFF PASS from its whole sign-off run (run
  signoff-02).

Open, with their figures in the [pending list](signoff/pending):

- The top does not route yet: about 108,600 overflow tracks after global
  route (run C8), from vertical bus demand in the west logic column.
- The top's clock tree, routing and GDS, flat timing across both levels,
  the full sign-off runs, and RTL freeze (the top's routing calls for
  narrower engine ports first).
- `HDR_WIDTH` moves the engine by only 3%, against the third of the cluster
  that the specification expects.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs, at full size:
the sign-off command's lock, design, bench, coverage and mutant checks; the
four-state reset checks of both levels; synthesis of both levels; both
levels through placement and global route, each placement passing a gate
that fails on an unmatched constraint, an unconstrained endpoint, an
illegal macro, an open supply pin or negative slack not listed in
`signoff/pending`; the floorplan check; the scan flush through all 20
chains; the sign-off command's early run on each placed DEF; and the
equivalence proof of each placed netlist against the RTL. Each own check
also runs on its bad inputs in `tests/cases/` and must fail there. The run
ends with a line `ci: N passed, N failed`.

Other targets: `make model` (protocol models, outside CI), `make bench`,
`make synth`, `make layout`, `make picture`.

## Tools

The project needs the machine's `signoff` command, which is its sign-off;
only SIGNOFF PASS is signed off. Synthesis, placement and routing,
simulation and equivalence run through the team's tools, which are named
only under [tools/](tools/README.rst) with their versions and the steps
that each runs. OpenROAD draws the pictures and reads the floorplan check,
Verilator runs the bench inside the sign-off command, and rumur (Debian)
runs the protocol models.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Testbench, reference model and neighbour models |
| `model/` | Murphi protocol models |
| `constraints/` | SDC by mode, and the engine's partition budget |
| `flow/` | Floorplan, grid, scan, placement and global-route scripts |
| `scripts/` | Floorplan and scan-target check |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, floorplan, models, review |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs of the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

`build/` holds every result and is never committed.
