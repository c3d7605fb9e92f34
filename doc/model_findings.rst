Protocol model findings
=======================

The go-back-N protocol of one connection was model-checked at message level before the bank and regenerator RTL were written. The model holds the requester as the engine behaves at transaction level, a link each way that keeps order and may lose any packet or acknowledgment, and an InfiniBand responder that accepts only the expected PSN, may answer RNR NAK on the first packet of a message and acknowledges cumulatively, coalesced or not. The regenerator's rewind queue is one credit that another connection can hold. Its sizes are a PSN space of 8 compared modulo with half the space, three messages of one or two packets in every combination, two ring records, a park queue of two, a retry limit of 2 and an RNR retry limit of 1. The model and its sizes are described in the model folder.

From release 1.2 the responder takes one of two settings. The first sends one sequence-error NAK per gap and then stays silent until the expected PSN arrives, as in release 1.1. The second sends a sequence-error NAK for every packet that arrives out of order. A third run gives the second responder a connection with ack timeout code 0, whose recovery rests on NAKs alone. It loses no acknowledgment and never the newest PSN sent, because no NAK can recover those in either release. The runs are given in the following table, with rumur on four threads. None finds an error.

=======  ============================================  ==========  ========
Release  Setting                                       States      Time
=======  ============================================  ==========  ========
1.1      One NAK per gap                               5,317,691   50 s
1.2      One NAK per gap                               7,396,836   97 s
1.2      NAK for every packet out of order             9,144,405   132 s
1.2      NAK for every packet, ack timer off           1,066,275   10 s
=======  ============================================  ==========  ========

From release 1.4 a fourth run gives the second responder a connection whose RNR retry limit is 7, which retries without limit. Section 1.4 gives that run and the runs made to decide its rule.

Every reachable state satisfies the following. Each message is delivered by the responder exactly once, in order and with its own data tag. Completions leave the requester in message order, one a message, and a success only after delivery. Every header, original or replayed, equals the original header of its PSN apart from the retransmit flag. No header leaves for a connection in the error state. From every state a state is reachable in which every message has completed, so no state deadlocks. From release 1.2, a sequence-error NAK that the requester takes as an acknowledgment names a PSN that is sent again without further news, and a NAK that was on the link when a rewind from its PSN started makes no rewind pending (section 1.3). From release 1.4, an RNR rewind at an RNR retry limit of 7 never exhausts the connection, and in a run in which nothing is lost every message can still complete with success (section 1.4).

1. Rules
--------

The check holds with the rules below. Each rule that section 2 names was also left out in turn, and the counterexample that the check then gave is that section's test.

1.1 Acknowledgment and retire
'''''''''''''''''''''''''''''

A PSN x is at or before p when (p - x) mod 2^24 is less than 2^23. An acknowledgment of p retires every message whose last PSN is at or before p, and a sequence-error or RNR NAK of p acts as an acknowledgment of p - 1 first. Progress, meaning a new oldest unacknowledged PSN, reloads both retry counts.

An acknowledgment of p is valid only for p from the oldest unacknowledged PSN minus 1 to the next PSN minus 1, and a NAK of p only from the oldest unacknowledged PSN to the next PSN minus 1. A conforming responder never sends anything else over an in-order link, so the engine drops any other acknowledgment. A connection in the error state drops every acknowledgment.

1.2 Rewind and retry counts
'''''''''''''''''''''''''''

A sequence-error NAK and an ack timeout each make a rewind pending, and the expiry of an RNR wait makes an RNR rewind pending. From release 1.2 a repeated sequence-error NAK makes none (section 1.3). A second cause while a rewind is pending or a replay runs merges with it, so it is counted once. In the model the count is taken when the rewind starts, not when its cause arrives. The engine takes it when the rewind is raised, also when the rewind then waits for a credit, and counts a cause that merged into a replay at replay done (*Courser-RTX interface and behaviour*, section 4.2). A rewind starts from the oldest unacknowledged PSN at that moment, which can lie past the PSN of the NAK that raised it, and replays every PSN up to the next PSN minus 1.

A pending rewind starts when the connection is not replaying and a rewind credit is free. If its count is exhausted it needs no credit and puts the connection in the error state instead. From release 1.4 an RNR count at a limit of 7 is never exhausted (section 1.4). If nothing is outstanding by then, the rewind is dropped without taking a count.

