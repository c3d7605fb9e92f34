=====================================
r17: Whole sign-off of release 1.0
=====================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 2041709 from a clean
checkout and an empty build folder: synthesis, the layout to GDS with the
default thread counts (4 for the stages to the tree, 8 for routing), the
hand-off views with their power view, the whole sign-off command with
``-j 6``, and the project's own checks on the final netlist. It took 101
minutes and exited 0. The run is both the closure run, which brought the
design to SIGNOFF PASS, and the release run of release 1.0. A first attempt on commit a5b3557 stopped in the
hand-off, when the three workload simulations built into one folder side by
side; commit 2041709 puts a lock on that build and changes nothing else.

The verdict is SIGNOFF PASS. Twenty-eight checks passed. Lock, frozen,
antenna, levels, faults and record did not apply: the locked limits are not
beside a clean checkout, the kit has no antenna rules, no macro is a hardened
block, no fault is listed, and record wrote ``runs/signoff.csv``. The
gate-level runs passed from every start state on the synthesized and final
netlists, 24 of 24, which closes DR-33. CI passed on commit b459f3b, whose
build files equal those of 2041709 but for the activity script's lock, in
10 minutes 31 seconds.

=====================================  ===================================
Figure                                 Result
=====================================  ===================================
Synthesized cells                      98,684 (34,685 registers)
Standard cells, final                  118,277 (SLVT 3.3%)
Utilization, final                     64.8% of the core
Sign-off setup, ``func``, SS/TT/FF     +31.9 / +138.6 / +191.2 ps
Sign-off hold, ``func``, SS/TT/FF      +17.5 / +14.6 / +7.3 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.29 / +6.48 / +6.59 ns
Routed slack, flow's timing, SS        setup +24.2 ps, hold +8.0 ps
Router violations, DRC, LVS            0, 0, pass
Clock ``clk``, sign-off                mean arrival 289 ps (SS), 222 ps
                                       (TT); slew 46.4 ps; port spread
                                       19.1 ps (SS)
Clock ``clk``, TT (own check)          insertion 222 to 268 ps, skew
                                       45.9 ps, slew 40.3 ps, port
                                       registers within 16.1 ps
IR drop, VDD and VSS                   1.22%, 1.20%
Mutants, overall and control           27 of 30, 17 of 20
Coverage, lines and branches           99.8%, 99.5%
Power, cells, full / quarter / idle    50.2 mW / 35.0% / 1.6%
SRAM enables, quarter and idle         24.4% of full, none
NAK to first replayed header           14 cycles
=====================================  ===================================

The project's own checks all passed: scan shift on 16 chains (2,563 chain
edges), the four-state reset check on the idle run (6,811 ``clk`` and 2,724
``hclk`` cycles), the SLVT share, the utilization, equivalence of the routed
netlist with scan held off, the clock tree, and power and SRAM enables from
the hand-off's power view.

The mutant check passed above its bars, but the draw has one survivor that
the bench does not catch: survivor 25 counts every request against the ring
write buffer again, as before DR-29's fix, which lowers the select's issue
rate in bursts of middle packets without changing any output in the twelve
runs. It is listed as a weakness. The other five survivors are those argued
in the testbench notes (section 6).

The hand-off views of the run (``build/handoff``) are listed with their sizes
in the release note. The port check of the Liberty views against the flat
block passed at SS, TT and FF within 0.97, 0.56 and 0.55 ps.
