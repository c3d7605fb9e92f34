# Courser-RTX

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It numbers the outgoing send and RDMA-write
packets of 1,024 resident connections with 24-bit PSNs, retires them on
cumulative acknowledgments, and rebuilds their headers for go-back-N recovery
after a sequence-error NAK, an RNR NAK or an ack timeout. It is one flat block,
`courser_rtx`, in ASAP7 at 1.25 GHz, placed between the send pipeline (north)
and the receive pipeline (south), with `BANKS` = 4 context banks of two
macros of each of the three SRAM kinds (24 in all).

![Routed layout of release 1.6](doc/figures/layout_small.png)

The routed layout of release 1.6 (run r34): west to east the AHB slice,
banks 0 and 1, the central slice, banks 2 and 3, each bank with its ring
macros at the edges of its column and its two-port macros in the middle.
[doc/figures/spares.png](doc/figures/spares.png) marks its 84 spare cell
islands in red over the macros and cells, and
[doc/figures/layout.png](doc/figures/layout.png) is the same layout at twice
the size. `make figures` draws them from the final DEF (`flow/image.tcl`,
`flow/spare_image.py`), and the placement in `doc/figures/place.png`.

## Targets and results

Release 1.6 is commit 801923c, laid out and checked by run r34 (`make
signoff SIGNOFF_RECORD=--record` from a clean checkout with an empty build
folder, an empty `HOME` and the locked limits beside it, 90 minutes on 15
cores): SIGNOFF PASS, 29 checks passed, and every check of the project's own
passed, so release 1.6 is signed off. Later commits add records,
documents, the pending list's wording, a pin comparison script and the
testbench run `partner` (commit 3ffd7cb), with which run r35 made the whole
sign-off again on the same sources: SIGNOFF PASS, 30 checks passed
with the lock and record checks, every project check passed, and every
figure below came out as in r34. Release 1.5's figures are those of
runs r31 and r32 (commits 026cc1f and b30d297). Figures are at `BANKS` = 4.

| Target | Specification | Release 1.6 (r34, 801923c) | Release 1.5 (r31, r32) |
|---|---|---|---|
| Sustained requests and acknowledgments | 1,000 each per 1,000 cycles, over all connections | 1,000 and 1,000 | 1,000 and 1,000 |
| Sustained rate over seeds | every seed | seeds 1 to 960 pass (the workload on the RTL of 801923c, commit 92e7b05, run r33) | seeds 1 to 960 pass |
| Quarter load | 250 per 1,000 cycles | 254 requests, 245 acknowledgments | 254, 245 |
| NAK to first replayed header | at most 16 cycles | 16 | 16 |
| Close and reopen | a reopened connection numbers no packet of the closed one | `trail`: 0 of 24 rounds fail at 4 and at 8 banks; no refuse notice after a close | 16 of 24 rounds fail (W's last packet at the open's start PSN) |
| Request port with a held connection | one connection never blocks another | `refuse`: other connections' requests taken 16 of 16 in every RNR round | the same |
| Testbench runs | all pass | 12 of 12 (sign-off bench check, 16 of 16 items; also at `BANKS` = 8); with `partner`, 12 of 12 and 24 of 24 gate-level in r35 (3ffd7cb) | 12 of 12 |
| Timer word's armed bit | a running ack timer always expires | `partner`: 0 of 40 rounds fail at 4 and at 8 banks; each of five inverted forwards of the other connection's timer fails 4 to 12 rounds (r35) | not run |
| Gate-level runs, synthesized and final netlists | pass from every start state | 24 of 24 | 24 of 24 |
| Mutants caught | 85% overall, 70% in control | 29 of 30, 18 of 20 (survivors 24, 91 and 110 change no output, listed in `signoff/pending`) | 29 of 30, 18 of 20 (r32) |
| Coverage | 90% of lines and branches | 99.9%, 99.5% | 99.8%, 99.5% |
| Bank pipeline model | every setting passes | 10 of 10 (`make model`, run r33) | 9 of 10 (`bank_close_trail` failed) |
| Cells | about 82,000 planned | 98,350 synthesized (33,332 registers); 119,564 placed in the final layout, 1,260 of them spares | 98,704; 123,459 |
| SLVT share | at most 25% | 11.3% | 12.0% |
| Placed WNS, `func`, SS | at least -40 ps at this stage | -10.9 ps | -3.4 ps |
| Sign-off setup, `func`, SS / TT / FF | 0 or more; aim +31.9 ps at SS | +39.4 / +140.8 / +192.1 ps | +31.0 / +145.1 / +191.2 ps |
| Sign-off hold, `func`, SS / TT / FF | 0 or more | +21.0 / +13.5 / +7.2 ps | +22.9 / +14.4 / +7.4 ps |
| Sign-off setup, `shift`, SS / TT / FF | 0 or more | +6.47 / +6.57 / +6.63 ns | +6.25 / +6.44 / +6.55 ns |
| Sign-off hold, `shift`, SS / TT / FF | 0 or more | +21.0 / +13.5 / +7.2 ps | +22.9 / +14.4 / +7.4 ps |
| Routed slack, flow's own timing, SS | 0 or more (the repairs aim at 25 ps) | setup +20.8 ps, hold +7.8 ps | +19.4, +8.1 ps |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | 0, 0, pass |
| Clock tree, `clk`, TT | slew at most 60 ps; port registers within 40 ps of the mean | insertion 267.5 to 308.5 ps, skew 41.0 ps, slew 58.2 ps, port registers within 14.3 ps (`make clock-tree`); sign-off slew 55.8 ps, port registers at SS within 18.4 ps | 283.4 to 334.4 ps, 50.9 ps, 53.3 ps, 21.7 ps |
| Core, die, utilization | 5:1 at 62% within 3 points, die at most 75,800 um2 | outline unchanged (core 610.2 x 122.0 um, die 75,793 um2); 63.2% placed, 64.4% final | unchanged; 63.3%, 64.8% |
| Spare cells | a spare of each kind within 30 um of every cell, about 1% of the area at most | 84 islands, 1,260 cells, 142.1 um2; floorplan check's spare items pass | the same |
| Static IR drop per rail | at most 2.4% | 0.88% VDD, 0.89% VSS (sign-off `ir`, estimated macro power) | 0.88%, 0.89% |
| Cell power, full load | at most 42.7 mW (set by release 1.1 on 64 connections) | 45.4 mW on the workload over all 1,024 connections (not comparable; the old workload was not run) | 47.0 mW |
| Cell power, quarter and idle of full | at most 40% and 15% | 30.8%, 1.7% (idle 0.78 mW) | 30.5%, 1.8% |
| SRAM enables, quarter of full; idle | at most 30%; none | 25.3%; none | 25.3%; none |
| Scan shift, 16 chains | every chain passes | pass, 2,472 chain edges, 84 spare flops out of the chains | pass |
| Four-state reset check | no control output unknown after reset | pass (6,811 `clk` and 2,724 `hclk` cycles) | pass |
| Equivalence, routed netlist | proved | proved | proved |
| Hand-off views | all built | all built; Liberty port timing within 0.78 ps of the flat block | all built |
| Pins against the previous release | (no target) | 639 of 728 signal pins moved along their edges, up to 78.7 um (`make pin-compare`) | not compared |
| Sign-off verdict | SIGNOFF PASS and the project's checks | SIGNOFF PASS, 29 checks passed with the lock check, every project check passed; r35 (3ffd7cb, with `partner`): SIGNOFF PASS, 30 passed with the record check | r32: SIGNOFF PASS, every project check passed |

