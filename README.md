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
placement in `doc/figures/place.png`.

## Release 1.1

Status: **signed off** (SIGNOFF PASS, run r20). Release 1.1 is commit 7e0c523, signed off by
run r20 (`make signoff SIGNOFF_RECORD=--record` from a clean checkout,
91.7 minutes on this machine, 15 cores and 47 GB). It takes full-load
standard-cell power from 50.2 to 41.5 mW against a target of 42.7 mW, and
keeps every target of release 1.0: the queue entries and park queue of each
bank sit behind clock gates of their own, bank copies and ring records load
only with a valid event, synthesis puts up to 64 registers behind a gate, and
the clock tree's branch heads are smaller (run r19). The testbench was held
fixed. The release note is [doc/release.rst](doc/release.rst).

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
release 1.1, from a clean checkout. Release 1.0's figures stand in runs r17
and r18.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained requests | 1,000 per 1,000 cycles | 1,000 | r20, 7e0c523 |
| Sustained acknowledgments | 1,000 per 1,000 cycles | 1,000 | r20, 7e0c523 |
| Sustained rate over seeds | every seed | seeds 1 to 16 (`+test=seeds`) and 1 to 320 pass; 5 of seeds 321 to 960 drop a ready for 2 to 4 cycles | r20, 7e0c523 |
| Quarter load | 250 per 1,000 cycles | 252 requests, 250 acknowledgments | r20, 7e0c523 |
| NAK to first replayed header | at most 16 cycles | 14 | r20, 7e0c523 |
| Testbench runs | 12 of 12 pass | 12 of 12 pass | r20, 7e0c523 |
| Gate-level runs, synthesized and final netlists | pass from every start state | 24 of 24 | r20, 7e0c523 |
| Mutants caught | 85% overall, 70% in control | 28 of 30, 17 of 20 (survivors listed in `signoff/pending`) | r20, 7e0c523 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.5% branches | r20, 7e0c523 |
| Synthesized cells | about 82,000 planned | 199,592 at 8 banks; 99,542 at 4 banks (34,685 registers) | r01; r20, 7e0c523 |
| SLVT share | at most 25% | 9.2% (routed netlist) | r20, 7e0c523 |
| Placed WNS, `func`, slow corner | at least -40 ps at this stage | -344.8 ps (miss) | r19, 7e0c523 |
| Sign-off setup slack, `func`, SS / TT / FF | 0 or more | +19.1 / +153.8 / +198.0 ps, TNS 0 | r20, 7e0c523 |
| Sign-off hold slack, `func`, SS / TT / FF | 0 or more | +24.4 / +14.2 / +7.7 ps, TNS 0 | r20, 7e0c523 |
| Sign-off setup slack, `shift`, SS / TT / FF | 0 or more | +6.40 / +6.56 / +6.64 ns | r20, 7e0c523 |
| Sign-off hold slack, `shift`, SS / TT / FF | 0 or more | +24.4 / +14.2 / +7.7 ps | r20, 7e0c523 |
| Routed slack, flow's own timing, SS | 0 or more | setup +4.0 ps, hold +7.8 ps | r20, 7e0c523 |
| Router violations, DRC, LVS | 0, 0, pass | 0, 0, pass | r20, 7e0c523 |
| Clock tree, `clk`, typical corner | slew at most 60 ps, port registers within 40 ps of the mean | insertion 254 to 300 ps, skew 45.5 ps, slew 51.9 ps, port registers within 21.8 ps (`make clock-tree`); sign-off slew 49.7 ps | r20, 7e0c523 |
| Clock tree, `clk`, slow corner | port registers within 40 ps of the mean | mean arrival 340 ps, port spread 24.6 ps (sign-off) | r20, 7e0c523 |
| Core, die, utilization | 5:1 at 62%, die at most 75,800 um2 | core 610.2 x 122.0 um (74,469 um2), die 615.6 x 123.1 um (75,793 um2), 64.6% final | r20, 7e0c523 |
| Static IR drop per rail | at most 2.4% at workload power | 1.20% VDD, 1.18% VSS (sign-off `ir`, estimated macro power) | r20, 7e0c523 |
| Standard-cell power, full load | at most 42.7 mW | 41.5 mW (typical corner, routed netlist with parasitics; 50.2 mW in release 1.0) | r20, 7e0c523 |
| Standard-cell power, idle / full | at most 15% | 2.0% (0.84 of 41.5 mW) | r20, 7e0c523 |
| Standard-cell power, quarter / full | at most 40% | 30.3% (12.6 of 41.5 mW) | r20, 7e0c523 |
| Idle SRAM enables | none | none | r20, 7e0c523 |
| Quarter-load SRAM enables | at most 30% of full | 24.4% | r20, 7e0c523 |
| Scan shift, 16 chains | every chain passes | pass, 2,563 chain edges | r20, 7e0c523 |
| Four-state reset check | no control output unknown after reset | pass (idle run, 6,811 `clk` and 2,724 `hclk` cycles) | r20, 7e0c523 |
| Equivalence, routed netlist | proved | proved (scan held off) | r20, 7e0c523 |
| Hand-off views | GDS, LEF, Liberty at three corners, netlist, SPEF, SDC per mode, power | all built; Liberty port timing within 0.68 ps of the flat block | r20, 7e0c523 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS: 29 checks passed, the lock check included; frozen, antenna, levels, faults and record did not apply; 91.7 minutes | r20, 7e0c523 |

