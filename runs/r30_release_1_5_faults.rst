=====================================================
r30: Port faults of release 1.4, depths and layout
=====================================================

Three faults were found at the ports of the release 1.4 sources (design
review, section 8, DR-74, DR-76 and DR-77). Each was mended at its cause in
the RTL with a testbench case that fails on release 1.4, the request and park
queues were resized from measured use, and the block was laid out from
synthesis on the merged sources. Every layout below was built by ``make
finish`` and ``make gds`` in one build folder, with the flow's own timing at
SS (5% derates, 24 ps setup uncertainty).

1. Testbench cases
==================

The cases were written from the interface document and run at ``BANKS`` = 4
and 8. On release 1.4 (commit bfb2500) they gave the figures below, and on
the merged sources every one of the twelve runs passes at both bank counts
with the design's assertions on.

===============================================  ===================  ===================
Figure                                           Release 1.4          Merged sources
===============================================  ===================  ===================
``queue``: rounds with B's gaps of 11, 1, 1      20 of the first 32   none of 72
``refuse``: other connections' requests taken,   0 of 16              16 of 16
rounds 1 to 5
``refuse``: longest ``req_ready`` low            4,170 cycles (4),    0
                                                 2,197 (8)
``refuse``: refusals                             0                    38 and 39 of x,
                                                                      14 and 16 of y (4)
===============================================  ===================  ===================

2. Mends
========

The regenerator's record store held the records of one replay at a time, so
a rewind that waited behind another dropped the records that its bank sent
and fetched them at its start, 11 cycles ahead of their first use. It now has
a store for the queue head, which takes its bank's records or fetches them
while the replay ahead runs, and starts once they are at hand. A first trial
let a head that took its records start at once; in a case of three rewinds
of different pairs, records of the third delayed those of the second at the
merge, which then waited a cycle at each message boundary, so such a head now
waits for all of them (DR-75).

A bank took no request while its park queue could fill. A request that must
park in a full park queue is now refused, with a refuse notice, and its
connection drops its requests until the send pipeline offers the packet again
with ``resume``. The bank pipeline model, brought to this rule, found a
request taken before a close that was refused after it and never completed
(setting ``bank_close``). Since then the dropping goes on after a close until
the resumed packet, which completes as a packet of a closed connection
(commit 30b8e90). The model then found a packet that the send pipeline
offers again behind a resumed one after the open has taken effect, which
the opened connection numbers (setting ``bank_close_trail``, DR-79). It
stays open and the setting fails.

The bank pipeline model's settings gave the following results, each on
four threads (``make model`` runs them one at a time).

==================  ============  ======
Setting             States        Result
==================  ============  ======
park                4,804,659     pass
ring                106,988       pass
recovery            2,213,037     pass
rnr unlimited       5,150,921     pass
close               319,616       pass
close trail         --            fails (DR-79)
==================  ============  ======

The go-back-N model was not run again, since its rules did not change.

3. Queue depths
===============

A scratch copy of the two intakes that kept the lowest credit of each bank
queue ran the workload over seeds 1 to 960. On release 1.4 with the request
queue at 13, the acknowledgment queue at 12 and the park queue at 6, 4 seeds
dropped ``ack_ready`` (seeds 263, 336, 696 and 697), so the acknowledgment
queue stays at 14. On the merged sources with request queues of 13 and park
queues of 4 (commit 2ad6e2d, and again on the RTL of 026cc1f, which adds the
close rule) every seed passed, with at most 10 of the request queue's 13
credits and 12 of the acknowledgment queue's 14 in use.

4. Layouts
==========

The layouts are given in the following table. The area column is the
standard cells, taps and macros over the core, as the project's utilization
check counts it.

==========================================  ============  ========  ==========  ==========  ============
Sources                                     Synthesized   Placed    Routed      Sign-off    Utilization
                                            cells         WNS (ps)  WNS, hold   setup,      (placed,
                                                                    (ps)        hold (ps)   final)
==========================================  ============  ========  ==========  ==========  ============
1.4, queues 13, 12 and park 6               101,156       -70.3     --          --          63.6%, --
1.4, queues 13, 12 and park 4               97,184        -205.0    --          --          62.6%, --
Merged mends, queues 13, 14, park 4         100,273       -105.4    +22.6,      +29.9,      63.3%, 64.6%
(766ac07)                                                           +8.8        +7.8
and the close rule (30b8e90)                98,704        -3.4      +19.4,      +31.0,      63.3%, 64.8%
                                                                    +8.1        +7.4
==========================================  ============  ========  ==========  ==========  ============

Routing ended with no router violation and no antenna violation. The sign-off
figures are ``signoff run --only slack,electrical`` (39 and 13 items
passed). The placed figure moves by up to 200 ps between netlists, a draw of
the placer, and the routed figures stay near the repair's aim of 25 ps. The
final utilization is 64.8% against the floorplan's 62% within 3 points, so
the floorplan check's utilization item passes with 0.2 points to spare.
