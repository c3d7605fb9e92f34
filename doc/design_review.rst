=========================
Courser-RTX design review
=========================

The plan of Courser-RTX was reviewed before any design work by reviewers who
had no part in it and were given only the requirements and the plan. They
worked concrete cases through it step by step, recomputed its budgets and
reported only the faults that they could show, each with its failing case. The
plan was then fixed. The tables below keep the result. The cover of a case is
the test or run that is to show the fix, and its result is recorded with that
run. The testbench runs are named by their ``+test`` argument and the models by
their titles.

1. First review
===============

The first review found the thirteen cases in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-01
     - Bank 7's queue fills, and the registered ``req_ready`` falls four cycles
       later. The 5 to 8 requests already in the intake, centre and pair
       registers reach a full queue and are dropped. Acknowledgments and bank
       outputs fail the same way.
     - Major
     - Credits for every bank queue at the intakes and for every bank output.
       A ready falls while any bank lacks credits for the transfers still in
       the loop, and each queue holds the loop plus a burst.
     - ``+test=backpressure``, ``+test=workload``
   * - DR-02
     - A connection with four messages outstanding parks the first packet of
       its fifth message on ring full, while the middle and last packets take
       PSNs and leave first. Nothing releases the park, the in-order park queue
       blocks other connections and ``req_ready`` stays low.
     - Major
     - A ``parked`` bit makes later packets of the connection park too.
       Release on replay done or on a retirement that frees a slot, with a
       connection's parked entries first and blocked entries passed over. Hold
       and release notices go to the send pipeline.
     - ``+test=park``, ``+test=order``, bank pipeline model
   * - DR-03
     - Reads are sampled at the end of B0 and writes land at the end of B3, so
       the three events behind a write read stale state. With two forwarding
       sources, requests of one connection every third cycle get the same PSN
       twice.
     - Major
     - Forwarding from every write in flight (distances 1 to 3), with the
       matches in B1, and the loop timed at SS with its mux.
     - ``+test=order``, bank pipeline model, placed timing of the PSN loop
   * - DR-04
     - Two single-packet sends of one connection write slots 0 and 1 of one
       ring word in consecutive events. The second reads the word before the
       first writes it and erases the first record, so its completion and any
       replay are wrong.
     - Major
     - A ring write buffer in each bank, compared by word address on every
       ring read.
     - ``+test=order``, bank pipeline model
   * - DR-05
     - With an ACK that carries the last PSN received and a rule that retires
       messages ending before it, ACK 100 leaves a one-packet message at PSN
       100 unretired, and its completion never comes.
     - Major
     - The acknowledgment carries the last PSN acknowledged. Messages ending at
       or before it retire, the oldest PSN becomes p + 1, and a NAK of p acts
       as an ACK of p - 1.
     - Reference model in every run, ``+test=workload``, ``+test=nak``
   * - DR-06
     - A NAK for P arrives while new headers N-2 and N-1 of the connection wait
       at the merge under ``hdr_ready`` backpressure. The merge alternates, the
       wire sees P, N-2, P+1, the responder NAKs again and the retries run out
       on a healthy link.
     - Major
     - Planned as a rewind marker on the bank's header path, with the replay
       held until the marker has passed the merge. This design sends the
       descriptor itself down the lane instead (DR-19).
     - ``+test=nak`` under backpressure
   * - DR-07
     - The record has no byte length, so a replayed only or last packet cannot
       rebuild the original header's payload length.
     - Major
     - The header carries the work-request index and the packet offset, and
       the send pipeline derives the payload length.
     - ``+test=nak`` (replayed header equals the original)
   * - DR-08
     - After a link outage every connection times out. The rewind queue fills
       while the regenerator waits for a record fetch that sits behind a
       committed rewind in the same bank.
     - Major
     - A bank starts a rewind only with a rewind credit, and fetches and their
       replies travel in their own credited queues.
     - ``+test=timeout`` (mass timeouts), bank pipeline model
   * - DR-09
     - A connection closed and reopened while its rewind is queued inherits the
       old replay, the old parked requests and an old timeout.
     - Major
     - A close is an event in the bank's order. It flushes outstanding and
       parked work, clears the timer and finishes only when no rewind or
       replay remains.
     - ``+test=config``
   * - DR-10
     - At idle the intake's gate is closed, so ``req_ready`` never sees the
       synchronous reset and accepts transfers during reset and
       initialization.
     - Major
     - The synchronized reset and the initialization force every coarse gate
       open, the ready registers are on the free branch, and the crossing
       answers ERROR until initialization ends.
     - ``+test=reset``, ``+test=idle``, four-state simulation after reset
   * - DR-11
     - A 14-bit deadline wraps. Ack timeout code 14 (67 ms) fires after
       13.4 ms, RNR code 0 (655 ms) after 11 ms, and the retries run out early.
     - Major
     - An 11-bit deadline in units of 2^scale ticks, a 5-bit scale and a 40-bit
       time base. The ``SWEEP`` register lets tests shorten the tick.
     - ``+test=timeout``, ``+test=rnr``
   * - DR-12
     - With a register in every pair crossed and a ring read that waits for the
       head from the state word, the far bank's first replayed header leaves
       in cycle 17 or 18.
     - Major
     - Every bank two stages from the centre, and the head's word bit in flops
       so that the state and the head's word are read together.
     - ``+test=nak`` (latency of the farthest bank)
   * - DR-13
     - The 40 macro clock pins draw 1.345 pJ an edge whether enabled or not,
       110 to 134 mW at full load, which puts full load near 290 mW. With bumps
       in two rows the M8 and M9 drop alone is about 1.9% of the 2.4% limit.
     - Major
     - Each macro port's clock gated by its access, a bump array with three
       rows across the core, and the grid sized from an IR run on the first
       placement.
     - Power of ``+test=workload``, ``+test=quarter`` and ``+test=idle``, IR
       run on the first placement, sign-off IR

2. Second review
================

A second round on the plan, held under the same rules, found the five cases in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-14
     - Acknowledgments A and B of one connection arrive back to back. The
       head's word bit is written only with the state word in B3, so B reads
       the old ring word in B0 and applies the forwarded head to it. Message
       M0 completes twice and M2 never.
     - Major
     - Each event carries the ring word address that it read, and the bank
       makes sure it is the head's word before the event retires anything. The
       select holds a connection's events while an event of it that can move
       the head is in B1 to B3.
     - Bank pipeline model, ``+test=order``
   * - DR-15
     - A NAK that finds no rewind credit waits in the pipeline and holds up the
       acknowledgments of every connection for the length of a long replay.
     - Major
     - The NAK retires its messages, sets rewind pending and leaves the queue.
       The rewind starts when a credit returns.
     - ``+test=order``, bank pipeline model
   * - DR-16
     - A timeout or a NAK during a queued or running replay starts a second
       rewind, which gives false error completions and PSNs out of order.
     - Major
     - The ack timer stops from the rewind until replay done. A NAK in that
       time only retires and sets rewind pending, and replay done starts the
       pending rewind without clearing ``replaying``.
     - ``+test=order``, go-back-N protocol model
   * - DR-17
     - On retry exhaustion the outstanding and parked messages get no
       completion, and later requests overtake them.
     - Major
     - Exhaustion flushes the outstanding messages and then the parked ones,
       in order, and then every later request.
     - ``+test=exhaust``
   * - DR-18
     - An AHB write in the first cycle after ``hresetn`` ends meets the slave's
       synchronized reset still asserted. It is reported done but never
       performed.
     - Major
     - The address-phase capture takes priority over the synchronized reset,
       and the access is answered ERROR after the release. Since DR-33 a
       data phase that is still open while the reset is asserted is answered
       ERROR at once, so no transfer stays open across the reset and none is
       ever reported done unless performed.
     - ``+test=reset``

