=======================================
Courser-RTX interface and behaviour
=======================================

Courser-RTX numbers the outgoing send and RDMA-write packets of 1,024
resident reliable connections, retires them on cumulative acknowledgments
and rebuilds their headers for go-back-N recovery. This document states what
is seen at the ports and registers, fully enough to verify the block from.
Times are in cycles of ``clk`` (0.8 ns) unless stated otherwise.

1. Ports
========

Every data interface is valid/ready. A transfer happens on a rising edge of
its clock at which both valid and ready are high. A valid, once high, must
stay high with its data unchanged until the transfer, on the inputs as on the
outputs. The ports are listed in the following table.

==================  =====  =====  ======  ==========================================
Port                Dir    Width  Clock   Function
==================  =====  =====  ======  ==========================================
``clk``             in     1      --      Core clock, 1.25 GHz
``rst_n``           in     1      --      Core reset, active low, asynchronous assertion
``hclk``            in     1      --      Fabric clock, 500 MHz, asynchronous to ``clk``
``hresetn``         in     1      --      Fabric reset, active low, asynchronous assertion
``req_valid``       in     1      clk     Packet request offered
``req_ready``       out    1      clk     Packet request accepted
``req_data``        in     192    clk     Packet request word (section 2.1)
``hdr_valid``       out    1      clk     Header command offered
``hdr_ready``       in     1      clk     Header command accepted
``hdr_data``        out    256    clk     Header command word (section 2.2)
``ack_valid``       in     1      clk     Acknowledgment offered
``ack_ready``       out    1      clk     Acknowledgment accepted
``ack_data``        in     64     clk     Acknowledgment word (section 2.3)
``cpl_valid``       out    1      clk     Completion offered
``cpl_ready``       in     1      clk     Completion accepted
``cpl_data``        out    64     clk     Completion word (section 2.4)
``ahb_hsel``        in     1      hclk    AHB-Lite slave select
``ahb_haddr``       in     32     hclk    Address (bits 7:0 decoded)
``ahb_htrans``      in     2      hclk    Transfer type
``ahb_hwrite``      in     1      hclk    Write
``ahb_hsize``       in     3      hclk    Size, word only
``ahb_hwdata``      in     32     hclk    Write data
``ahb_hready``      in     1      hclk    Previous transfer done on the bus
``ahb_hreadyout``   out    1      hclk    This slave's transfer done
``ahb_hrdata``      out    32     hclk    Read data
``ahb_hresp``       out    1      hclk    Error response
``scan_en``         in     1      --      Scan shift enable, 0 in functional mode
``scan_mode``       in     1      --      Scan test mode, 0 in functional mode
``scan_in``         in     16     --      Scan chain inputs
``scan_out``        out    16     --      Scan chain outputs
==================  =====  =====  ======  ==========================================

Every output is driven from a register, and every input is captured in a
register. ``req_ready`` and ``ack_ready`` are low while ``rst_n`` is asserted
and until the initialization of section 7 has finished. ``hdr_valid`` and
``cpl_valid`` are low in that time. Bits marked reserved are ignored on
inputs and driven to zero on outputs.

2. Words
========

2.1 Packet request
------------------

One request stands for one packet. The send pipeline offers the packets of
one connection in order, the packets of one message consecutively with offsets
0, 1, ... and the place that matches them, and every packet of a message with
the same kind, work-request index and message length. The remote address of
the packet at offset k equals the message's address plus k times the
connection's MTU (section 5.3). The engine relies on these rules and does not
check them.

=========  ============  ===============================================
Bits       Field         Meaning
=========  ============  ===============================================
63:0       ``addr``      Remote address of this packet
85:64      ``msg_len``   Message length in packets, 1 or more
95:86      reserved
117:96     ``offset``    Packet offset in its message
127:118    reserved
143:128    ``wr_index``  Work-request index
153:144    ``conn``      Connection index, 0 to 1,023
159:154    reserved
161:160    ``place``     0 first, 1 middle, 2 last, 3 only
163:162    ``kind``      0 send, 1 send with immediate, 2 RDMA write, 3 RDMA write with immediate
164        ``resume``    1 on the packet that a refuse notice named, offered again (section 3.3)
191:165    reserved
=========  ============  ===============================================

