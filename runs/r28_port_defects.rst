=================================================
r28: Port defects of release 1.4 and new layout
=================================================

Six faults were found at the ports of the release 1.3 sources with release
1.4's RNR rule applied (design review, section 7, DR-60 to DR-65), and two
testbench runs were found to measure weaker cases than their targets name
(DR-66). The rule went into the sources (commit 878524b), each fault was
mended in the RTL with a testbench case that fails before the mend, and the
block was laid out from synthesis after each group of mends. Every layout
below was built by ``make gds`` in one build folder, four threads, with the
flow's own timing at SS (5% derates, 24 ps setup uncertainty).

1. Testbench cases
==================

The cases were written from the interface document and run at ``BANKS`` = 4
and 8 (the bench takes ``-DBANKS=8``). Before the mends they gave the lines
below; after them every one of the twelve runs passes at both bank counts,
with the design's assertions on.

=========  ==============================================================================
Case       First mismatch before the mend
=========  ==============================================================================
chain      ``replayed header differs: original ... op 08 off 2 wr 9474 ..., replay ... op
           01 off 4 wr 9472 ... rt 1`` (16 mismatches, heads at slots 2 and 3, commit
           878524b)
overtake   ``header not expected: conn 560 psn a0139d op 07 off 2 wr 20720``
tail       ``state read gives replaying 0 with psn 8b4d46 not yet in the port register``
pace       ``replay of 4 messages of 1 packets on bank 0: replayed header 2 of 4 left 12
           cycles after the one before``
nak        ``bank 0: 22 cycles from NAK to first replayed header`` (18 and 22 on every bank)
seeds      ``ready fell in the measurement window: req_ready 0 ack_ready 1`` (seed 6)
=========  ==============================================================================

The restored NAK run measures, on every bank, NAKs whose retirement keeps the
head in its word, moves it into the other word, and needs two continuations
(head at slot 1, four messages, a NAK that retires three). The workload,
quarter-load and seed runs open all 1,024 connections in groups of 64 that
share a start PSN and offer one-packet messages on connections chosen
uniformly at random. The seed sweep over seeds 1 to 960 with this traffic
failed 123 seeds on the release 1.3 bank, with ``req_ready`` low for 1 to 57
cycles.

2. Mends and their effect
=========================

The replay rate took two steps. Fetching the later records when the
descriptor arrived and letting the bank's regenerator queue issue back to
back took four one-packet messages from gaps of 12, 2 and 2 cycles to 9, 1
and 1, because a record still needed 10 cycles from the regenerator's fetch.
The bank now sends the records itself, by two reads offered from B2 behind
the pass that can start the rewind, and they reach the regenerator 12, 13
and 14 cycles after the NAK, each in the cycle in which the cursor needs it.
The figures of the mends are given in the following table.

=====================================  ====================  ====================
Figure                                 Before                After
=====================================  ====================  ====================
NAK to first header, head in its word  14 cycles             14 cycles
NAK, head moves to the other word      18 cycles             16 cycles
NAK, two continuations                 22 cycles             16 cycles
Replay of four one-packet messages     gaps 12, 2, 2         gaps 1, 1, 1
Seed sweep, seeds 1 to 960             123 seeds fail        960 pass
Close and reopen behind a held queue   4 old packets sent    none sent
=====================================  ====================  ====================

A scratch copy of the request and acknowledgment intakes that kept the
lowest credit of each bank queue showed, over seeds 1 to 960 after the bank
mends, at most 10 of the request queue's 16 credits in use (seeds with 6 and
7 credits left: one each) and at most 12 of the acknowledgment queue's 14.

3. Layouts
==========

The layouts after each group of mends are given in the following table.
The area column is the standard cells, taps and macros over the core, as
the project's utilization check counts it.

=======  ==========================================  ============  ========  ========  =======  ============
Commit   Sources                                     Synthesized   Placed    Routed    Routed   Utilization
                                                     cells         WNS (ps)  WNS (ps)  hold     (final)
=======  ==========================================  ============  ========  ========  =======  ============
05729b3  1.3 with the 1.4 rule, chained record       98,165        -144.8    +25.0     +8.3     not measured
4f20582  and replay done, first rate step, bank      102,222       +13.6     +22.1     +8.5     65.6%
0ef6a2d  and the open's mark                         not kept      not kept  +27.0     +8.0     65.6%
aa0fea3  and the bank's record reads                 104,097       +15.7     +22.3     +8.4     66.6%
=======  ==========================================  ============  ========  ========  =======  ============

Routing ended with no router violation in every layout. The placed figure
moved from -144.8 to +13.6 ps with the bank mends, which removed the B2 state
to B3 timer path of the first layout from the worst paths; the routed figure
stays within 5 ps of the repair margin's aim of 25 ps.

The utilization of the final layout is 66.6% against the floorplan's 62%
within 3 points, and the placed design is 65.0% full, which fails the
floorplan check's utilization item. The kept NAK records (504 registers),
the regenerator's record store and the bank's record reads account for most
of the 5,900 synthesized cells added since commit 05729b3 (98,165 to 104,097); the outline cannot grow, since
the die stands at its 75,800 um2 limit. The miss is listed in
``signoff/pending`` and stays open (DR-68).
