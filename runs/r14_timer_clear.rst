==================================================
r14: Timer word clear in B3 and visits that go on
==================================================

Commit 249f074 clears a timer word's armed bit in B3 when the write leaves
both of its timers stopped (DR-28). With that change alone, ``+test=exhaust``
ran into its watchdog at cycle 40,001 in its last case, requests behind an RNR
wait on every bank at ``SWEEP`` 1. A trace showed the visits to the waiting
connection's word never issuing: each waited behind that connection's
requests, issued back to back, and was replaced by the next visit a cycle
later. Until then, visits to other words that DR-28 kept armed had broken the
pattern by chance. The visit now issues at once and skips only its own clear
of the bit when an event of the word is in flight (DR-32). All 12 testbench
runs pass.

The layout was built on the commit with 6 layout threads. The default 4
and 8 of CI and the release build gave the same figures to the last digit.

=======================================  ==========  ==========
Figure                                   r11, r12    r14
=======================================  ==========  ==========
Synthesized cells                        99,325      99,165
Placed WNS, slow corner                  -47.1 ps    -96.9 ps
Routed setup slack, flow's timing        +13.4 ps    -0.1 ps
Routed hold slack, flow's timing         +7.9 ps     +8.1 ps
Sign-off setup slack (slack check)       +22.0 ps    +7.7 ps
Sign-off hold slack (slack check)        +7.8 ps     +7.5 ps
Router violations                        0           0
Idle timer reads (make sram-enables)     8           0
Quarter SRAM enables, of full            24.5%       24.3%
Mutants, overall and control             27/30 14/20 27/30 14/20
=======================================  ==========  ==========

The worst placed path runs from a bank's registered resume flag through the
select and the head-word lookup to a ring macro's address. It was there
before, and synthesis of the changed select put it 50 ps further out. The
repairs after the tree and on extracted wires close it, and sign-off's
slack check passed at every corner in both modes (39 of 39 items).

The project's power script ran on the routed netlist with its parasitics at
the typical corner. The following table gives its result in mW.

==========  ==========  =============  =====  ======  ======  =======
Workload    Sequential  Combinational  Clock  Cells   Macros  Of full
==========  ==========  =============  =====  ======  ======  =======
Full        19.8        17.3           16.6   53.7    62.5    100%
Quarter     9.1         4.3            10.9   24.2    17.7    45.1%
Idle        0.2         0.3            0.4    0.9     3.1     1.6%
==========  ==========  =============  =====  ======  ======  =======

Idle falls from 5.8% to 1.6% of full load, as the sweep now stops with the
last timer. Quarter load still misses its 40%. The share of cycles in which
each coarse gate is open in the quarter-load run shows why.

==========================  ============  =========
Gate                        Quarter load  Full load
==========================  ============  =========
Timer sweep                 100%          100%
Crossbar centre             97%           100%
Crossbar pairs              88%           100%
Banks                       53 to 56%     97 to 98%
Request, ack, header        44%           100%
Completion merge            20%           66%
==========================  ============  =========

The plan's estimate of a bank gate open in 37% of the cycles assumed eight
banks. At four, each bank sees twice the event rate, and each event holds
its gate open for about four cycles, so the banks' branches, which clock
three quarters of the flops, run in over half of the cycles for a quarter of
the traffic. Cutting the banks' ungated flops (about 1,090 a bank, mostly the
per-connection head, pending and armed flags) would lower both loads by about
the same share and leave the ratio near 44% (estimate), so no RTL change was made for it,
and the miss stays listed.
