# Courser-RTX

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It numbers the outgoing send and RDMA-write
packets of 1,024 resident connections with 24-bit PSNs, retires them on
cumulative acknowledgments, and rebuilds their headers for go-back-N recovery
after a sequence-error NAK, an RNR NAK or an ack timeout. It is one flat block,
`courser_rtx`, in ASAP7 at 1.25 GHz, placed between the send pipeline (north)
and the receive pipeline (south), with `BANKS` = 4 context banks of two
macros of each of the three SRAM kinds (24 in all).

![Routed layout of release 1.4](doc/figures/layout_small.png)

The routed layout of release 1.4 (run r29): west to east the AHB slice,
banks 0 and 1, the central slice, banks 2 and 3, each bank with its ring
macros at the edges of its column and its two-port macros in the middle.
[doc/figures/spares.png](doc/figures/spares.png) marks its 84 spare cell
islands in red over the macros and cells, and
[doc/figures/layout.png](doc/figures/layout.png) is the same layout at twice
the size. `make figures` draws them from the final DEF (`flow/image.tcl`,
`flow/spare_image.py`), and the placement in `doc/figures/place.png`.

## Targets and results

Release 1.4's sources and scripts are commit 7bb2a95, built and checked by
run r29 (`make signoff SIGNOFF_RECORD=--record` from a clean checkout, 97.0
minutes on 15 cores). The sign-off command gave SIGNOFF PASS, but the
project's utilization check failed, so release 1.4 is not signed off. Later
commits add testbench cases and records only; the sign-off command's bench,
coverage and mutant checks on commit 72ec424 give the figures marked (b).
Release 1.3's figures are those of run r26 (commit 7276b3d). Figures are at
`BANKS` = 4. The full-load, quarter-load and seed runs of release 1.4 spread
one-packet messages over all 1,024 connections, where release 1.3's used 64
connections, so their power and SRAM figures come from different workloads.

