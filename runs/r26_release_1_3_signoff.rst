===================================
r26: Release run of release 1.3
===================================

``make signoff SIGNOFF_RECORD=--record`` ran on commit 7276b3d from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. It synthesized the sources, built the layout
with its spare islands to GDS and the hand-off views, ran the sign-off
command on ``signoff/courser_rtx.toml`` and the project's checks on the
final netlist and layout. The target exited 0 after 5,432 s (90.5 minutes)
on this machine (15 cores, 47 GB), with the sign-off command on eight jobs
and ``patience = 5``.

The verdict is SIGNOFF PASS: 29 checks passed, the lock check included;
frozen, antenna, levels, faults and record did not apply (record wrote 31
figures to ``signoff.csv``, replacing release 1.1's rows of ``courser_rtx``;
the rows of ``courser_rtx_eco`` stay as release 1.2's record). The check
lines are in ``r26/signoff_checks.txt``, and the project's check lines in
``r26/project_checks.txt``.

Reproduction
------------

The final DEF and netlist are byte-equal to those of run r25's run E, built
from the same sources in the working build folder, so the figures of runs E
and r26 are one layout's.

Figures
-------

The figures of release 1.3 against release 1.2's (run r23) are given in the
following table. Sign-off's slack figures take the lesser of the register
and output checks of each corner.

=====================================  =====================  =====================
Figure                                 1.2 (r23)              1.3 (r26)
=====================================  =====================  =====================
Synthesized cells                      98,497                 98,497
Placed cells, final                    121,925                121,909
Utilization, final                     64.6%                  64.9%
Spare islands, cells, area             none                   84, 1,260, 142.1 um2
Placed WNS, ``func``, SS               -344.8 ps (1.1)        -80.2 ps
Sign-off setup, ``func``, SS/TT/FF     +18.3/+156.4/+197.6    +35.8/+162.5/+199.4
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +24.4/+14.2/+7.7 ps    +22.1/+15.0/+7.1 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.40/+6.56/+6.64 ns   +6.32/+6.51/+6.62 ns
Sign-off hold, ``shift``, SS/TT/FF     +24.4/+14.2/+7.7 ps    +22.1/+15.0/+7.1 ps
Clock ``clk`` mean arrival, SS / TT    340 / 258 ps           346 / 262 ps
Clock slew, TT (sign-off / own)        49.7 / 51.9 ps         51.9 / 54.4 ps
Port registers from the mean, SS       24.6 ps                19.6 ps
IR drop, VDD / VSS                     1.20% / 1.18%          1.20% / 1.17%
Sign-off power, cells and macros       123.4 mW               123.5 mW
Router violations, DRC, LVS            0, 0, pass             0, 0, pass
Mutants, overall and control           30 of 30, 17 of 20     30 of 30, 17 of 20
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Gate-level runs                        24 of 24               24 of 24
Cell power, full load                  41.5 mW                41.6 mW
Quarter load and idle, of full         30.3%, 2.0%            29.4%, 1.8%
SRAM enables, quarter of full; idle    24.4%; none            24.4%; none
SLVT share                             9.2%                   9.4%
Sustained rate, NAK latency            1,000 / 1,000; 14      1,000 / 1,000; 14
=====================================  =====================  =====================

Release 1.2's quarter and idle figures counted the synthesis ties' nets as
switching (run r25); release 1.3's hold tie outputs at their constant. The
setup aim of +31.9 ps at SS is met with 3.9 ps to spare. Hold fell by
2.3 ps at SS and by 0.6 ps at FF, and the sign-off clock slew rose by 2.2 ps
with 8 ps left to its limit; every other margin grew or held.

The project's checks passed on the final netlist and layout: scan shift on
16 chains (2,563 chain edges, 84 spare flops out of the chains), the
four-state reset check (6,811 ``clk`` and 2,724 ``hclk`` cycles), the SLVT
share (9.4%), the utilization (64.9%), the equivalence of the routed netlist
with the RTL, the clock tree, power and SRAM enables, and the floorplan check
on the finished layout with its island rules (120,106 cells in reach of
every kind) and its six bad inputs.

Hand-off
--------

``make handoff`` wrote ``build/handoff`` with the files of section 1 of the
integration notes: GDS (216,984,400 bytes), abstract (127,820), Liberty at
SS, TT and FF, netlist, SPEF, scan chains, the standalone SDC of each mode
and the power of the three workloads (15 files). Each timing view was
written in a session of its own corner; the port check passed with the
largest difference from the flat block 0.65, 0.65 and 0.68 ps at SS, TT and
FF.

The abstract keeps release 1.2's size and pin list, but 621 of the 730 pins
moved along their edges, by 3.6 um at the median and 56.2 um at most
(``req_data[13]``): the floorplan stage places the pins for the netlist that
it reads, and release 1.2 had kept release 1.1's. The scan chains keep their
lengths and polarity, with a new order. Against release 1.2's flat block the
port slack moved by -94 to +66 ps of setup and -54 to +80 ps of hold on the
``clk`` ports at SS; the least port slack at SS rose from 4.5 to 25.7 ps of
setup and kept 23.2 ps of hold.

Workload seeds
--------------

``make seed-sweep`` on the same sources (406 s, four jobs): seeds 344, 607,
644, 682 and 828 drop a ready for 2 to 4 cycles, every other seed of 1 to
960 passes, the same seeds and cycles as releases 1.1 and 1.2. Review case
DR-29 stays open. ``make model`` passed its six models (335 s).

Times
-----

Counted from the start of the target: synthesis ended at 24 s, placement at
74 s, the routed layout at 271 s and the GDS at 299 s; the hand-off was
written at 1,524 s, of which the power view's simulations took most. The
sign-off command ran 3,514 s (longest check mutants, 3,513 s), and the
project's checks ended the run at 5,432 s.
