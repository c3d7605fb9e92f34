======================================
r15: Whole sign-off of the frozen RTL
======================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit bfcf281 from a clean
build folder: synthesis, the layout to GDS with the default thread counts
(4 for the stages to the tree, 8 for routing), the hand-off views, the whole
sign-off command with ``-j 6``, and the project's own checks on the final
netlist. The RTL is the frozen one of 249f074. The layout differs from run
r14's only by the ECO round of 459b4d1, which resized the cells of one timer
macro address path after the second routing. CI passed on the same commit in
9 minutes.

The verdict is SIGNOFF OPEN. Twenty-eight checks passed, frozen, antenna,
levels, faults and record did not apply (record wrote runs/signoff.csv), and
gatesim is open on its listed row: the twelve runs of the synthesized netlist
from start state 2 fail with ``hreadyout`` low during ``hresetn`` (DR-33). The
final netlist passes every run from every start state, idle included, which
had failed in run r13.

=====================================  ===================================
Figure                                 Result
=====================================  ===================================
Synthesized cells                      99,165 (32,963 registers)
Standard cells, final                  116,991 (SLVT 7.8%)
Utilization, final                     63.8% of the core
Placed WNS, TNS, hold                  -96.9 ps, -5.4 ns, -8.2 ps
Routed slack, flow's timing            setup +4.2 ps, hold +8.1 ps
Sign-off setup, ``func``, SS/TT/FF     +13.0 / +164.3 / +213.3 ps
Sign-off hold, ``func``, SS/TT/FF      +21.5 / +14.5 / +7.5 ps
Sign-off setup, ``shift``, SS          +6.43 ns
Overflow, router violations, DRC       0, 0, 0
Clock, ``clk``, typical corner         insertion 214 to 254 ps,
                                       slew 49.1 ps, port spread 11.4 ps
IR drop, VDD and VSS                   1.24%, 1.22%
Mutants, overall and control           28 of 30, 16 of 20
Coverage, lines and branches           99.7%, 99.2%
=====================================  ===================================

The project's own checks passed except power. Scan shift passed on all 16
chains, the four-state reset check on the idle run, the SRAM enables with none
in the idle window and 24.3% of full load at quarter load, the SLVT share, the
utilization, equivalence of the routed netlist and the clock-tree check.
Power gave the same figures as run r14 (full 53.7 mW of cells, quarter 45.1%,
idle 1.6%), so the quarter-load miss stays listed.
