# Courser-RTX

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It numbers the outgoing send and RDMA-write
packets of 1,024 resident connections with 24-bit PSNs, retires them on
cumulative acknowledgments, and rebuilds their headers for go-back-N recovery
after a sequence-error NAK, an RNR NAK or an ack timeout. It is one flat block,
`courser_rtx`, in ASAP7 at 1.25 GHz, placed between the send pipeline (north)
and the receive pipeline (south). It is built with `BANKS` = 4 context banks,
each holding two macros of each of the three SRAM kinds (24 in all).

![Routed layout](doc/figures/layout.png)

The picture shows the routed design of run r20 with its signal wires: west
to east the AHB slice, banks 0 and 1, the central slice, banks 2 and 3, each
bank with its two ring macros at the edges of its column and its two-port
macros in the middle. It is drawn from the final DEF by `make figures`
(`flow/image.tcl`, then scaled down with ImageMagick), which also draws the
placement in `doc/figures/place.png`. The ECO layout of release 1.2 (run
r21), drawn the same way by `make eco-figure`, is
`doc/figures/layout_eco.png`; its 113 new cells sit among the four banks'
B2 logic and do not show at this scale.

## Release 1.2

Status: **signed off** (SIGNOFF PASS, run r23). Release 1.2 is commit
b7f9cb4, signed off with release 1.1 by run r23 (`make signoff
SIGNOFF_RECORD=--record` of both configurations from a clean checkout,
163.9 minutes on this machine). Release 1.2 changes one rule: a repeated
sequence-error NAK of the oldest PSN, while a retry count is spent and the
ack timer is on, only acknowledges, so a NAK that was already on its way when
a timeout rewind started no longer costs a retry, a second replay or an
error completion (specification, section 3.7). The rule was worked through
the protocol model first, which added the ack-timer condition, and reviewed
(DR-34 to DR-38). It is a patch (`eco/release-1.2.patch`) that `make`
applies to a copy of the sources, so the 1.1 sources stay as they are and
`make` still builds release 1.1 exactly.

The change is an ECO on the signed-off 1.1 layout (run r21): the patch tool
finds the changed logic by register and macro pin from the two syntheses and
proves the patched netlist equal to the 1.2 synthesis, and the layout stage
brings in 113 cells, removes 48, keeps every cell of 1.1 in place and
reroutes 945 nets. Release 1.1 holds no spare cells, so it is an all-layer
ECO that keeps the placement. In run r23 the sign-off command passed 30
checks on the ECO configuration (`signoff/courser_rtx_eco.toml`), `frozen`
(ports, pins, pin order, outline, placement and clock tree unchanged) and
the ECO's goals included, and 29 on release 1.1, which the run rebuilt byte
for byte. The ECO's hand-off (`make eco-handoff`) ran in one piece. The
release note's section 1 describes the release, and the integration notes'
section 11 what changes for the top level.

## Release 1.1

Status: **signed off** (SIGNOFF PASS, run r20). Release 1.1 is commit 7e0c523, signed off by
run r20 (`make signoff SIGNOFF_RECORD=--record` from a clean checkout,
91.7 minutes on this machine, 15 cores and 47 GB). It takes full-load
standard-cell power from 50.2 to 41.5 mW against a target of 42.7 mW, and
keeps every target of release 1.0: the queue entries and park queue of each
bank sit behind clock gates of their own, bank copies and ring records load
only with a valid event, synthesis puts up to 64 registers behind a gate, and
the clock tree's branch heads are smaller (run r19). The testbench was held
fixed. Run r23 rebuilt release 1.1 byte for byte from a clean checkout of
commit b7f9cb4 and signed it off again. The release note is
[doc/release.rst](doc/release.rst).

## Release 1.0

Status: **signed off** by run r18 (SIGNOFF PASS), the whole sign-off of
commit 3fafff8 from a clean checkout. Release 1.0 is the design and layout of
commit 2041709; commit 3fafff8 adds only the sign-off's time-out factor
(`patience = 5` in the configuration), its job count (8) and documents. Every
target of the specification was met (runs r17 and r18), and every check of
the project's own passed on the final netlist.

Run r17 had passed sign-off on commit 2041709, but that pass was not
reproduced by a clean run until this fix: a clean run on a slower machine of
the same kind failed, because the gate-level runs of the final netlist took
longer than the command's 20-minute time-out (run r18 gives the cause). Run
r18 took 95.6 minutes on this machine (15 cores, 47 GB), 67 minutes of them in
the sign-off command. Releases are named by their commit, since the
repository holds no tags.

