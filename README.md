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

The picture shows the routed design of run r11 with its signal wires: west to
east the AHB slice, banks 0 and 1, the central slice, banks 2 and 3, each bank
with its two ring macros at the edges of its column and its two-port macros in
the middle. It is drawn from the final DEF by `make figures` (`flow/image.tcl`,
then scaled down with ImageMagick), which also draws the placement in
`doc/figures/place.png`.

## Targets and results

Status: first full pass. The design is **not signed off**. Figures are at
`BANKS` = 4 and name their run and commit.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained requests | 1,000 per 1,000 cycles | 1,000 | r10, 1ef4aee |
| Sustained acknowledgments | 1,000 per 1,000 cycles | 1,000 | r10, 1ef4aee |
| NAK to first replayed header | at most 16 cycles | 14 | r10, 1ef4aee |
| Testbench runs | 12 of 12 pass | 12 of 12 pass | r12, 9516f8a |
| Mutants caught | 85% overall, 70% in control | 27 of 30, 14 of 20 | r12, 9516f8a |
| Synthesized cells | about 82,000 planned | 199,592 at 8 banks; 99,910 at 4 banks | r01; r10, 1ef4aee |
| SLVT share | at most 25% | 4.2% (routed netlist) | r12, 9516f8a |
| Placed WNS, `func`, slow corner | at least -40 ps at this stage | -47.1 ps | r12, 9516f8a |
| Placed TNS, `func`, slow corner | 0 | -5.8 ns | r12, 9516f8a |
| Hold at placement, ideal clocks | 0 or more | -7.0 ps | r12, 9516f8a |
| Routed setup slack, flow's timing, slow corner | 0 or more | +13.4 ps | r11, 3b8ded5 |
| Routed hold slack, flow's timing | 0 or more | +7.9 ps | r11, 3b8ded5 |
| Router violations after fill | 0 | 0 | r11, 3b8ded5 |
| Clock tree, `clk`, slow corner | registers at ports within 40 ps of the mean | latency 282 to 312 ps, skew 30.2 ps | r11, 3b8ded5 |
| Core, utilization | 5:1 at 62% | 610.2 x 122.0 um, 61.6% | r10, 1ef4aee |
| Static IR drop per rail | at most 2.4% at workload power | 1.22% VDD, 1.20% VSS (sign-off `ir`, estimated macro power) | r11, 3b8ded5 |
| Standard-cell power, idle / full | at most 15% | 5.8% (3.1 of 53.9 mW, typical corner) | r11, 3b8ded5 |
| Standard-cell power, quarter / full | at most 40% | 45.0% (miss) | r11, 3b8ded5 |
| Idle SRAM enables | none | 8 timer-macro reads in the idle window (miss) | `make sram-enables`, b22f277 |
| Quarter-load SRAM enables | at most 30% of full | 24.5% | `make sram-enables`, b22f277 |
| Scan shift, 16 chains | every chain passes | pass | r10, 1ef4aee |
| Equivalence, routed netlist | proved | proved | r12, 9516f8a |
| Sign-off verdict | SIGNOFF PASS | not yet: the first whole run on r11's layout had passed 20 checks and failed none when this was written; drc, routing, clocks, gatesim, mutants, sdc, constrained, exceptions, goals and record had not finished | r11, 3b8ded5 |

Open items stand in `signoff/pending`. Known weaknesses, each with its
record:

- The workload run passes with the sign-off bench's seed, but 3 of 16 seeds
  drop a ready for 1 to 6 cycles in the window (999 requests per 1,000
  cycles), because the header port has no spare capacity at the sustained
  rate (run r09).
- A timer word's armed bit is cleared only by the next visit, so in the round
  after traffic ends (up to 4,096 cycles) the timer macros are still read,
  and the idle run of `make sram-enables` counts 8 reads (specification,
  section 9.1).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench and its mutants through the sign-off command, synthesis,
the layout flow through detailed routing and fill, the floorplan check, the
scan shift through every chain, the reset X check, the early sign-off on the
placed design, the check of router violations and routed slack, the check
that the committed bump list matches the grid, the equivalence check of the
routed netlist against the RTL, and the SLVT share. A miss of one of the
project's own checks fails CI unless `signoff/pending` lists it.

Other targets are `make model` (the Murphi models, outside CI), the stages
one by one (`make synth`, `make floorplan`, `make pdn`, `make place`,
`make scan`, `make cts`, `make route`, `make finish`, `make gds`),
`make ir-place`, `make bumps` (renews `signoff/bumps.toml` from the grid
stage), the hand-off views (`make views`, and `make handoff`, which gathers
GDS, LEF, slow and fast Liberty, the scan-inserted netlist, SPEF and both SDC
files in `build/handoff`), the measurement scripts (`make power`,
`make sram-enables`) and `make figures`. `make signoff` builds the layout to
GDS and its hand-off views, runs the whole sign-off command on them and then
the project's own checks on the final netlist, and fails if any part failed.

The project needs the sign-off command `signoff`, the OpenROAD tools, Yosys,
Verilator, rumur (for `make model`), ImageMagick (for `make figures`) and the ASAP7 platform of
OpenROAD-flow-scripts under `$FLOW_HOME`. The synthesis, layout, simulation
and equivalence tools, their versions and the steps that each runs are
described in [tools/README.rst](tools/README.rst).

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/macros/` holds simulation models of the SRAM macros and the clock-gate cell |
| `tb/` | Self-checking top-level testbench |
| `model/` | Reference model and Murphi models |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Layout scripts, one per stage |
| `tools/` | Tool-specific make rules, synthesis and equivalence scripts |
| `signoff/` | Sign-off configuration and locked limits |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and records of the runs that decided something |
| `tests/` | Project checks and their inputs |
