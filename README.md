# Courser-RTX

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It numbers the outgoing send and RDMA-write
packets of 1,024 resident connections with 24-bit PSNs, retires them on
cumulative acknowledgments, and rebuilds their headers for go-back-N recovery
after a sequence-error NAK, an RNR NAK or an ack timeout. It is one flat block,
`courser_rtx`, in ASAP7 at 1.25 GHz, with eight context banks of three SRAMs
each, placed between the send pipeline (north) and the receive pipeline
(south).

![Placed layout](doc/figures/place.png)

The picture shows the placed floorplan of run r04: west to east the AHB
slice, banks 0 and 1, the central slice, banks 2 and 3, each bank with its two
ring macros at the edges of its column and its two-port macros in the middle.
It is drawn by `flow/image.tcl` from the placed DEF at 0.3 um a pixel, a scale
at which the viewer leaves standard cells undrawn.

## Targets and results

Status: trial netlist. The design is **not signed off**; no whole sign-off run
has been made. The figures below come from run r04 (commit named in the table)
unless stated, at `BANKS` = 4.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained requests | 1,000 per 1,000 cycles | 1,000 | r05, bc64428 |
| Sustained acknowledgments | 1,000 per 1,000 cycles | 1,000 | r05, bc64428 |
| NAK to first replayed header | at most 16 cycles | 14 | r05, bc64428 |
| Testbench runs | 12 of 12 pass | 12 of 12 pass (seeds 1 to 3; mutants not yet run) | r05, bc64428 |
| Synthesized cells | about 82,000 planned | 199,592 at 8 banks; 117,898 at 4 banks | r01; r06, bc64428 |
| SLVT share | at most 25% | 15.4% (stitched netlist) | r06, bc64428 |
| Placed WNS, `func`, slow corner | at least -40 ps at this stage | -255.7 ps | r06, bc64428 |
| Placed TNS, `func`, slow corner | 0 | -671.1 ns | r06, bc64428 |
| Hold, ideal clocks | 0 or more | -8.2 ps | r04, 7944964 |
| Core, utilization | 5:1 at 62% | 634.5 x 126.9 um, 61.6% | r06, bc64428 |
| Static IR drop per rail | at most 2.4% at workload power | 0.93% VDD, 1.06% VSS (estimate, 8 banks) | r02 |
| Idle SRAM enables | none | none | r04, 7944964 |
| Quarter-load SRAM enables | at most 30% of full | 24.8% (full-load activity from a run that failed before r05) | r04, 7944964 |
| Scan shift, 16 chains | every chain passes | pass | r04, 7944964 |
| Equivalence, stitched netlist | proved | inconclusive | r04, 7944964 |
| Sign-off verdict | SIGNOFF PASS | not run | |

Open items stand in `signoff/pending`.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench through the sign-off command, synthesis, the layout flow
through detailed placement, the floorplan check, the early sign-off on the
placed design and the equivalence check of the placed netlist against the RTL.
Other targets are `make model` (the Murphi models, outside CI), `make synth`,
`make floorplan`, `make pdn`, `make place`, `make scan`, `make ir-place`, and, outside CI, the clock tree, routing and GDS stages (`make cts`, `make route`, `make finish`, `make gds`) and the measurement scripts (`make power`, `make sram-enables`).

The project needs the sign-off command `signoff`, the OpenROAD tools, Yosys,
Verilator, rumur (for `make model`) and the ASAP7 platform of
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
