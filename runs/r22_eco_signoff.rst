=====================================================
r22: Sign-off of the ECO configuration of release 1.2
=====================================================

The sign-off command ran on ``signoff/courser_rtx_eco.toml`` of commit
1565982 with eight jobs (``signoff run signoff/courser_rtx_eco.toml -j 8``),
on the ECO layout of run r21 and the 1.1 layout that it starts from. It is
not the release run: the build folder was not clean, and the run had no
``--record``. It took 63 minutes, with the ECO's hand-off steps and a CI run
beside it.

The verdict is SIGNOFF FAIL, with 29 checks passed and two failed. Antenna,
levels and faults did not apply.

- ``frozen`` passed six items (ports, pins, pin order, outline, placement and
  clock tree, each with no change) and failed the seventh: the exception
  list named ``FILLER*``, and no fill change is counted by the check. The
  exception was taken out of the configuration, and
  ``signoff run signoff/courser_rtx_eco.toml --only frozen,goals`` ran again
  on the same layout: ``frozen`` passed 7 of 7 items, with the 48 removed
  cells as its only allowed changes. ``goals`` failed there only because a
  run of two checks measures none of the locked goals' bench and die
  figures; in the whole run it passed 8 of 8.
- ``record`` failed because ``runs/signoff.csv`` holds no row for
  ``courser_rtx_eco``. The rows come from a whole run with ``--record``.

The ECO's goals (cells added at most 250, removed at most 48, moved 0, nets
rerouted at most 2,000) passed with 151, 48, 0 and 945. The 151 added cells
are the 113 of the patch and the 38 buffers of the setup repair; no cell was
resized in place. The figures against release 1.1 are given in the following
table.

=====================================  ====================  ====================
Figure                                 1.1 (r20)             1.2 ECO (r22)
=====================================  ====================  ====================
Synthesized cells                      99,542                98,497
Placed cells, final                    121,822               121,925
Utilization, final                     64.6%                 64.6%
Sign-off setup, ``func``, SS/TT/FF     +19.1/+153.8/+198.0   +18.3/+156.4/+197.6
                                       ps                    ps
Sign-off hold, ``func``, SS/TT/FF      +24.4/+14.2/+7.7 ps   +24.4/+14.2/+7.7 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.40/+6.56/+6.64 ns  +6.40/+6.56/+6.64 ns
Clock ``clk`` mean arrival, SS / TT    340 / 258 ps          340 / 258 ps
Clock slew, TT (sign-off)              49.7 ps               49.7 ps
Port registers from the mean, SS       24.6 ps               24.6 ps
IR drop, VDD                           1.20%                 1.20%
Sign-off power, all                    123.4 mW              123.4 mW
Router violations, DRC, LVS            0, 0, pass            0, 0, pass
Mutants, overall and control           28 of 30, 17 of 20    30 of 30, 17 of 20
Coverage, lines and branches           99.8%, 99.5%          99.8%, 99.5%
Gate-level runs                        24 of 24              24 of 24
=====================================  ====================  ====================

No setup or hold margin fell by more than 5 ps; the largest fall is 0.8 ps of
setup at SS. The project's checks on the ECO's final netlist are those of run
r21 (scan shift, reset X check, SLVT share, utilization, equivalence, clock
tree). The power script on the ECO's final netlist, with activity from the
patched RTL's runs, gave the figures of the following table, in mW.

==========  ==========  =============  =====  ======  ==================  =======
Workload    Sequential  Combinational  Clock  Cells   Macros (estimate)   Of full
==========  ==========  =============  =====  ======  ==================  =======
Full        13.8        18.3           9.4    41.5    49.5                100%
Quarter     3.9         4.5            4.2    12.6    10.2                30.3%
Idle        0.2         0.3            0.4    0.8     3.1                 2.0%
==========  ==========  =============  =====  ======  ==================  =======

The SRAM enables are unchanged: none in an idle cycle, and 24.4% of full load
at quarter load.

Not run here: the ECO's hand-off in one piece (the TT and FF views, the
abstract and the port check), and the release run of both configurations.