The model's single credit stands for the rewind queue and the replay together, so it is held from the start of a rewind until replay done. In the engine a bank's credit returns when the regenerator begins the replay, so a second rewind of the bank can start while the first replays (*Courser-RTX interface and behaviour*, section 4.2). In the model a rewind that became pending during the replay starts at replay done with the same credit, and the connection stays in replay between the two. If its count is exhausted at that point, the connection enters the error state at replay done. A NAK or timeout during a replay therefore never cuts the replay short, and the error state is entered only when no replayed header of the connection remains to be sent.

The ack timer runs only while packets are outstanding and no rewind is pending, no replay runs and no RNR wait is armed. An RNR NAK arms the RNR wait, which does not expire during a replay or while a rewind is pending. A rewind that starts clears the RNR wait, because it restarts from the oldest unacknowledged PSN anyway. The model lets every timer expire at any moment, so a premature timeout is safe and costs only a retry.

1.3 Repeated sequence-error NAK
'''''''''''''''''''''''''''''''

From release 1.2 a sequence-error NAK of p that is accepted in its window, with p equal to the oldest unacknowledged PSN, while either retry count is below its limit and the ack timer is enabled, acts as an acknowledgment of p - 1. It makes no rewind pending, takes no count and does not merge into a running replay. The engine leaves the ack timer as it is, where an acknowledgment would restart it. Every other NAK behaves as in release 1.1, in which every accepted sequence-error NAK made a rewind pending.

Both counts are reloaded whenever the oldest PSN moves and fall only when a rewind is counted, and every rewind restarts at the oldest PSN. A count below its limit therefore shows that a replay from p has started since the oldest PSN last moved, so p has been sent again or is being sent again. The model checks this argument as a property: a NAK taken as an acknowledgment must name a PSN that a pending rewind, an armed RNR wait, the running replay or a replay since the oldest PSN last moved sends again. It also checks the rule's purpose: a NAK of p that was on the link when a rewind from p started must make no rewind pending.

A NAK taken in this way is either stale, sent before the resent copy of p reached the responder, or sent after that copy was lost too. The second kind comes from a responder of either setting, for instance when the originals of p and p + 1 and the resent copy of p are all lost. The rule drops its news and leaves the lost copy to the ack timer, which runs again from replay done. The rule as first proposed had no condition on the timer. With the ack timer off and the second responder, the check then reached a state from which the workload cannot complete:

- Message A is sent at p, and the two-packet message B at p + 1, whose second packet parks.
- The responder answers A's packet with an RNR NAK, and the wait's expiry replays p and p + 1, taking the RNR count.
- The NAK of p that the original of p + 1 drew arrives during the replay and is taken as stale.
- The replayed p is lost, and the responder NAKs p again for the replayed p + 1 and for every later packet. Each NAK is taken as an acknowledgment, and with no timer nothing sends p again.

Release 1.1 recovers from that state by the NAK. The smallest change that the check accepts is the condition on the timer, so a connection with ack timeout code 0 keeps the rule of release 1.1. With the first responder and no timer, a lost resent copy draws no second NAK, so neither release recovers it and that setting is not run.

Each part of the rule was left out in turn in a copy of the model. The failures are given in the following table, and sections 2.12 to 2.16 give the test cases drawn from them.

====================================================  ==========================================================  ======
Part left out                                         First failure                                               Case
====================================================  ==========================================================  ======
Whole rule, as release 1.1                            stale NAK makes a rewind pending                            GBN-12
Count below its limit                                 NAK taken as an acknowledgment for a PSN not sent again     GBN-2
p equal to the oldest PSN                             NAK taken as an acknowledgment for a PSN not sent again     GBN-15
No merge into a running replay                        stale NAK makes a rewind pending                            GBN-12
Rule outside a replay                                 stale NAK makes a rewind pending                            GBN-13
RNR count, second responder                           stale NAK makes a rewind pending                            GBN-14
Ack timer enabled, second responder with no timer     liveness, a message never completes                         GBN-16
====================================================  ==========================================================  ======