3. Changes to the plan
======================

This implementation changes the plan in the places listed below. Each change
is entered in the following table as a case that it must survive, with the
test that is to show it.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix or reason for none
     - Cover
   * - DR-19
     - The rewind descriptor travels down the bank's own output lane in place
       of a separate rewind path and marker. A NAK for P arrives while headers
       N-2 and N-1 of the connection, and headers of the other bank of the
       pair, wait in the lane under ``hdr_ready`` backpressure. No older header
       of the connection may follow the replay.
     - Major
     - The descriptor follows every earlier header of its connection in one
       lane, and the merge never reorders a lane, so it reaches the
       regenerator only after N-2 and N-1 have entered the port register. The
       NAK latency grows with the backlog ahead, and the 16-cycle budget
       applies without contention.
     - ``+test=nak`` under backpressure
   * - DR-20
     - Timer accuracy is 1/512 of the timeout plus two ticks, in place of the
       plan's thousandth. A timeout that is not a multiple of its unit fires up
       to that much late.
     - Minor
     - None. A thousandth needs a 12-bit deadline for the modulo compare, and
       the timer half word has no spare bit. The timer never fires early.
     - ``+test=timeout``, ``+test=rnr``
   * - DR-21
     - Every AHB access crosses to the core, so during a core reset and the
       initialization every access gets ERROR, reads of ``ID`` and ``STATUS``
       included. An access already waiting on the crossing when ``rst_n``
       asserts must end, not hang.
     - Minor
     - None for the reads, because the interface specifies ERROR while the
       core is not ready and software takes it as not ready. A waiting access
       ends with ERROR when ``core_ready`` falls.
     - ``+test=reset``, ``+test=config``
   * - DR-22
     - The request word carries the packet's offset, so the bank builds the
       header of a middle or last packet without a ring read, while a replay
       rebuilds the address from the record and the MTU. A send pipeline
       whose packet addresses are not spaced by the MTU gets replayed headers
       that differ from the originals.
     - Minor
     - None in the engine. The request rules of the interface bind the send
       pipeline and are not checked. The change removes the ring read from
       every middle and last packet, which lightens the ring port.
     - ``+test=nak`` (replayed header equals the original), ``+test=workload``
   * - DR-23
     - Trial synthesis at ``BANKS`` = 8 gave 199,592 cells, 2.4 times the plan
       and beyond what the sign-off command fits on one machine (about
       110,000).
     - Major
     - ``BANKS`` = 4, the accepted value nearest the plan, gave 114,928 cells.
       Each bank holds two macros of each kind behind the same wrappers, and
       the floorplan gives each bank one pair column.
     - Runs r01 and r04
   * - DR-24
     - A ready or valid register with a synchronous reset still shows its
       old value at the first edge after ``rst_n`` asserts, so a port could
       take a transfer while the logic behind it is in reset.
     - Major
     - Each port handshake is masked by the last stage of the core reset
       synchronizer, which clears with the pin.
     - ``+test=reset``
   * - DR-25
     - The lane select into the regenerator's rewind queue missed the clock
       by 230 ps at placement.
     - Major
     - The rewind and record items leave the header merge from registers,
       which adds one cycle to the NAK path (13 to 15 cycles measured).
     - ``+test=nak``, run r02
   * - DR-26
     - At ``BANKS`` = 4 the design had 117,898 cells, 44% over the plan and
       close to what the sign-off command fits. The banks held 7,820 flops
       each, most of them in forwarding registers for ring words and in a
       write buffer keyed by word address.
     - Major
     - Ring readers wait while an event of their connection that reads the
       state is in B1 to B3, so ring words need no forwarding. The write
       buffer holds three records in write order. Queue entries hold only
       the fields that the select reads. A bank fell to 5,934 flops and the
       design to 95,263 cells.
     - *Bank pipeline model* (runs park, ring, recovery; run "no wait"
       fails as expected), every testbench run, run r07
   * - DR-27
     - With ring readers waiting, a parked first packet that a full ring
       keeps parked is woken by its own state write and issues again every
       few cycles. Under the wait rule it keeps the acknowledgment that
       would free the ring out for good, and the connection stops.
     - Major
     - A parked first or only packet is woken only when the ring has a free
       slot or the connection is flushing.
     - ``+test=exhaust``, ``+test=park``, ``+test=workload``
   * - DR-28
     - The rework keeps one armed bit a timer word, cleared by the next
       visit that finds both timers stopped. After the last acknowledgment
       of a run, each word that had a timer running is still visited once,
       so the idle workload reads the timer macros (8 reads at ``BANKS`` =
       4) although no timer is armed.
     - Minor
     - A write in B3 that leaves both halves of its word stopped clears the
       word's bit. The other half is taken as read, or from a write of the
       other connection in B3 in the three cycles from the read, the newest
       first. The visit's clear stays for words that it finds stopped.
     - ``make sram-enables`` (idle: 8 timer reads before the fix, 0 after),
       every testbench run, and ``+test=partner`` for the other half's
       forwarding (DR-84)
   * - DR-29
     - The header port takes one word a cycle, as many as requests arrive,
       so a cycle without a header is never made up and hold and release
       notices take slots of their own. Some sequences of connections build
       enough backlog in 8,192 cycles to drop ``req_ready`` for a few
       cycles.
     - Major
     - At four banks a bank sees bursts of one connection's packets, and the
       traces of the failing seeds showed three causes: the select gave every
       other slot to an acknowledgment while requests queued up, the pair and
       header merges split the port evenly while one bank held the backlog,
       and middle packets counted against the ring buffer that only first
       packets write. Requests now take up to four turns in a row while three
       or more queue and fewer than four acknowledgments do, a bank with four
       or more queued requests flags its lane items and the merges take
       flagged items first, only first packets count against the buffer, and
       the request and acknowledgment queues hold 16 and 14 (specification,
       sections 3 and 5). Seeds 1 to 64 failed in 27 cases before, and seeds
       1 to 320 in none after. Seeds 321 to 960 still fail in 5 cases, by 2
       to 4 cycles of a low ready, where one bank receives more than one
       event a cycle for dozens of cycles; the promise of one request and one
       acknowledgment a cycle holds for random connections, not for every
       sequence, and this is listed as a weakness.
     - Run r16, ``+test=workload``, ``+test=seeds``
   * - DR-30
     - A rewind that waits for the bank's credit has already taken its
       count. An acknowledgment that moves the oldest PSN in that time
       reloads the counts, so the replay that follows is not counted, and a
       connection can make one attempt more than its retry limit before an
       error completion.
     - Minor
     - None. The behaviour follows the rule that progress restores the
       counts, and the specification states it (section 3.7).
     - ``+test=order`` (the state read after such a replay shows the full
       retry count)
   * - DR-31
     - The bank's select missed the clock by 146 ps at placement: the room
       check of the output FIFOs fed the select, which drove the queue pops,
       the macro addresses and the ring write data in one cycle.
     - Major
     - Room flags, queue heads, resume readiness and the request turn are
       registered a cycle ahead, and the ring port's data comes from flops.
       The regenerator and expiry queues pause a cycle after each pop and a
       visit waits a cycle, stalls that the bank model's free choice of
       order already covers.
     - *Bank pipeline model* (four runs), every testbench run, placement
       run r10
   * - DR-32
     - A visit waited while any event of its word was in B1 to B3, and the
       next visit took its place. With ``SWEEP`` at 1 and requests to one
       connection issued back to back, the visits to that word were lost
       round after round, so its RNR wait never expired. ``+test=exhaust``
       passed only because visits to other words, kept armed by DR-28's
       late clear, broke the pattern; with DR-28's fix alone it ran into
       its watchdog.
     - Major
     - A visit no longer waits for its word. An event in flight either stops
       a timer or arms it at least one unit ahead, so a timer that the visit
       finds not due is not due after that write either, and a timer found
       due is checked again by its expiry event. Only the visit's clearing
       of the word's bit still needs a word with no event in flight, and is
       skipped otherwise.
     - ``+test=exhaust`` (requests behind an RNR wait on every bank, at
       ``SWEEP`` 1), every testbench run
   * - DR-33
     - The AHB slave keeps a transfer that is open when ``hresetn`` asserts
       waiting through the reset (DR-18). At power-up its step register and
       ``hreadyout`` start at any value, and with ``hready`` taken from
       ``hreadyout`` a start in a waiting step with ``hreadyout`` low looks
       exactly like such a transfer. The slave then holds ``hreadyout`` low
       through the whole reset and answers one ERROR after it. The gate-level
       runs of the synthesized netlist from the second random start state
       fail on it in every test.
     - Major
     - As AHB-Lite requires, the slave drives ``hreadyout`` high while
       ``hresetn`` is asserted. A data phase that is open under the reset,
       from before it or from any power-up state, is answered ERROR at once,
       so ``hreadyout`` is high from the second edge of the reset on. An
       address phase in the cycle after the release is still held and
       answered ERROR (DR-18). The interface, section 7, states the rule.
     - ``+test=reset`` with the slave started from random states, sign-off
       gate-level simulation of the synthesized and final netlists from
       every start state

