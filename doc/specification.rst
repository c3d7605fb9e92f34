=========================
Courser-RTX specification
=========================

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter. It gives 24-bit packet sequence numbers (PSNs) to
the send and RDMA-write packets of 1,024 resident connections, keeps up to four
outstanding messages of each connection, retires them on cumulative
acknowledgments and replays their headers by go-back-N after a sequence-error
NAK, an RNR NAK or an ack timeout. The connections are spread over ``BANKS``
context banks by connection index. Each bank keeps the send state, the timers
and the message ring of its connections in three SRAMs and runs its events
through a four-stage pipeline with forwarding. An event crossbar along the long
axis of the block joins the banks to the intakes, the regenerator and the
output merges in the central slice. The block is one flat level,
``courser_rtx``, in ASAP7 at 1.25 GHz, placed between the send pipeline to the
north and the receive pipeline to the south. The behaviour at the ports and
registers is specified in *Courser-RTX interface and behaviour*. This document
specifies how the block is built, and derives its sizes and budgets.

1. Design figures
=================

The main figures of the design are listed in the following table. Figures
marked as estimates are replaced by measured ones, each naming its run, as the
work proceeds.

====================  ========================================================
Item                  Value
====================  ========================================================
Level                 ``courser_rtx``, flat
Core clock            ``clk``, 0.8 ns (1.25 GHz), reset ``rst_n``
Fabric clock          ``hclk``, 2.0 ns, asynchronous to ``clk``, reset ``hresetn``
Modes                 ``func`` and ``shift`` (both clocks at 10 ns)
Sizing parameter      ``BANKS`` = 8 planned, 4 to 8 accepted, a power of two
Connections           1,024, bank ``conn % BANKS``, 1,024/``BANKS`` a bank
Sustained rate        One request and one acknowledgment a cycle
Macros                24 (8 ring, 8 state, 8 timer)
Size                  82,000 cells (estimate)
Core                  About 557 x 111 um, 5:1 (estimate, fixed at RTL freeze)
Corners               SS, 0.63 V, 100 C (signed) and FF, 0.77 V, 0 C
====================  ========================================================

2. Units and data flow
======================

2.1 Units
---------

The units are listed below from west to east in the order of the data flow.
Each is one module in its own file. Every unit runs on its own gated branch of
``clk`` with a synchronous reset taken from the reset synchronizer of its
domain (section 6).

===============  =============================================================
Module           Function
===============  =============================================================
``ahb_slave``    AHB-Lite slave on ``hclk`` and the fabric side of the crossing
``csr``          Registers, core side of the crossing, configuration operations
``req_intake``   Input and ready registers, decode, credits, dispatch to a bank
``ack_intake``   Input and ready registers, decode, credits, dispatch to a bank
``event_xbar``   Centre and pair register stages in both directions
``ctx_bank``     Event queues, select, state pipeline, ring, timers, park queue
``timer_sweep``  Time base and the order of timer visits
``regenerator``  Rewind queue, record fetch, mid-message address and opcode, replay
``hdr_merge``    Lane queues, hand-off to the regenerator, header port register
``cpl_merge``    Completion lane queues and the completion port register
``courser_rtx``  Top level, reset synchronizers and coarse clock gates
===============  =============================================================

Inside each bank the clock is gated further. The per-connection flags stand
in groups of 16 behind gates opened by a write to the group. The entries of
each bank FIFO stand behind a gate opened by a push, and the park queue behind
a gate opened by an allocation, a wake, an issue, a decision at B2 or the
reset. Synthesis turns the remaining register enables into gates of up to 64
registers. Every gate of the RTL is a ``clock_gate`` whose test enable is
``scan_en``, and the scan stage wires the inferred gates' test enable to
``scan_en`` as well.

Memories, clock gates and synchronizers sit behind wrappers: ``sram_state``,
``sram_timer`` and ``sram_ring`` for the three macros, ``clock_gate`` for the
kit's integrated clock gate, ``sync_cell`` for a two-flop synchronizer and
``reset_sync`` for a reset synchronizer. The shared widths, codes and word
formats are defined once, in the package ``courser_pkg``.

2.2 Data flow
-------------

A packet request is captured in the request intake's input register, decoded
into a request event and sent to the bank of its connection (``conn % BANKS``)
when the intake holds a credit for that bank's request queue. The event passes
the crossbar's centre register and the register of the bank's pair, and waits
in the bank's request queue. The bank gives the packet the connection's next
PSN, writes a record of the message into the ring on its first (or only)
packet, arms the ack timer if none is running, and puts a packet item on its
output lane. The lane of each bank pair is merged two to one in the pair's
register stage, passes the centre register and enters a lane queue in the
header merge, which moves it into the header port register.

An acknowledgment follows the same path through the acknowledgment intake to
the bank's acknowledgment queue. Acknowledgments with code 3 (reserved) are
dropped in the intake. The bank retires the messages that the acknowledgment
covers and puts one completion item a retired message on its completion
output. Completions travel their own lanes to the completion merge and port.

A rewind leaves the bank as a rewind descriptor on the bank's own output lane,
behind every header of the connection that the bank has already issued. The
header merge hands the descriptor to the regenerator when it reaches the head
of its lane queue, or at once when that queue is empty, without using an
output slot. The bank sends the later records of the rewind behind its
descriptor, or the regenerator fetches them from the bank. It rebuilds
each header and offers the replay to the header merge, which gives replayed
and new headers alternate slots. When the last replayed header has entered the
port register, the regenerator tells the bank that the replay is done.

The items on a bank's output lane are listed in the following table. Fields
that an item does not use are zero.

===============  ====================================================================
Item             Contents
===============  ====================================================================
``OUT_PACKET``   Connection, PSN, opcode, offset, work-request index, address
``OUT_HOLD``     Connection, becomes a hold notice
``OUT_RELEASE``  Connection, becomes a release notice
``OUT_REWIND``   Connection, restart PSN, next PSN, MTU code, slot and record of the
                 message holding the restart PSN, count of records up to the ring tail
``OUT_RECORD``   Connection, slot and record, the reply to a record fetch
``OUT_FOLLOW``   Connection, slot and record, sent by the bank behind a rewind descriptor
``OUT_REFUSE``   Connection, offset and work-request index of a refused request,
                 becomes a refuse notice
===============  ====================================================================

2.3 Channels
------------

The units exchange events over the channels in the following table. A credited
channel has a valid and a payload but no ready. Its sender holds a counter set
to the receiver's queue depth, counts it down on every send and up on every
pop that the receiver returns, so an entry never arrives at a full queue.

=====================  ==================================  =============  ================
Channel                From, to                            Flow control   Depth
=====================  ==================================  =============  ================
Request events         Request intake to bank              Credited       12 a bank
Acknowledgment events  Acknowledgment intake to bank       Credited       12 a bank
Fetch, replay done     Regenerator to bank                 Credited       4 a bank
Rewind descriptors     Bank to regenerator, on the lane    Credited       1 a bank
Configuration          ``csr`` to bank                     One at a time  1
Timer visits           Timer sweep to every bank           Broadcast      None
Output lane            Bank to pair stage                  Valid/ready    Bank output FIFO
Pair lane              Pair stage to header merge          Credited       Merge lane queue
Completion output      Bank to pair stage                  Valid/ready    Bank output FIFO
Completion lane        Pair stage to completion merge      Credited       Merge lane queue
Replay headers         Regenerator to header merge         Valid/ready    Port register
=====================  ==================================  =============  ================

The depths are derived in section 5.

3. Context bank
===============

3.1 Event select
----------------

A bank takes at most one event a cycle into its state pipeline. Its sources
are the request and acknowledgment queues, the park queue, timer expiries
found by a visit, the start of a pending rewind, record fetches and replay
done from the regenerator, configuration accesses, and continuations. A
continuation is a second pass of an acknowledgment or a flush that must read
the connection's other ring word. A waiting continuation goes first, and
nothing else is selected until it has left. B1 finds from the words read
whether an acknowledgment's pass will leave a continuation, so the pass
offers it to the select from B2, two cycles after its own issue. It is queued
only when another continuation waits or the select cannot take it then. The
continuation queue holds six: while any entry waits only continuations issue,
so only the three events in B0 to B2 can still push, each at most two (a
pass and its two record reads, section 3.7). Among the other sources the order
is free, except between the acknowledgment and request queues. These take
turns when both wait, unless three or more requests are queued and fewer than
four acknowledgments, in which case the requests take up to four turns in a
row. A request that waits costs a header slot that the port never makes up,
while an acknowledgment that waits costs only queue space, and the four turns
and four acknowledgments bound that wait. A queue that is empty is bypassed, so an
event reaches B0 in the cycle after it leaves the pair register.

