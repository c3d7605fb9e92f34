# Courser-RTX

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It numbers the outgoing send and RDMA-write
packets of 1,024 resident connections with 24-bit PSNs, retires them on
cumulative acknowledgments, and rebuilds their headers for go-back-N recovery
after a sequence-error NAK, an RNR NAK or an ack timeout. It is one flat block,
`courser_rtx`, in ASAP7 at 1.25 GHz, placed between the send pipeline (north)
and the receive pipeline (south), with `BANKS` = 4 context banks of two
macros of each of the three SRAM kinds (24 in all).

![Routed layout of release 1.5](doc/figures/layout_small.png)

The routed layout of release 1.5 (run r31): west to east the AHB slice,
banks 0 and 1, the central slice, banks 2 and 3, each bank with its ring
macros at the edges of its column and its two-port macros in the middle.
[doc/figures/spares.png](doc/figures/spares.png) marks its 84 spare cell
islands in red over the macros and cells, and
[doc/figures/layout.png](doc/figures/layout.png) is the same layout at twice
the size. `make figures` draws them from the final DEF (`flow/image.tcl`,
`flow/spare_image.py`), and the placement in `doc/figures/place.png`.

## Targets and results

Release 1.5's sources and scripts are commit 026cc1f, laid out and checked by
run r31 (`make signoff SIGNOFF_RECORD=--record` from a clean checkout, 91
minutes on 15 cores). Every check of the project's own passed on the final
layout, and the sign-off command passed 28 checks but failed its structure
check on a stale entry of the configuration's list of unread inputs
(`req_data[164]`, which the sources now read). Run r32 ran the whole
sign-off command again on commit b30d297, whose configuration drops that
entry and whose testbench adds the mutant cases of section 6 of the
testbench notes, on r31's build folder, whose layout stages its inputs left
unchanged: SIGNOFF PASS, 29 checks passed, and every project check passed, so release 1.5 is signed off. Release 1.4's figures are those of run r29 (commit
7bb2a95). Figures are at `BANKS` = 4.

| Target | Specification | Release 1.5 (r31, r32) | Release 1.4 (r29, 7bb2a95) |
|---|---|---|---|
| Sustained requests and acknowledgments | 1,000 each per 1,000 cycles, over all connections | 1,000 and 1,000 | 1,000 and 1,000 |
| Sustained rate over seeds | every seed | seeds 1 to 960 pass (the workload over seeds 1 to 960 on the RTL of 026cc1f, run r30), at most 10 of the request queue's 13 credits in use | seeds 1 to 960 pass (on b0c80ff) |
| Quarter load | 250 per 1,000 cycles | 254 requests, 245 acknowledgments | 254, 245 |
| NAK to first replayed header | at most 16 cycles | 16 | 16 |
| One replayed header a cycle | with no other traffic, also behind another replay | every B replay of `queue` one header a cycle (72 of 72 rounds at 4 and 8 banks) | B's headers at gaps of 11, 1, 1 |
| Request port with a held connection | one connection never blocks another | `refuse`: other connections' requests taken 16 of 16 in every RNR round, `req_ready` never low | port stopped for up to 4,170 cycles a round |
| Testbench runs | all pass | 12 of 12 (sign-off bench check, 16 of 16 items; also at `BANKS` = 8) | 12 of 12 |
| Gate-level runs, synthesized and final netlists | pass from every start state | 24 of 24 | 24 of 24 |
| Mutants caught | 85% overall, 70% in control | r32: 29 of 30, 18 of 20 (survivors 24, 91 and 110 change no output, listed in `signoff/pending`); r31: 28 of 30, 17 of 20 | 29 of 30, 16 of 20 |
| Coverage | 90% of lines and branches | 99.8%, 99.5% | 99.8%, 99.5% |
| Cells | about 82,000 planned | 98,704 synthesized (33,332 registers); 123,459 placed in the final layout, 1,260 of them spares | 105,406; 129,639 |
| SLVT share | at most 25% | 12.0% | 14.0% |
| Placed WNS, `func`, SS | at least -40 ps at this stage | -3.4 ps | -127.5 ps (miss) |
| Sign-off setup, `func`, SS / TT / FF | 0 or more; aim +31.9 ps at SS | +31.0 / +145.1 / +191.2 ps (0.9 ps below the aim at SS) | +24.0 / +147.5 / +195.5 ps |
| Sign-off hold, `func`, SS / TT / FF | 0 or more | +22.9 / +14.4 / +7.4 ps | +25.5 / +14.3 / +7.8 ps |
| Sign-off setup, `shift`, SS / TT / FF | 0 or more | +6.25 / +6.44 / +6.55 ns | +6.33 / +6.52 / +6.61 ns |
| Sign-off hold, `shift`, SS / TT / FF | 0 or more | +22.9 / +14.4 / +7.4 ps | +25.5 / +14.3 / +7.8 ps |
| Routed slack, flow's own timing, SS | 0 or more (the repairs aim at 25 ps) | setup +19.4 ps, hold +8.1 ps | +21.5, +8.2 ps |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Clock tree, `clk`, TT | slew at most 60 ps; port registers within 40 ps of the mean | insertion 283.4 to 334.4 ps, skew 50.9 ps, slew 53.3 ps, port registers within 21.7 ps (`make clock-tree`); sign-off slew 56.3 ps, port registers at SS within 26.9 ps | 274.4 to 324.3 ps, 49.9 ps, 57.5 ps, 16.3 ps |
| Core, die, utilization | 5:1 at 62% within 3 points, die at most 75,800 um2 | outline unchanged (core 610.2 x 122.0 um, die 75,793 um2); 63.3% placed, 64.8% final | unchanged; 66.6% final (miss) |
| Spare cells | a spare of each kind within 30 um of every cell, about 1% of the area at most | 84 islands, 1,260 cells, 142.1 um2; floorplan check's spare items pass | the same |
| Static IR drop per rail | at most 2.4% | 0.88% VDD, 0.89% VSS (sign-off `ir`, estimated macro power) | 0.88%, 0.89% |
| Cell power, full load | at most 42.7 mW (set by release 1.1 on 64 connections) | 47.0 mW on the workload over all 1,024 connections (not comparable; the old workload was not run) | 47.1 mW |
| Cell power, quarter and idle of full | at most 40% and 15% | 30.5%, 1.8% (idle 0.85 mW) | 30.2%, 1.8% |
| SRAM enables, quarter of full; idle | at most 30%; none | 25.3%; none | 25.3%; none |
| Scan shift, 16 chains | every chain passes | pass, 2,472 chain edges, 84 spare flops out of the chains | pass |
| Four-state reset check | no control output unknown after reset | pass (6,811 `clk` and 2,724 `hclk` cycles) | pass |
| Equivalence, routed netlist | proved | proved | proved |
| Hand-off views | all built | all built; Liberty port timing within 0.78 ps of the flat block | all built |
| Sign-off verdict | SIGNOFF PASS and the project's checks | r31: SIGNOFF FAIL on the structure check's stale entry alone, 28 checks passed, every project check passed; r32: SIGNOFF PASS, 29 checks passed with the lock check, every project check passed | SIGNOFF PASS, utilization check failed |