1.4 RNR retry limit 7
'''''''''''''''''''''

InfiniBand gives the 3-bit RNR retry count one special value, 7, with which the requester retries after RNR NAKs without limit. Up to release 1.3 the engine took a limit of 7 as seven retries, and the eighth RNR wait expiry completed the head message with status 2. From release 1.4 an RNR wait expiry at this limit never exhausts the connection and always rewinds. The RNR count falls by one at each counted RNR rewind, as at other limits, and stays at 0 once it gets there. After n counted RNR rewinds since the oldest PSN last moved, a ``STATE`` read gives 7 - n for n below 7 and 0 from then on. An acknowledgment that moves the oldest PSN reloads both counts to their limits, as before. The retry count keeps its plain meaning, in which 7 is seven retries. Ack timeouts and sequence-error NAKs still count against it while RNR rewinds repeat, a rewind that merges into a replay is still counted against it at replay done, and its exhaustion still completes the head message with status 1.

Because the count stays below its limit once an RNR rewind has been counted, a sequence-error NAK of the oldest PSN after RNR rewinds at limit 7 is a repeated NAK under section 1.3, as at every other limit. The argument of section 1.3 needs this, because a count below its limit must show that p has been sent again since the oldest PSN last moved. Two other counts were considered and rejected. A count that wraps from 0 back to 7 equals its limit again after every eighth RNR rewind, so a stale NAK that arrives then is counted as a new rewind. A count that is not decremented at limit 7 never shows an RNR rewind, so the stale NAK after the first RNR replay is counted, which is the failure that GBN-14 tests at other limits.

The model takes the rule in the setting ``gbn_rnr_unlimited``, in which the responder NAKs every packet out of order. The model's RNR count has one bit, and its limit of 1 stands for 7. Both are the all-ones value of their count, so saturation, wrapping and exhaustion fall at the same point, after two RNR rewinds in the model and eight in the engine. The setting also starts every workload a second time with no loss on either link and no ack timeout, so that only the responder's RNR NAKs, and the sequence-error NAKs that follow them, hold a message back. Two properties are added for the rule. An RNR rewind at limit 7 must never exhaust the connection. In a run without loss or timeout, a state in which every message has completed with success must be reachable from every state, which is the liveness of a connection whose responder acknowledges after any number of RNR NAKs. Every property of release 1.2 is checked as well. The bank model takes the same count in its setting ``bank_rnr_unlimited``, in which two acknowledgments let a second RNR wait expire without progress. It has no repeated-NAK rule, so it checks only that the expiry at a count of 0 rewinds and that every state and ring check still holds.

The runs of the rule are given in the following table, with rumur on four threads. The first two are those of ``make model MODEL_THREADS=4``. The others ran on a copy of ``gbn_rnr_unlimited`` with the constant named changed, built and run as ``make model`` builds and runs it.

=================================================  ==========  ============  ========  ======
Run                                                States      Rules fired   Result    Time
=================================================  ==========  ============  ========  ======
``gbn_rnr_unlimited``                              9,108,570   57,284,384    no error  106 s
``bank_rnr_unlimited``                             2,812,240   8,889,340     no error  36 s
``gbn_rnr_unlimited``, retry limit 1               4,079,266   24,919,152    no error  48 s
``gbn_rnr_unlimited``, one NAK per gap             7,348,652   45,734,357    no error  93 s
``gbn_rnr_unlimited``, RNR limit 3 in two bits     15,727,053  98,737,599    no error  204 s
``gbn_rnr_unlimited``, RNR limit 7 in three bits   27,984,374  175,191,712   no error  381 s
=================================================  ==========  ============  ========  ======

The runs with counts of two and three bits find no more than the one-bit count does. The last one takes longer than the five-minute limit of ``make model``, so it is not part of that run.

Each rejected count, and the rule of release 1.3, was put into a copy of the same setting, with the lines that the model's description gives. The following table gives the first failure of each and the case drawn from it. These runs were made on one thread, so that the count of states at the error repeats from run to run.

===============================  ==============================================  ==========  ============  =====  ======
Count at limit 7                 First failure                                   States      Rules fired   Time   Case
===============================  ==============================================  ==========  ============  =====  ======
Wraps from 0 to 7                stale NAK makes a rewind pending                116,827     385,623       1 s    GBN-18
Not decremented                  stale NAK makes a rewind pending                6,731       16,330        0 s    GBN-19
Release 1.3                      RNR rewind exhausts a count without limit       30,863      89,998        0 s    GBN-17
Release 1.3, that check removed  liveness, every message succeeds without loss   9,206,886   58,142,172    191 s  GBN-17
Release 1.3, bank model          RNR exhaustion of a count without limit         2,058,500   6,507,340     106 s  GBN-17
===============================  ==============================================  ==========  ============  =====  ======

The wrapping count failed in a run with no loss and no timeout, as follows.

- Message A is sent at p. The responder answers it with an RNR NAK, and the wait's expiry replays p, which takes the RNR count from 1 to 0.
- Message B is sent at p + 1. The responder answers the replayed p with an RNR NAK again, and the wait expires.
- The responder takes B's packet out of order and NAKs p. The rewind starts while that NAK is on the link, and the count wraps to 1, its limit.
- The NAK arrives with both counts at their limits and makes a rewind pending.

With an RNR limit of 3 in two bits and of 7 in three bits, the same run fails after four and eight RNR rewinds (3,312,848 and 17,596,726 states). The count that is not decremented failed in a shorter run, also without loss or timeout.

- Messages A and B are sent at p and p + 1. The responder answers A's packet with an RNR NAK, and the wait expires.
- The responder takes B's packet out of order and NAKs p. The RNR rewind starts while that NAK is on the link, and the count stays at 1, its limit.
- The NAK arrives with both counts at their limits and makes a rewind pending.

With the check of stale NAKs left out, neither rejected count breaks any other property. The wrapping count then finds no error in 10,360,055 states and the count that is not decremented none in 5,841,382. The decision therefore rests on the purpose of the repeated-NAK rule, which both counts break in runs that lose nothing. Each stale NAK that they count costs a replay and a retry. With a retry limit of 1, one later loss or premature timeout then ends in an error completion for a message that the responder may already have, which is the weakness of release 1.1 that section 1.8 describes. The model has no property for that last step, which rests on the argument alone.

The rule of release 1.3 failed at the first RNR wait expiry that found a count of 0. Message A is sent at p, the responder answers it with an RNR NAK, and the wait's expiry replays p and takes the count to 0. The replayed p draws another RNR NAK, and the next expiry exhausts the connection. With that check removed and three two-packet messages, the search reaches a run in which A's first packet is replayed once on RNR NAKs, the sequence-error NAK of p that A's second packet draws is taken as repeated, and the next RNR wait expiry completes A with an error and B and C with flush errors, although nothing was lost. No state in which every message succeeded is reachable from there, so the liveness property fails. The bank model fails in the same way. A first packet draws two RNR NAKs, the first wait's expiry replays it and takes the count to 0, and the second wait's expiry completes the message with status 2.

1.5 Ring records during a replay
''''''''''''''''''''''''''''''''

A record retired by an acknowledgment during a replay must stay readable by the regenerator until replay done, because the replay can still have to send headers of that message. No new record can overwrite it in that time, because new requests of a replaying connection park.

1.6 Parking
'''''''''''