Only a message's first packet writes a record into the ring write buffer,
so only those requests count against the buffer's room when the select
decides.

The select holds every event of a connection while an event of that
connection that can move the ring head is in B1 to B3. Such events are
acknowledgments and NAKs, flush passes, timer expiries, replay done and close.
The head's word bit, read from flops in B0, is then always current. The
request queue is in order, so a request held this way also holds the requests
behind it. With connections chosen at random this is rare at the sustained
rate.

An event that reads the ring (acknowledgment, flush pass, timer expiry,
pending-rewind start, replay done, record fetch) also waits while any event
of its connection that reads the state word is in B1 to B3. It then reads the
current state, timer and ring words in B0 and needs no forwarding, so B1 can
compute its window check, retirements and timer re-arm from the words read.
A continuation does not wait. No other event of its connection issues
between its parent and it, so its parent is the one event of the connection
ahead, two or more stages on, and B1 forwards the parent's write (section
3.3). One ring reader is picked ahead from the
queue heads, and a picked reader that cannot issue yet keeps the other
readers waiting.

The select takes an event only when the bank's output FIFOs have room for
every item that the events in B0 to B3 can still push (flags registered a
cycle ahead, exact against B2's pushes and the pair stage's pop), and when the
ring write buffer has room for every record write in flight. The park queue's
room is not checked, because B2 refuses a request that finds it full (section
3.5). At the sustained rate a bank is offered a quarter of an event a cycle
and its ring port about 0.4 accesses a cycle (estimate).

Four details of the select are registered for timing, each at a cost of at
most one cycle. An acknowledgment gives way to a request that was eligible in
the previous cycle. The expiry queue pauses for one cycle after each pop. A
timer visit waits one cycle in an arrival register, where its word's armed bit
is looked up, and an expiry enters its queue one cycle after B2. The request,
acknowledgment and regenerator queues apply a pop one cycle late but show the
entry behind it at once, so they do not pause.

The regenerator queue issues its fetches back to back, because the queue
head of the regenerator waits for every fetched record before it starts
(section 4). Its pop selects the next head into a
register before the clock edge, so the ring reader's address still starts
from flops. A regenerator event that follows another gives way to a request
that was eligible in the previous cycle, so a request waits behind at most one
regenerator event.

3.2 State pipeline
------------------

The state pipeline has four stages, given in the following table.

=====  ================  ======================================================
Stage  Name              Work
=====  ================  ======================================================
B0     Select and read   Select an event, read the state word, the timer word
                         and the head's ring word, read the flops
B1     Read data         Register the macro outputs, compute the connection
                         matches, forward the writes two and three ahead, merge
                         the ring word with the write buffer
B2     Compute           Forward the write one ahead, check the PSN window,
                         assign the PSN, retire, decide park, rewind and timer
                         changes, build the output items and record writes
B3     Write             Write the state word, the timer half word and the
                         flops
=====  ================  ======================================================

The state and timer macros are read through their read port and written
through their write port, so a read in B0 and a write in B3 never collide. The
timer macro holds two connections a word and is written with a bit mask, so a
write changes only its own connection's half. Beside the macros, each bank
keeps four bits a connection in flops: the timer's armed bit, the word bit of
the ring head, the rewind-pending bit and the kind of the pending rewind. They
are written in B3 with the state word, and the first three always equal the
words' fields.

3.3 Forwarding
--------------

A read is sampled at the end of B0 and a write takes effect at the end of B3,
so an event misses the writes of the three events ahead of it. Only requests,
configuration operations and continuations are forwarded, since the other
ring readers wait (section 3.1). In B1 the event
takes the state and timer words of the event two ahead (then in B3) or three
ahead (written in the cycle before) when the connection matches, the nearer
one first. In B2 it takes the words of the event one ahead (then in B3) when
that matches. The bank keeps the last written words for this.

A continuation takes its head and record count from the forwarded state. Its
window check and PSN compares come from the state word read, which can be the
one from before its parent. Its parent then accepted the same target in the
same window, and wrote only the oldest PSN and the retry counts, which the
continuation writes again with the same values, so the results are the same.

The PSN update and its forwarding form one single-cycle loop in B2: the 24-bit
add, the 24-bit modulo-2^24 compare of the window check and the two-input
forwarding mux. It sets the bank's speed and is timed at SS with the mux in
place (section 12.3).

3.4 Ring and write buffer
-------------------------

Each connection owns four ring slots in two ring words, two records a word.
Slot ``s`` of local connection ``l`` lies in word ``2l + s/2``, in its lower
half for even ``s``. The ring macro is single-port and has no write mask.

A record write leaves B2 as an entry of the ring write buffer, which holds
three records in write order. Every ring read is merged in B1 with the
buffer's entries for its word, later entries over earlier ones, so records
written by events one to three cycles apart are never lost. The head entry
drains on a cycle without a ring read: it first reads its word (a fill read)
and writes the whole word in the next cycle, and no ring read may take that
cycle but a sequence-error NAK's pass or its continuation, after which the
fill read is made again, so that the NAK path keeps its count of section
12.5. A ring reader that waits goes first in the cycle after. Two entries
that make up one word are written together without the fill read. So is an
entry whose other half holds no outstanding record, with a copy of its record
in that half. B2 marks such an entry from the record count before the write:
a record in an even slot needs the fill read only when the ring then holds
three records, one in an odd slot whenever it holds any. With few messages
outstanding on each connection, as at the sustained rate over all
connections, nearly every record is written in one port cycle. A full buffer
keeps ring readers out until it drains. Requests
never read the ring themselves.

Acknowledgments, flushes, expiries, pending-rewind starts, replay done and
close read the head's word in B0, and a record fetch or a record read sent
behind a rewind (section 3.7) reads the word of its slot. An acknowledgment that retires every record of the word it read and
still has messages outstanding leaves a continuation for the other word. A
flush completes up to two messages a pass in the same way. A sequence-error
NAK whose first pass starts at the upper record keeps the lower record of that
word in a register of the bank, with its continuation marked as its owner.
If the continuation retires both records of the other word, only the kept
record remains outstanding, and it holds the restart PSN, so the rewind takes
it from the register instead of from a third pass. One record is kept at a
time, and a NAK that finds the register in use takes the third pass. The request word
carries the packet's offset, so the header of a middle or last packet is built
from the request alone.

3.5 Requests and parking
------------------------

A request of an open connection takes the next PSN, which then advances by one
modulo 2^24. Its header item carries the request's address, offset and
work-request index, and the opcode of its kind and place. The first or only
packet of a message writes the message's record at the ring tail (slot
``head + count`` modulo 4). A request arms the ack timer when no timer runs.

A request parks instead when its connection is replaying, has a rewind pending,
has a full ring (for a first or only packet), or already has parked requests,
so a later packet never overtakes a parked one. The park queue holds 4
requests a bank. A connection's first parked request puts a hold
item on the lane. When B3 writes a state in which the connection's condition
has ended, its parked entries are marked ready. A parked first or only
packet is marked ready only when the ring has a free slot or the connection
is flushing, because an entry kept for a full ring would otherwise be woken
by its own state write and issue again every few cycles, and keep out the
acknowledgment that frees the ring. A ready entry is selected only
when no older entry of its connection is still parked, so a connection's
entries leave in arrival order and ahead of its newer requests. An entry whose
condition still holds is passed over, so one connection never blocks another.
The release item follows the header of the connection's last parked request.

A request that must park when the park queue is full is refused. It takes no
PSN, writes no record and completes nothing, and the bank puts a refuse item
on the lane with the connection, the work-request index and the offset (0 for
a first or only packet, whose entry field holds the message length). From then
on the connection drops every request that arrives without ``resume``, with no
header, completion or notice, until one with ``resume`` set arrives. A request
with ``resume`` set is never dropped and is handled as a new request. It parks
when the connection's condition holds or when the connection still has parked
entries, and it then puts a hold item on the lane even if the connection is
already held. Without room it is refused again. Otherwise it takes the next
PSN, or in the error state completes as any request there. In each case the
connection stops dropping. The ``resume`` bit travels with the request through
the intake, the crossbar and the request queue, but a park entry does not keep
it.

The send-state word has no spare bit, so the dropping state is kept in two
places. The ``parked`` bit means that the connection is held, by parked
entries or by a refusal. Each park entry has a flag that is set when a request
of its connection is refused while the entry is the connection's youngest. An
open connection drops while ``parked`` is set and it has either no entry or a
flagged youngest entry. When a flagged entry leaves as its connection's last,
no release item follows and ``parked`` stays set. A refusal of a connection
with no entry sets ``parked`` alone. B2 finds whether its event's connection
has an entry, and whether its youngest entry is flagged, from the park
queue's own flops. Only B2 allocates, flags and removes entries, so these
facts are current without forwarding and are not on the PSN loop's mux.

