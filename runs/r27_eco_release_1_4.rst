==============================================
r27: Metal-only ECO of release 1.4, first runs
==============================================

Release 1.4 makes an RNR retry limit of 7 retry without limit
(specification, section 3.7). The change is a source patch,
``eco/release-1.4.patch``, made as a metal-only ECO on release 1.3's routed
database (commit 7276b3d, run r26), whose build folder ``make`` found up to
date, its synthesis rerun from the tree byte for byte equal. This record gives the function's
runs, the finding of the changed logic, the spare mapping and the route of
the layouts that the stages gave on the way, and what is still open. The
ECO was not signed off in this run; its release run is still to come.

1. Function
===========

The testbench run ``rnr7``, joined to ``rnr`` as ``+test=rnr+rnr7``, holds
the cases of the following table. It adds 15,925 cycles (12.7 us at
1.25 GHz), and the joined entry is 43,117 cycles.

===================================================  =====================  ===================
Case                                                 Release 1.3 RTL        Patched RTL
===================================================  =====================  ===================
Limit 7, 20 RNR rounds with state reads, then ACK    exhausted at round 8   pass, status 0
NAK of the oldest PSN after 1, 7, 8 and 20 rounds    1 and 7 pass, 8 and    pass, no replay
                                                     20 not reached
NAK in the first RNR replay (GBN-19)                 pass                   pass
NAK in the eighth RNR replay (GBN-18)                7 replays, error       pass
Ten rounds, then silence, retry limit 1 (GBN-17)     7 replays, error       status 1 at the
                                                                            second timeout
NAK past the oldest PSN after eight rounds           7 replays, error       pass
RNR limit 6, seventh expiry                          status 2               status 2
Retry limit 7, eighth timeout                        status 1               status 1
===================================================  =====================  ===================

On release 1.3's RTL (its bank and reference model) the joined entry ends
with ``BENCH FAIL`` (first mismatch ``RNR round 8 at limit 7: conn 487
exhausted after 7 RNR rewinds``); on the patched RTL every run passes
(bench check 16 of 16 items). Seven bank variants, each with one part of the
rule broken (a count that wraps to 7, a count that is not decremented, no
retry exhaustion at RNR limit 7 and others), each fail a check of the run.
The sign-off command's bench, mutant and coverage checks on the patched
sources (``signoff run signoff/courser_rtx_1_4.toml --only
lock,design,bench,mutants,coverage``) pass: 12 runs and 16 of 16 items,
sustained 1,000 and 1,000 per 1,000 cycles, NAK latency 14 cycles, mutants
30 of 30 and 17 of 20 in control (survivors 91, 106 and 109, as listed for
release 1.3), coverage 99.8% of lines and 99.5% of branches. The protocol
models' runs, the rejected counts and their traces are in *Protocol model
findings*, section 1.4; ``make eco-model`` on the patched sources runs its
eight models with no error (``gbn_rnr_unlimited`` 9,108,570 states,
``bank_rnr_unlimited`` 2,812,240).

2. Finding the changed logic
============================

The register-paired check of the patched synthesis against the release 1.3
layout netlist lists 3,336 endpoints: every bank's exhaustion decision, its
RNR count and what the exhaustion drives. The patch tool finds 11 to 14
points of change, four of about 830 endpoints each (one a bank, the RNR
count's zero test where it meets the exhaustion) and small ones for the
RNR count bits.

Copying each point's new cone gave 83 cells (run of the tool as release 1.2
used it), which the island mix takes as 280 gates on 67 islands, up to
347 um from their pins, with setup missed by 2,822 ps at SS. The tool was
therefore given gates on old nets (``ECO_RESUBSTITUTE``): each point keeps
its old net x and takes z = (x AND NOT k) OR s, with k and s chosen on the
patterns in which some endpoint behind the point follows x. The exhaustion
points take one product of the three RNR limit bits (the limit is 7), with
no other literal. Two faults of the tool were found and fixed on the way: a
trial re-evaluated a net that was already a point of change, so points met
in one cone gave a patch that differed from the new netlist in simulation
and a patch without an equivalence check printed a pass (design review,
DR-57).

The trial layouts of the following table were made by the stages of this
commit's scripts from netlist patches of the tool at each step, all proved
equal to the patched synthesis register by register, and routed with no
violation. The timing is the route stage's own, at SS.

