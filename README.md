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

The picture shows the routed design of run r15 with its signal wires: west to
east the AHB slice, banks 0 and 1, the central slice, banks 2 and 3, each bank
with its two ring macros at the edges of its column and its two-port macros in
the middle. It is drawn from the final DEF by `make figures` (`flow/image.tcl`,
then scaled down with ImageMagick), which also draws the placement in
`doc/figures/place.png`.

## Targets and results

Status: first full pass, RTL frozen, **not signed off** (SIGNOFF OPEN).
Figures are at `BANKS` = 4 and name their run and commit.

**RTL freeze.** The RTL is frozen at commit 249f074. From there on, an RTL
change needs a reason from a report, a review or a failing test, named in its
commit message. The core outline is fixed at 610.200 x 122.040 um, 62% of the
area measured on the frozen RTL, and the floorplan check holds later netlists
to that target within 3 points.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Sustained requests | 1,000 per 1,000 cycles | 1,000 | r15, bfcf281 |
| Sustained acknowledgments | 1,000 per 1,000 cycles | 1,000 | r15, bfcf281 |
| Quarter load | 250 per 1,000 cycles | 252 requests, 250 acknowledgments | r15, bfcf281 |
| NAK to first replayed header | at most 16 cycles | 14 | r15, bfcf281 |
| Testbench runs | 12 of 12 pass | 12 of 12 pass | r15, bfcf281 |
| Mutants caught | 85% overall, 70% in control | 28 of 30, 16 of 20 | r15, bfcf281 |
| Coverage | 90% of lines and branches | 99.7% lines, 99.2% branches | r15, bfcf281 |
| Synthesized cells | about 82,000 planned | 199,592 at 8 banks; 99,165 at 4 banks | r01; r15, bfcf281 |
| SLVT share | at most 25% | 7.8% (routed netlist) | r15, bfcf281 |
| Placed WNS, `func`, slow corner | at least -40 ps at this stage | -96.9 ps (miss) | r15, bfcf281 |
| Placed TNS, `func`, slow corner | 0 | -5.4 ns | r15, bfcf281 |
| Hold at placement, ideal clocks | 0 or more | -8.2 ps | r15, bfcf281 |
| Sign-off setup slack, `func`, SS / TT / FF | 0 or more | +13.0 / +164.3 / +213.3 ps, TNS 0 | r15, bfcf281 |
| Sign-off hold slack, `func`, SS / TT / FF | 0 or more | +21.5 / +14.5 / +7.5 ps, TNS 0 | r15, bfcf281 |
| Sign-off setup slack, `shift`, SS / TT / FF | 0 or more | +6.43 / +6.58 / +6.65 ns | r15, bfcf281 |
| Sign-off hold slack, `shift`, SS / TT / FF | 0 or more | +21.5 / +14.5 / +7.5 ps | r15, bfcf281 |
| Routed slack, flow's own timing, SS | 0 or more | setup +4.2 ps, hold +8.1 ps | r15, bfcf281 |
| Global route overflow, router violations after fill | 0 | 0, 0 | r15, bfcf281 |
| Clock tree, `clk`, typical corner | slew at most 60 ps, port registers within 40 ps of the mean | insertion 214 to 254 ps, skew 39.6 ps, slew 49.1 ps, port registers within 11.4 ps (`make clock-tree`); sign-off slew 46.9 ps, port spread 12.2 ps | r15, bfcf281 |
| Clock tree, `clk`, slow corner | | mean arrival 276 ps, port spread 18.1 ps (sign-off); tree 279 to 313 ps, skew 33.7 ps at the tree stage | r15, bfcf281 |
| Core, die, utilization | 5:1 at 62% | core 610.2 x 122.0 um (74,469 um2), die 615.6 x 123.1 um (75,793 um2), 61.6% at the floorplan | r15, bfcf281 |
| Static IR drop per rail | at most 2.4% at workload power | 1.24% VDD, 1.22% VSS (sign-off `ir`, estimated macro power) | r15, bfcf281 |
| Standard-cell power, idle / full | at most 15% | 1.6% (0.87 of 53.7 mW, typical corner, routed netlist with parasitics) | r15, bfcf281 |
| Standard-cell power, quarter / full | at most 40% | 45.1% (24.2 of 53.7 mW) (miss) | r15, bfcf281 |
| Idle SRAM enables | none | none | r15, bfcf281 |
| Quarter-load SRAM enables | at most 30% of full | 24.3% | r15, bfcf281 |
| Scan shift, 16 chains | every chain passes | pass, 2,448 chain edges | r15, bfcf281 |
| Four-state reset check | no control output unknown after reset | pass (idle run, 6,811 `clk` and 2,724 `hclk` cycles) | r15, bfcf281 |
| Equivalence, routed netlist | proved | proved (scan held off) | r15, bfcf281 |
| Sign-off verdict | SIGNOFF PASS | SIGNOFF OPEN: 28 checks passed, gate-level simulation open on the synthesized netlist from start state 2 (DR-33, listed) | r15, bfcf281 |