The error state keeps the dropping state, so a request dropped there never
completes, and the refused packet, offered again with ``resume``, completes in
message order with the flush status. A close never leaves a connection
dropping (section 3.8), so a closed connection never parks and none of its
requests is refused.

Requests that do not park are taken whatever the park queue holds, so a held
connection slows no other connection of its bank, and through the intake's
credits no connection of the port. A connection that streams one request a
cycle can still fill the park queue, because the send pipeline may take up to
8 cycles after the hold notice to stop, and about 17 of its requests can
arrive after the first one parks (estimate). Its later requests, and those of
other connections of the bank that must park, are then refused.

3.6 Acknowledgments
-------------------

A PSN x is at or before p when (p - x) modulo 2^24 is below 2^23. An
acknowledgment of PSN ``p`` is checked against the connection's window and
retires, in order, every message whose last PSN (first PSN plus length minus
one) is at or before ``p``. It emits one completion a retired message, sets the
oldest unacknowledged PSN to ``p + 1``, reloads both retry counts when that PSN
moved, and restarts or stops the ack timer. Retired messages advance the ring
head. During a replay or while a rewind is pending, an acknowledgment changes
no timer. Records retired during a replay are not reused before replay done,
because the regenerator may still have to send headers of their messages, and
no record can be written then because requests park during a replay.

A sequence-error NAK of ``p`` acts as an acknowledgment of ``p - 1`` and then
rewinds to ``p``, except that from release 1.2 a repeated NAK (section 3.7)
only acknowledges. An RNR NAK acts as an acknowledgment of ``p - 1``, stops the
ack timer and arms the RNR wait from its code. An acknowledgment or NAK outside
its window is dropped, and a connection in the error state drops every
acknowledgment. The windows are those of *Courser-RTX interface and
behaviour*, sections 3.2 and 4.1.

3.7 Rewinds
-----------

A sequence-error NAK and an ack timer expiry each make a retry rewind pending,
and an RNR wait expiry makes an RNR rewind pending. From release 1.2 a
repeated sequence-error NAK, as defined below, makes none. The state word's
``rewind_pending`` bit marks it, and a flop beside it keeps its kind, because
neither word has a spare bit. A second cause that arrives while a
rewind is pending or a replay runs merges with it, so it is counted once.

A pending rewind starts when the connection is not replaying and the bank
holds its rewind credit. Its count is taken when its cause is decided in B2,
also when the rewind then waits for a credit, and a cause that merges into a
replay is counted at replay done. An acknowledgment that moves the oldest PSN
while a rewind waits reloads both counts, so that rewind is not counted, in
the same way as any progress of the connection restores its counts. If the
count of its kind is already zero, the connection is exhausted (section 3.8)
and no credit is needed. If nothing is outstanding when it would start, the
rewind is dropped. Otherwise ``replaying`` is set, the RNR wait is cleared and the rewind descriptor is put
on the bank's output lane. The restart PSN is the oldest unacknowledged PSN at
that moment, which can lie past the PSN of the NAK that raised the rewind, and
the replay runs to the next PSN minus one. The descriptor carries the restart
PSN, the next PSN, the MTU code, the head's slot and its record, which holds the
restart PSN. Because the descriptor follows every earlier header of its
connection down the same lane, no older header of the connection can follow
the replay.

The bank also sends the rewind's later records, so that the regenerator need
not fetch them (section 4). B1 flags every pass that can start a rewind while
two or more records are outstanding: a NAK's last pass, an expiry, a
pending-rewind start, and a replay done with a rewind pending. In B2 such a
pass offers the select two record reads, in the same way as continuations.
One reads the head's word and sends its other record, the other reads the
other word and sends both of its records, each in its own B2 as
``OUT_FOLLOW`` items. A read sends only the records that the replay uses,
judged from the ring head, record count and ``replaying`` that B1 forwards
from its parent. A request issued between the parent and the reads can change
only the ``parked`` bit, because the rewind has already set ``replaying``. The
read that holds the next message in ring order is offered at once, so it
reaches B0 in its parent's B2, and the other is queued and follows a cycle
later. A single read needs one lane entry and a read of both records two. The
reads are offered before B2 decides on the rewind, so they also run where no
rewind starts, and then send records only during a replay. An exhaustion queues its flush in place
of the reads not yet taken. The regenerator drops every bank record that no
waiting rewind of its connection takes.

A rewind that cannot start at once does not wait in the pipeline. Its event
sets the pending bit and leaves, so acknowledgments of other connections keep
flowing. When a credit is free, the bank starts a pending rewind as an event of
its own, choosing the next pending connection after the last one started.

The ack timer runs only while packets are outstanding, no rewind is pending, no
replay runs and no RNR wait is armed, so a timeout cannot strike a replay in
progress. An RNR wait does not expire during a replay or while a rewind is
pending. A sequence-error NAK during a replay therefore only retires what it
acknowledges and, unless it is a repeated NAK, merges into a pending rewind. An
RNR NAK does the same, as the interface specification (section 4.2) gives it.
At replay done a pending rewind starts at once if the bank holds its credit, and ``replaying`` stays set. Otherwise ``replaying``
is cleared and the rewind stays pending, which keeps new requests parked, so no
new PSN goes out between the two replays. If its count is exhausted at replay
done, the connection enters the error state then, so no replayed header of the
connection remains to be sent. Replay done without a pending rewind clears
``replaying`` and restarts the ack timer while packets remain outstanding.

From release 1.2 a sequence-error NAK of ``p`` is a repeated NAK when it is
accepted in its window, ``p`` equals the oldest unacknowledged PSN, either
retry count is below its limit and the ack timeout code is not 0. B2 computes
it as ``nak_repeat`` from the counts after any reload and the timer word, and
the NAK then acts as an acknowledgment of ``p - 1``. It makes no rewind
pending, takes no count and does not merge into a running replay. Unlike an
acknowledgment it leaves the ack timer as it is, because a responder that NAKs
every packet out of order would otherwise keep restarting the timer that
recovers a lost resent copy while new packets go out. Both counts are reloaded whenever the oldest PSN moves and fall only when
a rewind is counted, and every rewind restarts at the oldest PSN, so a count
below its limit shows that ``p`` has been sent again, or is being sent again,
since the oldest PSN last moved. If that copy is lost too, the ack timer
recovers it, because it runs again from replay done. A connection with ack
timeout code 0 has no such timer and keeps the rule of release 1.1. The rule,
its check and its test cases are given in *Protocol model findings*, section
1.3.

From release 1.4 an RNR retry limit of 7 retries without limit, which is the
meaning that InfiniBand gives that value. An RNR wait expiry of such a
connection always rewinds and never exhausts it. Its RNR count falls by one at
each counted RNR rewind, as at other limits, and then stays at 0, so a read
returns 7 - n after n counted RNR rewinds since the oldest PSN last moved, and
0 from the seventh on. The count is thus below its limit once an RNR rewind is
counted, and a sequence-error NAK of the oldest PSN after such a rewind is a
repeated NAK, as at any other limit. A count that wrapped from 0 to 7 would
equal the limit after every eighth rewind and make that NAK count again, and
one that did not fall would never mark a rewind (*Protocol model findings*,
section 1.4). The retry count keeps its plain meaning, so a retry limit of 7
allows seven retries. B2 makes the decision: an RNR rewind with its count at 0
exhausts the connection only when the limit is below 7.

In release 1.1 every accepted sequence-error NAK made a rewind pending, so one
already on its way when a timeout rewind started counted as a new rewind. With
a retry limit of 1, one lost packet and one early timeout were then enough for
an error completion, although the responder had the message. A stale NAK of a
PSN past the oldest one still counts from release 1.2, but it reloads both
counts first, so it costs a replay and never an error completion.

3.8 Exhaustion and closing
--------------------------

On exhaustion the bank puts the connection in the error state and flushes its
ring, up to two messages a pass. From release 1.4 a connection with an RNR
retry limit of 7 is never exhausted by an RNR wait expiry (section 3.7). The head message completes with status 1 or
2, and every other outstanding message with status 3, in ring order. Its
parked requests then leave in order and complete with status 3, and only then
do later requests. A request of a connection in the error state parks while
records or parked entries remain. Later messages complete with status 3 at
their first or only packet, with no header. A middle or last packet of a message
that the flush has completed, because its first packet was outstanding or
parked, gives neither a header nor a completion.