## Closed and open

Closed for release 1.1, each with its record:

- A clean sign-off of release 1.0 timed out in the gate-level runs of the
  final netlist on a slower machine. The final netlist simulates 4.6 times
  slower than the synthesized one because every scan cell names the previous
  register of its chain. The configuration's `patience = 5` gives each run
  6,000 s against an estimated 2,040 s there, and the whole run uses 8 cores
  (run r18).
- Full-load cell power fell from 50.2 to 41.5 mW, with quarter load at 30.3%
  and idle at 2.0% of the new figure (runs r19 and r20).

Open, as weaknesses of the release (release note, section 1.3):

- Placement alone misses its -40 ps aim by 305 ps (run r19), on a path from a
  bank's continuation FIFO pointer to its lane room flag. The repairs after
  the tree close it, and sign-off's setup slack at SS is +19.1 ps
  against +31.9 ps in release 1.0.
- Mutants that survive the changed RTL are listed in `signoff/pending`,
  because the testbench was held fixed for this release. One of them, a
  request counted against the ring write buffer when it writes no record,
  has no case written for it (testbench notes, section 6).
- 5 of seeds 321 to 960 still drop a ready for 2 to 4 cycles, where one bank
  receives more than one event a cycle for dozens of cycles (DR-29, run r20).
- Since the armed bit of a timer word is cleared by the write that stops its
  second timer, no run reaches the visit's own clear of the bit, which stays
  as a fallback; coverage lists it.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- The sign-off's lock check applies only where the locked copy of the limits
  stands beside the checkout (it passed in runs r18 and r20);
  `signoff/courser_rtx.limits.toml` is that copy, unedited.
- Runs r18 and r20 were not repeated on the slower machine where the clean
  run of release 1.0 timed out; the time-out factor rests on that machine's
  reported simulation speeds.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, its mutants and its coverage through the sign-off
command, synthesis, the layout flow through detailed routing and fill, the
floorplan check, the scan shift through every chain, the reset X check, the
early sign-off on the placed design, the check of router violations and
routed slack, the check that the committed bump list matches the grid, the
equivalence check of the routed netlist against the RTL, the clock tree's
insertion delay, skew and slew at the typical corner, and the SLVT share. A
miss of one of the project's own checks fails CI unless `signoff/pending`
lists it.

Other targets are `make model` (the Murphi models, outside CI), the stages
one by one (`make synth`, `make floorplan`, `make pdn`, `make place`,
`make scan`, `make cts`, `make route`, `make finish`, `make gds`),
`make ir-place`, `make bumps` (renews `signoff/bumps.toml` from the grid
stage), the hand-off views (`make views`, and `make handoff`, which gathers
the GDS, the LEF abstract, Liberty at SS, TT and FF with their port check,
the scan-inserted netlist with its chain order, the SPEF, a standalone SDC
for each mode and the power view in `build/handoff`), the measurement
scripts (`make power`, `make sram-enables`, `make clock-tree`) and
`make figures`. `make signoff` builds the layout to GDS and its hand-off
views, runs the whole sign-off command on them and then the project's own
checks on the final netlist, and fails if any part failed.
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
| `flow/` | Layout scripts, one per stage, and the hand-off views |
| `tools/` | Tool-specific make rules, hooks, synthesis and equivalence scripts |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, design review, integration notes, scan chains, release note |
| `runs/` | Table of runs and records of the runs that decided something |
| `tests/` | Project checks and their inputs |