4. Release 1.2 review
=====================

The rule of release 1.2, that a repeated sequence-error NAK of the oldest
PSN only acknowledges (specification, section 3.7), was reviewed by a
reviewer with no part in the change. The reviewer was given the
requirements, the specification and the change to the context bank, worked
the cases below through the B0 to B3 pipeline and the state and timer words,
and ran each case in the simulator on both releases. The rule as first
proposed left the ack timer to be restarted by a repeated NAK and did not
depend on the timeout code. The cases that the review found correct were a
NAK while a rewind waits for its credit, an ACK that moves the oldest PSN
followed in the next cycle by a NAK of the new oldest PSN (the NAK is held
behind the ACK and reads the reloaded counts, so it rewinds and counts), a
NAK in the cycle of replay done in either order, a NAK that retires in two
passes, and a stale NAK while an RNR wait is armed. The faults are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-34
     - The release 1.1 testbench on the patched RTL fails ``+test=nak``: its
       latency loop sends a second NAK of the oldest PSN with no progress
       after a NAK replay and expects a second replay, which release 1.2
       takes as a repeated NAK. The exhaustion-in-replay case of
       ``+test=exhaust`` then reaches its error through the next ack
       timeout and no longer tests its case.
     - Major
     - The second latency NAK names the oldest PSN plus one, so it moves the
       oldest PSN. The exhaustion case (GBN-7) exhausts through an RNR NAK
       during the last replay. The interface (sections 4.1, 4.2 and 5.2)
       states the release 1.2 rule and which NAK the 16-cycle latency covers.
     - ``+test=nak+stale``, ``+test=exhaust`` of the release 1.2 testbench
   * - DR-35
     - A repeated NAK restarted the ack timer, as an acknowledgment does.
       When the resent copy of ``p`` is lost too, recovery came one whole
       timeout after the NAK, 2,725 cycles at timeout code 4 against 14 in
       release 1.1, and a responder that NAKs every packet out of order
       would keep restarting the timer while the connection streams.
     - Major
     - A repeated NAK leaves the ack timer as it is, so the timer that
       replay done started recovers the lost copy within one timeout of
       replay done.
     - ``+test=nak+stale`` (double loss, replay 1,280 to 1,712 cycles after
       replay done at code 3)
   * - DR-36
     - With ack timeout code 0 there is no timer to recover a lost resent
       copy. A second NAK of the oldest PSN after a NAK or RNR replay was
       taken as repeated and nothing was sent again (no replay in 8,000
       cycles; release 1.1 replays after 14). The message model with the
       ack timer off and a responder that NAKs every packet out of order
       shows the same as a liveness failure.
     - Critical
     - The rule applies only with a timeout code other than 0
       (``nak_repeat`` includes ``rt.timeout != 0``); without the timer
       every NAK counts, as in release 1.1.
     - ``+test=nak+stale`` (GBN-16), *Protocol model findings* (setting with
       the ack timer off)
   * - DR-37
     - A stale NAK of a PSN past the oldest one, or of ``p`` after an ACK
       moved the oldest PSN to ``p`` during the replay, reloads both counts
       first and is counted: with a retry limit of 1 it costs a second
       replay and leaves the retry count at 0, in both releases.
     - Minor
     - None. Telling such a NAK apart needs more state a connection, and
       neither word has a spare bit. The specification (section 3.7) states
       it as the remaining weakness; it never gives an error completion on
       its own.
     - ``+test=nak+stale`` (GBN-15: a NAK past the last replay with a count
       spent still rewinds)
   * - DR-38
     - The reference model took a NAK of the replay's restart PSN as stale
       when the replay followed a rewind that had waited for its credit
       while an ACK moved the oldest PSN. That ACK gives the count back
       (DR-30), so the NAK must rewind, and the model reported a replay that
       only a stale NAK could cause.
     - Minor
     - The model keeps upper and lower counts and treats a replay as counted
       only where no earlier cause can still wait for a credit; where it
       cannot tell, it does not judge the NAK.
     - ``+test=order`` (the waiting-rewind case NAKs the given-back
       connection after its replay and expects a second replay)

5. Release 1.3 review
=====================