The RTL was frozen at commit 249f074 for the first full pass and reopened for
the closure with a reason from a report or a failing run for each change: the
AHB slave's power-up state that failed the gate-level runs (DR-33), the
quarter-load power report of run r14, and the workload seeds that dropped a
ready (DR-29). The core outline stays fixed at 610.200 x 122.040 um, and the
floorplan check holds the netlist to 62% of it within 3 points.

The hand-off views are built by `make handoff` and described in the
integration notes ([doc/integration.rst](doc/integration.rst)); the release
note is [doc/release.rst](doc/release.rst).

## Targets and results

Figures are at `BANKS` = 4 and name their run and commit. Run r20 is the
whole sign-off (`make signoff SIGNOFF_RECORD=--record`) of commit 7e0c523,
release 1.1, from a clean checkout. Release 1.2's column is run r23, the
same target on commit b7f9cb4 from a clean checkout, which rebuilt release
1.1 exactly (every 1.1 figure of r20 came out again) and built, checked
and signed off the ECO layout; its seed figures come from `make
eco-seed-sweep` on the same sources. Release 1.0's figures stand in runs
r17 and r18.

| Target | Specification | 1.1 result | Run, commit | 1.2 ECO result (r23, b7f9cb4) |
|---|---|---|---|---|
| Sustained requests | 1,000 per 1,000 cycles | 1,000 | r20, 7e0c523 | 1,000 |
| Sustained acknowledgments | 1,000 per 1,000 cycles | 1,000 | r20, 7e0c523 | 1,000 |
| Sustained rate over seeds | every seed | seeds 1 to 16 (`+test=seeds`) and 1 to 320 pass; 5 of seeds 321 to 960 drop a ready for 2 to 4 cycles | r20, 7e0c523 | seeds 1 to 16 (`+test=seeds`) pass; over seeds 1 to 960 the same 5 seeds (344, 607, 644, 682, 828) drop a ready for 2 to 4 cycles, all others pass (miss, DR-29) |
| Quarter load | 250 per 1,000 cycles | 252 requests, 250 acknowledgments | r20, 7e0c523 | 252 requests, 250 acknowledgments |
| NAK to first replayed header | at most 16 cycles | 14 | r20, 7e0c523 | 14 |
| Testbench runs | 12 of 12 pass | 12 of 12 pass | r20, 7e0c523 | 12 of 12 pass (patched bench, with the stale-NAK run) |
| Gate-level runs, synthesized and final netlists | pass from every start state | 24 of 24 | r20, 7e0c523 | 24 of 24 |
| Mutants caught | 85% overall, 70% in control | 28 of 30, 17 of 20 (survivors listed in `signoff/pending`) | r20, 7e0c523 | 30 of 30, 17 of 20 (survivors 91, 106, 109 change no output; 1.1 also 30 of 30 in r23) |
| Coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | r20, 7e0c523 | 99.8% lines, 99.5% branches |
| Synthesized cells | about 82,000 planned | 199,592 at 8 banks; 99,542 at 4 banks (34,685 registers) | r01; r20, 7e0c523 | 98,497 (patched RTL); final 121,925 placed cells |
| SLVT share | at most 25% | 9.2% (routed netlist) | r20, 7e0c523 | 9.2% |
| Placed WNS, `func`, slow corner | at least -40 ps at this stage | -344.8 ps (miss) | r19, 7e0c523 | not measured (placement kept from 1.1) |
| Sign-off setup slack, `func`, SS / TT / FF | 0 or more | +19.1 / +153.8 / +198.0 ps, TNS 0 | r20, 7e0c523 | +18.3 / +156.4 / +197.6 ps, TNS 0 |
| Sign-off hold slack, `func`, SS / TT / FF | 0 or more | +24.4 / +14.2 / +7.7 ps, TNS 0 | r20, 7e0c523 | +24.4 / +14.2 / +7.7 ps, TNS 0 |
| Sign-off setup slack, `shift`, SS / TT / FF | 0 or more | +6.40 / +6.56 / +6.64 ns | r20, 7e0c523 | +6.40 / +6.56 / +6.64 ns |
| Sign-off hold slack, `shift`, SS / TT / FF | 0 or more | +24.4 / +14.2 / +7.7 ps | r20, 7e0c523 | +24.4 / +14.2 / +7.7 ps |
| Routed slack, flow's own timing, SS | 0 or more | setup +4.0 ps, hold +7.8 ps | r20, 7e0c523 | setup +4.5 ps, hold +7.8 ps |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | r20, 7e0c523 | 0, 0, pass |
| Clock tree, `clk`, typical corner | slew at most 60 ps, port registers within 40 ps of the mean | insertion 254 to 300 ps, skew 45.5 ps, slew 51.9 ps, port registers within 21.8 ps (`make clock-tree`); sign-off slew 49.7 ps | r20, 7e0c523 | insertion 254 to 300 ps, skew 45.8 ps, slew 51.9 ps, port registers within 21.8 ps; sign-off slew 49.7 ps |
| Clock tree, `clk`, slow corner | port registers within 40 ps of the mean | mean arrival 340 ps, port spread 24.6 ps (sign-off) | r20, 7e0c523 | mean arrival 340 ps, port spread 24.6 ps |
| Core, die, utilization | 5:1 at 62%, die at most 75,800 um2 | core 610.2 x 122.0 um (74,469 um2), die 615.6 x 123.1 um (75,793 um2), 64.6% final | r20, 7e0c523 | unchanged outline, 64.6% final |
| Static IR drop per rail | at most 2.4% at workload power | 1.20% VDD, 1.18% VSS (sign-off `ir`, estimated macro power) | r20, 7e0c523 | 1.20% (sign-off `ir`) |
| Standard-cell power, full load | at most 42.7 mW | 41.5 mW (typical corner, routed netlist with parasitics; 50.2 mW in release 1.0) | r20, 7e0c523 | 41.5 mW (41.50 against 41.48) |
| Standard-cell power, idle / full | at most 15% | 2.0% (0.84 of 41.5 mW) | r20, 7e0c523 | 2.0% (0.84 of 41.5 mW) |
| Standard-cell power, quarter / full | at most 40% | 30.3% (12.6 of 41.5 mW) | r20, 7e0c523 | 30.3% (12.6 of 41.5 mW) |
| Idle SRAM enables | none | none | r20, 7e0c523 | none |
| Quarter-load SRAM enables | at most 30% of full | 24.4% | r20, 7e0c523 | 24.4% |
| Scan shift, 16 chains | every chain passes | pass, 2,563 chain edges | r20, 7e0c523 | pass, 2,563 chain edges |
| Four-state reset check | no control output unknown after reset | pass (idle run, 6,811 `clk` and 2,724 `hclk` cycles) | r20, 7e0c523 | pass (idle run of the patched RTL) |
| Equivalence, routed netlist | proved | proved (scan held off) | r20, 7e0c523 | proved against the patched RTL; equal register by register to the patched synthesis |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, power | all built; Liberty port timing within 0.68 ps of the flat block | r20, 7e0c523 | all built by `make eco-handoff`; Liberty port timing within 0.68 ps of the flat block; abstract equal to 1.1's |
| ECO cells added, removed, moved (frozen) | at most 250, 48, 0 (targets set from the patch before its first run) | -- | -- | 151 (113 patch cells, 38 repair buffers), 48, 0; no cell resized |
| ECO nets rerouted | at most 2,000 | -- | -- | 945 |
| ECO frozen items: ports, pins, pin order, outline, placement, clock tree | unchanged | -- | -- | 0 changes each |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, the lock check included; frozen, antenna, levels, faults and record did not apply; 91.7 minutes | r20, 7e0c523 | SIGNOFF PASS: 30 checks passed, lock and frozen included; antenna, levels, faults and record did not apply; 58.6 minutes of the command, 163.9 minutes for both releases |