A request parks while its connection is replaying, has a rewind pending or has parked entries, and the first packet of a message also parks while the ring is full. A parked entry leaves only when none of these holds for it. A NAK that finds no credit retires its messages, leaves the acknowledgment queue and makes the rewind pending, which holds the connection's new requests. Without the rule on parked entries, the next packet of a message whose first packet parked on a full ring takes the PSN meant for that first packet.

1.7 Error state
'''''''''''''''

On entering the error state the outstanding messages complete in ring order, the oldest with an error completion and the rest with flush errors. Then the parked entries leave in order, and only then do later requests. A request of a connection in the error state parks while records or parked entries remain. In the error state the first packet of a message completes it with a flush error and no header, and a middle or last packet is dropped without a completion, so a message whose first packet was outstanding completes exactly once.

1.8 Consequences
''''''''''''''''

In release 1.1 a sequence-error NAK that was already on its way when a timeout rewind started is counted as a new rewind, because the engine cannot tell it from a fresh NAK. With a retry limit of 1, one lost packet and one premature timeout are then enough to end in an error completion, although the responder has delivered the message. From release 1.2 such a NAK of the oldest PSN only acknowledges, and in the model no sequence-error NAK finds its count exhausted at replay done any more, because one that merges into a replay has found the counts full.

A stale NAK of a later PSN still makes a rewind pending in release 1.2. It acknowledges the PSNs before it, which reloads both counts, so it costs a second replay and a retry but never an error completion. A connection with ack timeout code 0 counts every stale NAK as in release 1.1. A resent copy whose loss only a NAK reports is recovered by the ack timer, later than the NAK would have recovered it. A NAK taken as an acknowledgment leaves the timer as it is, because with the second responder every new packet of the connection draws another such NAK, and restarting the timer on each would keep that recovery waiting while the connection streams. The model's timers carry no time, so this part of the rule rests on the argument alone.