2.2 Header command
------------------

A header command either describes a packet for the send pipeline to transmit
(``notice`` = 0) or tells it to hold (1) or release (2) a connection, or that a
request was refused (3). On a hold or release notice only ``conn`` is
meaningful, and a refuse notice adds the refused packet's ``wr_index`` and
``offset``. Every other field of a notice is zero.

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
63:0       ``addr``        Remote address of the packet
85:64      ``offset``      Packet offset in its message
95:86      reserved
119:96     ``psn``         Packet sequence number
127:120    ``opcode``      InfiniBand RC opcode (table below)
143:128    ``wr_index``    Work-request index
153:144    ``conn``        Connection index
159:154    reserved
161:160    ``notice``      0 packet, 1 hold, 2 release, 3 refuse
162        ``retransmit``  1 on a replayed header
255:163    reserved
=========  ==============  ===============================================

The opcode follows the message kind and the packet's place, as in the
InfiniBand reliable-connection opcode table.

=================  =====  ======  =================  ===================
Kind               First  Middle  Last               Only
=================  =====  ======  =================  ===================
send               0x00   0x01    0x02               0x04
send, immediate    0x00   0x01    0x03               0x05
RDMA write         0x06   0x07    0x08               0x0A
RDMA write, imm.   0x06   0x07    0x09               0x0B
=================  =====  ======  =================  ===================

A replayed header equals the original header of its PSN in every field except
``retransmit``. For a replay the engine rebuilds the place from the offset and
the message length (offset 0 and length 1 is only, offset 0 first, offset
length-1 last, otherwise middle) and the address from the record (section
5.3).

2.3 Acknowledgment
------------------

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
23:0       ``psn``         PSN acknowledged, or the PSN named by a NAK
28:24      ``rnr_code``    RNR wait code of an RNR NAK (InfiniBand timer code)
31:29      reserved
41:32      ``conn``        Connection index
47:42      reserved
49:48      ``code``        0 ACK, 1 sequence-error NAK, 2 RNR NAK, 3 reserved
63:50      reserved
=========  ==============  ===============================================

An acknowledgment with code 3 is accepted and dropped without effect.

2.4 Completion
--------------

One completion is returned for each message, in message order within a
connection.

=========  ==============  ===============================================
Bits       Field           Meaning
=========  ==============  ===============================================
15:0       ``wr_index``    Work-request index of the message
25:16      ``conn``        Connection index
31:26      reserved
34:32      ``status``      0 success, 1 retry count exceeded, 2 RNR retry count exceeded, 3 flushed, 4 connection not open
36:35      ``kind``        Message kind
63:37      reserved
=========  ==============  ===============================================

3. Normal operation
===================

3.1 Numbering
-------------

A connection is opened through the registers with a start PSN, an ack timeout
code, an MTU code and two retry limits (section 6). Its next PSN and its oldest
unacknowledged PSN are then both the start PSN, its ring of outstanding
messages is empty with its head at slot 0, and both retry counts equal their
limits.

Each accepted request of an open connection is given the connection's next
PSN, which then advances by one modulo 2^24. A header command with that PSN
follows on the header stream. The first (or only) packet of a message writes
a record of the message (first PSN, length, kind, work-request index, address)
into the connection's ring, which holds at most four messages. The ack timer is
armed when the connection has packets outstanding and no timer running.

3.2 Acknowledgment
------------------

All PSN comparisons are modulo 2^24 against the window of the connection.
An ACK of p is accepted when p lies in the window from the oldest
unacknowledged PSN minus one to the next PSN minus one, and is ignored
otherwise (a stale or duplicate acknowledgment). An accepted ACK of p:

- retires, in order, every message whose last PSN (first PSN plus length minus
  one) is at or before p, and returns one completion with status 0 for each;
- sets the oldest unacknowledged PSN to p + 1;
- reloads both retry counts to their limits when the oldest unacknowledged PSN
  moved;
- restarts the ack timer while packets remain outstanding, and stops it
  otherwise. An armed RNR wait instead stays armed while packets remain, and
  stops when none remain.

A message stays in the ring until its last packet is acknowledged, so a
partial acknowledgment retires nothing and only moves the oldest PSN.