## Release 1.5

Release 1.5 is a base-layer revision of release 1.4 with a new layout from
synthesis. Its sources mend three faults found at the ports of release 1.4
(design review, section 8): a rewind that waited behind another replay
paused for up to 11 - n cycles after its restart message (DR-74, with DR-75
found on the way), one connection held by RNR waits or by a full ring
stopped the request port for every connection (DR-76, which closes DR-50),
and the final utilization of 66.6% (DR-77, which closes DR-68). The first is
mended by a second record store in the regenerator, the second by refusing a
request that finds its bank's park places taken, with a refuse notice and a
`resume` bit on the packet offered again (interface, section 3.3), and the
third by request queues of 13 and park queues of 4 entries. Runs r30, r31
and r32 record the work.

The send pipeline must take the refusal: it stops a refused connection as
for a hold, and offers the named packet again with request bit 164 set
(integration notes, section 14). Release 1.4's metal-only ECO rules, patch
and configuration stay in the tree outside the build and CI, and run at
commit 9e7b3bf ([eco/README.rst](eco/README.rst)).

## Releases

| Release | Commit | Sign-off run | What it changed |
|---|---|---|---|
| 1.5 | b30d297 (sources of 026cc1f) | r31, r32 | Base-layer revision of 1.4: no pause behind another replay, refusal at a full park queue, utilization 64.8% |
| 1.4 | 7bb2a95 | r29, not signed off (utilization) | Base-layer revision of 1.3: RNR limit 7 without limit, six port faults mended |
| 1.3 | 7276b3d | r26 | Base-layer revision of 1.2: spare cell islands, setup margin won back |
| 1.2 | b7f9cb4 | r23 | Repeated NAK of the oldest PSN only acknowledges; all-layer ECO on 1.1 |
| 1.1 | 7e0c523 | r20 | Full-load cell power from 50.2 to 41.5 mW |
| 1.0 | 2041709 | r17, r18 (on 3fafff8) | First release |

Each builds from its commit; the release note ([doc/release.rst](doc/release.rst))
holds each release's changes, figures and limitations, and the integration
notes ([doc/integration.rst](doc/integration.rst)) what a top level needs.
The repository holds no tags.