## Closed and open

Done for release 1.2, each with its record:

- Mutant survivors 1 (a record fetch holding later events of its
  connection, up to 6 cycles late) and 25 (every request counted against the
  ring write buffer, 2 cycles late) are caught by new cases of the 1.1
  testbench, and their rows left `signoff/pending` (mutants 30 of 30). The
  rows of survivors 91, 106 and 109 say how each was shown to change no
  output.
- The rule of release 1.2 was checked in the protocol model (two responder
  settings and one with the ack timer off), reviewed (DR-34 to DR-38), put
  into the reference model and the patched testbench, whose new stale run
  fails on the 1.1 RTL, and given to the RTL as a patch.
- The ECO stage: patch from the two syntheses, proved equal to the 1.2
  synthesis, placed with every 1.1 cell locked, rerouted and filled (run
  r21); CI runs it through routing with the ECO's bench, early and
  equivalence checks (all of CI took 13.6 minutes on commit d2af5b5 from a
  clean clone with an empty `HOME`).
- The release run (r23, commit b7f9cb4): SIGNOFF PASS on both
  configurations, every project check passed on both final netlists, both
  layouts rebuilt byte for byte, and the ECO's hand-off built in one piece.
  Every 1.1 target holds on the ECO layout; the setup slack at SS fell by
  0.8 ps and no hold margin moved. `runs/signoff.csv` now holds the rows of
  both configurations.
