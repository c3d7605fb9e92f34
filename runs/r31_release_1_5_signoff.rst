===================================
r31: Release run of release 1.5
===================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 026cc1f from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. It synthesized the sources, built the layout
with its spare islands to GDS and the hand-off views, ran the sign-off
command on ``signoff/courser_rtx.toml`` and the project's checks on the
final netlist and layout. The target ran 5,457 s (91.0 minutes) on this
machine (15 cores, 47 GB), with the sign-off command on eight jobs and
``patience = 5``, and exited with a failure, because the sign-off command
failed.

The sign-off command's verdict is SIGNOFF FAIL: 28 checks passed, the lock
check included, and the structure check failed on one item. Its list of
allowed findings still named ``req_data[164]`` as an unread input, and the
sources now read that bit as ``resume``, so the entry matched no finding.
Frozen, antenna, levels, faults and record did not apply (record wrote 31
figures to ``signoff.csv``, replacing release 1.4's rows). Every check of
the project's own passed, utilization included (64.8%). The check lines are
in ``r31/signoff_checks.txt``, and the project's result lines in
``r31/project_checks.txt``.

The layout is the one of run r30's last row: the synthesis, placement,
routing and utilization figures are equal to it, and the final DEF is
byte-equal to the one that ``make finish`` built there from the same
sources. Commit b30d297 removes the stale entry, and run r32 ran the whole
sign-off command again.

Figures
-------

The figures of release 1.5 against release 1.4's (run r29) are given in the
following table. Sign-off's slack figures take the lesser of the register
and output checks of each corner.

=====================================  =====================  =====================
Figure                                 1.4 (r29)              1.5 (r31)
=====================================  =====================  =====================
Synthesized cells                      105,406                98,704
Placed cells, final                    129,639                123,459
Utilization, final                     66.6% (miss)           64.8%
Placed WNS, ``func``, SS               -127.5 ps              -3.4 ps
Flow's routed setup and hold, SS       +21.5, +8.2 ps         +19.4, +8.1 ps
Sign-off setup, ``func``, SS/TT/FF     +24.0/+147.5/+195.5    +31.0/+145.1/+191.2
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +25.5/+14.3/+7.8 ps    +22.9/+14.4/+7.4 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.33/+6.52/+6.61 ns   +6.25/+6.44/+6.55 ns
IR drop, VDD and VSS                   0.88%, 0.89%           0.88%, 0.89%
Cell power, full load (typical)        47.1 mW                47.0 mW
Quarter load and idle, of full         30.2%, 1.8%            30.5%, 1.8%
SRAM enables, quarter of full; idle    25.3%; none            25.3%; none
Clock tree, ``clk``, TT (own check)    274.4 to 324.3 ps,     283.4 to 334.4 ps,
                                       slew 57.5 ps           slew 53.3 ps
Port registers from the mean, SS       22.3 ps                26.9 ps
SLVT share                             14.0%                  12.0%
Scan shift                             2,672 chain edges      2,472 chain edges
Mutants, overall and control           29/30, 16/20           28/30, 17/20
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Gate-level runs                        24 of 24               24 of 24
Timing views, port check (SS)          1.36 ps                0.78 ps
=====================================  =====================  =====================

The mutant check's survivors were 2 (a record fetch holding later events of
its connection), 24 (the reset value of the park queue's refusal flag), 91,
109 (the pair write of the ring write buffer) and 110. Later commits add
cases that catch 2 and 109 (testbench notes, section 6), and run r32 holds
them; 24, 91 and 110 change no output by the code and stand in
``signoff/pending``.

Not run here: the seed sweep (``make seed-sweep``, run on the same RTL but
for the close rule, run r30) and the bank pipeline model (run r30).
