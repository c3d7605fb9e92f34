# Courser-RTX

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It numbers the outgoing send and RDMA-write
packets of 1,024 resident connections with 24-bit PSNs, retires them on
cumulative acknowledgments, and rebuilds their headers for go-back-N recovery
after a sequence-error NAK, an RNR NAK or an ack timeout. It is one flat block,
`courser_rtx`, in ASAP7 at 1.25 GHz, placed between the send pipeline (north)
and the receive pipeline (south), with `BANKS` = 4 context banks of two
macros of each of the three SRAM kinds (24 in all).

![Routed layout of release 1.3](doc/figures/layout_small.png)

The routed layout of release 1.3 (run r26): west to east the AHB slice,
banks 0 and 1, the central slice, banks 2 and 3, each bank with its ring
macros at the edges of its column and its two-port macros in the middle.
[doc/figures/spares.png](doc/figures/spares.png) marks its 84 spare cell
islands in red over the macros and cells, and
[doc/figures/layout.png](doc/figures/layout.png) is the same layout at twice
the size. `make figures` draws them from the final DEF (`flow/image.tcl`,
`flow/spare_image.py`), and the placement in `doc/figures/place.png`.

## Targets and results

Release 1.3 is commit 7276b3d, signed off by run r26 (`make signoff
SIGNOFF_RECORD=--record` from a clean checkout, 90.5 minutes on 15
cores); its seed figures come from `make seed-sweep` on the same sources.
Release 1.2's figures are those of run r23 (commit b7f9cb4), the all-layer
ECO on release 1.1's layout. Figures are at `BANKS` = 4.

| Target | Specification | Release 1.3 (r26, 7276b3d) | Release 1.2 (r23, b7f9cb4) |
|---|---|---|---|
| Sustained requests and acknowledgments | 1,000 each per 1,000 cycles | 1,000 and 1,000 | 1,000 and 1,000 |
| Sustained rate over seeds | every seed | seeds 1 to 16 pass in the bench; over seeds 1 to 960 (`make seed-sweep`) the same 5 seeds (344, 607, 644, 682, 828) drop a ready for 2 to 4 cycles, all others pass (miss, DR-29) | the same 5 of 960 (miss) |
| Quarter load | 250 per 1,000 cycles | 252 requests, 250 acknowledgments | 252, 250 |
| NAK to first replayed header | at most 16 cycles | 14 | 14 |
| Testbench runs | all pass | 12 of 12 (sign-off bench check, 16 of 16 items) | 12 of 12 |
| Gate-level runs, synthesized and final netlists | pass from every start state | 24 of 24 | 24 of 24 |
| Mutants caught | 85% overall, 70% in control | 30 of 30, 17 of 20 (survivors 91, 106, 109 listed in `signoff/pending`) | 30 of 30, 17 of 20 |
| Coverage | 90% of lines and branches | 99.8%, 99.5% | 99.8%, 99.5% |
| Cells | about 82,000 planned | 98,497 synthesized; 121,909 placed in the final layout, 1,260 of them spares | 98,497; 121,925 |
| SLVT share | at most 25% | 9.4% | 9.2% |
| Placed WNS, `func`, SS | at least -40 ps at this stage | -80.2 ps (miss), with clock-gate enables timed as the tree will time them (run r25) | placement of 1.1 kept (-344.8 ps) |
| Sign-off setup, `func`, SS / TT / FF | 0 or more; aim +31.9 ps at SS | +35.8 / +162.5 / +199.4 ps | +18.3 / +156.4 / +197.6 ps |
| Sign-off hold, `func`, SS / TT / FF | 0 or more | +22.1 / +15.0 / +7.1 ps | +24.4 / +14.2 / +7.7 ps |
| Sign-off setup, `shift`, SS / TT / FF | 0 or more | +6.32 / +6.51 / +6.62 ns | +6.40 / +6.56 / +6.64 ns |
| Sign-off hold, `shift`, SS / TT / FF | 0 or more | +22.1 / +15.0 / +7.1 ps | +24.4 / +14.2 / +7.7 ps |
| Routed slack, flow's own timing, SS | 0 or more (the repairs aim at 25 ps) | setup +25.7 ps, hold +7.9 ps | +4.5, +7.8 ps |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Clock tree, `clk`, TT | slew at most 60 ps; port registers within 40 ps of the mean | insertion 253.8 to 298.8 ps, skew 45.0 ps, slew 54.4 ps, port registers within 16.6 ps (`make clock-tree`); sign-off slew 51.9 ps, port registers at SS within 19.6 ps | 254 to 300 ps, 45.8 ps, 51.9 ps, 21.8 ps |
| Core, die, utilization | 5:1 at 62% within 3 points, die at most 75,800 um2 | outline unchanged (core 610.2 x 122.0 um, die 75,793 um2), 64.9% final with the spares | unchanged, 64.6% |
| Spare cells | a spare of each kind within 30 um of every cell, about 1% of the area at most | 84 islands, 1,260 cells, 142.1 um2 (0.68% placed, 0.65% final); floorplan check pass | none |
| Static IR drop per rail | at most 2.4% | 1.20% VDD, 1.17% VSS (sign-off `ir`, estimated macro power) | 1.20% |
| Cell power, full load | at most 42.7 mW | 41.6 mW | 41.5 mW |
| Cell power, quarter and idle of full | at most 40% and 15% | 29.4%, 1.8% (idle 0.77 mW) | 30.3%, 2.0% (counted tie nets as switching) |
| SRAM enables, quarter of full; idle | at most 30%; none | 24.4%; none | 24.4%; none |
| Scan shift, 16 chains | every chain passes | pass, 2,563 chain edges, 84 spare flops out of the chains | pass |
| Four-state reset check | no control output unknown after reset | pass (6,811 `clk` and 2,724 `hclk` cycles) | pass |
| Equivalence, routed netlist | proved | proved, with the spare cells in the netlist | proved |
| Hand-off views | all built | all built; Liberty port timing within 0.68 ps of the flat block; same abstract size and pin list, 621 of 730 pins moved along their edges (56 um at most) | all built |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, the lock check included; frozen, antenna, levels, faults and record did not apply; 90.5 minutes for the whole target | SIGNOFF PASS, 30 checks |

