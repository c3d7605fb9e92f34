====================================================
r25: Placement cause, spare cells and setup margin
====================================================

Release 1.1's placed WNS at the slow corner was -344.8 ps (run r19) against
-63.2 ps in release 1.0 (run r16), and its sign-off setup slack at SS fell
from +31.9 ps (runs r17, r18) to +19.1 ps (run r20) and +18.3 ps in
release 1.2 (run r23). This record finds the cause in the placed
databases, gives the placement and tree stages' fixes, and measures the
layouts of release 1.3's sources (release 1.2's function, commit 83de837 on)
with the spare cell islands. Every layout was built from the same synthesis
of the 1.3 sources unless the table says otherwise, and the probes read the
stages' databases with the flow's own timing (SS, 5% derates, 24 ps setup
uncertainty).

1. Cause
========

The worst placed path of run r19 runs from bank 3's continuation queue read
pointer to its lane room flag. The placement stage's failing-path report
splits its 1,145 ps as 464 ps of logic, 114 ps of buffers and 453 ps of wire,
where the best wires for its ends would take 32 ps: the path is 557 um long
between registers 99.5 um apart. Its cells lie in turn in the north channel,
in bank 2's column and in the south channel, so the path crosses the SRAM
row five times::

   rebuffer2517/Y   INVx3   (484.9, 110.4)  fo 4  hpwl  86.0
   rebuffer10521/Y  BUFx3   (450.5,  59.7)  fo 9  hpwl 135.2
   _112562_/Y       OA332x1 (484.9,  14.8)  fo 2  hpwl  81.3
   _112565_/Y       AND5x1  (450.2,  61.6)  fo 2  hpwl  79.4
   _156509_/Y       AO32x2  (485.3, 105.6)  fo 3  hpwl 127.4

Bank 3's queues towards the crossbar stand west of its own column, in bank
2's (macros at x = 360 to 486 um): its completion FIFO at x = 407 to 458 um,
its lane FIFO at 378 to 479 um and its expiry queue at 379 to 431 um, while
its pipeline and continuation queue sit at 480 to 560 um, the latter split
59 to 105 between the north and south channels. Its event select draws on
both, and where the placer splits a cone across the channels, the cone's
wires cross the 84 um SRAM row.

The split is a draw of the placer, not a property of one netlist. The
following table gives the placed WNS of the release 1.1 stage (no repair at
placement, ideal clocks) for three netlists and two placer seeds. Release
1.1's netlist differs from attempt 4 of run r19 by the six lines of its ring
record change, and moved from -43.6 to -344.8 ps; the 1.3 sources moved from
-63.5 to -245.4 ps with the seed alone.

================================  ============  ============
Netlist                           Seed 1 (ps)   Seed 2 (ps)
================================  ============  ============
Release 1.1 (commit 7e0c523)      -344.8        -128.5
Run r19 attempt 4 (8f7bebe)       -43.6         --
Release 1.3 sources               -63.5         -245.4
================================  ============  ============

The other candidates were read from the same databases. The worst paths are
all in the ``clk`` group; the hold and asynchronous groups were met. The
306 high-fanout nets that synthesis leaves unbuffered are buffered by the
stage's design repair before its report, so they do not set the figure. The
placer's timing weights help the bad draw but do not close it, as the
following table shows for settings tried on the worst draws (placed WNS in
ps; a dash was not run).

==============================================  =========  =========  =========
Setting                                         1.1, s1    1.3, s1    1.3, s2
==============================================  =========  =========  =========
Stage of release 1.1                            -344.8     -63.5      -245.4
No register spreading                           -344.8     --         --
30% of the endpoints weight nets (from 10%)     -230.1     --         --
Net weight cap 10 (from 5)                      -207.0     --         --
Density 0.80 (from 0.70)                        -73.5      -100.2     -118.9
Density 0.85                                    -250.7     -95.1      -203.2
No routability swelling                         -159.1     -78.5      -372.4
Effort high                                     --         --         -245.4
Placement again, incremental, after repair      -174.9     --         -136.0
Each bank's cells in a region of its column     -630.4     -648.8     -647.4
Setup repair at placement                       -113.4     +41.8      -63.0
Repair, placement again, repair                 -12.5      --         -161.9
==============================================  =========  =========  =========

Regions act as fences in this placer: the other cells had to fit into the
central and AHB slices, and the repairs inflated the area by 8%. No setting
moved every draw the same way. Setup repair at placement did most, since it
rebuilds and buffers the worst cones where the placer left them.

A second cause sat in the stage's timing model, so that the placed figure
said little about the routed one. The tree stage moved the 14 coarse clock
gates from wherever placement had put them to a block under the ``clk`` pin,
and with ideal clocks the placement stage gave each gate's enable path the
whole period. On the tree the bank gates' clock arrives 330 ps ahead of the
registers', so their enables came out of the tree 250 ps short and the tree
stage's repair had to close them (run A below: +41.2 ps placed, -247.8 ps
before the tree stage's repair, at ``g_pair_gate[1]``'s enable).

The sign-off setup margin fell because the repairs after the tree kept no
margin: the flow closed its own routed timing at +3 to +8 ps, and sign-off
reads the slow corner 8 to 14 ps better.

2. Fix
======

