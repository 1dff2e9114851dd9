# Sundress-ESP

Sundress-ESP is the IPsec ESP cluster of a four-port gigabit VPN gateway,
implemented in IHP SG13G2 at 125 MHz. The top level, `esp_cluster`, holds
the SA parameter table, the sequence and anti-replay unit, the lifetime
counters, the dispatcher, the cipher-lane arbiter and the egress merge,
with 7 SRAMs. Four copies of one hardened partition, `esp_engine`, each with
16 packet threads and 4 SRAMs, parse the headers, build the cipher jobs and
complete the packets. The cluster has 137,662 cells at synthesis (26,931 in
each engine and 29,938 in the top).

**Release 1.5 is commit 78b2170. The engine is signed off (SIGNOFF PASS);
the top is not.** After it only this README changed. Release 1.5 computes the UDP checksum
of an outbound packet under an IPv6 outer header, which release 1.4 sent as
0, and drops an inbound one whose checksum is 0 (Interface Specification,
Sections 2.4, 4.2, 4.3 and 7). The crypto subsystem returns the sum of the
bytes that it writes in the trailer bits of an outbound completion, and the
engine completes the checksum from its template's sum and the fields that
it writes, at the packet rate (Design Specification, Section 4.9). Both
levels are laid out anew (runs E16 and C26, record
[layout-09](runs/layout-09.rst)) with a flow that times the flat assembly
and writes the engine's views at the specification's RC corners, and puts
a buffer beside every engine pin, so that no engine output carries more
than the budget's 50 fF. The input side of the budget is not met: the
budget drives each engine input from `sg13g2_buf_4` with an ideal edge,
and the edges that the top's pin buffers give are up to 103.8 ps
against 32.9 ps (pending, with its figures). The top's sign-off
run ends SIGNOFF OPEN on its die area alone: its die is 6.999 mm2 against
the outline of 6.72 mm2 fixed at RTL freeze, with its rows at 47.98%
against the start utilization of 62% (three floorplans at that outline
did not route, record [layout-07](runs/layout-07.rst)). These misses
stand in the [pending list](signoff/pending). Release 1.4 is commit 9db6c8b, release
1.3 commit 44f3962, release 1.2 commit d979a02, release 1.1 commit db66c4b
and release 1.0 commit 763353b. The make rules, scripts and configurations
of the ECO, the spare cells and the metal fix of releases 1.2 to 1.4 stay
in the tree but outside the build and CI, and they run at commit 01e0066.

![Routed top level](doc/figures/cluster_routed.png)

The routed top level of run C26, drawn without supply nets by
`make picture`: the SA table and lifetime SRAMs against the west edge with
the logic column beside them, the four engines (light blue blocks) in the
column with 22.68 um channels, the replay SRAMs facing pin to pin in the
east strip, and the keep-out at the north-east corner.

## Targets and results

The following table gives each target of the specification against the
figure measured on runs E16 and C26 in the working tree of release 1.5
(record [layout-09](runs/layout-09.rst)), with release 1.4's figure
beside it where it moved. Slack figures include OCV and uncertainty, and
the sign-off figures are the worst over its corners.