A close is an event in the bank's order. It flushes the connection's
outstanding and parked messages with status 3 and clears its timer. While a
replay of the connection runs, the bank answers the close with ``CFG_BUSY``
and ``csr`` sends it again, so a reopened connection never inherits old state.
A close clears a pending rewind. A close that finds the ``parked`` bit set
puts the connection into the error state, whose flush it starts as an
exhaustion does but with status 3 for every message, and is answered
``CFG_BUSY``. Each retry finds the connection in the error state and is
answered busy again until the parked entries have been flushed and the
refused packet, if any, has arrived with ``resume``, and only then does the
close take effect. The ``parked`` bit of a closed connection is therefore
always 0, which an assertion in B2 checks. An open writes the state word (next and
oldest PSN equal to the start PSN, both retry counts at their limits, ring
empty, ``open``) and the timer half word with the connection's codes and
limits. An open of an open connection and a close of a closed one are answered
``CFG_REFUSED``. A read returns the state and timer words.

The select takes a configuration operation ahead of the request queue, so
requests of its connection that the request port took before the operation
can still wait in the queue or in the three register stages from the port
(the intake's input register and the crossbar's centre and pair registers).
An operation does not wait for them. A close needs nothing more, since a
request that issues after it finds the connection in the error state while
the close waits, or closed once it has taken effect. An open marks the requests
instead. While an open that takes effect is in B3, the request queue marks
every entry of the open's connection. Each stored entry's connection is
compared with the held operation's, and the compare ends in the entry's mark
flop, while a request that arrives in that cycle is compared as it is pushed.
The stages from the port never stall and take three cycles, so every request
that the port took up to the cycle in which the select took the open is
marked. That includes every request taken before the write to ``COMMAND``,
which reaches the bank through ``csr`` and two crossbar stages. The open holds
its connection's requests until it leaves B3, so none issues unmarked. B1
reads the mark of a request's entry into a flop, and B2 handles a marked
request as one of a closed connection: a first or only packet completes with
status 4 and a middle or last packet gives nothing. A marked request never
parks, because it reaches B2 ahead of every request that the opened
connection takes, so only the choice between numbering and dropping reads the
mark. A mark stays with its entry until the entry is written again, so it
holds through any number of later operations while the queue cannot move.
Parked requests need no mark, because a close takes effect only once they
have been flushed.

3.9 Initialization
------------------

After its reset, each bank writes every state word closed, one a cycle, and
clears its flops. This takes 1,024/``BANKS`` cycles (128 at ``BANKS`` = 8).
Timer and ring words need no initialization, because an open writes the timer
word and a ring word is only used for a slot that a request has written. Each
bank then raises ``init_done``. The intakes raise their readies and ``csr``
takes commands only when every bank's ``init_done`` has arrived.

4. Regenerator and header merge
===============================

The regenerator holds a rewind queue of ``BANKS`` entries, one for each bank's
rewind credit, and replays one rewind at a time. For the message holding the
restart PSN it computes the packet offset (restart PSN minus first PSN), the
address (record address plus offset times the MTU) and the opcode from the kind
and the place, which it rebuilds from the offset and the message length. It
then offers one header a cycle up to the next PSN minus one, moving to the
following message at its first PSN. A replayed header carries ``retransmit`` =
1 and otherwise equals the original header of its PSN.

The later records of a rewind are kept in one of two record stores. The replay
under the cursor owns one store and the rewind at the head of the queue owns
the other. Because every replay uses all the records that it keeps, a store
is empty when it passes to the next head. A descriptor that will be the head
of the queue at the end of its cycle of arrival (the queue is empty, or its
one entry starts in that cycle) takes the records that its bank sends behind
it (section 3.7), also while another replay runs, and keeps those of the slots
that its replay uses. Any other descriptor drops them, and fetches its later
records from the bank once it is the head (``REGEN_FETCH``, with the slot), one
fetch a cycle, while the replay ahead of it runs. A descriptor with a single
record needs neither.

The head starts when the cursor is free and its records are at hand. A head
that took its bank's records at an idle regenerator, or holds a single record,
starts at once. A head that took them while another replay ran starts when
they have all arrived, and one that fetched starts when every fetched record
has arrived. A record that arrives while the replay waits for it goes straight
into the cursor. Only a record sent behind the descriptor of a rewind that
found the regenerator idle can arrive that late, so a replay never waits for
a fetch. The registers of the record stores are listed in the
following table.

==================  ==========  ======================================================
Register            Size        Use
==================  ==========  ======================================================
``store``           2 x 4       Later records (address, work-request index, kind,
                                length), by store and ring slot
``stored``          2 x 4       Record held
``expected``        2 x 4       Record still due from the bank behind the descriptor
``owner``           2 x 10      Connection whose descriptor took the bank's records
``current``         1           Store of the replay under the cursor
``head_took``       1           Head took its bank's records
``head_at_once``    1           Head took them at an idle regenerator
``head_fetched``    1           Head has loaded its fetches
==================  ==========  ======================================================

The header merge keeps one lane queue a pair and takes one item a cycle into
the port register. Packet, hold, release and refuse items become header words
with ``retransmit`` = 0. Rewind and record items leave the lane to the regenerator
without using a slot, and one that arrives at an empty lane queue passes
straight from the centre register to the regenerator. When replayed and lane
headers both wait, they take alternate slots, so other connections keep
streaming during a replay. Each lane item carries a flag that is set while its
bank holds four or more queued requests. The pair stage and the header merge
take a flagged item ahead of an unflagged one and alternate among equals, so
the header slots follow the backlog instead of splitting evenly. An item in the port register is never reordered.
The merge reports the load of a replay's last header into the port register,
with its connection, and the regenerator then queues ``REGEN_DONE`` to the
bank. A last header that waits in the merge's skid entry while ``hdr_ready``
is low therefore keeps its replay open, so the connection still reads as
replaying and a close of it waits (section 3.8).

4.1 Replay rate
---------------

The later records of a rewind that took them reach the regenerator right
behind its descriptor. The following table gives the cycles after the NAK's
transfer of a replay of four one-packet messages with ``hdr_ready`` high and
no other replay, with the ring head in the lower half of its word. The
descriptor leaves B2 in cycle 6 and reaches the regenerator in cycle 10. The
read of the head's word follows it two cycles behind, the read of the other
word three, and the lane carries one item a cycle.

==============================================  ==========  ==========  ==========
Step                                            Record 2    Record 3    Record 4
==============================================  ==========  ==========  ==========
Record read in B0                               6           7           7
Put on the lane in B2                           8           9           9
Record at the regenerator                       12          13          14
First header of the record's message valid      15          16          17
==============================================  ==========  ==========  ==========

A record goes into the cursor in its cycle of arrival, so every record comes
just in time. With the head in the upper half of its word, the read of the
other word goes first and records 2 and 3 arrive in cycles 12 and 13, and
record 4 in cycle 14. Where the NAK's last pass is a continuation, every row
is two cycles later, as is the first header (section 12.5). A descriptor that
waits behind another replay stores its records before its replay begins.
Every replay that took its records therefore gives one header a cycle across
every message boundary, unless records of another pair delay them (below).

A descriptor that arrives behind the queue head fetches its records once it
is the head, and its replay never pauses either. A fetch takes ten cycles from
the regenerator's request to its record's arrival: the request register, the
crossbar's centre and pair registers, the bank's regenerator queue, B0 to B2,
and the bank output FIFO, pair lane, centre register and merge record register
on the way back. A head with c records that fetched them requests its fetches
in the c - 1 cycles after it becomes the head, and starts c + 11 cycles after
the replay ahead of it started. A replay ahead of it that gives L headers, L
below c + 11, is therefore followed by c + 11 - L cycles without a replayed
header. This happens only where three or more rewinds wait behind a short
replay.

The merge passes one record a cycle to the regenerator and takes the pairs in
turn, also for records that no rewind takes. Rewinds of different pairs that
start within a few cycles of each other can therefore delay each other's
records. A head that took its records behind a running replay waits for all
of them, so only a replay that started at an idle regenerator can wait a cycle
at a message boundary, when a rewind of another pair raised within a few
cycles of it delays one of its records at the merge.

5. Crossbar and credit loops
============================

Every bank is two register stages from the centre in each direction: the
centre's and its own pair's. The buses pass the other pairs without a register,
with repeaters in the logic columns. Outbound, the crossbar carries request
events, acknowledgment events, regenerator requests, configuration accesses,
timer visits with the time base, and rewind credit returns. Inbound, it merges
each pair's two output lanes and two completion outputs onto one lane and one
completion lane a pair (four of each), and returns the pop pulses, the
configuration response, the OR of the armed timers, and each bank's ``busy``
and ``init_done``.

The credit loop of a bank queue is about six cycles: dispatch from the intake,
centre register, pair register, pop from the queue, and the pop's way back
through the pair and centre registers to the counter. A stream of one event a
cycle into one bank therefore keeps six credits in flight. The loop of a pair
lane is shorter, because the merge's lane queues fall through when empty: the
pair register, the centre register with the pop, the pop's register and the
counter. The queue depths in the package follow from these loops, as given in
the following table.