Open items stand in `signoff/pending`. Known weaknesses, each with its
record:

- The workload run passes with the sign-off bench's seed, but 3 of 16 seeds
  drop a ready for 1 to 6 cycles in the window (999 requests per 1,000
  cycles), because the header port has no spare capacity at the sustained
  rate (run r09).
- At power-up the AHB slave can start in a state that looks like a transfer
  held through `hresetn`, and then keeps `hreadyout` low through the reset
  and answers one ERROR after it. Sign-off's gate-level runs of the
  synthesized netlist from start state 2 fail on it in every test (DR-33).
- Quarter load draws 45.1% of full-load cell power against 40%. At
  `BANKS` = 4 each bank sees twice the event rate that the plan's estimate
  assumed, so the bank gates are open in over half of the quarter-load
  cycles and the crossbar centre in 97% (run r14).
- Since the armed bit of a timer word is cleared by the write that stops its
  second timer, no run reaches the visit's own clear of the bit, which stays
  as a fallback; coverage lists its two branches.
- The mutant that drops the hold of later events behind an open or close
  survives. With it, a close that overtakes a queued first packet of its own
  connection lets that packet see the closed state and complete ahead of the
  flushed older messages, and no directed case places the packet in that
  window from the ports. The five other survivors change no output or only
  delay events ([tb/README.rst](tb/README.rst), section 6).
- Placement alone misses its -40 ps by 57 ps (r15): the path from a bank's
  resume flag through the select and the head-word lookup to a ring macro's
  address. The repairs after the tree close it.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the testbench, its mutants and its coverage through the sign-off
command, synthesis,
the layout flow through detailed routing and fill, the floorplan check, the
scan shift through every chain, the reset X check, the early sign-off on the
placed design, the check of router violations and routed slack, the check
that the committed bump list matches the grid, the equivalence check of the
routed netlist against the RTL, the clock tree's insertion delay, skew and
slew at the typical corner, and the SLVT share. A miss of one of the
project's own checks fails CI unless `signoff/pending` lists it.

Other targets are `make model` (the Murphi models, outside CI), the stages
one by one (`make synth`, `make floorplan`, `make pdn`, `make place`,
`make scan`, `make cts`, `make route`, `make finish`, `make gds`),
`make ir-place`, `make bumps` (renews `signoff/bumps.toml` from the grid
stage), the hand-off views (`make views`, and `make handoff`, which gathers
GDS, LEF, slow and fast Liberty, the scan-inserted netlist, SPEF and both SDC
files in `build/handoff`), the measurement scripts (`make power`,
`make sram-enables`, `make clock-tree`) and `make figures`. `make signoff` builds the layout to
GDS and its hand-off views, runs the whole sign-off command on them and then
the project's own checks on the final netlist, and fails if any part failed. It fails
today, since the power check's quarter-load miss is listed, not met.
`SIGNOFF_RECORD=--record` makes it write `runs/signoff.csv`.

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