3.3 Holding and parking
-----------------------

A request parks, instead of taking a PSN, when its connection is replaying,
has a rewind pending, has a full ring (for a first or only packet), or already
has parked requests. When a connection parks its first request, the engine
sends a hold notice for it on the header stream. The send pipeline must stop
offering requests of a held connection within 8 cycles of the notice's
transfer. Parked requests of a connection are released in their arrival order,
ahead of any newer request of that connection, when the condition that parked
them ends (replay done, or a retirement that frees a ring slot). An entry whose
condition still holds is passed over. When the last parked request of a
connection leaves, a release notice follows its header.

Each bank parks at most 4 requests. A request that must park while its bank's
four places are taken is refused. It gets no PSN, no header and no completion,
and the engine sends a refuse notice that names it by ``wr_index`` and
``offset``. The engine then drops every later request of the connection until
one with ``resume`` set arrives. The send pipeline must stop offering requests
of the connection within 8 cycles of the refuse notice's transfer, and must
later offer its packets again from the named one, in order, with ``resume``
set on that packet alone. It may do so at any time. The resumed packet is
handled as a new request. It parks when the connection's condition still holds
or the connection still has parked requests, and a hold notice then follows
even if one was sent before. It is refused again when the bank's places are
still taken. Otherwise it takes the next PSN. A refuse notice ends the
connection's hold, so no release notice follows it, also not after the header
of a parked request that came before the refused one. The dropping goes on in
the error state, and a close of the connection waits until the refused packet
has been offered again (section 4.4), so the send pipeline must offer every
refused packet again, also while a close of the connection waits. Each refusal costs
a request slot and a header slot. A send pipeline that offers the packet again
at once, while the bank's places stay taken, is refused again every time, and
one that waits, for example for the connection's next completion or header,
is refused less often. While a close of the connection waits, no such event
may come, so the send pipeline must then offer the packet again without
waiting for one.

Requests that do not park are taken in every cycle whatever the banks' park
places hold, so one connection never blocks another.

4. Recovery
===========

4.1 Rewinds
-----------

Three events rewind a connection:

- a sequence-error NAK of p, accepted when p lies from the oldest
  unacknowledged PSN to the next PSN minus one, acts as an ACK of p - 1 and then
  rewinds to p;
- an RNR NAK of p, accepted in the same window, acts as an ACK of p - 1, stops
  the ack timer and arms the RNR wait with the NAK's wait code; the wait's
  expiry rewinds to the oldest unacknowledged PSN;
- the ack timer's expiry rewinds to the oldest unacknowledged PSN.

A NAK outside its window is ignored. Each rewind first decrements the retry
count of its kind (the RNR count for an RNR wait, the retry count otherwise).
A rewind whose count is already zero is an exhaustion (section 4.3).

From release 1.4 an RNR retry limit of 7 means that the RNR wait's expiry
rewinds without limit, as in InfiniBand. The RNR count then falls to zero and
stays there, and an expiry at zero still rewinds. Since the count stays below
its limit, a sequence-error NAK of the oldest unacknowledged PSN after such a
rewind only acknowledges, as below. A retry limit of 7 still allows seven
retries. In release 1.3 and earlier an RNR retry limit of 7 allowed seven RNR
rewinds and the eighth expiry was an exhaustion with status 2.

The limit holds for RNR waits, not for every RNR NAK. An RNR NAK that arrives
during a replay marks a rewind pending (section 4.2), and replay done counts
that rewind against the retry count, so RNR NAKs that meet replays can still
end in status 1 at an RNR retry limit of 7. With ack
timeout code 0 the repeated-NAK rule below is off, and the sequence-error
NAKs that follow RNR NAKs count against the retry count too.

From release 1.2 an accepted sequence-error NAK of p only acts as an ACK of
p - 1 when p equals the oldest unacknowledged PSN, either retry count is below
its limit and the ack timeout code is not 0. Such a NAK follows a rewind that
has sent p again or is sending it, since both counts are reloaded whenever the
oldest unacknowledged PSN moves. It rewinds nothing, decrements no count and marks no
rewind pending, and unlike an ACK it leaves the ack timer as it is.
Every other sequence-error NAK rewinds as above. In release 1.1 every accepted
sequence-error NAK rewound, so a NAK sent before a timeout's replay reached
the responder took a second retry.