- The workload over seeds 1 to 960 is a make target (`make seed-sweep`,
  `make eco-seed-sweep`), and was run on 1.2.

Open:

- The stale NAK of a PSN past the oldest one, or of the oldest after an ACK
  moved it during the replay, still costs a retry (DR-37).
- 5 of seeds 1 to 960 (344, 607, 644, 682 and 828) drop a ready for 2 to 4
  cycles on both releases (DR-29, runs r20 and r23); `make seed-sweep`
  fails on them.
- The patch tool's random search is not repeatable in its intermediate
  counts (46 and 60 endpoints that no pattern showed, in runs r21 and r23),
  though both runs gave the same 113-cell patch. A search that misses a
  point of change copies the endpoint's whole cone, which gave a 318-cell
  patch and a setup miss in one trial (run r21); the equivalence check would
  still hold such a patch to the 1.2 synthesis, but its size and timing
  would differ.
- Placement alone missed its -40 ps aim by 305 ps in release 1.1 (run r19);
  the ECO keeps that placement.
- Since the armed bit of a timer word is cleared by the write that stops its
  second timer, no run reaches the visit's own clear of the bit, which stays
  as a fallback; coverage lists it.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- The sign-off's lock check applies only where the locked copy of the limits
  stands beside the checkout; `signoff/courser_rtx.limits.toml` is that
  copy, unedited.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, its mutants and its coverage through the sign-off
command, synthesis, the layout flow through detailed routing and fill, the
floorplan check, the scan shift through every chain, the reset X check, the
early sign-off on the placed design, the check of router violations and
routed slack, the check that the committed bump list matches the grid, the
equivalence check of the routed netlist against the RTL, the clock tree's
insertion delay, skew and slew at the typical corner, and the SLVT share.
For release 1.2 it builds the patched sources, synthesizes them, derives the
ECO patch and runs the ECO through routing and fill, then runs the patched
testbench and the early check on the ECO configuration, the routing check
of the ECO layout and the equivalence of the ECO netlist against the patched
RTL. A miss of one of the project's own checks fails CI unless
`signoff/pending` lists it.

Other targets are `make model` (the Murphi models, outside CI), the stages
one by one (`make synth`, `make floorplan`, `make pdn`, `make place`,
`make scan`, `make cts`, `make route`, `make finish`, `make gds`),
`make ir-place`, `make bumps` (renews `signoff/bumps.toml` from the grid
stage), the hand-off views (`make views`, and `make handoff`, which gathers
the GDS, the LEF abstract, Liberty at SS, TT and FF with their port check,
the scan-inserted netlist with its chain order, the SPEF, a standalone SDC
for each mode and the power view in `build/handoff`), the measurement
scripts (`make power`, `make sram-enables`, `make clock-tree`), the workload
over seeds 1 to 960 (`make seed-sweep`, and `make eco-seed-sweep` for release
1.2; `SEED_FIRST`, `SEED_LAST` and `SEED_JOBS` set the range and jobs) and
`make figures`. Release 1.2 has its own targets: `make eco-src` (the
patched sources in `build/eco/src`), `make eco-model`, `make eco-synth`,
`make eco-place`, `make eco-route`, `make eco-gds`, `make eco-checks` (the
project's checks on the ECO layout), `make eco-handoff` (views and power from
the ECO database into `build/handoff_eco`) and `make eco-patch`, which writes
`eco/release-1.2.patch` back from a working copy of the patched tree.
`make signoff` builds both layouts to GDS with their hand-off views, runs the
whole sign-off command on both configurations and the project's own checks
on both final netlists, and fails if any part failed.
`SIGNOFF_RECORD=--record` makes it write `runs/signoff.csv`.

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
| `flow/` | Layout scripts, one per stage, the ECO stages and patch tool, and the hand-off views |
| `eco/` | Release 1.2: the patch to the 1.1 sources and its make rules |
| `tools/` | Tool-specific make rules, hooks, synthesis and equivalence scripts |
| `signoff/` | Sign-off configurations of release 1.1 and of the ECO, and locked limits |
| `doc/` | Specification, interface, design review, integration notes, scan chains, release note |
| `runs/` | Table of runs and records of the runs that decided something |
| `tests/` | Project checks and their inputs |