## Release 1.6

Release 1.6 is a base-layer revision of release 1.5 with a new layout from
synthesis. Its sources mend the close of a connection that holds parked
requests or drops after a refusal (design review, DR-79): such a close now
flushes the connection as the error state does and waits, answered busy,
until no parked request or refused packet is left, so no request of a closed
connection is refused and a reopened connection never numbers a packet of
the closed one. The testbench run `trail` plays the fault's input and fails
on release 1.5, and the bank pipeline model's `bank_close_trail` passes.
Runs r33 and r34 record the work.

The send pipeline must offer refused packets again while their connection's
close waits, write the open only after the port has taken them, and offer an
opened connection's requests only once the open's write has completed
(interface, sections 3.3 and 4.4; integration notes, section 15). Release
1.4's metal-only ECO rules, patch and configuration stay in the tree outside
the build and CI, and run at commit 9e7b3bf
([eco/README.rst](eco/README.rst)).

## Releases

| Release | Commit | Sign-off run | What it changed |
|---|---|---|---|
| 1.6 | 801923c | r34 (r35 on 3ffd7cb with the `partner` run) | Base-layer revision of 1.5: a close of a held or refused connection waits for its parked and refused requests |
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

Closed in release 1.6 (records r33, r34 and r35):

- A request refused after its connection's close is no longer numbered by
  the reopened connection (DR-79): the close waits for the connection's
  parked requests and refused packet, with the testbench run `trail` (open
  and error-state rounds at 4 and 8 banks, failing on release 1.5) and the
  bank pipeline model's `bank_close_trail`, so `make model` passes.
- The interface states the send pipeline's rules that the mend needs or
  that were missing: offers again while a close waits (DR-82), an opened
  connection's requests only after the open's write (DR-81), and the close's
  late hold and release notices (DR-83).
- Setup at SS is +39.4 ps, above the +31.9 ps aim.
- Pin positions are compared with the previous release (`make
  pin-compare`).
- DR-84: the testbench run `partner` places an acknowledgment of the other
  connection of a timer word 3 cycles before to 6 cycles after an arming
  request, so a fault in the forwarding of the other connection's timer into
  the clear of the word's armed bit now fails a run (testbench notes,
  section 12).

Open:

- DR-78: a send pipeline that offers a refused packet again at once can be
  refused again without bound while the park places stay taken; DR-80: an
  acknowledgment waits behind a stream of its own connection's requests;
  DR-82: the close of a refused connection, and the AHB-Lite bus with it,
  waits on the send pipeline's offer.
- DR-72: a NAK 1 to 3 cycles behind another recovery event of its bank can
  take 17 or 18 cycles; the interface states the condition. DR-75's
  residual, DR-49, DR-37 and DR-69 as in release 1.5.
- The pair write mutant's case catches it at `BANKS` = 4 only, and the
  four-state trace comparison of the mutants that change no output was made
  on release 1.1's RTL only.
- The full-load cell power is 45.4 mW on the workload over all 1,024
  connections, against the 42.7 mW that release 1.1 set on a workload of 64
  connections; it was not measured again on the old workload.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit. A
  fault that keeps a word's bit set too long changes no output, and
  `partner` arms only ack timers of code 1 and stops the other timer only by
  acknowledgments.
- Pins are placed anew in each layout (639 of 728 moved against release
  1.5), and no top level has been timed on the 1.6 views.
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
`signoff/pending` lists it. CI took 23.2 minutes on commit ef68b14 from a clean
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