A rewind replays every packet from the restart PSN to the next PSN minus one,
one header a cycle, each equal to its original except for ``retransmit``. With
``hdr_ready`` high and no other traffic in the engine, this also holds across
every message boundary. A rewind that waited behind other replays replays one
header a cycle throughout, and cycles without a replayed header can pass
between the end of one replay and the start of the next. A rewind that started
while no other replay ran can wait a cycle at a message boundary when a rewind
of another bank pair starts within a few cycles of it. Other traffic on the header port, in the connection's
bank or in the other bank of its pair can lengthen a replay of either kind. Every header of the connection that left before the
rewind precedes the replay on the header stream, and no newer header of the
connection appears before the replay has finished. A replay has finished when
its last header has entered the header port register. Until then a read of
the connection gives ``replaying`` = 1 and a close of it waits (section 4.4).
New requests of the connection park during the replay and are released after
it.

4.2 Overlapping recovery
------------------------

The ack timer is stopped from the start of a rewind until its replay is done.
An accepted NAK during that time retires what it acknowledges and marks the
connection rewind pending, except a sequence-error NAK that from release 1.2
only acknowledges (section 4.1). Each bank has one rewind credit, taken when
a rewind starts and returned when the regenerator begins its replay, so a
second rewind of the bank can start, with its restart PSN fixed then, while the
first replays. A rewind that cannot start because its bank's credit is taken
also marks the connection rewind pending. A rewind that waits for a credit has
taken its count when it was raised, or at replay done if it was raised during
a replay. When the replay ends, or the credit returns, a pending rewind starts
from the oldest unacknowledged PSN, without new PSNs being issued in between.
Acknowledgments of other connections are never held up by a rewind that cannot
start.

4.3 Exhaustion and the error state
----------------------------------

On exhaustion the head message completes with status 1 (retry count exceeded)
or 2 (RNR retry count exceeded, never with an RNR retry limit of 7 from
release 1.4), every other outstanding message and then
every parked request's message completes with status 3 (flushed), in order,
and the connection enters the error state. In the error state every later
message of the connection completes with status 3 at its first or only packet,
with no header and no PSN. A middle or last packet gives neither a header nor
a completion, so a message whose first packet was outstanding or parked when
the flush came completes exactly once. Acknowledgments are ignored and no timer
runs. A held connection gets its release notice after its last flushed parked
request, unless refused packets follow that request. A refused connection
drops its requests in the error state too, until its resumed packet, which is
then handled as any later packet. The error state lasts until the connection
is closed.

4.4 Closing
-----------

A close is an event in the connection's order. It completes every outstanding
message and every parked request's message with status 3, in order, clears the
timer and leaves the connection closed. A close waits until no rewind or
replay of the connection remains, so a reopened connection never inherits old
state. A close of a held or refused connection first flushes it as the error
state does (section 4.3), and takes effect only once its parked requests have
been flushed and its refused packet, offered again with ``resume``, has
arrived. Until then the write to ``COMMAND`` waits (section 6), and the
send pipeline must therefore offer refused packets again without waiting
for the close to complete. A held connection gets its release notice after its last flushed
parked request, unless refused packets follow that request.

A closed connection never parks, and no request of it is refused, so no
refuse notice of the connection follows the completion of the close's write.
The send pipeline must have stopped offering requests of the connection
before the close is issued, except the refused packets that it offers again.
It must write the open only after the request port has taken every packet
of the connection that it offers again after a refusal, and must offer
requests of the opened connection only once the write of the open has
completed, since a message whose packets the port takes on both sides of
the open would be split between the two connections. A request already
valid on the port then stays valid (section 1). If the port takes it after
the close has taken effect, it is a request of a closed connection; if
earlier, section 8 gives its order against the close. Requests that the port
took before the open was written never reach the reopened connection
(section 8), so the reopened connection numbers only packets offered after
the open, from its start PSN. A message of a closed connection completes with
status 4 at its first or only packet, with no header, and its middle and last
packets give nothing. Acknowledgments of a closed connection are ignored.

