=============================================
r23: Release run of releases 1.1 and 1.2
=============================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit b7f9cb4 from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. It rebuilt the release 1.1 layout and its
hand-off, ran the sign-off command on ``signoff/courser_rtx.toml`` and the
project's checks on the 1.1 final netlist, then derived the ECO from the
patched sources, placed and routed it, built the ECO's hand-off in one piece
(``make eco-handoff``), ran the sign-off command on
``signoff/courser_rtx_eco.toml`` and the project's checks on the ECO's final
netlist. The target exited 0 after 9,831 s (163.9 minutes) on this machine
(15 cores, 47 GB), with the sign-off command on eight jobs and
``patience = 5``.

Both verdicts are SIGNOFF PASS:

- Release 1.1: 29 checks passed, the lock check included; frozen, antenna,
  levels, faults and record did not apply (record wrote the figures).
- Release 1.2 (ECO): 30 checks passed, the lock and frozen checks included;
  antenna, levels, faults and record did not apply (record wrote the
  figures). ``frozen`` passed 7 of 7 items with 0 changes of ports, pins,
  pin order, outline, placement and clock tree, and ``goals`` 8 of 8.

The check lines of both runs are in ``r23/signoff_checks.txt``, and the ECO's
frozen and goal items and the results of the project's checks on its final
netlist and hand-off in ``r23/eco_checks.txt``. The record check wrote 31
figures of each configuration to ``signoff.csv``; the rows of ``courser_rtx``
came out unchanged from run r20, and the rows of ``courser_rtx_eco`` are new.

Reproduction
------------

The run rebuilt both layouts exactly. The 1.1 final DEF and netlist are
byte-equal to those of run r20, and the ECO's synthesis, final DEF and final
netlist are byte-equal to those of runs r21 and r22. The ECO patch is the same
(113 cells added, 48 removed, 26 inputs moved, equivalent to the 1.2
synthesis in the second round), although the random search found 60
endpoints that no pattern showed against 46 in run r21; every endpoint was
settled by the register-paired check in both runs.

Figures
-------

The figures of both configurations, each from its own sign-off run in r23,
are given in the following table. Release 1.1's are also those of run r20.

=====================================  =====================  =====================
Figure                                 1.1 (r23)              1.2 ECO (r23)
=====================================  =====================  =====================
Synthesized cells                      99,542                 98,497
Placed cells, final                    121,822                121,925
Utilization, final                     64.6%                  64.6%
Sign-off setup, ``func``, SS/TT/FF     +19.1/+153.8/+198.0    +18.3/+156.4/+197.6
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +24.4/+14.2/+7.7 ps    +24.4/+14.2/+7.7 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.40/+6.56/+6.64 ns   +6.40/+6.56/+6.64 ns
Sign-off hold, ``shift``, SS/TT/FF     +24.4/+14.2/+7.7 ps    +24.4/+14.2/+7.7 ps
Clock ``clk`` mean arrival, SS / TT    340 / 258 ps           340 / 258 ps
Clock slew, TT (sign-off / own)        49.7 / 51.9 ps         49.7 / 51.9 ps
Port registers from the mean, SS       24.6 ps                24.6 ps
IR drop, VDD                           1.20%                  1.20%
Sign-off power, cells and macros       123.4 mW               123.4 mW
Router violations, DRC, LVS            0, 0, pass             0, 0, pass
Mutants, overall and control           30 of 30, 17 of 20     30 of 30, 17 of 20
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Gate-level runs                        24 of 24               24 of 24
Cell power, full load                  41.5 mW (41.48)        41.5 mW (41.50)
Quarter load and idle, of full         30.3%, 2.0%            30.3%, 2.0%
SRAM enables, quarter of full; idle    24.4%; none            24.4%; none
Sustained rate, NAK latency            1,000 / 1,000; 14      1,000 / 1,000; 14
Cells added, removed, moved, resized   --                     151, 48, 0, 0
Nets rerouted                          --                     945
=====================================  =====================  =====================

The largest fall of a margin is 0.8 ps of setup at SS; no setup or hold
margin fell by more than 5 ps. The mutants of release 1.1 are now 30 of 30
because survivors 1 and 25 got cases in the 1.1 testbench after run r20
(run r21); the control draw keeps its three listed survivors.

The project's checks passed on both final netlists: scan shift on 16 chains
(2,563 chain edges), the four-state reset check (6,811 ``clk`` and 2,724
``hclk`` cycles), the SLVT share (9.2%), the utilization (64.6%), the
equivalence of the routed netlist with its RTL (1.1) and of the ECO netlist
with the patched RTL (1.2), the clock tree (``clk`` insertion 254.4 to
300.2 ps, skew 45.8 ps, slew 51.9 ps, port registers within 21.8 ps of the
mean), power and SRAM enables.

Hand-off of release 1.2
-----------------------

``make eco-handoff`` ran through in one piece for the first time and wrote
``build/handoff_eco`` with the same files as release 1.1: GDS, abstract,
Liberty at SS, TT and FF, netlist, SPEF, scan chains, the standalone SDC of
each mode and the power of the three workloads. Each timing view was written
in a session of its own corner. The port check of the views passed at every
corner, with the largest difference from the flat block 0.48, 0.53 and
0.68 ps at SS, TT and FF. The abstract and the scan chain list are
byte-equal to release 1.1's; the standalone SDC files differ only in a
comment, where the ``hclk`` register arrival at SS rounds to 181.3 ps in
place of 181.2 ps.

Against release 1.1's flat block, the port slack that the views are checked
against moved by at most 0.53 ps of setup and 0.32 ps of hold on the ``clk``
ports, at any corner. A few AHB ports moved by up to 3.3 ps of setup and
2.9 ps of hold (``ahb_hwdata[19]`` at SS, where wires near the rerouted nets
changed); they keep more than 240 ps of setup and 140 ps of hold.

Workload seeds
--------------

The workload run over seeds 1 to 960 (``make eco-seed-sweep``, added after
b7f9cb4 by commit 1633c9a, which touches no sign-off input) was run on the
patched RTL and bench of the same sources: seeds 344, 607, 644, 682 and 828
drop a ready for 2 to 4 cycles, and every other seed passes, the same seeds
and cycles as release 1.1 (``make seed-sweep`` on the 1.1 sources gave the
same five). Review case DR-29 stays open.

Times
-----

Counted from the start of the target: the 1.1 layout was finished at 267 s,
its hand-off at 1,187 s, and its sign-off command ran 3,322 s (longest check
mutants, 3,320 s). The ECO's synthesis ended at 4,755 s and its GDS at
5,007 s, its hand-off at 6,064 s, and its sign-off command ran 3,517 s
(longest check mutants, 3,515 s). The ECO's own checks ended the run at
9,831 s.