======================  =====  =============================================================
Queue                   Depth  Reason
======================  =====  =============================================================
Request queue           13     Six for the credit loop and seven for a burst that arrives
                               while the bank serves other sources. Over workload seeds 1 to
                               960 a queue held at most 10 credits' worth, so one credit is
                               left above the two that the ready keeps in hand (run r30)
Acknowledgment queue    14     Six for the credit loop and eight for a burst; acknowledgments
                               wait at most four turns behind requests (twelve dropped a
                               ready in 4 of 960 workload seeds, run r30)
Regenerator queue       4      A queue head fetches at most three later records, and the
                               replay ahead of it sends one replay done
Rewind credits          1      One rewind of a bank waits in the regenerator's queue, and the
                               rest wait as rewind pending in their banks
Rewind queue            4      ``BANKS`` x 1, one place for every credit
Park queue              4      A bank's parked requests. A request that finds the four
                               places taken is refused (section 3.5), which costs the send
                               pipeline a re-offer but holds up no other connection
Merge lane queues       5      The pair lane's credit loop of four cycles, so one pair can
                               stream one item a cycle, and one more for the backlog below
Completion lane queues  4      As the merge lane queues
======================  =====  =============================================================

``req_ready`` and ``ack_ready`` are registers on the free clock branch. A ready
is high only while every bank holds a credit for the event in the input
register and for one more transfer, so nothing is dropped. With random
connections at the sustained rate a bank sees a quarter of an event a cycle,
its queues stay short and the readies are expected to stay high, which
``+test=workload`` checks. Every returning pop opens the gate of the unit that
holds the credits, so no pop is missed.

The header port carries at most one word a cycle, the same as the request
port, so at the sustained rate the header path has no spare capacity. A cycle
in which the port register has nothing to take, because a request was held
behind an event of its connection or a pair lane was briefly empty, is never
made up, and each hold, release or refuse notice takes a slot of its own. Each such
cycle leaves one more item waiting inside the engine until the offered load
falls. The lane queues, the banks' output FIFOs and the request queues hold
this backlog, and ``req_ready`` falls only when a bank's request queue has
taken so much of it that its credits run short. In a window of 8,192 cycles
this happens for some sequences of connections (run r09), so the sustained
rate holds with a small margin that depends on the traffic.

6. Clocks, resets and modes
===========================

6.1 Clock domains
-----------------

``clk`` runs the engine. ``hclk`` runs only the AHB slave and the fabric side
of the crossing. The two are asynchronous.

The crossing is a four-phase handshake. The fabric side raises ``cmd_req`` with
the command held stable. The core side performs it, holds the response stable
and raises its acknowledge. The fabric side sees the acknowledge, ends the AHB
data phase and drops its request, and the core side then drops its acknowledge.
The core's ``core_ready`` level crosses the same way. Each control bit passes a
``sync_cell`` on the receiving side, and each side's level is driven low by its
own reset. A new command starts only once the acknowledge is seen low. Every
access crosses, so a register access takes about 7 ``hclk`` cycles and a
connection operation about 10 (estimates). The crossing is bounded with
``set_max_delay -ignore_clock_latency`` of one ``clk`` period and
``set_false_path -hold``, never with clock groups.

6.2 Resets and initialization
-----------------------------

Both resets assert asynchronously and are released through a two-stage
``reset_sync`` in their own domain. All other flops use synchronous resets from
that synchronizer, so each maps to a scan flop. The pair stages and their banks
take the reset one cycle after the centre, so the reset net never spans the
long axis in one cycle. The synchronized reset and the
bank initialization force every coarse clock gate open, so every register
behind a gate sees the reset. The effects of each reset alone are those of
*Courser-RTX interface and behaviour*, section 7, where the core reset makes the
crossing answer ERROR to every AHB access until initialization ends.

The fabric slave records an address phase even while its own synchronized
reset is still asserted. The capture flag takes priority over the reset, and
such an access is held with wait states and answered ERROR after the release,
so a write in the first cycle after ``hresetn`` ends is never reported done.

6.3 Minimum reset lengths
-------------------------

Each reset must stay low long enough to cover the synchronizer depth of both
clocks, its own reset pipeline and the handshake of the crossing. The core
reset's length is derived in the following table, in ``clk`` cycles.

===============================================================  ======
Step                                                             Cycles
===============================================================  ======
Core reset synchronizer                                          2
Reset pipeline from the centre to the pair stages and banks      1
Gate enable register and the first gated edge                    2
Core side drops its acknowledge and clears its ``sync_cell``     1
Fabric ``sync_cell`` sees it (2 ``hclk`` plus 1 of phase)        7.5
Sum                                                              13.5
Minimum low time, rounded up with margin for the phase           16
===============================================================  ======

The fabric reset's length is derived in the following table, in ``hclk``
cycles.

===============================================================  ======
Step                                                             Cycles
===============================================================  ======
Fabric reset synchronizer                                        2
Slave registers reset, request level low                         1
Core ``sync_cell`` sees it, acknowledge dropped (4 ``clk``)       1.6
Fabric ``sync_cell`` sees the acknowledge low, with phase        3
Sum                                                              7.6
Minimum low time                                                 8
===============================================================  ======

After ``rst_n`` rises, the readies rise once initialization has ended: two
cycles of synchronizer release, 1,024/``BANKS`` cycles of initialization and a
few cycles for ``init_done`` to cross back and the ready registers to load,
which gives the 128 to 160 cycles of the interface at ``BANKS`` = 8. At
``BANKS`` = 4 the initialization takes 256 cycles.

6.4 Modes
---------

In ``func``, ``scan_en`` and ``scan_mode`` are held at 0 by case analysis. In
``shift``, both are 1 and both clocks run at 10 ns. Every clock gate is then
forced open through its test enable (``scan_en``) and ``scan_mode`` holds the
reset synchronizers released, so the reset pins reach nothing but the
synchronizers' clear pins in any mode.

7. Clock gating and power
=========================

7.1 Coarse gates
----------------

The clock root lies in the central slice. Beside it stands one coarse gate for
each unit in the following table, each driving its own branch. A gate's
enable comes from a register, is ORed with the synchronized reset and with
initialization not done, and opens the branch one cycle ahead of the data.

======================  ===================================================================
Gate                    Enable
======================  ===================================================================
Request intake          Registered ``req_valid`` at the edge, a returning pop
Ack intake              Registered ``ack_valid`` at the edge, a returning pop
Crossbar centre         Any valid or pop passing the centre stage, either way
Crossbar pair (each)    Its centre stage bound for the pair, a busy bank of the pair
Bank (each)             An event for the bank in its pair stage, or the bank's ``busy``
Timer sweep             Any timer armed, a visit in progress
Regenerator             A rewind or record item at the merge, a pop, or ``busy``
Header merge            A lane valid at the centre stage, a replay offered, or ``busy``
Completion merge        A completion lane valid at the centre stage, or ``busy``
Configuration           The crossing's request, synchronized on the free branch, or the
                        acknowledge held
======================  ===================================================================

The free branch feeds only the input registers of ``req_data`` and
``ack_data``, the ready registers, the gates, their enable registers and the
core-side synchronizer of the crossing's request. Within units, synthesis
infers fine gates from register enables. The coarse gates sit near the root
and their enables come from traffic arriving at the edges, so the enable
registers stand beside the gates in the central slice (section 12.4).

7.2 Budgets
-----------

Idle is the clock running with no traffic and no timer armed. Only the free
branch, the gates and leakage then draw power, because the timer sweep's gate
and every unit's gate are closed. The budgets are given in the following table.

==========================================  ==================================
Figure                                      Limit
==========================================  ==================================
Standard-cell power at idle                 At most 15% of full load
Standard-cell power at quarter load         At most 40% of full load
SRAM enables in an idle cycle               None
SRAM enables at quarter load                At most 30% of the full-load count
==========================================  ==================================

Quarter load is the tighter power budget. A bank's gate stays open for about
six cycles for each event, so at a sixteenth of an event a cycle it is open in
about 37% of the cycles (estimate), and the fine gates must carry the rest.

Every SRAM enable is driven by a valid access alone, and each macro port's
clock passes a gate enabled by the same access, because a macro's clock pin
draws 1.345 pJ an edge whether the macro is enabled or not. The state macro is
read once an event and written once an event that changes it. The timer macro
is read only by events that may change or check a timer. The ring is read by
acknowledgments, flushes, expiries, rewinds, replay done and fetches, and by
the write buffer's fill reads. The sweep's events come only for connections
whose armed bits are set, about 2% of the full-load enables (estimate), so
quarter load stays near 27% of the full-load count (estimate).

8. Memories
===========