Hold and release notices that the close's flush sends can still wait in the
header path when the write of the close, or of a later open, completes while
``hdr_ready`` is low. They come as a hold and its release, or as a release
alone, so a send pipeline that takes them as notices of the opened
connection stops offering it at most until the release arrives. A refuse
notice of the closed connection always arrives before the close completes,
because the close waits for the packet that the send pipeline offers again
after it.

5. Timing rules
===============

5.1 Throughput
--------------

With ``hdr_ready`` and ``cpl_ready`` held high, the engine accepts one request
and one acknowledgment in every cycle, over connections chosen uniformly at
random from all 1,024, without ``req_ready`` or ``ack_ready`` falling. The rate
is not promised when fewer connections carry the load. Back-to-back events on
one connection each see the other's update.

5.2 Recovery latency
--------------------

From the cycle in which a sequence-error NAK transfers on the acknowledgment
port to the cycle in which the first replayed header is valid on the header
port takes at most 16 cycles, for any bank, when no other replay is running,
``hdr_ready`` is high, no event of the NAK's connection is ahead of it in its
bank, no other event waits in its bank, and no other sequence-error NAK, ack
timeout, RNR wait expiry or replay done was taken by its bank in the four
cycles before it. A request of another connection taken before the NAK, also
one whose record needs a fill read, does not lengthen it. A NAK that transfers in the cycle after an ACK of its connection
takes 17 cycles in releases 1.1 and 1.2.

5.3 Timers
----------

The time base counts ticks. A tick is one visit to each of a bank's timer
words, which is 512/``BANKS`` visits with ``BANKS`` context banks, and a visit
is made every ``SWEEP`` cycles (section 6), so a tick is 4,096 cycles
(3.2768 us) after reset. The ack timeout of code c (1 to 31) is 4.096 us times 2^c, and code 0
disables the timer. The RNR wait codes are those of the InfiniBand
specification (code 1 is 0.01 ms, code 0 is 655.36 ms). A timeout T is held as
N units of 2^s ticks, where s is the smallest scale for which
N = ceil(T / 2^s) is below 1,024. A timer fires no earlier than T and no later
than N + 1 units plus two ticks after it is armed.

The MTU code m (1 to 5, InfiniBand encoding) gives an MTU of 128 * 2^m bytes.
Other codes are not used.

6. Registers
============

The AHB-Lite slave decodes ``ahb_haddr[7:2]`` and takes word accesses only. A
transfer of another size gets an ERROR response. Every access crosses to the
core clock and waits there, so each takes several wait states. While the core
is in reset or initializing, every access gets an ERROR response. Unmapped
addresses read as zero and ignore writes, and writes to read-only registers
are ignored. The registers are listed in the following table.

=======  ============  ======  =====================  ====================================
Offset   Name          Access  Reset                  Fields
=======  ============  ======  =====================  ====================================
0x00     ``ID``        RO      0x4352_5801            Block identifier and version
0x04     ``STATUS``    RO      0x0000_0001            Bit 0: core ready
0x08     ``SWEEP``     RW      8 x ``BANKS``          Bits 15:0: cycles between timer visits (0 acts as 1)
                               (32 at ``BANKS`` = 4)
0x10     ``PSN``       RW      0                      Bits 23:0: start PSN for the next open
0x14     ``PARAMS``    RW      0                      Bits 4:0 ack timeout code, 10:8 MTU code, 14:12 retry limit, 18:16 RNR retry limit
0x18     ``COMMAND``   WO      --                     Bits 9:0 connection, 17:16 operation: 0 open, 1 close, 2 read. Other bits are ignored, and the register reads as zero
0x20     ``STATE_LO``  RO      0                      State word of the last read, bits 31:0
0x24     ``STATE_HI``  RO      0                      State word of the last read, bits 63:32
0x28     ``TIMER``     RO      0                      Timer word of the last read
=======  ============  ======  =====================  ====================================

A write to ``COMMAND`` completes only when the operation has taken effect.
A close of a connection that has a refused packet to be offered again takes
effect only once the send pipeline has offered it (section 4.4), so its
transfer, and with it the AHB-Lite bus, waits on the send pipeline.
The operation waits behind its bank's earlier events, so its transfer is held
for as long as ``hdr_ready`` or ``cpl_ready`` holds back that bank's output. An
open of an open connection and a close of a closed one are refused with an
ERROR response and change nothing, as is operation 3. A read copies the connection's state and
timer words into ``STATE_LO``, ``STATE_HI`` and ``TIMER``.