The spare cells and the setup-margin changes of release 1.3 (specification,
section 10.5, and the placement, tree and route stages) were reviewed by a
reviewer with no part in them, who was given the requirements, the
specification and the changes and worked the cases below on the layout of
run r25. No pipeline stage was added or moved, so the NAK latency of 16
cycles and the port budgets were checked only for the placement stage's
clock model, which keeps every register and macro clock pin at the
constraints' arrival. The cases that the review found correct were a spare
flop on the clock tree against the idle budget (84 flops would add about
0.13 mW at idle, 2.0% to 2.3% of full load, so tying their clocks is not
needed for the budget but saves it), one tie driving the 31 inputs of its
island (at most 2.0 fF of wire, no antenna or capacitance fault), the
equivalence proof with spares in the netlist (proved with no rule), the
utilization band with spares counted (63.7% placed, 64.75% final), and the
setup margin against hold, SLVT share and area. The faults are given in the
following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-39
     - The scan-shift check required every scan flop of the netlist to be in
       a chain, and the stitching stage leaves the 84 spare flops out: the
       check stopped with 34,681 flops in chains against 34,765 scan flops,
       so CI and the whole sign-off failed.
     - Critical
     - A spare flop stays out of the count only while its clock, scan enable
       and scan input sit on its island's tie net; a spare that a change put
       to use counts as a scan flop and must be in a chain.
     - ``make scan-shift`` passes on the stitched netlist, and fails with
       ``SCAN_USE_SPARE=spare_017_SDFHx1_0`` (the spare's scan enable on
       ``scan_en``, no chain)
   * - DR-40
     - The ECO patch tool refused the release 1.3 layout: its endpoints
       differed from the synthesis by the 84 spare flops' data pins, so
       every ECO target failed on the base that the spares were added for.
     - Major
     - The tool leaves out of the layout netlist the spare cells that drive
       no net and the ties that serve only them, before it compares
       endpoints and writes the netlist for the check.
     - ``make eco-null`` (in CI): the synthesis against itself on the final
       layout reads every endpoint and finds nothing to patch
   * - DR-41
     - The island rules could not judge a layout after a metal-only change:
       a spare put to use still counted for the reach rule, and its cleared
       ``dont_touch`` and its driven output were reported as faults. The ECO
       checks did not run the floorplan check at all.
     - Major
     - The reach, tie and ``dont_touch`` rules hold for unused spares (those
       whose outputs drive no net); the check reports how many are in use,
       and the ECO checks run it on the ECO layout.
     - Floorplan check bad input: a spare XOR2 put to use leaves cells
       without an XOR2 in reach; ``eco-floorplan-check``
   * - DR-42
     - A change that splices a spare flop into a chain lengthens the chain
       by one and flips its polarity, but the ECO's scan shift and hand-off
       reuse the base chain list, which is then wrong.
     - Major
     - Open. The ECO must write its chain list by tracing the scan input
       from ``scan_in`` to ``scan_out`` on its own layout before a change
       that uses a spare flop; the ECO notes say so. Until then a used
       spare flop that is left out of the chains fails the scan check.
     - ``make scan-shift SCAN_USE_SPARE=...`` fails (DR-39); the tracing is
       not written
   * - DR-43
     - The 30 um reach does not bound a spare flop's clock join: 9 of 84
       spare flops are over 30 um from the nearest leaf sink (61.8 um at
       most), and joining one 50 um away gives an estimated 77.7 ps slew at
       its clock pin at TT against the 60 ps limit.
     - Minor
     - A change that uses a spare flop more than 20 um from a leaf sink of
       its branch takes the clock through the island's BUFx2
       (specification, section 10.5); the ECO's clock-tree check holds the
       slew and port-register rules.
     - ``clock-tree`` in the ECO checks
   * - DR-44
     - The placement stage's clock model gave every gate that was not a
       coarse gate an 80 ps lead, but the bank queues' store and park gates
       lead the registers by 110 to 190 ps, so their enable paths got up to
       110 ps too much time at placement.
     - Minor
     - The model names those gates with their own leads, and the tree
       stage reports each group's model lead against the built tree.
     - Tree stage log (``clock model`` lines, run r25 D: every group within
       30 ps of the tree)
   * - DR-45
     - The ECO route stage repaired setup to 3 ps while its comment said
       that it keeps the route stage's margin, which is now 25 ps.
     - Minor
     - The ECO route stage uses the setup margin of the settings.
     - ECO route log of the next change
   * - DR-46
     - Only the reach rule of the floorplan check was seen to fail on a bad
       input; the mix, tie and ``dont_touch`` rules had no such case, and
       the island count was claimed as held while nothing checks it (24
       islands can each be removed with every cell still in reach).
     - Minor
     - Bad inputs for a wrong kind, an open input and a missing
       ``dont_touch``. The count is reported, not held; the reach rule is
       what the islands must meet.
     - Floorplan check: five bad-input lines pass
   * - DR-47
     - The settings and a commit cited run r25 for the model's figures
       before the record existed.
     - Minor
     - Record r25 with the tree arrivals and the before-and-after tables.
     - ``runs/r25_placement_cause.rst``
   * - DR-48
     - The specification gave an island's area as 1.688 um2, where its
       cells sum to 1.691 um2 (84 islands, 142.1 um2).
     - Minor
     - Corrected.
     - Specification, section 10.5

6. Release 1.4 review
=====================

The rule of release 1.4, that an RNR retry limit of 7 retries without limit
(specification, section 3.7), and its metal-only ECO on the release 1.3
layout were reviewed by a reviewer with no part in the change. The reviewer
worked the cases below through stage B2 of the patched context bank, ran
them in the simulator on the patched RTL with directed cases added to a copy
of the testbench, ran the go-back-N model with the bank's rule for an RNR NAK
during a replay, and checked a trial ECO layout made by the ECO stages from an
equivalent patch (52 spares in 17 islands) with the floorplan check, the
chain trace and shift, both equivalence checks and a timing run at both
corners.