Each bank holds three macros behind their wrappers, 24 in all. With fewer than
eight banks, a bank holds 8/``BANKS`` of each macro, selected by the top
address bits, so the macro count stays 24. All three read in one cycle, about
218 ps from the clock (typical view only), and are clocked by ``clk`` through
their own gates. The macros are listed in the following table.

========================  =============  ================  ==============================
Macro                     Size (um)      Wrapper           Use
========================  =============  ================  ==============================
``fakeregfile_128x64``    8.36 x 33.6    ``sram_state``    Send state, one word a connection
``fakeregfile_64x64``     8.36 x 28.0    ``sram_timer``    Timers, two connections a word,
                                                           bit mask
``fakeram7_256x256``      33.25 x 84.0   ``sram_ring``     Message ring, two records a word,
                                                           single port, no mask
========================  =============  ================  ==============================

The state word holds the following fields, from bit 0 upward.

===================  =====  ===============================================
Field                Bits   Meaning
===================  =====  ===============================================
``next_psn``         24     Next PSN to assign
``oldest_psn``       24     Oldest unacknowledged PSN
``retry_left``       3      Retry count left
``rnr_left``         3      RNR retry count left
``ring_head``        2      Slot of the oldest outstanding message
``ring_count``       3      Outstanding messages, 0 to 4
``open``             1      Connection open
``replaying``        1      Rewind or replay in progress
``parked``           1      Requests parked, or dropped after a refusal
``error``            1      Error state
``rewind_pending``   1      Rewind waiting for a credit or for replay done
===================  =====  ===============================================

The timer half word holds the following fields, from bit 0 upward.

===============  =====  ===============================================
Field            Bits   Meaning
===============  =====  ===============================================
``kind``         2      0 off, 1 ack timer, 2 RNR wait
``deadline``     11     Expiry, in units of 2^scale ticks
``scale``        5      Unit of the deadline
``timeout``      5      Ack timeout code
``mtu``          3      MTU code
``retry_limit``  3      Retry limit
``rnr_limit``    3      RNR retry limit
===============  =====  ===============================================

A ring record holds the first PSN (24 bits), the message length in packets
(22), the kind (2), the work-request index (16) and the remote address of the
first packet (64), from bit 0 upward, 128 bits in all.

9. Timers
=========

9.1 Sweep
---------

The timer sweep makes one visit every ``SWEEP`` cycles (8 x ``BANKS`` after
reset, 32 at ``BANKS`` = 4). A
visit names one timer word. Each bank keeps an armed bit for each timer word,
set by a write that arms either of its two connections' timers. A visit to a
word whose bit is clear is dropped without a macro read. Otherwise it becomes
one event that reads the timer word alone and checks both deadlines in B2. A
connection whose timer has expired is put in the bank's expiry queue, and its
expiry event later reads the state and ring words as an event of its own. A
visit does not wait for events of its word in B1 to B3: such an event either
stops a timer or arms it at least one unit ahead, so a timer found not due
stays not due, and one found due is checked again by its expiry event.

The write in B3 that leaves both timers of its word stopped clears the word's
bit. It takes the other timer as read, or as written by the other connection's
event in B3 in the cycle of the read or the two after it. A visit that finds
neither timer running, with no event of its word in flight at its issue,
clears the bit as well. Once the last timer stops, the timer macro is therefore
not read again. A tick ends after a full round of 512/``BANKS`` words and
advances a 40-bit time base. At ``BANKS`` = 8 a round is 64 visits, so a tick is
4,096 cycles (3.2768 us). At ``BANKS`` = 4 a round is 128 visits, and the
reset value of ``SWEEP`` halves so that the tick stays 4,096 cycles. The visits and the time base run only while a
timer is armed.

9.2 Deadlines
-------------

A timeout T, in ticks, is held as N units of 2^s ticks, where s is the smallest
scale for which N = ceil(T / 2^s) is below 1,024. An ack timeout of code c is
1.25 times 2^c ticks, and the RNR wait codes map to ticks by a table of their
InfiniBand values. When a timer is armed, its deadline is set to
N + 1 units past the current unit of the time base (bits s + 10 to s), modulo
2^11, so the timer cannot fire early in a partly elapsed unit. A visit finds
the timer expired when the current unit minus the deadline, modulo 2^11, is
below 2^10. A deadline is at most 2^10 units ahead, so the compare is never
ambiguous. An expired ack timer rewinds to the oldest unacknowledged PSN, and
an expired RNR wait does the same with the RNR count.

9.3 Accuracy
------------

For N from 512 to 1,023 one unit is at most 1/512 of T. The deadline lies
N + 1 units past the unit in which the timer was armed, so the timer fires no
earlier than T and at most two units (about 0.4% of T) late, plus up to two
ticks for the visit and the tick boundary. Below 512 ticks the scale is 0 and the resolution
is one tick. This is coarser than a thousandth of T, which would need N of at
least 1,000 and a 12-bit deadline for the modulo compare. The timer half word
has no spare bit, because its seven fields fill exactly 32 bits.

10. Floorplan
=============

10.1 Outline
------------

Utilization is 62%, counted as standard cells and macros over the core area.
The core is derived in the following table. The standard-cell area is an
estimate until the first synthesis, and the outline is fixed at RTL freeze
from the measured area.

===================================  ===========
Item                                 Area (um2)
===================================  ===========
8 ring macros, 33.25 x 84.0          22,344
8 state macros, 8.36 x 33.6          2,247
8 timer macros, 8.36 x 28.0          1,873
Macros                               26,464
Standard cells (estimate)            12,000
Cells and macros                     38,464
Core at 62%                          62,039
===================================  ===========

At 5:1 the core is about 557 x 111 um (estimate), with the long edges north and south
facing the two neighbours. The macros take 43% of the core, and the ring
macros 84 um of its 111 um height.

10.2 Placement
--------------

All three macros have their pins on the west edge, on M4. In each pair the two
ring macros stand at the pair's outer edges, the west one placed MY and the
east one R0, so that both pin edges face the pair's logic column. Each bank's
state and timer macros stand one above the other in the column, back to back
with the other bank's on the column's centre line, with their pins facing the
ring of their own bank. Each bank's pipeline then sits in the strip between its
ring and its two-port macros, and in the channels. The strip must keep row
pieces of at least 14 um between the halos, so that tap cells fit, and this
sets the column's width. The widths are derived in the following table.

=====================================================  ==========
Item                                                   Width (um)
=====================================================  ==========
Two two-port macros, back to back                      16.72
Four halos of 2 um                                     8
Two logic strips of 14 um                              28
Logic column                                           52.72
Two ring macros                                        66.5
Bank pair                                              119.22
=====================================================  ==========

The core is divided from west to east into the slices in the following table.
The central slice takes what the others leave of the core width, about 60 um
at the estimated core width.

==================================  ==========  ==============================================
Slice                               Width (um)  Contents
==================================  ==========  ==============================================
AHB                                 20          ``ahb_slave``, ``csr``
Bank pair 0-1                       119.2       Banks 0 and 1, their macros and logic column
Bank pair 2-3                       119.2       As pair 0-1
Central                             About 60    Intakes, crossbar centre, regenerator, merges,
                                                timer sweep, clock root
Bank pair 4-5                       119.2       As pair 0-1
Bank pair 6-7                       119.2       As pair 0-1
Core                                About 557
==================================  ==========  ==============================================

Rings of neighbouring pairs stand back to back. Macros keep R0 or MY
orientation, lie on the manufacturing grid, keep a halo of at least 2 um, and
have rows flush with their edges.

Two macros placed back to back stand two sites apart, because their
obstructions would otherwise break the M1 to M4 spacing rules. A channel of
rows (8.64 um) separates each bank's timer macro from its state macro, so that
traffic across the column has M2 and M4 as well as M6. Over each macro's pin
column a V4 blockage makes the router reach the M4 pins along M4, since a via
dropped onto a pin reaches the macro's own supply bars.

The ring macros are centred vertically, which leaves channels of about 13.7 um
at the north and south edges (11.7 um inside the halos). The north channel
carries the request and header crossbar, and the south channel the
acknowledgment and completion crossbar.

10.3 Layers and the crossbar
----------------------------

Signals use M1 to M7. M8 and M9 carry power only. The macros block M1 to M4, so
the crossbar's east-west buses cross them on M6, the only horizontal signal
layer above the blockage, and use M5 and M7 for their vertical runs. Repeaters
stand in the logic columns and channels. The busiest cut, between pair 2-3 and
the central slice, carries about 1,000 signals (estimate): the outbound buses
and two pairs' header and completion lanes. M6 offers about 1,700 tracks over
the 111 um core height at its 64 nm pitch, less its power straps.

10.4 Pins
---------

The pins are placed on the sides given in the following table.

