==================================
r20: Whole sign-off of release 1.1
==================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 7e0c523 from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. The target took 91.7 minutes (5,502 s) on this
machine and exited 0, with the sign-off command on eight cores and
``patience = 5``. Commit 7e0c523 is the layout of attempt 5 of run r19, and
the run reproduced it exactly: the same placement, tree, routed slack and
power.

The verdict is SIGNOFF PASS, with 29 checks passed. Frozen, antenna, levels,
faults and record did not apply, and record rewrote ``runs/signoff.csv``. The
project's own checks all passed: scan shift on 16 chains (2,563 chain edges),
the four-state reset check, the SLVT share (9.2%), the utilization (64.6%),
equivalence of the routed netlist, the clock tree, power and SRAM enables.

The figures against release 1.0 are given in the following table.

=====================================  ====================  ====================
Figure                                 1.0 (r17, r18)        1.1 (r20)
=====================================  ====================  ====================
Synthesized cells                      98,684                99,542
Standard cells, final                  118,277               121,822
Utilization, final                     64.8%                 64.6%
Sign-off setup, ``func``, SS/TT/FF     +31.9/+138.6/+191.2   +19.1/+153.8/+198.0
                                       ps                    ps
Sign-off hold, ``func``, SS/TT/FF      +17.5/+14.6/+7.3 ps   +24.4/+14.2/+7.7 ps
Sign-off setup, ``shift``, SS          +6.29 ns              +6.40 ns
Routed slack, flow's timing, SS        +24.2 / +8.0 ps       +4.0 / +7.8 ps
Clock ``clk`` mean arrival, SS / TT    289 / 222 ps          340 / 258 ps
Clock slew, TT (sign-off / own)        46.4 / 40.3 ps        49.7 / 51.9 ps
Port registers from the mean, SS       19.1 ps               24.6 ps
IR drop, VDD and VSS                   1.22%, 1.20%          1.20%, 1.18%
Mutants, overall and control           27 of 30, 17 of 20    28 of 30, 17 of 20
Coverage, lines and branches           99.8%, 99.5%          99.8%, 99.5%
Cell power, full load                  50.2 mW               41.5 mW
Quarter load and idle, of full         35.0%, 1.6%           30.3%, 2.0%
SRAM enables, quarter of full; idle    24.4%; none           24.4%; none
Sign-off's power, cells and macros     129.0 mW              123.4 mW
Sustained rate, NAK latency            1,000 / 1,000; 14     1,000 / 1,000; 14
=====================================  ====================  ====================

The mutant check kept five survivors, each listed in ``signoff/pending`` with
its reason, since the testbench was held fixed: numbers 1 and 25 of the
overall draw and 91, 106 and 109 of the control draw. Release 1.0's survivor
on a bank gate's test enable is no longer drawn: the draw's clock-gate mutant
now lands on a new FIFO gate's test enable and was proved to change no
output. Survivor 25 still has no case.

The workload seeds of review case DR-29 were run again on the RTL of 7e0c523
with a simulator build of the testbench: seeds 1 to 320 pass, and 5 of seeds
321 to 960 (344, 607, 644, 682 and 828) drop a ready for 2 to 4 cycles, the
same count as release 1.0.

The command's checks ended at these times, counted from its start: mutants
3,759 s, drc 3,566 s, gatesim 3,481 s, clocks and the constraint checks
3,196 s, routing 3,139 s, ir 2,102 s, power 1,551 s, slack 1,379 s. The longest
gate-level run took 597 s of its 6,000 s.

Not checked: the run was not repeated on the slower machine, and the placed
WNS of -344.8 ps (run r19) misses the -40 ps aim.