The hold of new requests while a rewind is pending, the chained rewind at replay done, the stopped ack timer during a replay and the dropping of a rewind with nothing outstanding are not needed for correctness at message level. The check of release 1.1 still holds when each is left out. They keep the replay range fixed at the rewind's start for the regenerator and keep the header order at the merge, which the message model does not see, and the stopped timer avoids spending retries on a replay in progress.

1.9 Refusal at a full park queue
''''''''''''''''''''''''''''''''

A request that must park while its bank's park queue is full is refused, and its connection then drops every request without ``resume`` until the send pipeline offers the refused packet again with ``resume`` set (*Courser-RTX interface and behaviour*, section 3.3). The select takes requests whatever the park queue holds. The bank pipeline model takes the rule as the bank keeps it, in the parked bit and a flag on the connection's youngest entry (*Courser-RTX specification*, section 3.5). Its send pipeline offers the refused packet again at a moment of its choice and goes on in order from there, also while the close of connection 1 waits. From release 1.6 a close that finds the parked bit set flushes the connection as the error state does and is answered ``CFG_BUSY`` until no parked request or refused packet is left, so a closed connection never parks and none of its requests is refused (*Courser-RTX interface and behaviour*, section 4.4). ``bank_park`` reaches a refusal, a second refusal of a resumed packet, a resumed packet that parks behind the entries of a held connection and one that is numbered at once, a flagged last entry that leaves without a release, and a dropped request in the error state, and it finds no error. ``bank_close`` finds no error in 296,108 states. It reaches a request refused after the close was issued, a close held off while the connection drops, and a resumed packet that parks behind the flush of the close's error state, one that is refused again and one that completes with status 3, and it checks that every message completes once and in message order across the close and the open and that the close and the open get through. ``bank_close_trail`` (492,817 states, no error) adds a last packet that follows the resumed one, and its send pipeline writes the open once the close is done and every refused packet has been offered again. The opened connection numbers none of the closed connection's packets. With the close of release 1.5, which took effect at once, that run fails (design review, DR-79). The other bank runs never fill the park queue. The counts and the checks are given in the model folder.

Each check of the rule was seen to fail on a copy of the model with one part of the rule broken. The following table gives the first failure of each, found on one thread in the run named.

===================================================  ====================  ============================================================  =========
Part broken                                          Run                   First failure                                                 States
===================================================  ====================  ============================================================  =========
A dropped request is numbered                        ``bank_park``         new header differs from the request numbering                 381,236
A resumed packet is dropped as well                  ``bank_park``         request dropped that is not offered again                     656,854
A resumed packet is neither numbered nor kept        ``bank_park``         no packet lost                                                3,572,060
A flagged last entry gives a release                 ``bank_park``         release while refused packets wait                            2,355,789
The select checks park room, as release 1.4          ``bank_park``         request never kept out for park room                          86,189
A refusal flags no entry                             ``bank_park``         connection drops exactly while refused packets wait           197,852
No request is dropped                                ``bank_park``         refuse notice while refused packets wait                      381,236
A close takes effect with the parked bit set         ``bank_close``        request of a closed connection refused                        159,699
A close takes effect with the parked bit set         ``bank_close_trail``  request of a closed connection refused                        260,824
No refused packet is offered again while the close   ``bank_close``        liveness, every message completes, and liveness, close and    293,892
waits                                                                      open complete
A flagged last entry in the error state releases     ``bank_close``        release while refused packets wait                            176,074
Only a connection outside the error state drops      ``bank_close``        connection drops exactly while refused packets wait           108,978
The close waits without the error state's flush      ``bank_close``        none                                                          275,479
===================================================  ====================  ============================================================  =========