## Release 1.4

Release 1.4 is a base-layer revision of release 1.3 with a new layout from
synthesis. Its sources carry the RNR rule of release 1.4 (an RNR retry limit
of 7 retries without limit, specification, section 3.7, and interface,
section 4.1) and the mends of six faults that were found at the ports
(design review, section 7): a chained replay rebuilt from the wrong ring
record (DR-60), a close and reopen that overtook queued requests (DR-61),
replay done before the last replayed header was in the port register
(DR-62), a replay that paused at message boundaries (DR-63), NAK latency of
18 and 22 cycles across a ring word (DR-64) and `req_ready` falling at full
load over all connections at four banks (DR-65). The NAK and sustained-rate
runs now measure the cases their targets name (DR-66), and the interface
document gives thirteen rules and values that it lacked or misstated
(DR-67). Runs r28 and r29 record the work.

Release 1.4 was first made as a metal-only ECO on release 1.3's layout (run
r27), which missed setup at SS by 63.3 ps. That ECO's make rules, patch and
sign-off configuration stay in the tree outside the build and CI, and run at
commit 9e7b3bf ([eco/README.rst](eco/README.rst)).

## Releases

| Release | Commit | Sign-off run | What it changed |
|---|---|---|---|
| 1.3 | 7276b3d | r26 | Base-layer revision of 1.2: spare cell islands, setup margin won back |
| 1.2 | b7f9cb4 | r23 | Repeated NAK of the oldest PSN only acknowledges; all-layer ECO on 1.1 |
| 1.1 | 7e0c523 | r20 | Full-load cell power from 50.2 to 41.5 mW |
| 1.0 | 2041709 | r17, r18 (on 3fafff8) | First release |

Each builds from its commit; the release note ([doc/release.rst](doc/release.rst))
holds each release's changes, figures and limitations, and the integration
notes ([doc/integration.rst](doc/integration.rst)) what a top level needs.
The repository holds no tags.

## Closed and open

Closed in release 1.3 (records r24, r25 and r26):

- Release 1.2's function is in the sources; the testbench equals the locked
  copy and passes, `make model` passes its six models, and release 1.2's
  patch and ECO configuration left the tree (release note, section 2).
- The ECO patch tool repeats exactly: three runs with different hash seeds
  gave byte-equal logs and patches on release 1.2's inputs (r24).
- Spare cell islands: 84 islands of 15 cells, every standard cell within
  30 um of a spare of each kind, 0.65% of the cell area; the floorplan check
  holds them and was seen to fail on each of its bad inputs; equivalence
  needs no rule for them; they draw 1.2 uW of leakage (specification,
  section 10.5; r25).
- The placed WNS of release 1.1 was a draw of the placer (bank 3's event
  select spread over both channels and into bank 2's column) on a stage
  that timed clock-gate enables with ideal clocks and moved the coarse gates
  later (r25). The stage now fixes those gates at the root, times gate
  enables as the tree will, repairs at placement, and the repairs after the
  tree keep 25 ps: sign-off setup at SS is +35.8 ps against the +31.9 ps aim.
- The review of the spares and margin (DR-39 to DR-48) is answered, with one
  row open (DR-42).
- The power script holds tie outputs at their constant; release 1.2's idle
  figure counted tie nets as switching.

Open:

- DR-37: a stale NAK of a PSN past the oldest one still costs a retry.
- DR-29: 5 of seeds 1 to 960 (344, 607, 644, 682, 828) drop a ready for 2
  to 4 cycles; `make seed-sweep` fails on them.
- The placed WNS is -80.2 ps against the -40 ps aim, and the tree stage reads
  its worst path 100 ps lower before its repair, since the clock model gives
  one lead to every fine gate. The placer's draw still moves the placed
  figure by up to 300 ps from one netlist to the next (r25).
- Release 1.4 (above and run r27): the ECO misses setup at SS by 63.3 ps,
  the review rows DR-49 to DR-52 are open, no floor is set for the spare
  reach left after a change (DR-58), and the release run is not made.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- Since the armed bit of a timer word is cleared by the write that stops its
  second timer, no run reaches the visit's own clear of the bit.
- No top level has been timed on the 1.3 views, and 621 of 730 pins moved
  along their edges against release 1.2 (up to 56 um), since the floorplan
  stage places pins for the netlist that it reads (integration notes,
  section 12); holding a release's pin positions is not written.
- The sign-off's lock check applies only where the locked copy of the limits
  stands beside the checkout; `signoff/courser_rtx.limits.toml` is that
  copy, unedited.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, its mutants and its coverage through the sign-off
command, synthesis, the layout flow through detailed routing and fill, the
floorplan check with the spare islands (its utilization item is a listed
miss, DR-68), the scan shift through every chain, the reset X check, the
early sign-off on the placed design, the check of router violations and
routed slack, the check that the committed bump list matches the grid, the
equivalence check of the routed netlist against the RTL, the clock tree's
insertion delay, skew and slew at the typical corner, the scan chains traced
from the routed netlist against the stitching stage's list, and the SLVT
share. A miss of one of the project's own checks fails CI unless
`signoff/pending` lists it. CI_TIME_PLACEHOLDER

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