=====  ==================================================================  =====
Edge   Ports                                                               Pins
=====  ==================================================================  =====
North  ``req_*``, ``hdr_*`` over the central slice, ``clk`` and ``rst_n``   454
       at the middle
South  ``ack_*``, ``cpl_*`` under the central slice                        132
West   ``ahb_*``, ``hclk``, ``hresetn``                                    108
East   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``               34
=====  ==================================================================  =====

10.5 Spare cells
----------------

Islands of spare cells let a later functional change be made in the metal
layers alone. Each island holds the cells in the following table. The mix
follows what the functional change of release 1.2 added (113 cells: 21
inverters, 58 AND-OR and OR-AND gates, 20 AND and OR gates, 6 NAND and NOR
gates and 4 XOR and XNOR gates), mapped onto cells from which any small
function can be built: NAND2, NOR2 and inverters for any logic, AOI and OAI
gates for the AND-OR forms in one stage, XOR for compares, a buffer for a net
that has to be carried further, and a scan flop for a new state bit.

==================  =====  ==========  ==============================================
Cell                Count  Area (um2)  Use
==================  =====  ==========  ==============================================
INVx2               2      0.117       Inversion, drive of a patched net
BUFx2               1      0.073       Repeater
NAND2x1             2      0.175       Any logic with the inverters
NOR2x1              2      0.175       Any logic with the inverters
AOI21x1, OAI21x1    2      0.233       AND-OR and OR-AND forms in one stage
AOI22x1, OAI22x1    2      0.292       Two-way selects
XOR2x1              1      0.175       Compares, parity
SDFHx1              1      0.365       A new state bit, scannable
TIELOx1             1      0.044       Ties every input of the island low
TIEHIx1             1      0.044       Constant one for a patch, output open
Island              15     1.691
==================  =====  ==========  ==============================================

Every standard cell of the core has a spare of each kind within 30 um,
measured as the Manhattan distance between cell centres. A patch through a
spare then adds at most 60 um of wire to a path. At the slow corner an INVx2
slows by 2.5 ps per fF and the wire adds 0.17 fF and 32 ohm per um, so the
60 um cost about 26 ps of load and 10 ps of distributed delay, under 5% of
the 800 ps period.

The islands stand on a diamond lattice whose rows lie 26 um apart, with
islands 52 um apart along a row and alternate rows offset by half that, so
every spot of the core lies within 26 um of a lattice site. The 4 um left of
the reach cover the spread of an island's cells (about 3.4 um) and their
legalization. A site that falls on a macro moves to the nearest free row,
every spot that the moved sites leave out of reach gets an island of its
own, and a site whose spots all have another site in reach is dropped. The
islands are placed after global placement, so legalization moves them by a
few sites at most, and the count follows from this rule and the rows, not
from an area budget. Release 1.3 has 84 islands (1,260 cells, 142.1 um2),
0.68% of the standard-cell area at placement and 0.65% of the finished
layout, against a limit of 1%. The utilization band of 62% within 3 points
counts them.

Each island has its own tie cells, so that an island that a change uses
touches no other island, and every spare input is tied low, so that no gate
floats. Outputs stay open. The spare gates, their tie cells and the tie nets
are ``dont_touch``, so that no repair sizes, buffers or removes them. The
spare flops are not, because the clock tree builder stops on a
``dont_touch`` flop; nothing else changes them, since they are on no timed
path. The spare flops' clock pins are tied low, not joined to the tree: on
the tree each would load a leaf every cycle, also when the block is idle. A
change that uses a spare flop joins its clock pin to the nearest leaf net
of the branch that the new state belongs to, which adds one sink to that
leaf, and its sign-off checks that leaf's skew and the flop's hold. Nine of
the 84 spare flops stand more than 30 um from the nearest leaf sink (62 um
at most), and a 50 um join was estimated at 78 ps of slew against the 60 ps
limit, so a spare flop more than 20 um from a leaf sink of its branch takes
its clock through its island's BUFx2. The spare flop is a scan flop with its scan enable and scan input tied low, so
a change can splice it into the nearest chain in metal alone (scan enable
to ``scan_en``, scan input from the chain's previous flop, and the next
flop's scan input from the spare's output), and full scan holds. The
scan-stitching stage leaves spare flops out of the chains.

The floorplan check holds every island to the mix above and the area share,
and the unused spares (those whose outputs drive no net) to the ties and
``dont_touch``. On a layout after a metal-only change it is given the
change's list of spares: the spares in use must be exactly those, each with
every input on a live net, and the reach is held with the used spares
counted as placed, since a change uses islands up. The reach that is left
after the change is reported, not held, and no floor is set for it. The
check reports the island count, the spares in use and the islands used.

Spare cells are named ``spare_NNN_`` with the island's number, followed by
the cell's name and index (``spare_017_NAND2x1_1``), or ``tielo`` and
``tiehi`` for the ties, whose nets are ``spare_NNN_low``. They have no load,
so the equivalence of the routed netlist with the RTL needs no rule for them.
At the typical corner they draw leakage alone.

11. Power grid and IR drop
==========================

The grid uses M1 rails, vertical straps on M5 and M7, horizontal straps on M6,
and M8 and M9 as dense power-only meshes under the bumps. Macro grids on M5
reach the macros' M4 supply pins. No M5 strap runs within 2 um of a macro's
pin edge, on either side, and a macro's own straps start a halo inside that
edge, so that every pin can be reached on M4 and M5.

Supply comes from bumps on a 50 um pitch, VDD and VSS alternating. The array
is aligned so that three rows cross the core height, about 5 um inside each
long edge and one along the middle, 50 um apart. Each row starts with the
other rail, so same-rail bumps are about 71 um apart diagonally and 100 um
along a row. A row holds about 11 bumps, so each rail has about 17 (estimate).

The IR budget is derived in the following table.

===========================================================  ==================
Item                                                         Value
===========================================================  ==================
Limit at 1.25 times full-load power, per rail                3%
Limit at the workload's power (drop scales with current)     2.4%, 16.8 mV at 0.7 V
Full-load power, macro clocks gated (estimate)               150 to 200 mW
Added for IR: 5 mW a ring, 2 mW a two-port macro             72 mW
Power for IR (estimate)                                      Up to 272 mW
Power density (estimate)                                     About 4.4 W/mm2
Current a rail at 0.7 V (estimate)                           About 0.39 A
===========================================================  ==================

At this density and bump spacing the limit binds, so the grid is sized from an
IR run on the first placement. The block's drop adds to the drop of the level
above, so 2.4% at the workload's power is this block's share.

12. Timing budgets
==================

12.1 Clocks and margins
-----------------------

Setup uncertainty is 24 ps and hold uncertainty 8 ps, with 5% on-chip
variation on cells and nets, early and late. The macros have a typical view
only and take 10% each way, so paths through them rest on that view and their
figures are estimates. At most 25% of the cells are SLVT. Registers on port
paths are clocked within 40 ps (5% of the period) of the mean clock arrival,
and clock-pin slew at the typical corner stays at most 60 ps.

12.2 Port budgets
-----------------

Port budgets count from the mean clock arrival at the registers. Every port is
driven from or captured in a register, the driver is ``BUFx4_ASAP7_75t_L`` and
the load 5 fF. A ready takes the budget of the neighbour that it faces. The
budgets are given in the following table, with the time left inside the block
after the setup uncertainty.

===========================================  =====  ============  ==============
Ports                                        Dir    Budget (ps)   Inside (ps)
===========================================  =====  ============  ==============
``req_valid``, ``req_data``, ``hdr_ready``   in     320           456
``req_ready``, ``hdr_valid``, ``hdr_data``   out    360           416
``ack_valid``, ``ack_data``, ``cpl_ready``   in     400           376
``ack_ready``, ``cpl_valid``, ``cpl_data``   out    440           336
``ahb_*`` inputs, on ``hclk``                in     1,000         976
``ahb_*`` outputs, on ``hclk``               out    1,000         976
``scan_*``, in ``shift``                     both   3,000         6,976
===========================================  =====  ============  ==============

12.3 PSN loop
-------------

The bank's B2 stage holds the single-cycle loop of section 3.3. It is timed at
SS with the forwarding mux in place, on the synthesized netlist and again on
the placed design, before the stage split is frozen.

12.4 Gate enables
-----------------

A coarse gate's enable path ends at the gate beside the root, whose clock
arrives earlier than the leaves by the insertion delay of its branch. The
enable therefore has a cycle less that delay, and its registers stand beside
the gates. Enables from the edges, such as the registered ``req_valid``, cross
at most half the core height.

12.5 NAK path
-------------