| Target | Limit | Measured | Run | Met |
|---|---|---|---|---|
| Clock, setup and hold | 8 ns, slack >= 0 | engine: setup +0.459 ns (release 1.4: +0.400), hold +0.068 ns (+0.062); top: setup +0.306 ns (+0.197), hold +0.038 ns (+0.048) (sign-off, the engines by their views) | signoff-66, signoff-67 | yes |
| Flat timing across both levels | slack >= 0 | setup +0.130 ns (function, slow, maximum RC), hold +0.018 ns (fast, minimum RC); every engine port meets in all four placements, the worst by +0.765 ns of setup (`scan_out[1]`, placement 2) and +0.149 ns of hold (`life_hard[23]`, placement 2); release 1.4, at the nominal RC: +0.386 ns and +0.046 ns flat, +0.058 ns at a port | `make check-flat` on C26 and E16 | yes |
| Engine budget at the top's pins | 50 fF at each output, an edge no slower than `sg13g2_buf_4`'s at each input | loads at most 28.5 fF; 1,696 of 1,732 inputs slower than the budget, the worst 103.8 ps against 32.9 ps (slow corner) | `make flat` on C26 and E16 | loads yes, edges **no** (pending) |
| Throughput, mixed SAs | <= 10 cycles per 64-byte packet | 6.62 | bench `test=workload` in signoff-66 | yes |
| Throughput, one SA | <= 10 cycles per packet in each direction | 8.00, the worse of inbound and outbound; one home engine shared by an outbound and an inbound SA 9.00 with an IPv4 template and 8.39 with an IPv6 UDP one (seed 2) | bench `test=one_sa` in signoff-66 | yes |
| Sequence request to grant | <= 8 cycles | 5 at every engine | bench `test=latency` in signoff-66 | yes |
| SA cache fill | <= 8 cycles | 4 measured, 7 worst by construction | bench `test=latency` in signoff-66 | yes |
| Engine outline | <= 1,092,000 um2 | 1,091,664 um2 (1900.00 x 574.56 um), the 150 rows fixed at RTL freeze | E16 | yes |
| Top outline | <= 6,720,000 um2 | 6,998,888 um2 (2957.76 x 2366.28 um) | C26 | **no** (pending) |
| Utilization at start | 62% +- 1 of the rows | engine 62.91% (release 1.4's RTL would give 62.2%); top 47.98% | E16, C26 | engine yes, top **no** (pending) |
| Channels between partitions | <= 40 um | 22.68 um | C26 | yes |
| Cells | about 130,000 | 137,662 at synthesis | synthesis of E16 and C26 | yes |
| Scan chains | 4 per level | 4 per level, all 20 flushed in simulation of the final netlists | `make check-scan SCAN_STAGE=final` | yes |
| Static IR drop | 1.5% per level | engine 0.03%, top 0.11% (sign-off, supplies ideal at the TopMetal1 and TopMetal2 pins) | signoff-66, signoff-67 | yes |
| Skew at flip-flops | <= 0.7 ns | 0.269 ns slow, 0.154 ns fast over the top's flip-flops and the engines'; engine alone 0.156 ns (own check on the sign-off extraction) | `make targets` | yes |
| DC electromigration | technology limits | worst wire at 17.9% of its limit in the top and 12.4% in the engine (own check on the sign-off currents) | `make targets` | yes |
| Mutants (sign-off) | 26 of 30, 14 of 20 | engine 29 of 30 and 18 of 20; top 26 of 30 and 19 of 20, its survivors those argued in record mutants-04 | signoff-66, signoff-67 | yes |
| Coverage (sign-off) | 90% lines and branches | engine 100% lines and 99.1% branches; top 99.7% and 98.5% | signoff-66, signoff-67 | yes |
| DRC and LVS | kit decks clean | engine and top clean with the kit's main and extra rules (the top's with the engines as signed-off black boxes); the kit's density rules, run once on release 1.4 outside the release's gate, are given in the Integration Notes, Section 11 | signoff-66, signoff-67 | yes |
| Antennas, layer by layer | ratio < 200 | worst 199.84 on the whole GDS of the top, engines and SRAMs in it (own check, diodes counted only from the layer that joins them) | `make targets` on C26 | yes |

The runs are listed in the [Run Table](runs/runs.rst), each with its record.

## State

The RTL of both levels was frozen at commit c6a83c4 (Design
Specification, Section 10), and release 1.1 changed it for the outbound
order rule alone. The RTL of release 1.1 is held by the specification's
lock, so every later change is a patch in `eco/` that make applies to a
copy in `build/src`: the dummy packet of release 1.2 (`eco/`), its fix of
release 1.4 (`eco/metal/`) and the IPv6 UDP checksum of release 1.5
(`eco/checksum/`). Synthesis, the layout, the bench, the reset checks and
the reader proof read that copy. Closed:

- The [Design Specification](doc/specification.rst), the
  [Interface Specification](doc/interface.rst), the
  [integration notes](doc/integration.rst) with the hand-off manifest, the
  [floorplan](doc/floorplan.rst) and the
  [Design Review](doc/design_review.rst) table, with findings C1 to C6 of
  two reviews of the checksum change (Section 9).
- Murphi models of the SA protocol, the outbound order rule and the
  replay pipeline (`make model`), with fault variants that must fail.
- Full RTL of both levels, and a self-checking bench of twelve runs that
  passes the sign-off command's bench, coverage and gate-level checks. The
  crypto model writes the IV, ciphertext and ICV of every outbound job and
  returns their sum, and the reference model computes each IPv6 UDP
  checksum from those bytes. The rewrite run starts with the checksum
  cases (a worked case, random templates, checksums that compute to 0 and
  need end-around carries, inbound checksums of 0 and others), and
  `make check-checksum-bench` shows them failing on release 1.4's RTL and
  passing on release 1.5's. The one_sa run holds one home engine shared by
  two SAs to 10 cycles per packet with each template.
- Both levels through synthesis, placement, clock tree, detailed routing
  with no router or antenna violation, an ECO stage on the extracted
  routed database, an antenna stage on the top that OpenROAD's check
  judges, and GDS merged with the SRAM and engine GDS, each routed netlist
  proved equal to the RTL. The top puts a buffer beside each of the 3,164
  engine pins that both levels use (Design Specification, Section 8.12).
- The engine's views and the flat timing at the specification's RC
  corners from the sign-off command's extraction, with a check that fails
  on any other parasitics and a report of every engine pin's load and
  input edge against the budget in each placement.
- The partition budget's one revision from flat timing: the engine
  outputs `job_data`, `seq_req_*` and `out_*` keep 0.1 ns of hold at
  their pins (record [layout-06](runs/layout-06.rst)).
- The engine's whole sign-off run with SIGNOFF PASS (signoff-66), and
  the top's with every check passed but the die-area goal (signoff-67, SIGNOFF OPEN).
- The hand-off views of both levels (`make handoff`): GDS, LEF, Liberty
  per corner, netlists, SPEF per corner and stand-alone SDC per mode,
  with the budget and the flat timing per placement.

Open, with their figures in the [pending list](signoff/pending):

- The input edges at the engine pins. The budget's driver has an ideal
  input edge, which no single buffer beside a pin gives from the edges of
  the top's nets; a buffer and two inverters at each input do, but they
  filled the west logic column beside engines 0 and 3 until detailed
  routing failed (Design Specification, Section 8.12). Meeting it needs a
  second revision of the budget, which the specification does not allow,
  or room in the floorplan.
- The top's die exceeds the outline of 6.72 mm2, and its rows start at
  47.98% instead of 62%. At the outline the west logic column is 202
  to 227 um wide, and its middle cut needs about 1,300 vertical tracks
  against 855 to 945 (record [layout-07](runs/layout-07.rst)).
- `HDR_WIDTH` moves the engine by only 3%, against the third of the cluster
  that the specification expects.
- The kit's density rules are not part of the sign-off command's run (run
  once on release 1.4, where the base layers pass, and Metal2 to TopMetal2
  in both levels and Metal1 in the top miss their minimum for want of
  metal fill, Integration Notes, Section 11).
- No test resets an engine while a dummy waits for its lifetime
  acknowledgement (finding M7).
- Departure D6: the cluster never sends an outbound dummy packet.

Weaknesses: the layouts of release 1.5 carry no spare cells, so a later
fix needs base layers; the spare stage of release 1.3 was not run on them.
The engine starts at 62.91% of its rows, within 0.09 points of the
utilization limit. The top's route stage reads its setup on the extracted
routes and leaves it to the ECO stage, whose gate judges it: the port
paths into the egress merge and the lane arbiter read up to 0.31 ns short
after routing (record layout-09). Hold repair on the global routes' estimates
was taken out of the top's route stage, because it put up to 2.4 ns of
delay cells on port paths for misses that the extracted routes did not
show. The buffers beside the engine inputs stand 23 um from their pins on
the median and up to 69 um, and the outputs' 45 um and 95 um, because the
pins are 0.84 um apart. Engine pins with a buffer beside them get no edge
diode. The bench's shared-home case with an IPv4 template reaches 9.40
cycles per packet at one of 13 seeds (8.27 at the best), close to the
limit of 10, on release 1.4's RTL as on release 1.5's. In the mutant draws,
four top survivors and engine survivor 105 are argued to change nothing
that the specification defines (records mutants-04 and mutants-05).
Survivor 105 fails an assertion of the thread control in the simulator,
but the sign-off command simulates its mutants without assertions. The
top's DRC with the kit's extra rules ran in the sign-off run signoff-67.