The state word holds, from bit 0 upward: next PSN (24 bits), oldest
unacknowledged PSN (24), retry count left (3), RNR retry count left (3), ring
head (2), ring count (3), open, replaying, parked, error and rewind pending.
``parked`` is 1 while the connection has parked requests or drops its
requests after a refusal (section 3.3). In a closed connection's state word
only the flags are defined, and they are 0. The timer word holds, from bit 0
upward: timer kind (2 bits, 0 off, 1 ack, 2 RNR wait), deadline (11), scale
(5), ack timeout code (5), MTU code (3), retry limit (3) and RNR retry limit
(3).

7. Resets
=========

Both resets assert asynchronously and are released through a two-stage
synchronizer in their own clock domain. The following table gives their
minimum lengths and effects.

===========  ====================  ==================================================
Reset        Minimum low time      Effect
===========  ====================  ==================================================
``rst_n``    16 ``clk`` cycles     Every connection is closed and all queued work is
                                   dropped without completions. The registers return
                                   to their reset values. ``req_ready`` and
                                   ``ack_ready`` stay low, and every AHB access gets
                                   ERROR, until initialization has written every
                                   state word closed. The readies rise 256 to 300
                                   cycles after ``rst_n`` rises at ``BANKS`` = 4,
                                   and 128 to 160 at ``BANKS`` = 8.
``hresetn``  8 ``hclk`` cycles     The AHB slave returns to idle and drives
                                   ``hreadyout`` high from the second ``hclk`` edge
                                   of the reset on. An operation already handed to
                                   the core completes there, but its response is
                                   dropped. Core traffic is not affected.
===========  ====================  ==================================================

As in AHB-Lite, the master and every slave are reset by ``hresetn``, so no
transfer stays open across the reset and the master starts again from IDLE.
A data phase that is open when ``hresetn`` asserts, or that the slave finds
open at power-up, ends in the first two edges of the reset, with ERROR while
``ahb_hready`` stays low and at the first edge otherwise. The synchronized
reset ends two ``hclk`` edges after ``hresetn`` rises, so an address phase that
falls in the first cycle after the release is held with a wait state and then
answered with ERROR. The master, reset as well, takes none of these answers,
and only an operation already handed to the core is performed.

8. Ordering
===========

Wherever requests meet on one connection or resource, the outcome is as
follows.

- A request and an acknowledgment of one connection offered in the same
  cycle: the order between them is free. An acknowledgment never refers to a
  PSN that has not left on the header stream, so the outcome is the same.
- Back-to-back events on one connection: each sees the previous one's update
  of the state, the ring and the timer.
- An ack timeout and an acknowledgment that arrive together: the order is
  free. Either the acknowledgment retires first and the timer restarts, or the
  timeout rewinds first and the acknowledgment retires during the replay.
- An RNR wait expiry and an acknowledgment: as for the ack timeout.
- A register operation and acknowledgments or timer events of its
  connection: the operation is ordered with the connection's events in its
  bank. Which of them it follows is free.
- An open or close and requests of its connection: the operation follows
  every request of the connection that the request port took before the write
  to ``COMMAND``. Each such request is either numbered before the operation,
  as any earlier request, or dropped as a request of a closed connection
  (status 4 at a first or only packet, nothing at a middle or last packet).
  Which of the two is free, but an opened connection never numbers such a
  request. One that reaches the bank while the close waits for its
  connection's parked requests or refused packet is handled as in the error
  state: it is dropped while the connection drops after a refusal, or it
  completes at a first or only packet with status 3, parks behind the parked
  requests and is flushed with status 3, or is refused when the bank's park
  places are taken, and the close then waits for it to be offered again
  (sections 3.3 and 4.4).
  A request taken while the write is in progress may fall on either side of the
  operation.
- Headers of different connections: the order is free. Headers of one
  connection leave in PSN order, except that a replay starts again at its
  restart PSN.
- Completions of different connections: the order is free. Completions of one
  connection leave in message order.
- Replayed and new headers, both waiting at the output: they take alternate
  cycles.