======  ============================================  =====  =======  ========  =========  ==========
Trial   Patch                                         Gates  Islands  Farthest  WNS (ps)   TNS (ns)
======  ============================================  =====  =======  ========  =========  ==========
1       new cones copied                              280    67       347 um    -2,821.7   -2,023.8
2       gates on old nets, generic AND and OR         77     22       56 um     -253.3     -275.6
3       two gates from x to z for one product         54     19       72 um     -87.3      -25.7
4       same, one inverter pair less on the set side  52     18       63 um     -84.8      -17.9
5       gates on base pins choose spares first        52     17       57 um     -165.3     -13.5
6       gate on an input of an AND or OR driver       46     15       66 um     -79.4      -12.2
======  ============================================  =====  =======  ========  =========  ==========

Trial 5 moved the worst path to bank 3's RNR count bit 1, whose gate of six
literals was a chain (DR-52), and trial 6 merges such literals on their own
side. Trial 6 misses in two banks, by 79.4 ps in bank 2 (539 endpoints
below 0) and 57.1 ps in bank 1 (258 endpoints), and meets in banks 0 and 3;
the release 1.3 layout has no endpoint below 0 at SS in the same timing.
Trial 6's netlist patch came from a run of the tool that was given the
differences of four earlier check rounds, so it is not what ``make`` gives
(section 3). The
worst path of bank 2 runs from the RNR count bit ``b2_state[53]`` through the
new gate to a lane FIFO clock gate's enable::

   b2_state[53]$_DFFE_PP_/QN   229.7   (flop, its net now 20 to 30 um longer)
   spare_025_NAND2x1_0/Y       120.7
   spare_042_NAND2x1_0/Y        60.9
   _104450_/Y  AND2x2           31.5   (the zero test, its input A moved)
   ...                         262.0   (exhaustion to the clock gate, unchanged)

The base path had about 68 ps to spare at that point, and the two spare
gates with their wires cost about 146 ps. Every input of the zero test
comes from a flop of the same stage, so no input has the slack to take the
gate. The spares are LVT gates of size 1, and a spare within the 30 um reach
adds 40 to 60 ps of wire a hop.

3. The stages' own layout
=========================

``make eco-route`` and the ECO checks of this commit give the layout below.
With 32,768 random patterns the tool's gates on old nets left endpoints
wrong in simulation in each round and fell back to copies of the RNR count
bits' cones (99 to 305 cells, setup missed by 3.4 to 3.8 ns), so the
patterns were doubled (``ECO_PATTERNS`` = 65,536). The rounds then ran as
follows.

=====  ===============================================  ====================
Round  Patch                                            Check
=====  ===============================================  ====================
0      release 1.3 layout                               3,336 points differ
1      copied cones, 63 cells                           equivalent
2      gates on old nets                                838 points differ
3      the same, with round 2's difference              3 points differ
4      the same, with round 3's difference              1 point differs
5      46 gates, 19 inputs moved, no cell dropped       equivalent
=====  ===============================================  ====================

The 46 gates are 16 NAND2, 15 inverters, 11 OAI21, 3 NOR2 and one AOI21, on
15 islands (008, 010, 015, 019, 025, 027, 029, 030, 033, 037, 041, 042, 048,
052 and 053, one to five spares each). The farthest spare stands 66.4 um
from a base pin that it connects to. The spare stage changed the pins of
101 nets and moved, resized or added no cell; the route stage routed them
with no violation, before and after its check with the fill in place. The
figures are given in the following table.

======================================  ==================  ==================
Figure                                  Release 1.3 (r26)   ECO, make layout
======================================  ==================  ==================
Setup, ``func``, SS, flow's timing      +25.7 ps            -63.3 ps
Setup TNS, SS                           0                   -6.9 ns
Hold, SS and FF, flow's timing          +7.9 ps             +7.9 ps
Worst FF hold through a patched pin     33.5 ps (base pin)  64.1 ps
Router violations                       0                   0
Spares in use, islands                  0, 0                46, 15
Spare kinds beyond reach of a cell      0                   20,630
Scan shift on the traced chain list     pass                pass, 16 chains
Equivalence with the patched RTL        --                  proved
GDS layers that differ                  --                  13 (M1 to M7, V1 to V6)
======================================  ==================  ==================