## Test command

    make ci

`.ci/run` installs what is missing and calls it. It runs, at full size, in
two lanes side by side: the patched copy of the sources, the sign-off
command's lock, design, bench, coverage and mutant checks, the four-state
reset checks of both levels, the proof of the header reader's finish with
its bad case, and the bench's checksum cases on release 1.4's RTL, where
they must fail, and on release 1.5's, where they must pass; and synthesis
of both levels and both levels through placement, clock tree, detailed
routing, the ECO stage, the top's antenna stage and GDS, the engine's
sign-off extraction and views before the top, each stage passing a gate
that fails on an unmatched constraint, an unconstrained endpoint, an
illegal macro, an open supply pin or negative slack not listed in
`signoff/pending` (the top's route stage only reports its slack, which the
ECO stage's gate judges), and each route failing on a router or antenna
violation, then the floorplan check, the scan flush through all 20
chains, the four-state reset checks on the final netlists, flat timing
across both levels in both modes at the slow and fast corners on the
sign-off command's extraction with the pin budget report, the sign-off
command's early run on each placed DEF and the equivalence proof of each
routed netlist against the RTL. Each own check also runs on its bad
inputs in `tests/cases/` or beside its rule and must fail there. The run
ends with a line `ci: N passed, N failed`. A clean clone of commit 42356e5, whose build files are those of release
1.5 and which differs from it only in this README and the layout picture,
passed all 15 steps in 31 minutes (1,881 s) on 15 cores with an empty
HOME, beside the top's layer-by-layer antenna check.

The whole sign-off runs, the own checks on the final layouts and the
hand-off views run only in `make signoff` and `make handoff`, outside CI.
`make signoff` rebuilds both levels to GDS and runs the sign-off command
whole on the engine, then side by side on the top, with the release bars
on both levels, and the own checks (proofs, scan flush, reset checks, the
checksum cases, flat timing and equivalence), and last the targets.
`make handoff` writes the hand-off views into `build/handoff` and checks
them. Other targets: `make model` (protocol models, outside CI),
`make bench`, `make synth`, `make layout`, `make flat`, `make picture`.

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
models. The sign-off command also extracts both levels at the RC corners
for the engine's views and the flat timing (`--only parasitics`).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL at its freeze, one module per file |
| `tb/` | Testbench, reference model and neighbour models at the freeze |
| `model/` | Murphi protocol models |
| `eco/` | The RTL and bench patches of releases 1.2, 1.4 (`eco/metal/`) and 1.5 (`eco/checksum/`), which make applies in order; the ECO, trial and metal-fix rules of releases 1.2 to 1.4, which run at commit 01e0066 |
| `spare/` | Release 1.3's spare plan, lists and checks, which run at commit 01e0066 |
| `designs/` | Design files of the engine and of the earlier releases' copies |
| `constraints/` | SDC by mode, and the engine's partition budget |
| `flow/` | Layout stages of both levels, from the floorplan to the engine pin buffers, the ECO stage and GDS, and the views |
| `scripts/` | Floorplan and scan-target check, flat timing with the pin budget, own target checks, hand-off checks |
| `signoff/` | Sign-off configurations, locked limits and pending items |
| `doc/` | Specification, interface, integration notes, floorplan, models, review |
| `runs/` | Run table and run records |
| `tests/cases/` | Bad inputs of the project's own checks |
| `tools/` | Everything that names the synthesis, layout, simulation and equivalence tools |

`build/` holds every result and is never committed.