The first seven rows were found on the model of release 1.5, whose park run has no close and is unchanged. The others were found on the model of release 1.6. The close that waits without the flush finds no error, because the model's timers always expire and exhaust a held connection. With the ack timer off, its parked requests would wait for acknowledgments that a closing send pipeline does not expect, so the flush stands on that argument and on the testbench run ``trail``, whose connections have the ack timer off. GBN-20 is drawn from the first row, and GBN-21 from the first row of the close.

2. Test cases
-------------

Each case is drawn from the counterexample that the model gave when the rule that the case names was left out, restated at the engine's sizes. GBN-6 instead exercises the chained rewind, which the check reaches but does not need. GBN-6 and GBN-7 are given as from release 1.2, and each says what release 1.1 did. GBN-17 to GBN-19 are given as from release 1.4, and each says what release 1.3 or a rejected count does. In them the RNR wait code is small, and the ack timer's code is long enough that the timer expires only where the case says so. Where a case needs an ack timer, its code is small and the tick short, so that the timer expires within the case. In each case, PSN p is a PSN of the connection, messages are single-packet unless stated, and every header is checked against the original of its PSN.

2.1 GBN-1 Acknowledgment of the last PSN
''''''''''''''''''''''''''''''''''''''''

A single-packet message is sent at PSN p and the bench returns ACK p. The message completes with success, the oldest unacknowledged PSN becomes p + 1 and the ack timer stops. Retiring only messages before p leaves the completion missing for good. The case is repeated for messages of two and three packets, acknowledged at their last PSN.

2.2 GBN-2 Sequence-error NAK
''''''''''''''''''''''''''''

Messages A and B are sent at p and p + 1. The bench drops A's packet and returns NAK p. Nothing completes, and headers p and p + 1 are replayed with the retransmit flag set. After ACK p + 1, A and B complete with success in that order. Taking the NAK as an acknowledgment of p completes A before the responder has it. Taking a NAK of the oldest PSN as stale while both counts are full leaves p unsent, which is the failure of the repeated-NAK rule without its count condition.

2.3 GBN-3 Retire across the PSN wrap
''''''''''''''''''''''''''''''''''''

Message A is sent at PSN 2^24 - 2 and the two-packet message B at 2^24 - 1 and 0. ACK 2^24 - 2 completes A only. B completes after ACK 0. A plain compare of PSNs retires B early.

2.4 GBN-4 Record retired during a replay
''''''''''''''''''''''''''''''''''''''''

A single-packet message is sent at PSN p and the ack timer expires. After the rewind is taken and before the replayed header of p leaves, the bench returns ACK p. The message completes once, with success, and the replayed header of p still equals its original with the retransmit flag set.

2.5 GBN-5 Rewind that waits for a credit
''''''''''''''''''''''''''''''''''''''''

Another connection holds the rewind credit. Messages A and B are sent at p and p + 1, and the bench returns NAK p. Nothing retires, the rewind is pending, and a request for message C that arrives now parks with no header. The bench then returns ACK p, which completes A. When the credit is free the replay starts at p + 1, not at p. C's header follows the replay with PSN p + 2.

2.6 GBN-6 NAK during a replay
'''''''''''''''''''''''''''''

With a retry limit of 2, messages A, B and C are sent at p, p + 1 and p + 2, and the ack timer expires, so a replay from p starts. The bench drops the original of p + 1 and returns NAK p + 1 while the replay runs. The NAK completes A and reloads the retry count. The replay runs to p + 2, a second replay from p + 1 follows at once with no new PSN between, and the retry count is 1 after it. With no further fault, B and C complete with success. Release 1.1 also chained a second replay on NAK p, which release 1.2 takes as stale (GBN-12).

2.7 GBN-7 Retry exhausted during a replay
'''''''''''''''''''''''''''''''''''''''''

With a retry limit of 1, messages A and B are sent at p and p + 1, and the ack timer expires, so a replay from p starts and the retry count reaches 0. The bench returns RNR NAK p while the replay runs, which the engine merges as a retry rewind. The replay runs to p + 1, and at replay done the connection enters the error state. A completes with an error and B with a flush error, and no header of the connection follows. Entering the error state when the RNR NAK arrives sends replayed headers for a connection in the error state. Release 1.1 gave the same outcome for a sequence-error NAK of p, although the responder delivered A, which is the weakness of section 1.8. From release 1.2 that NAK is stale, and no sequence-error NAK can exhaust a count at replay done.