The cases that the review found correct were the RNR count after 1, 6, 7, 8,
9 and 20 counted RNR rewinds (6, 1, 0, 0, 0 and 0 in the state read), a
sequence-error NAK of the oldest PSN after 1, 7, 8 and 9 RNR rewinds, in the
replay and after it (no second replay, retry count and timer word unchanged),
an ACK that moves the oldest PSN after eight RNR rewinds (both counts back to
their limits), one more RNR rewind (RNR count 6) and then a NAK past the
oldest PSN (one counted retry replay, retry count 1, RNR count 7, and a second
NAK of the new oldest PSN only acknowledges), exhaustion at an RNR limit of 6
and at a retry limit of 7, the time base and counts of an endless RNR loop
(the 40-bit time base wraps after 2^40 ticks, 41.7 days at ``SWEEP`` 32, which
the 11-bit modulo compare absorbs because the largest scale is 22, and the RNR
count saturates), the protocol model's figures for the chosen and the rejected
counts (9,108,570 states, and first failures at 116,827 and 6,731 states, as
recorded), the trial layout's netlist against the patched synthesis register
by register and against the patched RTL (both equal, while the release 1.3
netlist differs from the patched synthesis at 3,336 points), the chain list
traced from the trial layout (equal to the scan stage's, 34,681 flops in 16
chains) and the shift on it, the inputs of the used spares (all off their tie
nets) and of the unused ones (all tied, outputs open), and hold at FF through
every patched pin (55.5 ps at worst). The faults are given in the following
table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-49
     - RNR retry limit 7, retry limit 1, message A at p and the three-packet
       message B behind it. The bench answers p with an RNR NAK, and after
       the wait answers the replayed p with an RNR NAK while the replay still
       runs (held by ``hdr_ready``, as every replay longer than the round
       trip is). The bank merges that NAK as a retry rewind, which replay done
       counts against the retry count and starts at once, without the RNR
       wait. Of three RNR NAKs, the two that met a replay completed A with
       status 1 and B with status 3, with nothing lost and no ack timeout.
       The reference model takes such a NAK as an RNR wait and reports
       "retry exhaustion with 1 retries left", and ``+test=exhaust`` clears
       the model's RNR wait by hand in its own such case. The go-back-N model
       also arms the RNR wait there. With the bank's rule put in,
       ``gbn_rnr_unlimited`` fails "every message succeeds without loss"
       after 7,660,519 states, so the liveness of *Protocol model findings*,
       section 1.4, rests on a rule that the RTL does not have.
     - Major
     - Open. The state word has no bit for the kind of a merged cause, so
       the fix proposed is that an RNR NAK during a replay arms the RNR wait
       in the timer word, which does not expire during the replay, and that
       replay done then leaves the wait armed instead of starting the merged
       rewind. It changes B2's acknowledgment and replay-done branches and
       is decided in the protocol model first (next change of the patch).
       Until then the interface (section 4.1) says that RNR NAKs that meet a
       replay use up the retry count at limit 7.
     - New GBN case and bench case (an RNR NAK in each of ten replays at
       limit 7, retry limit 1, no error), ``gbn_rnr_unlimited`` with the
       bank's rule
   * - DR-50
     - A connection of bank 2 at RNR retry limit 7 fills its ring with four
       one-packet messages and offers a 24-packet message, which parks. The
       send pipeline stops 8 cycles after the hold notice, as the interface
       allows, and the bank's 8 park places all hold that connection's
       requests. Its responder answers every replay with an RNR NAK. The park
       queue stays full, the bank stops taking requests, and since
       ``req_ready`` falls when any bank runs short of credits, the request
       port stops for every connection. In ten RNR rounds (6,700 cycles)
       ``req_ready`` was low in every cycle and no new header left for any
       connection. Up to release 1.3 the eighth RNR expiry exhausted the
       connection and flushed its parked requests, so the stall was bounded.
       The interface (section 3.3) says only that the connections of that
       bank slow down.
     - Major
     - Closed by DR-76: a request that finds the park queue full is refused,
       and requests that do not park are taken whatever the park queue holds.
     - Bench case: that connection with every bank streaming, ten RNR
       rounds, ``req_ready`` and other connections' headers checked, then a
       close
   * - DR-51
     - With ack timeout code 0 the repeated-NAK rule is off, so at RNR limit
       7 every sequence-error NAK that follows an RNR NAK counts against the
       retry count. The go-back-N model in that setting (ack timer off, a NAK
       for every packet out of order, ``RNR_UNLIMITED``, runs without loss)
       fails "every message succeeds without loss" after 1,581,578 states.
       An RNR NAK of p, the NAK of p that p + 1 draws, and the same after the
       replay use up a retry limit of 2 and complete the first message with
       status 1, with nothing lost. The model's notes leave this setting out
       because the count then decides only exhaustion.
     - Minor
     - The interface (section 4.1) states that with ack timeout code 0 a
       limit of 7 does not keep a connection from status 1 when
       sequence-error NAKs follow its RNR NAKs. The model's notes are still
       to be corrected (open).
     - Go-back-N model with the ack timer off at limit 7, recorded with its
       trace
   * - DR-52
     - The trial ECO layout misses setup at SS by 165.3 ps (TNS -13.5 ns)
       into bank 3's ``b3_state[52]`` (RNR count bit 1). The patch tool's
       gate for that endpoint ANDs six literals as a chain of NAND2 or NOR2
       and inverter pairs, which the spare mapping put on 13 spares in
       islands 009, 010, 015, 018, 027 and 038, going back and forth in hops
       of up to 64 um. Its first net, an INVx1 output, grew from 7.7 um to
       103.1 um and takes 131 ps. Three more endpoints miss (two fine clock
       gate enables by 87.6 and 58.2 ps, bank 2's ``b3_state[53]`` by
       10.3 ps). One spare stands 56.9 um from its pin, beyond the 30 um
       reach, which the mapping notes only beyond 60 um. The last ECO layout
       of make, with copied cones on 280 spares, misses by 2,324.7 ps. The
       bound of about 36 ps a patched path (specification, section 10.5)
       holds for one spare a path, not for a chain. The ECO notes say that a
       miss is mended by hand in the patch, but make writes the spare patch
       from the netlist patch and has no place for a hand edit.
     - Major
     - Partly. The patch tool builds one product as two gates from the old
       net to the new one (at most four parts, extra literals merged on
       their own side), puts the gate on an input of an AND or OR driver
       where it can, and the spare stage lets the gates that drive base pins
       choose spares first. The make layout of run r27 still misses setup
       at SS (see the run record); the rest is open: path-ordered mapping,
       a refusal beyond the reach and a kept file of hand edits.
     - ``eco-route-check`` and ``eco-slack`` with no negative setup slack at
       SS
   * - DR-53
     - The trial patch holds a gate whose output nothing reads, an inverter
       of the first net of DR-52's path mapped onto a spare 55.9 um away.
       Its net has a driver and no load. It takes a spare out of the pool and
       hangs about 56 um of wire on the worst setup path. The patch tool
       sweeps dead gates of copied cones but not the gates that it builds on
       old nets.
     - Minor
     - The builder no longer makes parts that a fall-back then drops, and
       the spare stage refuses a gate that drives no load.
     - Spare stage: fails on the trial patch ("1 gates drive no load")
   * - DR-54
     - Hold through the ECO's new paths is signed at FF, but the ECO slack
       report times hold at SS only (118.8 ps into bank 3's
       ``b3_state[52]``, against 55.5 ps at FF), and the ECO route stage's
       report lists the five worst paths of each group, all of them base
       paths (7.94 ps). No ECO report gives the FF hold of a patched pin. A
       two-corner run in one session with the layout's parasitics for both,
       as the route stage does, gives 55.5 ps at worst through the 77 patched
       pins and reproduces the stage's 165.3 ps miss at SS, so hold holds on
       this layout.
     - Minor
     - ``make eco-slack`` times setup and hold at SS and hold at FF, one
       corner a session, on the base and the ECO layout.
     - ``eco-slack`` with an FF hold column
   * - DR-55
     - The ECO route stage sets ``dont_touch`` on every cell for the route
       and then clears it on every cell. On the trial layout the floorplan
       check fails its tie rule with 1,124 faults, which are every unused
       spare gate and tie cell (84 islands of 14 cells that are not flops,
       less the 52 in use). The port buffers and reset delays that the tree
       stage marks lose the mark too. ``eco-floorplan-check`` is now a CI
       check. The check also passes a spare in use without looking at its
       inputs, so a used spare with an input left on its island's tie net
       would pass.
     - Major
     - The ECO route stage keeps each cell's own mark and puts it back after
       the route. The floorplan check fails a spare in use with an input
       open or on a tie net, with a bad input that puts one back.
     - ``eco-floorplan-check`` on the ECO layout, and a bad input with a used
       spare's input left on its tie
   * - DR-56
     - The ECO's sign-off configuration holds a bare line
       ``NETS_REROUTED_GOAL`` where the nets-rerouted goal should stand, so
       it is not valid TOML (line 48) and the ECO has no budget for rerouted
       nets. ``eco-bench``, now a CI check, and the ECO's sign-off read it.
     - Major
     - The goal is written with its reason, set from the make layout's
       count of nets whose pins changed before the first sign-off run.
     - ``eco-bench``, the ECO's sign-off run
   * - DR-57
     - Without a check command the patch tool ends with ``ECO PATCH PASS``
       and the line "not checked for equivalence: simulation only". The patch
       behind the trial layout was made that way. Its register-paired proof
       had been run on an earlier netlist in the same folder, seven minutes
       before the patch was written. The trial layout's netlist was shown
       equal to the patched synthesis and to the patched RTL only by this
       review's runs.
     - Minor
     - Without a check command the patch tool writes the patch and ends
       with ``ECO PATCH UNCHECKED`` and exit 2.
     - The patch tool run without a check exits with a failure
   * - DR-58
     - On an ECO layout the floorplan check passes the reach rule whatever it
       finds ("reported, not held", 28,138 spare kinds out of reach on the
       trial layout against 0 on release 1.3). Its bad inputs then pass on
       faults that were there already. Removing island 000 gives the same
       28,138, and the open-input and ``dont_touch`` bad inputs are refused
       for the tie cell that DR-55 left unmarked. The specification (section
       10.5) says that the check holds the unused spares to the reach so that
       it also judges a layout after a change. After release 1.4 the next
       change no longer has every spare kind within 30 um of every cell.
     - Minor
     - On an ECO layout the reach is held with the used spares counted as
       placed (the islands as built) and the reach left after the change is
       reported; the spare-in-use bad input counts only the faults that it
       adds. A floor for the reach left after a change is not stated (open).
     - Floorplan check on the ECO layout, each bad input adding a fault
   * - DR-59
     - The specification (section 15.1) makes every GBN case a bench case,
       but ``+test=rnr7`` sends its NAKs of the oldest PSN only more than a
       tick after replay done, not while the replay runs as GBN-18 and
       GBN-19 give them. GBN-18's second message sent after the seventh
       replay and GBN-17's second part (the bench silent after the tenth
       replay, then status 1 by the ack timer) are not run, and the bench
       notes list no GBN case for ``rnr7``. The review's runs with the NAK in
       the replay after 1, 7, 8 and 9 RNR rewinds gave no second replay, a
       retry count of 1 and RNR counts of 6, 0, 0 and 0, as expected.
     - Minor
     - Added to ``rnr7``: GBN-17 with ten RNR rounds then silence (status 1
       at the second ack timeout), a NAK past the oldest PSN after eight
       rounds, GBN-18 and GBN-19 with the NAK in the replay; the testbench
       notes list GBN-17 to GBN-19 against it.
     - ``+test=rnr+rnr7``

