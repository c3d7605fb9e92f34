===================================
r34: Release run of release 1.6
===================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 801923c from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. It synthesized the sources, built the layout
with its spare islands to GDS and the hand-off views, ran the sign-off
command on ``signoff/courser_rtx.toml`` and the project's checks on the
final netlist and layout. The target ran 5,384 s (89.7 minutes) on this
machine (15 cores, 47 GB), with the sign-off command on eight jobs, and
exited 0.

The sign-off command's verdict is SIGNOFF PASS: 29 checks passed, the lock
check included, and frozen, antenna, levels, faults and record did not
apply (record wrote 31 figures to ``signoff.csv``, replacing release 1.5's
rows). Every check of the project's own passed. Release 1.6 is signed off.
The check lines are in ``r34/signoff_checks.txt``, and the project's result
lines in ``r34/project_checks.txt``.

The layout is the one of run r33: the final DEF is byte-equal to the one
that ``make finish`` built there from the same RTL.

Figures
-------

The figures of release 1.6 against release 1.5's (run r31, and r32 for the
testbench figures) are given in the following table. Sign-off's slack
figures take the lesser of the register and output checks of each corner.

=====================================  =====================  =====================
Figure                                 1.5 (r31, r32)         1.6 (r34)
=====================================  =====================  =====================
Synthesized cells                      98,704                 98,350
Placed cells, final                    123,459                119,564
Utilization, placed and final          63.3%, 64.8%           63.2%, 64.4%
Placed WNS, ``func``, SS               -3.4 ps                -10.9 ps
Flow's routed setup and hold, SS       +19.4, +8.1 ps         +20.8, +7.8 ps
Sign-off setup, ``func``, SS/TT/FF     +31.0/+145.1/+191.2    +39.4/+140.8/+192.1
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +22.9/+14.4/+7.4 ps    +21.0/+13.5/+7.2 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.25/+6.44/+6.55 ns   +6.47/+6.57/+6.63 ns
IR drop, VDD and VSS                   0.88%, 0.89%           0.88%, 0.89%
Cell power, full load (typical)        47.0 mW                45.4 mW
Quarter load and idle, of full         30.5%, 1.8%            30.8%, 1.7%
SRAM enables, quarter of full; idle    25.3%; none            25.3%; none
Clock tree, ``clk``, TT (own check)    283.4 to 334.4 ps,     267.5 to 308.5 ps,
                                       skew 50.9, slew 53.3   skew 41.0, slew 58.2
                                       ps                     ps
Clock slew, TT, sign-off               56.3 ps                55.8 ps
Port registers from the mean, SS       26.9 ps                18.4 ps
SLVT share                             12.0%                  11.3%
Scan shift                             2,472 chain edges      2,472 chain edges
Mutants, overall and control           29/30, 18/20 (r32)     29/30, 18/20
Coverage, lines and branches           99.8%, 99.5%           99.9%, 99.5%
Gate-level runs                        24 of 24               24 of 24
Timing views, port check, SS/TT/FF     0.78/0.69/0.58 ps      0.78/0.67/0.64 ps
DRC, LVS                               0, pass                0, pass
=====================================  =====================  =====================

The mutant check's survivors are 24, 91 and 110, as in run r32, and they
stand in ``signoff/pending``. The largest clock slew of the project's own
check, 58.2 ps at TT, is 1.8 ps under its 60 ps limit.

The signal pins were compared with release 1.5's final DEF (run r31's build)
by ``tests/pin_compare.py``: 639 of the 728 signal pins moved along their
edges, by 18.5 um at the median and 78.7 um at most (``req_data[159:155]``),
and none changed layer; the floorplan check's pin item passed. The placer puts the pins anew in each layout,
so a top level built on release 1.5's pins must place its neighbours again.

Not run here: the seed sweep (commit 92e7b05, run r33) and the bank
pipeline model (run r33); the go-back-N model was run with ``make model`` in
run r33 and found no error.