2.8 GBN-8 Request at retry exhaustion
'''''''''''''''''''''''''''''''''''''

With a retry limit of 1, message A is outstanding and the ack timer expires twice without progress. A request for message B arrives just as the connection enters the error state, and the case is repeated with the request in each of the following few cycles. A completes with an error and then B with a flush error, with no header for B. Completing B at once puts its completion ahead of A's.

2.9 GBN-9 Parked request at retry exhaustion
''''''''''''''''''''''''''''''''''''''''''''

With a retry limit of 1, four messages fill the ring, and the first packet of message E parks on the full ring. The ack timer expires twice without progress and the connection enters the error state. The four messages complete in order, the oldest with an error and the rest with flush errors, then E with a flush error, and no header leaves for E. Releasing the parked entry before the records are flushed puts E's completion first.

2.10 GBN-10 Trailing packet of a flushed message
''''''''''''''''''''''''''''''''''''''''''''''''

With a retry limit of 1, the first packet of the two-packet message A is sent and the connection enters the error state before A's last packet is requested. A completes once, with an error. A's last packet then arrives and gives neither a header nor a completion, and the next message completes with a flush error.

2.11 GBN-11 Parked entries keep their order
'''''''''''''''''''''''''''''''''''''''''''

Four messages fill the connection's ring. The first packet of the two-packet message E parks on the full ring, and its last packet arrives next and parks behind it. An acknowledgment retires the oldest message, and E's two packets leave with consecutive PSNs, first packet first.

2.12 GBN-12 Stale NAK during a replay
'''''''''''''''''''''''''''''''''''''

With a retry limit of 1, messages A and B are sent at p and p + 1, and the ack timer expires, so a replay from p starts and the retry count reaches 0. The bench drops the original of p and, while the replay runs, returns the NAK of p that the responder sent for the original of p + 1. The replay runs to p + 1, no second replay follows and no error completes. After ACK p + 1, A and B complete with success. Release 1.1 makes a rewind pending, which at replay done finds the count exhausted and ends in an error completion for A, although the responder has it.

2.13 GBN-13 Stale NAK after replay done
'''''''''''''''''''''''''''''''''''''''

As GBN-12, with the NAK of p returned after the last replayed header has left. No replay follows. The ack timer that replay done restarted runs on, because the NAK leaves it as it is. After ACK p + 1, A and B complete with success. Taking the NAK as stale only during a replay makes a rewind pending, which with this limit ends in an error completion.

2.14 GBN-14 Stale NAK after an RNR replay
'''''''''''''''''''''''''''''''''''''''''

Message A is sent at p and the two-packet message B at p + 1 and p + 2. The bench answers A's packet with RNR NAK p, and when the wait expires a replay from p starts, taking the RNR count. The bench then returns NAK p, sent for the original of p + 1 by a responder that NAKs every packet out of order. No second replay follows, and the retry count stays at its limit. Testing the retry count alone, and not the RNR count, starts a second replay.

2.15 GBN-15 NAK past the last replay
''''''''''''''''''''''''''''''''''''

With a retry limit of 2, message A is sent at p and the ack timer expires, so p is replayed and the retry count is 1. The two-packet message B is then sent at p + 1 and p + 2. The bench drops p + 1 and returns NAK p + 1, with no ACK of p before it. A completes with success, and a replay from p + 1 follows. Taking every NAK as stale while a count is spent leaves p + 1, which no replay has sent again, to the ack timer.