7. Release 1.4 defect review
============================

Release 1.4 became a base-layer revision when six faults were found at the
ports of the release 1.3 sources with the RNR limit 7 rule applied. Each was
worked through with its inputs at the ports at ``BANKS`` = 4 and 8, mended
in the RTL with the documents, given a testbench case that fails before the
mend, and laid out with the others in a new layout from synthesis (run r28).
Two testbench figures were also found weaker than their targets, and the
interface document incomplete in thirteen places. The mends were then
reviewed by two reviewers with no part in them, one for the six mends and
one for the bank's record reads behind a rewind, who worked cases through
the RTL and ran them on copies of the testbench with directed and random
cases added (random requests, acknowledgments, NAKs, RNR NAKs, closes and
reopens with ``hdr_ready`` patterns over 80 seeds at each bank count, and
the NAK path from every head slot). Their findings are DR-70 to DR-73. The
faults are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-60
     - Ring head at slot 2, a three-packet message M at P+2 to P+4, a
       sequence-error NAK of P+2 and three cycles later one of P+4, which
       merges into the running replay. The chained replay from P+4 rebuilds
       its header from the record in slot 0 (offset 4, opcode 0x07, another
       work request) because replay done read ring word 0. Head at slot 3
       fails alike.
     - Major
     - Replay done reads the word at the connection's head, as the other
       ring readers do; only a fetch names its own slot (specification,
       section 3.4).
     - ``chain`` in ``+test=order+chain+pace``: 16 mismatches on the release
       1.3 sources with the 1.4 rule, passes on 1.4
   * - DR-61
     - Three connections fill their rings and the bank's 8 park places, so
       the request queue holds; packets at offsets 2 to 5 of connection x
       wait in it while x is closed and opened again. The reopened x sends
       them as four headers with the new PSNs and the old message's fields.
     - Major
     - While an open that takes effect is in B3, the request queue marks
       every waiting entry of its connection and any request arriving in
       that cycle, and B2 drops a marked request as one of a closed
       connection. Neither operation waits for the queue, so a close still
       completes while a connection at RNR limit 7 holds the park queue
       full. Interface, section 8, states the order; bank pipeline model,
       recovery run with the reopen (decision 13).
     - ``overtake`` in ``+test=config+tail+overtake``; the recovery run
       without the mark fails
   * - DR-62
     - Seven headers replayed, ``hdr_ready`` held low from the cycle after
       the fifth transfers. The last header waits in the merge's skid
       entry, but replay done has reached the bank: a read gives
       ``replaying`` 0, and a close and an open complete before that header
       leaves with the old PSN.
     - Major
     - The header merge reports the load of a replay's last header into the
       port register, with its connection, and the regenerator sends replay
       done from that report (specification, section 2.2).
     - ``tail`` in ``+test=config+tail+overtake``
   * - DR-63
     - One connection, four one-packet messages, a sequence-error NAK of the
       first: replayed headers in cycles t, t+12, t+14 and t+16, because the
       later records were fetched only when the replay started and the
       bank's regenerator queue paused after each pop.
     - Major
     - A pass that can start a rewind with two or more records outstanding
       offers two record reads from B2, which send the later records behind
       the descriptor (records 12, 13 and 14 cycles after the NAK); the
       regenerator keeps records by slot, takes its bank's records when the
       rewind starts at once and fetches otherwise; the bank's regenerator
       queue issues back to back. A rewind that waits behind another replay
       can still pause up to 11 - n cycles after a restart message of n
       packets (interface, section 4.1).
     - ``pace`` in ``+test=order+chain+pace``: widest gap 1 cycle at both
       bank counts; bank pipeline model, decision 14
   * - DR-64
     - A NAK whose retirement moves the head into the other ring word takes
       18 cycles to the first replayed header, and one with the head at slot
       1 that retires three records 22, against 16, on every bank, because
       each continuation waited until its parent left B3.
     - Major
     - The continuation is found in B1, offered from B2 and issued two
       cycles behind its parent with the forwarded state; a NAK whose first
       pass starts at the upper record keeps the lower record, so no third
       pass is needed (specification, section 12.5: 14 and 16 cycles).
     - ``+test=nak`` on every bank with the head moving and with two
       continuations: 16 cycles at worst
   * - DR-65
     - Every connection open, one one-packet request a cycle on a connection
       chosen uniformly at random and one acknowledgment a cycle, ``BANKS``
       = 4: ``req_ready`` falls on three of four seeds in 60,000 cycles,
       because each record write cost a fill read and a write, and
       acknowledgment reads took the cycles in which the write buffer
       drained, so a bank took at most two events in three cycles. DR-29
       understated this with its traffic of 64 connections.
     - Major
     - A record whose other half holds no outstanding record is written
       without a fill read, and ring readers wait in the cycle after a fill
       read, as the specification (section 3.4) and the model already said.
     - ``+test=workload`` and ``+test=seeds`` over all 1,024 connections;
       ``make seed-sweep``, seeds 1 to 960
   * - DR-66
     - ``+test=nak`` never retired every record of the head's word, so its
       figure (14 cycles) was always the case without a continuation; the
       sustained-rate runs and the seed sweep spread their traffic over 64
       connections with messages of up to 6 packets, which hid DR-65.
     - Major
     - The NAK run measures NAKs that move the head into the other word and
       NAKs that need two continuations on every bank, and reports the
       worst; the workload, quarter load, seeds and the seed sweep open all
       1,024 connections and offer one-packet messages on connections chosen
       uniformly at random.
     - ``+test=nak``, ``+test=workload``, ``+test=seeds``,
       ``make seed-sweep``
   * - DR-67
     - The interface document gave the ``SWEEP`` reset value and the
       initialization time of four banks as if they held at eight, a
       latest timer firing that a timer armed late in a unit exceeds, a
       reset answer that the slave gives only while ``ahb_hready`` stays
       low, and left out ten rules that a verifier needs (rewind credits,
       a waiting rewind's count, an armed RNR wait after an ACK, the ring
       head after an open, ``COMMAND`` reads, a closed connection's state
       word, ``COMMAND`` held behind a bank's output, the release notice at
       a close, a request valid at a close, which traffic the rate holds
       for). The testbench held eight banks to four-bank figures.
     - Minor
     - The interface gives each value for ``BANKS`` = 4 and 8 and the rules
       as the design behaves; specification 9.3 gives the timer's lateness
       as two units; the testbench derives its figures from ``BANKS``.
     - Twelve testbench runs at ``BANKS`` = 4 and 8
   * - DR-68
     - The release 1.4 mends add about 5,900 synthesized cells (the record reads and
       the kept NAK record in each bank, the regenerator's record store by
       slot, the open's mark), so the frozen core is 65.0% full at
       placement and 66.6% at the end, against 62% within 3 points. The
       outline cannot grow, since the die is at its 75,800 um2 limit.
     - Major
     - Closed by DR-77: request queues of 13 and park queues of 4 entries.
     - Floorplan check (utilization item, listed miss in CI) and
       ``make utilization`` on the final layout
   * - DR-69
     - *Protocol model findings*, section 1.2: an acknowledgment that moves
       the oldest PSN while a rewind waits for a credit reloads the counts;
       in the engine the waiting rewind took its count when it was raised,
       so the count reads its limit afterwards, while in the model the
       start takes the count after the reload and leaves the limit minus
       one. The repeated-NAK rule depends on whether a count is below its
       limit, so the model does not cover this case.
     - Minor
     - Open. The model notes state the difference; the engine then spends
       one retry on a stale NAK, as in DR-37.
     - None yet
   * - DR-70
     - Bank 0 holds four connections with three one-packet messages each
       and silent responders while four others stream with ``hdr_ready``
       random; the four are NAKed in consecutive cycles. A resume and a NAK
       pass that both offer record reads meet a write buffer that keeps
       readers out, and push four entries into the continuation queue of
       three. The count wraps, entries are lost, a replay waits for records
       that were never read, every later rewind queues behind it and
       completions leave out of order (4 of 10 seeds).
     - Major
     - The continuation queue holds six, the bound of three events in B0 to
       B2 with two pushes each (specification, section 3.1), and every bank
       FIFO asserts that it is never pushed beyond its depth.
     - ``+test=volley``: four NAKs in consecutive cycles under load, on
       every bank
   * - DR-71
     - Connection A with four one-packet messages outstanding, connection B
       of the same bank with one, so that B's next record needs a fill read.
       B's request transfers 2 to 4 cycles before A's NAK of its third PSN:
       the first replayed header comes at 17 cycles, because the write after
       the fill read now keeps the NAK's continuation or pass out.
     - Major
     - A sequence-error NAK's pass and its continuation take the write cycle
       after a fill read, which is made again (specification, section 3.4);
       16 cycles at every distance.
     - ``+test=nak`` with a request of another connection 0 to 7 cycles
       before the NAK
   * - DR-72
     - A repeated NAK of another connection of the bank (one that only
       acknowledges) 1 to 3 cycles before a NAK that needs a continuation
       puts its first replayed header at 17 or 18 cycles, because every
       NAK's last pass with two or more records outstanding offers its two
       record reads, which take the select, whether or not a rewind starts.
     - Minor
     - Interface, section 5.2, states the bound without another recovery
       event of the bank in the four cycles before the NAK. Flagging only
       the passes that can start a rewind would keep the bound then, and
       also stop records that the regenerator drops; open.
     - Review run of this case (17 and 18 cycles)
   * - DR-73
     - Interface, section 4.1, said that one header a cycle holds across
       message boundaries with the connection's bank otherwise idle, but the
       other bank of the pair and new headers take turns on the pair lane
       and the header port (widest gap 2 with the pair's other bank
       streaming); it gave a pause of 11 - n cycles where a replay that
       needs no more records lets the next rewind fetch at once (no pause);
       and section 4.4 said that a request valid on the port at a close is
       taken as one of a closed connection, where the port may take it
       before the close reaches the bank and number it.
     - Minor
     - Section 4.1 states the rate with no other traffic in the engine, and
       the pause went with DR-74; section 4.4 refers the request's order to
       section 8.
     - Review runs of these cases

8. Release 1.5 defect review
============================

Release 1.5 became a base-layer revision when three faults were found at the
ports of the release 1.4 sources, each worked through at ``BANKS`` = 4 and 8.
Each fault was mended at its cause in the RTL with the documents and given a
testbench case that fails on release 1.4, and the block was laid out once
from synthesis with every mend in it (run r30). The faults, and what their
mends brought up, are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-74
     - Connection A is NAKed with four messages of 5 to 8 packets
       outstanding, and connection B 2 to 5 cycles later with four one-packet
       messages, ``hdr_ready`` high. B's descriptor arrives during A's replay,
       drops the records that its bank sends behind it and fetches them at
       its own start, so B's headers leave in cycles u, u + 11, u + 12 and
       u + 13. A restart message of n packets was followed by 11 - n idle
       cycles, because the regenerator's record store held one replay's
       records at a time.
     - Major
     - Two record stores, one for the replay under the cursor and one for
       the head of the rewind queue. The head takes its bank's records, or
       fetches them while the replay ahead runs, and starts once they are at
       hand (specification, section 4).
     - Bench ``queue`` (72 rounds at each bank count, one bank, one pair and
       two pairs, A's messages of 1 to 11 packets); bank pipeline model
   * - DR-75
     - Found while mending DR-74. The header merge passes one record a cycle
       to the regenerator, taking the pairs in turn, also for records that no
       rewind keeps. A head that took its records behind a short replay
       could start before they arrived, and records of a rewind of another
       pair then delayed them, so the replay waited a cycle at each message
       boundary.
     - Minor
     - A head that took its records behind a running replay starts when all
       of them have arrived. A rewind that starts at an idle regenerator
       still starts at once, so that the NAK latency of interface section 5.2
       holds, and it can wait a cycle at a message boundary when a rewind of
       another pair starts within a few cycles of it (interface, section 4.1;
       also in release 1.4).
     - Bench ``queue`` (A's gaps printed)
   * - DR-76
     - A connection at RNR retry limit 7 fills its ring with four one-packet
       messages and offers a 24-packet message. The send pipeline stops 8
       cycles after the hold notice, as the interface allows, and the bank's
       8 park places fill with that connection's requests. A bank took no
       request while its park queue could fill, and ``req_ready`` falls while
       any bank lacks credits, so the port took no request of any connection
       for the whole RNR wait and replay, in every round (up to 4,170 cycles
       in a row at ``SWEEP`` = 1). A full ring waiting for an acknowledgment
       held the port the same way.
     - Major
     - A request that must park while its bank's park queue is full is
       refused: it gets no PSN, a refuse notice names it, and the connection
       drops its requests until the send pipeline offers the named packet
       again with ``resume`` set (interface, section 3.3). Requests that do
       not park are taken whatever the park queue holds.
     - Bench ``refuse`` (six RNR rounds at ``SWEEP`` = 1, two connections of
       every bank each round, a second ring-full connection), refuse notices
       in every run; bank pipeline model
   * - DR-77
     - The release 1.4 mends left the frozen core 66.6% full at the end,
       against 62% within 3 points.
     - Major
     - The request queue holds 13 (over workload seeds 1 to 960 at most 10
       credits were in use) and the park queue 4, since a full park queue now
       refuses instead of stopping the bank. The acknowledgment queue stays
       at 14, since 12 dropped a ready in 4 of 960 seeds (specification,
       section 5).
     - ``make utilization`` and the floorplan check on the final layout;
       ``make seed-sweep``
   * - DR-78
     - With the refusal, a send pipeline that offers a refused packet again
       at once, while its bank's park places stay taken, is refused again
       each time (101 refusals of one connection in one review run), and
       each refusal takes a request slot and a header slot. A held
       connection's progress then depends on other connections freeing
       places, and nothing bounds its refusals.
     - Minor
     - The interface (section 3.3) states the cost and that a send pipeline
       that waits, for example for the connection's next completion or header,
       is refused less often.
       Open.
     - Review runs of the refusal with re-offers every 30 cycles
   * - DR-79
     - Found by the bank pipeline model (``bank_close_trail``) and then at the
       ports at ``BANKS`` = 4 and 8. A connection is closed while its
       request still waits in the bank's request queue and the park queue is
       full. The close took effect at once, its write completed, and the send
       pipeline, having seen no refusal, wrote the open. The waiting first
       packet of a two-packet message was then refused and its last packet
       dropped, and the open waited only for the resumed first packet. The
       last packet, offered again behind it, was numbered by the reopened
       connection at its start PSN.
     - Major
     - From release 1.6 a close that finds the ``parked`` bit set flushes the
       connection as the error state does and is answered busy until its
       parked requests have been flushed and its refused packet has arrived
       with ``resume``. A closed connection then never parks and none of its
       requests is refused, so no refuse notice follows the close's
       completion, and the open no longer waits (interface, sections 3.3 and
       4.4; specification, section 3.8).
     - Bench ``trail`` (fails on release 1.5); bank pipeline model,
       ``bank_close_trail`` and ``bank_close``
   * - DR-80
     - An acknowledgment of a connection whose requests arrive every three
       cycles in its bank waits behind them, since each request holds its
       connection's later events in B1 to B3; one such acknowledgment took
       about 50 cycles from the port to B2 in the ``order`` run. No
       interface figure is broken, and the testbench notes assumed two
       cycles.
     - Minor
     - Open; seen on the release 1.5 sources and not checked on release 1.4.
     - ``order`` run (spacing case)

9. Release 1.6 defect review
============================

Release 1.6 mends DR-79 at its cause: a close that finds its connection held
or refused waits, answered busy, until no parked request or refused packet
of the connection is left. The mend was worked through case by case on the
RTL and on copies of the bank pipeline model, and brought up the rows below,
each a rule of the interface that the mend made necessary or that was
missing before.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-81
     - A connection is closed and the open is written. While the write
       crosses into the core, the send pipeline offers a two-packet message.
       Its first packet is taken before the bank takes the open, is marked
       and completes with status 4, and its last packet is taken after it
       and is numbered at the start PSN as a last packet. The interface let a
       request taken during the write fall on either side of the open.
     - Major
     - The send pipeline must offer requests of an opened connection only
       once the write of the open has completed (interface, section 4.4).
       The rule was missing from release 1.0 on.
     - Interface rule; the testbench's open task returns, and the
       connection's stimulus starts, only after the open's write has
       completed
   * - DR-82
     - The close of a refused connection now waits for the send pipeline to
       offer the refused packet again, and the AHB-Lite transfer waits with
       it. A send pipeline that waits for the connection's next completion
       or header before it offers again, as interface section 3.3 suggested,
       then waits for good, since none comes while the close waits.
     - Minor
     - Interface sections 3.3, 4.4 and 6 state that the transfer waits on the
       send pipeline and that the packet must be offered again without such
       a wait while a close waits.
     - Bank pipeline model: with no offer while the close waits, the close
       and open liveness fails; bench ``trail``
   * - DR-83
     - Hold and release notices that the close's flush sends can still wait
       in the header path, while ``hdr_ready`` is low, when the write of the
       close or of a later open completes. The interface said nothing of
       them.
     - Minor
     - Interface section 4.4 states that they come as a hold and its
       release or as a release alone, so they stop an opened connection at
       most until the release, and that no refuse notice of the closed
       connection comes after the close. The engine is unchanged.
     - Bench ``trail`` (``hdr_ready`` low across the close; not measured
       whether a notice crossed the port after the close's write)

10. Release 1.6 test review
===========================

The clear of a timer word's armed bit was checked by single-line faults of
the forwarding that feeds it, each of which inverts the other connection's
timer as the write in B3 takes it. The fault on the event two ahead passed
every testbench run of release 1.6. The row below gives the case and the run
that covers it now.

.. list-table::
   :header-rows: 1
   :widths: 7 38 8 30 17

   * - Case
     - Failing case
     - Severity
     - Fix
     - Cover
   * - DR-84
     - Connection A arms its ack timer, and an event of the other connection
       of A's timer word that leaves its own timer stopped reaches B2 one to
       three cycles behind A's event. The write in B3 must take A's timer
       from A's write ahead of it, not from the macro read. With the value
       inverted the write clears the word's armed bit while A's timer runs,
       so the sweep drops every visit of the word and A's ack timeout never
       fires. No testbench run placed such an event at one to three cycles
       from an arming, so each of these faults passed every run.
     - Major
     - Testbench run ``partner`` (testbench notes, section 12): on every bank,
       the other connection of the word is acknowledged 3 cycles before to 6
       cycles after A's request, idle or with its last packet retired, with A
       in either half of the word, and A must be replayed by its ack timeout
       within its bound. The engine is unchanged.
     - ``+test=partner``: fails with each of the five inverted forwards at
       ``BANKS`` = 4 and with the two-cycle one at 8 (testbench notes,
       section 12; run r35), passes on release 1.6
