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

## Targets and results

Status: trial netlist. The design is not signed off.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained requests | 1,000 per 1,000 cycles | not yet measured | |
| Sustained acknowledgments | 1,000 per 1,000 cycles | not yet measured | |
| NAK to first replayed header | at most 16 cycles | not yet measured | |
| Synthesized cells at `BANKS` = 8 | about 82,000 planned | not yet measured | |
| Placed WNS, `func`, slow corner | at least -40 ps at this stage | not yet measured | |
| Utilization | 62% | not yet measured | |
| Static IR drop per rail | at most 2.4% at workload power | not yet measured | |
| Sign-off verdict | SIGNOFF PASS | not run | |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench through the sign-off command, synthesis, the layout flow
through detailed placement, the floorplan check, the early sign-off on the
placed design and the equivalence check of the placed netlist against the RTL.
Other targets are `make model` (the Murphi models, outside CI), `make synth`,
`make floorplan`, `make pdn`, `make place` and `make ir-place`.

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