2.16 GBN-16 Repeated NAK with the ack timer off
'''''''''''''''''''''''''''''''''''''''''''''''

A connection is opened with ack timeout code 0, a retry limit of 2 and an RNR retry limit of 1. Message A is sent at p and the two-packet message B at p + 1 and p + 2. The bench answers A's packet with RNR NAK p, and when the wait expires a replay from p follows, taking the RNR count. The bench drops the replayed p and returns NAK p for the replayed p + 1. A replay from p follows and takes a retry, and after ACK p + 2 A and B complete with success. Taking the NAK as an acknowledgment leaves p unsent for good.

2.17 GBN-17 RNR retries without limit
'''''''''''''''''''''''''''''''''''''

A connection is opened with an RNR retry limit of 7, a retry limit of 1 and the ack timer enabled, and message A is sent at p. The bench answers A's packet and each of its first nine replays with RNR NAK p. Each of the ten waits expires no earlier than its code gives and replays p with the retransmit flag set, and nothing completes. A ``STATE`` read after the k-th replay gives an RNR count of 7 - k up to the seventh replay and 0 after the eighth, ninth and tenth, with a retry count of 1, no error and no rewind pending. After ACK p, A completes with status 0, and the ``STATE`` read gives a retry count of 1 and an RNR count of 7. Release 1.3 sends no eighth replay and completes A with status 2 at the eighth expiry.

The case is repeated with the bench silent after the tenth replay. The ack timer expires and replays p, which leaves a retry count of 0, and its next expiry completes A with status 1, so the retry count is exhausted as at any other RNR limit. GBN-7 is also run with an RNR retry limit of 7, with the outcome that it gives at other limits.

2.18 GBN-18 Stale NAK after the eighth RNR replay
'''''''''''''''''''''''''''''''''''''''''''''''''

A connection is opened with an RNR retry limit of 7, a retry limit of 1 and the ack timer enabled. Message A is sent at p. The bench answers A's packet and its first six replays with RNR NAK p, so that seven replays of p take the RNR count to 0. Message B is then sent at p + 1. The bench answers the seventh replay of p with RNR NAK p, and the wait's expiry starts an eighth replay, of p and p + 1. When the replayed p has left, the bench returns NAK p, as a responder that NAKs every packet out of order sends for the original of p + 1. No further replay follows, and the ``STATE`` read gives a retry count of 1, an RNR count of 0 and no rewind pending. After ACK p + 1, A and B complete with status 0. The case is repeated with the NAK returned after the last replayed header has left, with the same outcome. A count that wraps reads 7 after the eighth replay and takes the NAK as a new rewind, which replays p and p + 1 again and leaves a retry count of 0.

2.19 GBN-19 Stale NAK after the first RNR replay at limit 7
'''''''''''''''''''''''''''''''''''''''''''''''''''''''''''

A connection is opened with an RNR retry limit of 7, a retry limit of 1 and the ack timer enabled. Messages A and B are sent at p and p + 1. The bench answers A's packet with RNR NAK p, and the wait's expiry starts a replay of p and p + 1. When the replayed p has left, the bench returns NAK p, sent for the original of p + 1. No second replay follows, and the ``STATE`` read gives a retry count of 1 and an RNR count of 6. After ACK p + 1, A and B complete with status 0. A count that is not decremented at limit 7 reads 7 and takes the NAK as a new rewind, which gives a second replay and leaves a retry count of 0. The case is GBN-14 at an RNR retry limit of 7.

2.20 GBN-20 Refused packets are numbered once
'''''''''''''''''''''''''''''''''''''''''''''

Message A is sent at p, and a sequence-error NAK of p starts a replay. While it replays, the connection's next one-packet messages B to G arrive in consecutive cycles. B parks with a hold notice, C, D and E park behind it, F is refused with a refuse notice that names it, and G is dropped with no header, completion or notice. After replay done, B to E take p + 1 to p + 4 and no release notice follows. The send pipeline then offers F with ``resume`` set and G after it, and they take p + 5 and p + 6 with no notice. A bank that does not drop G parks it or refuses it a second time, and F then follows G.

The case is repeated with four messages outstanding instead of the replay, so that B to E park on the full ring. After the acknowledgments of the two oldest messages, B and C take their PSNs. F is then offered again with ``resume`` set and G after it. Both park, F with a second hold notice, and they leave in order behind D and E on later acknowledgments, with a release notice after G's header.

2.21 GBN-21 Close of a dropping connection
''''''''''''''''''''''''''''''''''''''''''

As the first part of GBN-20, up to the moment at which E has left. The connection is closed before F is offered again. The close completes A to E with status 3, unless they have been acknowledged, no release notice follows, and the write to ``COMMAND`` waits. The send pipeline then offers F with ``resume`` set and G after it, without waiting for the close. F completes with status 3 and gives no header, and only then does the close complete. G completes with status 3 or 4 and gives no header. The open is written once the close has completed and the port has taken G, and a request of the opened connection then takes its start PSN. A close that takes effect while the connection drops, as in release 1.5, completes before F is offered, and an F or G offered after the open is numbered by the opened connection (section 1.9).
