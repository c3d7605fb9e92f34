===================================
r29: Release run of release 1.4
===================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 7bb2a95 from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. It synthesized the sources, built the layout
with its spare islands to GDS and the hand-off views, ran the sign-off
command on ``signoff/courser_rtx.toml`` and the project's checks on the
final netlist and layout. The target ran 5,818 s (97.0 minutes) on this
machine (15 cores, 47 GB), with the sign-off command on eight jobs and
``patience = 5``, and exited with a failure, because the project's
utilization check and the utilization item of the floorplan check failed.

The sign-off command's verdict is SIGNOFF PASS: 29 checks passed, the lock
check included; frozen, antenna, levels, faults and record did not apply
(record wrote 31 figures to ``signoff.csv``, replacing release 1.3's rows).
Every other check of the project's own passed. The check lines are in
``r29/signoff_checks.txt``, and the project's result lines in
``r29/project_checks.txt``. Release 1.4 is not signed off while the
utilization misses (design review, DR-68).

Two earlier release runs of this session were stopped: one on commit
7ae37c0, when the review found the NAK at 17 cycles behind a fill read
(DR-71), and one on commit b0c80ff, when the second review found the
continuation queue's overrun (DR-70). Neither reached the sign-off command.

Later commits
-------------

Commits after 7bb2a95 add the testbench cases of DR-70, DR-71 and the fetch
mutant, and records; none changes the RTL, the constraints or the flow. The
sign-off command's bench, coverage and mutant checks were run again on
commit 72ec424 (``--only design,bench,mutants,coverage``): 12 runs, 16 of
16 items, coverage 99.8% of lines and 99.6% of branches, mutants 30 of 30
and 16 of 20 in control, with survivors 91, 106, 107 and 110. The gate-level
runs of the release run do not include those cases.

Figures
-------

The figures of release 1.4 against release 1.3's (run r26) are given in the
following table. Sign-off's slack figures take the lesser of the register
and output checks of each corner. The full-load, quarter-load and seed runs
of release 1.4 spread one-packet messages over all 1,024 connections, so its
power and SRAM-enable figures come from another workload than release
1.3's.

=====================================  =====================  =====================
Figure                                 1.3 (r26)              1.4 (r29)
=====================================  =====================  =====================
Synthesized cells                      98,497                 105,406
Placed cells, final                    121,909                129,639
Utilization, final                     64.9%                  66.6% (miss)
Placed WNS, ``func``, SS               -80.2 ps               -127.5 ps
Flow's routed setup and hold, SS       +25.7, +7.9 ps         +21.5, +8.2 ps
Sign-off setup, ``func``, SS/TT/FF     +35.8/+162.5/+199.4    +24.0/+147.5/+195.5
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +22.1/+15.0/+7.1 ps    +25.5/+14.3/+7.8 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.32/+6.51/+6.62 ns   +6.33/+6.52/+6.61 ns
Cell power, full load                  41.6 mW                47.1 mW
Quarter load and idle, of full         29.4%, 1.8%            30.2%, 1.8%
SRAM enables, quarter of full; idle    24.4%; none            25.3%; none
IR drop, VDD and VSS                   1.20%, 1.17%           0.88%, 0.89%
SLVT share                             9.4%                   14.0%
Clock slew, TT (sign-off / own)        51.9 / 54.4 ps         56.5 / 57.5 ps
Port registers from the mean, SS       19.6 ps                22.3 ps
Scan shift, reset X check              pass, pass             pass, pass
Equivalence with the RTL               proved                 proved
DRC, LVS                               0, pass                0, pass
Sustained rate, NAK latency            1,000, 14 cycles       1,000, 16 cycles
Gate-level runs                        24 of 24               24 of 24
Mutants, overall and control           30/30, 17/20           29/30, 16/20
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Timing views, port check               within 0.68 ps         within 1.36 ps
=====================================  =====================  =====================

The worst setup path at SS runs from bank 1's acknowledgment queue to its
state macro's read address, and the worst hold at FF into bank 0's state
macro's write data. The placed figure is a draw of the placer, as run r25
found: the same sources with another netlist of the bank placed at +15.7
ps in run r28, and both routed within 1 ps of each other.

``make seed-sweep`` on commit b0c80ff, whose RTL differs from the release's
only in the continuation queue's depth, which no workload fills: seeds 1 to
960 pass, with the workload over all 1,024 connections (522 s, three
jobs).

Times
-----

Counted from the start of the target, the sign-off command started at about
24 minutes and ended at 4,024 s of its own run; its longest checks were the
gate-level runs (3,484 s), routing (3,201 s) and IR (2,524 s). The project's
checks then took about 6 minutes.