## Closed and open

Closed in release 1.5 (records r30, r31 and r32):

- A rewind that waited behind another replay replays one header a cycle
  (DR-74, DR-75), with the testbench run `queue`.
- A request that must park in a full park queue is refused, so no
  connection stops the request port (DR-76, DR-50), with the run `refuse`,
  refuse notices in every run, and the bank pipeline model's refusal in its
  park and close settings (`make model`).
- Utilization is 64.8% final against 62% within 3 points (DR-77, DR-68),
  with request queues of 13 and park queues of 4 entries; the seed sweep
  still passes every seed.
- The mutants that the release 1.5 draw found surviving the release bench
  are caught (the record fetch by `nak`, the pair write by `config`) or
  change no output by the code (24, 91 and 110, listed in
  `signoff/pending`).

Open:

- DR-79: a packet refused after the open of its closed connection was
  written can be numbered by the reopened connection; the interface
  (section 4.4) states the case and the send pipeline's rule that narrows
  it, and the bank model's setting `bank_close_trail` fails on it, so
  `make model` fails.
- DR-78: a send pipeline that offers a refused packet again at once can be
  refused again without bound while the park places stay taken; DR-80: an
  acknowledgment waits behind a stream of its own connection's requests.
- DR-72: a NAK 1 to 3 cycles behind another recovery event of its bank can
  take 17 or 18 cycles; the interface states the condition. DR-49, DR-37
  and DR-69 as in release 1.4.
- The pair write mutant's case catches it at `BANKS` = 4 only, and the
  four-state trace comparison of the mutants that change no output was made
  on release 1.1's RTL only.
- Setup at SS is +31.0 ps, 0.9 ps below the +31.9 ps aim.
- The full-load cell power is 47.0 mW on the workload over all 1,024
  connections, against the 42.7 mW that release 1.1 set on a workload of 64
  connections; it was not measured again on the old workload.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit.
- Pins are placed anew in each layout, and no top level has been timed on
  the 1.5 views.
- The sign-off's lock check applies only where the locked copy of the limits
  stands beside the checkout; `signoff/courser_rtx.limits.toml` is that
  copy, unedited.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, its mutants and its coverage through the sign-off
command, synthesis, the layout flow through detailed routing and fill, the
floorplan check with the spare islands (a miss of its utilization item
alone passes only while `signoff/pending` lists it, and none is listed),
the scan shift through every chain, the reset X check, the
early sign-off on the placed design, the check of router violations and
routed slack, the check that the committed bump list matches the grid, the
equivalence check of the routed netlist against the RTL, the clock tree's
insertion delay, skew and slew at the typical corner, the scan chains traced
from the routed netlist against the stitching stage's list, and the SLVT
share. A miss of one of the project's own checks fails CI unless
`signoff/pending` lists it. CI took 9.9 minutes on commit b30d297 from a clean
clone with an empty `HOME`.

`make signoff` builds the layout to GDS with its hand-off views, runs the
whole sign-off command and the project's own checks on the final netlist and
layout, and fails if any part failed; `SIGNOFF_RECORD=--record` makes it
write `runs/signoff.csv`. Other targets are `make model` (the Murphi models,
outside CI), the stages one by one (`make synth`, `make floorplan`,
`make pdn`, `make place`, `make scan`, `make cts`, `make route`,
`make finish`, `make gds`), `make ir-place`, `make bumps`, the hand-off views
(`make views`, `make handoff` into `build/handoff`), the measurement scripts
(`make power`, `make power-breakdown`, `make sram-enables`,
`make clock-tree`, `make utilization`), the workload over seeds 1 to 960
(`make seed-sweep`; `SEED_FIRST`, `SEED_LAST` and `SEED_JOBS` set the range
and jobs) and `make figures`.

The project needs the sign-off command `signoff`, the OpenROAD tools,
Verilator, rumur (for `make model`), ImageMagick (for `make figures`) and the
ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis,
layout, simulation and equivalence tools, their versions and the steps that
each runs are described in [tools/README.rst](tools/README.rst);
`make tools-check` sees that they are installed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts, one per stage, the spare islands, the hand-off views, and the ECO stages and patch tool that run at commit 9e7b3bf |
| `eco/` | Make rules, notes and release 1.4's patch of the metal-only ECO, outside the build (run r27, commit 9e7b3bf) |
| `tools/` | Tool-specific make rules, hooks, synthesis and equivalence scripts |
| `signoff/` | Sign-off configuration, locked limits, pending list and bump list |
| `doc/` | Specification, interface, design review, integration notes, scan chains, release note |
| `runs/` | Table of runs and records of the runs that decided something |
| `tests/` | Project checks and their inputs |