The picture ``doc/figures/spares_eco.png`` (``make eco-spare-figure``)
marks the used spares in yellow: they stand in the channels beside the four
banks' pipelines, none in the central slice.

``make eco-slack`` times the 19 moved inputs and the 46 spare outputs. Seven
miss setup at SS, all on the paths of two banks' exhaustion decisions:

=================================  ==========  ==========  ========================
Pin                                Base (ps)   ECO (ps)    Endpoint
=================================  ==========  ==========  ========================
``_109078_/A`` (bank 1 zero test)  +192.5      -63.3       ``clockgate$_680/ENA``
``_104450_/A`` (bank 2 zero test)  +225.1      -44.4       ``clockgate$_659/ENA``
=================================  ==========  ==========  ========================

The worst path runs from bank 1's RNR count bit ``b2_state[52]`` through
``spare_030_OAI21x1_0`` (55.6 um from its farthest pin) and
``spare_041_NAND2x1_0`` into the zero test, whose input was moved to the new
gate; the flop's output takes 177 ps with the longer net, and the two spares
take 164 ps. Banks 0 and 3 meet. The hold of every patched pin at FF is
64.1 ps or more.

The sign-off command's timing and electrical checks on the ECO layout
(``signoff run signoff/courser_rtx_1_4.toml --only slack,electrical``, 11
minutes) confirm the miss and find one more. The rows are listed in
``signoff/pending``.

===================================  ====================  =====================
Check                                Release 1.3 (r26)     ECO, make layout
===================================  ====================  =====================
Setup ``func`` SS / TT / FF          +35.8 / +162.5 /      -41.7 / +170.8 /
                                     +199.4 ps             +220.3 ps
Setup endpoints missed, SS           0                     102, 1.27 ns in all
Hold ``func`` SS / TT / FF           +22.1 / +15.0 /       +22.2 / +15.0 /
                                     +7.1 ps               +7.1 ps
Setup ``shift`` SS / TT / FF         +6.32 / +6.51 /       +6.39 / +6.55 /
                                     +6.62 ns              +6.62 ns
Slew at SS, both modes               pass                  8 pins over 320 ps
                                                           (324.9 ps at worst)
===================================  ====================  =====================

The slew faults are inputs of spares (``spare_025_NAND2x1_1/A`` at worst)
on nets that a size-1 spare or a base cell drives over 20 to 56 um.

The frozen check (``--only frozen,goals``, 3 minutes) finds no change to the
ports, pin shapes, pin order, outline, base layers, placement or clock tree
against release 1.3's final DEF, and the change's goals at 0 cells added,
removed, moved and resized and 305 nets rerouted (bound 400): the 101 nets
whose pins changed and 204 neighbours that the router moved. The goals of
the locked limits (sustained rates, NAK latency, die area) need the runs
that a whole sign-off makes, so that partial run reports them as not
measured.

``make eco-layers`` compares the GDS files: every cell is the same, and the
shapes differ on M1 to M7 and V1 to V6, which is the mask set of the change.
M8, M9, V7 and V8 are unchanged. The counts are given in the following
table (shapes only in the base, only in the ECO).

=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====
210    210    1,016  319    801    123    473    134    661    159    407    70     122
254    254    1,713  734    1,949  469    1,517  441    1,759  411    1,208  338    527
=====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====

The nets of the change are routed on M2 to M7, and the router also moved
neighbours, so holding M6 and M7 would need the route stage to keep to M2 to
M5 and to fix the other nets' wires there; it was not tried.

4. What is open
===============

- Setup at SS on the exhaustion paths (section 2 and 3): the metal-only
  change of this rule does not close with the spares in reach. A base-layer
  revision that synthesizes the patched RTL adds one term to the
  exhaustion decision, which synthesis can fold into the zero test; its
  timing was not measured here.
- Slew at SS on 8 spare inputs (section 3).
- The ECO's whole sign-off, its hand-off views and power were not run; of
  the sign-off command only its timing and electrical checks were.
- Design review section 6: DR-49 (an RNR NAK that meets a replay still
  counts against the retry count at limit 7), DR-50 (one limit-7 connection
  with a full ring can stop the request port), DR-51, DR-52 (this record's
  timing) and the reach floor of DR-58.