The placement stage now fixes the coarse gates in their block at the root
before global placement, gives every clock gate's clock pin its lead over
the registers' arrival as the tree builds it (bank gates 310 ps, the other
coarse gates 70 to 230 ps, the bank queues' store and park gates 110 to 185
ps, every other gate 80 ps), keeps every register and macro clock pin at the
constraints' arrival so that the port budgets stand, and repairs setup in
LVT on the placed wires. The repairs after the tree keep a setup margin of
25 ps. The tree stage prints each group's modelled lead against the built
tree. The layouts of the fix are given in the following table (1.3 sources,
spare islands in every run; flow slack in ps at SS).

=====  ==============================================  =======  ==========  ========  ========
Run    Stage change                                    Placed   Tree,       Routed    Sign-off
                                                       WNS      before      setup     setup
                                                                repair
=====  ==============================================  =======  ==========  ========  ========
A      Setup repair at placement                       +41.2    -247.8      +3.0      --
B      A, clock model, 25 ps margin                    +15.8    -259.7      +16.8     --
C      B, coarse gates fixed at the root               -55.1    -181.5      +43.8     +53.7
D      C, model with the queue gates, 8 threads        -80.2    -181.1      +25.7     +39.8
E      D with the flow's thread counts, port buffers   -80.2    -181.1      +25.7     +35.8
=====  ==============================================  =======  ==========  ========  ========

In runs A and B the tree stage's worst path was still a coarse gate's
enable, placed for a gate that was not yet at the root. From run C on, the
placed figure holds the gate enables as the tree will time them. The tree
stage still reads its worst path 100 to 130 ps below the placed figure
before its repair (a bank 3 timer read gate in C, a fine gate with an early
branch in D), because the model gives one lead to every fine gate while the
tree spreads them from 20 to 250 ps. Run D's tree put every modelled group
within 30 ps of its lead:

.. code-block:: text

   clock model g_bank_gate*.u_gate_bank.u_icg/CLK       lead  310 ps, tree  329.1 ps
   clock model g_pair_gate*.u_gate_pair.u_icg/CLK       lead  230 ps, tree  256.8 ps
   clock model u_gate_sweep.u_icg/CLK                   lead  160 ps, tree  131.6 ps
   clock model g_bank*.u_bank.u_lane_fifo.u_store_gate  lead  185 ps, tree  196.3 ps
   clock model other gates                              lead   80 ps, tree   76.0 ps

Run D's layout failed sign-off's ``port_buffers`` item on ``rst_n``: the
port met a buffer from placement repair, so the tree stage added no port
buffer, and setup repair later removed that buffer and joined the port to a
gate. The tree stage now keeps the buffers that a port already meets, as it
keeps the ones that it adds (404 kept in run E).

3. Results
==========

Run E is the layout of the fix as ``make`` builds it, with the stages' own
thread counts (placement came out the same as run D's with 8 threads, the
later stages did not). Its sign-off timing (``signoff run --only
slack,electrical``) and the project's scripts gave the figures in the
following table, against release 1.2 (run r23).

=====================================  =================  =================
Figure                                 1.2 (r23)          Run E
=====================================  =================  =================
Sign-off setup, ``func``, SS           +18.3 ps           +35.8 ps
Sign-off hold, ``func``, FF            +7.7 ps            +7.1 ps
Flow's routed setup, SS                +4.5 ps            +25.7 ps
Utilization, final                     64.6%              64.9%
Cell power, full load                  41.5 mW            41.8 mW
Idle, of full load                     2.0%               2.5% (see below)
=====================================  =================  =================

The idle figure of run E counted the spare islands' tie nets as switching:
the power script annotates registers, inputs and gate enables, and the timer
gave every unannotated tie output its default activity, so 0.16 mW of the
1.04 mW idle figure came from spares whose inputs never move. The script now
holds every tie output at its constant (543 synthesis ties and the 84
islands' ties), which gives 0.77 mW at idle on the same layout, and the
spares draw 1.2 uW of leakage, 0.15% of idle and 0.003% of full load.
Release 1.2's figures were made before this fix and counted the synthesis
ties' nets the same way. The release run's record gives release 1.3's
figures with the fixed script.

Run C's full-load breakdown by kind against release 1.1's (run r19,
attempt 5) put the extra power in the clock buffers (8.65 against 8.18 mW)
and the data logic (18.72 against 18.51 mW), from the repairs that keep the
setup margin and from the tree on the new placement.

4. Spare cells
==============

Every run placed 84 islands of 15 cells (71 lattice sites, 14 islands added
for spots out of reach, one site dropped as covered): 1,260 cells and 142.1
um2, 0.68% of the standard-cell area at placement. The floorplan check found
every one of 110,330 placed standard cells within 30 um of a spare of each
kind, and was seen to fail with island 001 taken out (560 spare kinds out of
reach), with an XNOR2 in place of an XOR2, with an open input, without
``dont_touch`` and with an XOR2 put to use. On run C's layout the
equivalence check proved the routed netlist equal to the RTL with the spares
in it, and the scan shift passed once its count left the 84 spare flops out
(it failed before, DR-39). With tie outputs held at their constant they
draw leakage alone (section 3).

5. Not checked
==============

Placement was compared over two seeds per netlist, not more, and the other
settings of the second table were tried on the draws named there only. Runs
A, B and D were not signed off. The clock model's leads come from runs A and
C at the slow corner on placement wires; a later netlist may need them
measured again, which the tree stage's report shows.