From the cycle in which a sequence-error NAK transfers on the acknowledgment
port, the first replayed header must be valid on the header port within 16
cycles, for any bank, without contention. In this design the rewind descriptor
itself travels down the bank's output lane to the header merge and from there
to the regenerator, in place of a separate rewind path and marker. The count is
given in the following table. A cycle is counted as the one in which the
register named holds the NAK or its descriptor. The last column is the case in
which the NAK retires every record of the head's ring word and messages
remain, so its final pass is a continuation that reads the other word.

===============================================================  =====  ============
Stage                                                            Cycle  Continuation
===============================================================  =====  ============
Acknowledgment input register, decode                            1      1
Crossbar centre register                                         2      2
Pair register                                                    3      3
Queue bypass and select (B0), state and head's ring word read    4      4
Read data registered, forwarding, write buffer merge (B1)        5      5
Retire and rewind computed, descriptor built (B2)                6      6
Continuation through B0, B1 and B2                               --     6 to 8
Bank output FIFO, state written (B3)                             7      9
Pair lane register                                               8      10
Crossbar centre register, passed on by the empty lane queue      9      11
Header merge's rewind register                                   10     12
Rewind queue, message select and packet offset                   11     13
Address and opcode                                               12     14
Replay header register                                           13     15
Header port register, ``hdr_valid`` high                         14     16
===============================================================  =====  ============

The first replayed header is valid in cycle 14, or 16 with a continuation, so
the worst case meets the budget with no cycle to spare. Two rules of the bank
keep the continuation at two cycles. The first pass offers its continuation
from B2, where B1 has already found it, so the continuation's B0 is the first
pass's B2, and the continuation reads the state without waiting for its
parent's write, which B1 forwards (sections 3.1 and 3.3). A NAK whose first
pass starts at the upper record of a full ring and retires three records
needs a third pass only to read the restart record again, and that record is
kept from the first pass instead (section 3.4). Every NAK therefore ends in
one or two passes. The budget also holds only because the header merge passes
a rewind item from the centre register to its rewind register when the pair's
lane queue is empty. The order is kept, because an empty queue means every
earlier header of the lane has entered the port register. Without that bypass
the worst case is 17 cycles. With four one-packet messages outstanding, the
head at each of the four slots and a NAK of each message, every bank gives 14
cycles when the head stays in its word and 16 when it moves to the other
word, also when three records are retired.

13. Scan
========

Full scan is inserted after synthesis. Flops are swapped to ``SDFHx*`` after
the floorplan and stitched by location after global placement into 16 chains:
15 on ``clk`` and one on ``hclk``. No chain crosses clocks, and none ends on a
synchronizer's first stage. The chains run from ``scan_in[15:0]`` to
``scan_out[15:0]`` on the east edge, and shift at 100 MHz with ``scan_en`` and
``scan_mode`` at 1. The clock gates are ``ICGx*`` cells whose test enable is
``scan_en``. The reset synchronizers are not scanned and are listed with the
scan netlist. A shift simulation flushes every chain on the scan-inserted
netlist.

14. Size
========

The plan is 82,000 cells at ``BANKS`` = 8, about 6,000 a bank and 34,000 in
the central units and the crossbar. All three figures are estimates. The
256-bit ring word registers of B1 and B2 and the write buffer are expected to
be the largest part of a bank.
The first synthesis counts the cells, and ``BANKS`` is then set to come nearest
82,000. If the count stays far off with ``BANKS`` set, the planned size is
corrected, and the design is neither padded nor cut.

The first synthesis (run r01) gave 199,592 cells at ``BANKS`` = 8, 7,390
flip-flops in each bank. ``BANKS`` is therefore 4, which gave 114,928 cells
(run r04). That is still 40% over the plan, and the planned size is corrected
to that figure until the bank carries only the fields each stage needs.

15. Verification
================

15.1 Reference model and protocol models
----------------------------------------

A transaction-level reference model of the engine is written from this
specification and the interface specification before the RTL. The testbench
compares every header and completion with it.

The go-back-N protocol is model-checked in Murphi in two models, run by
``make model``. The go-back-N protocol model holds one requester connection, a
link each way that keeps order and may lose any packet or acknowledgment, and
a responder, at a PSN space of 8, with three messages of one or two packets, a
ring of two records, two park places, a retry limit of 2 and an RNR retry limit
of 1. Its rules, the properties it checks and the counterexamples it gives
when a rule is left out are recorded in *Protocol model findings*, and the
rules are those of sections 3.6 to 3.8.

The bank pipeline model runs one bank cycle by cycle with the stages, the
forwarding, the write buffer with its fill reads, the park queue, the
continuations, the record reads behind a rewind, the head hold and the select
rules of section 3, against a regenerator with one rewind credit that another
bank's replay can hold. It
has two connections, one sending five one-packet messages and the other a
two-packet and a one-packet message before it is closed and opened again,
at a PSN space of 8, with four ring slots, two park places, a request queue of
two, a write buffer of two entries and retry limits of one. It checks that no
event computes on a stale state or ring word, that completions come in
message order, that new headers leave in PSN order and never during a rewind
of their connection, that the opened connection numbers no request taken
before the open, that hold and release notices pair up, that the flops equal
the fields they copy, and that ``replaying`` is set exactly while a rewind of
the connection is out. One switch removes the head hold, which gives the
pipeline in which the design review found the case of back-to-back
acknowledgments, another lets ring readers issue without waiting for their
connection's events ahead, and a third leaves out the open's mark of queued
requests (section 3.8). Each counterexample that
the models find becomes a testbench case, among them the cases GBN-1 to GBN-19
of *Protocol model findings*. From release 1.2 the go-back-N model is run with
two responders, one that sends one sequence-error NAK per gap and one that
sends one for every packet out of order, the second also with the ack timer
off. From release 1.4 both models also run with an RNR retry limit of 7, and
the go-back-N model then also starts each workload once with no loss and no
ack timeout. From release 1.5 the bank pipeline model refuses a request at a
full park queue as section 3.5 gives it, with the dropping state, the
``resume`` bit and a send pipeline that offers refused packets again, and two
further settings close a connection while it drops, one of them with a
packet that follows the refused one and an open written once the close is
done. The go-back-N model has no refusal.

15.2 Testbench runs
-------------------

The self-checking top-level testbench is written from the specification by an
author other than the RTL's. Its runs are selected by ``+test`` and listed in
the following table.

================  ===========================================================
Run               Traffic and checks
================  ===========================================================
``workload``      One request and one acknowledgment offered each cycle over
                  random connections. Prints both sustained figures over an
                  8,192-cycle window, checks that no ready falls, and gives the
                  full-load activity.
``quarter``       A quarter of that rate. Gives the quarter-load activity and
                  SRAM enable count.
``idle``          Clock running, no traffic, no timer armed. Gives the idle
                  activity and checks that no SRAM is enabled.
``nak``           Sequence-error NAKs on every bank, with and without
                  ``hdr_ready`` backpressure. Measures the farthest bank's NAK
                  latency, checks replayed headers against the originals and
                  the PSN order of each connection.
``rnr``           RNR NAKs at the largest wait codes with a shortened tick.
``rnr7``          From release 1.4, run with ``rnr``: twenty RNR rewinds at an
                  RNR retry limit of 7 with a state read in each wait, then an
                  acknowledgment of every message, sequence-error NAKs of the
                  oldest PSN after 1, 7, 8 and 20 rewinds, exhaustion at an
                  RNR limit of 6 and at a retry limit of 7.
``timeout``       Ack timeouts at the largest codes with a shortened tick, and
                  mass timeouts over many connections with rings of two words.
``exhaust``       Retry and RNR exhaustion, with parked and later requests.
``backpressure``  ``hdr_ready`` and ``cpl_ready`` stalls, one connection
                  streaming into one bank, no request lost.
``config``        Open, close and read, close and reopen during a replay and
                  with a timer armed, refused operations.
``reset``         Each reset alone and both together at the minimum length,
                  in mid-traffic, from a random start state, in each cycle of a
                  crossing transfer, with an access in the first cycle after
                  each reset ends.
``park``          Ring-full messages of several packets, replay under
                  streaming, hold and release notices, a full park queue.
``order``         One connection at spacings of 1 to 4 cycles, back-to-back
                  single-packet sends then a NAK, back-to-back
                  acknowledgments, NAKs without a rewind credit and during a
                  replay.
================  ===========================================================

15.3 Other checks
-----------------

The project's own scripts measure the power of the three workloads, the SRAM
enable counts, utilization, the SLVT share, skew, insertion delay and clock
slew at the typical corner, and the scan shift. A four-state simulation checks
that no control output is unknown after reset. Sign-off covers the testbench
on RTL and netlists, equivalence, clock-domain crossings, timing in both modes
at the slow and fast corners, the layout checks and static IR drop. The block
has no partitions, so sign-off's timing of the routed layout is its flat
timing.