| Target | Specification | Release 1.4 (r29, 7bb2a95) | Release 1.3 (r26, 7276b3d) |
|---|---|---|---|
| Sustained requests and acknowledgments | 1,000 each per 1,000 cycles, over all connections | 1,000 and 1,000 | 1,000 and 1,000 on 64 connections |
| Sustained rate over seeds | every seed | seeds 1 to 16 pass in the bench; seeds 1 to 960 pass (`make seed-sweep` on b0c80ff, whose RTL differs only in the continuation queue's depth) | 5 of 960 dropped a ready on 64 connections (DR-29) |
| Quarter load | 250 per 1,000 cycles | 254 requests, 245 acknowledgments | 252, 250 |
| NAK to first replayed header | at most 16 cycles | 16, with the head moving to the other ring word and with two continuations, on every bank | 14 (never measured across a ring word) |
| One replayed header a cycle | with no other traffic | widest gap 1 cycle (`pace`) | gaps of 12, 2, 2 |
| Testbench runs | all pass | 12 of 12 (sign-off bench check, 16 of 16 items; also at `BANKS` = 8) | 12 of 12 |
| Gate-level runs, synthesized and final netlists | pass from every start state | 24 of 24 | 24 of 24 |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 16 of 20; (b) 30 of 30, 16 of 20 (survivors 91, 106, 107, 110 listed in `signoff/pending`; 106 open) | 30 of 30, 17 of 20 |
| Coverage | 90% of lines and branches | 99.8%, 99.5%; (b) 99.8%, 99.6% | 99.8%, 99.5% |
| Cells | about 82,000 planned | 105,406 synthesized; 129,639 placed in the final layout, 1,260 of them spares | 98,497; 121,909 |
| SLVT share | at most 25% | 14.0% | 9.4% |
| Placed WNS, `func`, SS | at least -40 ps at this stage | -127.5 ps (miss; +15.7 ps for the netlist of run r28) | -80.2 ps (miss) |
| Sign-off setup, `func`, SS / TT / FF | 0 or more; aim +31.9 ps at SS | +24.0 / +147.5 / +195.5 ps (below the aim at SS) | +35.8 / +162.5 / +199.4 ps |
| Sign-off hold, `func`, SS / TT / FF | 0 or more | +25.5 / +14.3 / +7.8 ps | +22.1 / +15.0 / +7.1 ps |
| Sign-off setup, `shift`, SS / TT / FF | 0 or more | +6.33 / +6.52 / +6.61 ns | +6.32 / +6.51 / +6.62 ns |
| Sign-off hold, `shift`, SS / TT / FF | 0 or more | +25.5 / +14.3 / +7.8 ps | +22.1 / +15.0 / +7.1 ps |
| Routed slack, flow's own timing, SS | 0 or more (the repairs aim at 25 ps) | setup +21.5 ps, hold +8.2 ps | +25.7, +7.9 ps |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Clock tree, `clk`, TT | slew at most 60 ps; port registers within 40 ps of the mean | insertion 274.4 to 324.3 ps, skew 49.9 ps, slew 57.5 ps, port registers within 16.3 ps (`make clock-tree`); sign-off slew 56.5 ps, port registers at SS within 22.3 ps | 253.8 to 298.8 ps, 45.0 ps, 54.4 ps, 16.6 ps |
| Core, die, utilization | 5:1 at 62% within 3 points, die at most 75,800 um2 | outline unchanged (core 610.2 x 122.0 um, die 75,793 um2); 66.6% final (miss, DR-68) | unchanged, 64.9% |
| Spare cells | a spare of each kind within 30 um of every cell, about 1% of the area at most | 84 islands, 1,260 cells, 142.1 um2; floorplan check's spare items pass | the same |
| Static IR drop per rail | at most 2.4% | 0.88% VDD, 0.89% VSS (sign-off `ir`, estimated macro power) | 1.20%, 1.17% |
| Cell power, full load | at most 42.7 mW (set by release 1.1 on 64 connections) | 47.1 mW on the workload over all 1,024 connections (not comparable; the old workload was not run) | 41.6 mW |
| Cell power, quarter and idle of full | at most 40% and 15% | 30.2%, 1.8% (idle 0.86 mW) | 29.4%, 1.8% |
| SRAM enables, quarter of full; idle | at most 30%; none | 25.3%; none | 24.4%; none |
| Scan shift, 16 chains | every chain passes | pass, 2,672 chain edges, 84 spare flops out of the chains | pass |
| Four-state reset check | no control output unknown after reset | pass (6,811 `clk` and 2,724 `hclk` cycles) | pass |
| Equivalence, routed netlist | proved | proved | proved |
| Hand-off views | all built | all built; Liberty port timing within 1.36 ps of the flat block | all built |
| Sign-off verdict | SIGNOFF PASS and the project's checks | SIGNOFF PASS: 29 checks passed, the lock check included; frozen, antenna, levels, faults and record did not apply; the project's utilization check failed, so not signed off | SIGNOFF PASS |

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

Closed in release 1.4 (records r27, r28 and r29):

- Release 1.4's RNR rule is in the sources, with its testbench run `rnr7`
  and the protocol and bank models (`make model`).
- The six port faults DR-60 to DR-65 are mended, each with a testbench case
  that fails before its mend, and the review of the mends found DR-70 (a
  continuation queue overrun that stopped every later replay) and DR-71 (a
  NAK at 17 cycles behind a fill read), both mended with cases.
- The NAK and sustained-rate runs measure the cases that their targets
  name (DR-66): the NAK latency is 16 cycles at worst, and over seeds 1 to
  960 of the workload over all 1,024 connections no ready falls, which
  closes DR-29.
- The interface document gives the rules and values that a verifier needs
  (DR-67, DR-73), at four and at eight banks, and the testbench passes at
  both.

Open:

- Utilization is 65.0% placed and 66.6% final against 62% within 3
  points (DR-68, listed in `signoff/pending`), so `make signoff` fails on
  the project's utilization check and release 1.4 is not signed off. The
  mends added about 5,900 synthesized cells and the outline is locked.
- DR-72: a NAK 1 to 3 cycles behind another recovery event of its bank can
  take 17 or 18 cycles; the interface states the condition.
- DR-49: an RNR NAK that meets a replay still counts against the retry
  count at limit 7; DR-50: one limit-7 connection with a full ring can stop
  the request port while RNR NAKs continue; DR-37: a stale NAK past the
  oldest PSN still costs a retry; DR-69: the model's count after a reload
  differs from the engine's.
- Four mutants of the release 1.4 draw survive the bench: 106 (the pair
  write's half compare) is open, and 91, 107 and 110 change no output by the
  code (testbench notes, section 6).
- The full-load cell power is 47.1 mW on the workload over all 1,024
  connections, against the 42.7 mW that release 1.1 set on a workload of 64
  connections; it was not measured again on the old workload.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit.
- Pins are placed anew in each layout, and no top level has been timed on
  the 1.4 views.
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
`signoff/pending` lists it. CI took 11.3 minutes on commit cfbf971 from a clean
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
