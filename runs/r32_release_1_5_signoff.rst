========================================================
r32: Sign-off of release 1.5 after the configuration fix
========================================================

``make signoff SIGNOFF_RECORD=--record`` ran again on commit b30d297, in run
r31's checkout after a pull and on its build folder, with the locked limits
beside the checkout and an empty ``HOME``. Commit b30d297 has the sources,
constraints and layout scripts of 026cc1f. It removes ``req_data[164]`` from
the sign-off configuration's list of unread inputs, and its testbench adds
the cases that catch the record fetch and pair write mutants (testbench
notes, section 6). The make rules redo a stage only when its inputs' content
changes, so synthesis and the layout stages were not run again, and the
final DEF, netlist, SPEF and GDS are r31's. The hand-off's power runs were
made again, because their testbench changed, and gave the same figures. The
sign-off command ran whole, as did the project's checks but for the scan
shift. The target ran 5,261 s
(87.7 minutes) on this machine, with the sign-off command on eight jobs.

The sign-off command's verdict is SIGNOFF PASS: 29 checks passed, the lock
check included, and frozen, antenna, levels, faults and record did not
apply. The target exited 0, and every check of the project's own passed. The
scan shift was up to date from run r31, whose netlist and chains these are,
and the hand-off views are r31's. Release 1.5 is
signed off. The check lines are in ``r32/signoff_checks.txt``, and the project's
result lines in ``r32/project_checks.txt``. The record check wrote 31 figures
to ``signoff.csv`` again, replacing r31's rows.

The timing, layout, power and hand-off figures are those of run r31. The
figures that the later testbench changes are given in the following table.

=====================================  =====================  =====================
Figure                                 r31 (026cc1f)          r32 (b30d297)
=====================================  =====================  =====================
Testbench runs, sign-off bench items   12, 16 of 16           12, 16 of 16
Mutants, overall and control           28/30, 17/20           29/30, 18/20
Survivors                              2, 24, 91, 109, 110    24, 91, 110
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Gate-level runs                        24 of 24               24 of 24
=====================================  =====================  =====================
