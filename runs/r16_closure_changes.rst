=======================================================
r16: Workload on every seed, bank flag gates, AHB reset
=======================================================

The frozen RTL was reopened for closure, for three reasons from reports and
failing runs: the gate-level runs of the synthesized netlist failed from a random
start state (DR-33), quarter load drew 45.1% of full-load cell power (run
r14), and 3 of 16 workload seeds dropped a ready (run r09, DR-29). The
changes landed in commits b118cdd to 24a52a7, and the layout was built on
24a52a7 with the default thread counts.

1. Workload seeds
=================

The workload run was repeated for seeds 1 to 320 with a simulator build of
the testbench and a probe that printed each bank's queue counts, its issued
event and the reasons that kept a request back. On the frozen RTL 27 of the
first 64 seeds failed, all but a few on ``req_ready``. The traces showed three
causes, in this order of weight:

- The select alternated between acknowledgments and requests while a bank
  held a backlog of requests, so a bank that received a burst of one
  connection's packets issued them at half the rate that they arrived.
- The pair stage and the header merge split the header port evenly, so a
  backlogged bank's lane filled and its requests waited on lane room while
  the port took other banks' headers.
- Every request counted against the ring write buffer's room, although only
  a message's first packet writes a record.

The fixes are described in the specification (sections 3 and 5). The
following table gives the seeds that failed with each step.

======================================================  =============
RTL                                                      Failing seeds
======================================================  =============
Frozen RTL (queues 12 and 12, merge lanes 6)             27 of 64
First packets alone count against the buffer             25 of 64
and requests first while they queue up                   10 of 64
and request queue 16                                      4 of 64
and acknowledgments alternate again from 4 queued         1 of 64
and backlogged lanes first at the pair and merge          8 of 160
and acknowledgment queue 16                               2 of 320
Queues 14 and 14                                          9 of 320
Queues 16 and 12, acknowledgments from 3 queued          11 of 320
Queues 16 and 14, merge lanes 5                           1 of 320
and at most four request turns in a row (24a52a7)         0 of 320
======================================================  =============

The testbench gained ``+test=seeds``, which runs the workload of seeds 1 to
16 in one simulation, each from a power-up of its own, over windows of 6,144
cycles. It fails on seeds 3, 8, 9 and 12 to 15 with the RTL of 4e18fba, and
passes all 16 on 24a52a7.

The depths were chosen last, because queues of 16 and 16 with merge lanes of
6 put the final utilization at 65.3%, outside the floorplan's 62% +- 3. The
limit of four request turns came from ``+test=backpressure``, whose
acknowledgment among a request stream waited for the whole stream with the
unlimited rule. The two seeds that still fail with queues of 16 and 16 showed
a bank receiving more than one event a cycle for over 40 cycles, with
requests and acknowledgments of the same connections holding each other
back.

2. AHB slave at reset
=====================

A data phase that is open under the fabric reset is now answered ERROR in
the first two edges, so ``hreadyout`` is high from the second edge of the
reset whatever the power-up state (DR-33, interface section 7). The address
phase in the first cycle after the release is still held one cycle and
answered ERROR (DR-18). The testbench judges the bus from the second edge of
the first reset, its master drops a transfer when ``hresetn`` asserts, and
the reset run meets the slave with 24 resets in states drawn from the seed.
With the slave of the frozen RTL the reset run fails on every seed. The
gate-level runs from random start states are part of run r17.

3. Quarter-load power
=====================

A per-instance power report of the routed netlist of run r15 showed where the
24.2 mW of quarter load went: 7.0 mW in the 726 clock buffers behind the four
bank gates, 5.8 mW in the 4,390 bank flops clocked straight from those gates
(640 of each bank's were its head, pending and armed flags, each written by
one event at a time), and 4.3 mW in logic. Two faults were found and fixed.

- The flags had per-bit enables, which synthesis does not gate, so every
  open cycle of a bank clocked all 640. They now stand in groups of 16 behind
  a wrapper clock gate each, opened by a write to the group or by reset
  (commit b8d1f50). In the quarter-load run a head group is open in 0.8% of
  the cycles and an armed group in 1.6%, against 55% for the bank.
- The power script carried the RTL's register activity onto flops, and the
  timer propagated it to the clock gates' enables as if the valid flags that
  they OR were independent. It thus treated a bank gate as open in most
  quarter-load cycles, where the RTL run has it open in 55%. The script now
  annotates each RTL clock gate's enable from the run as well (commit
  21e2e31). A table that kept two targets on one net of the dump also lost
  the first, which misread one AHB flop's duty.

The following table gives the cell power in mW at the typical corner on
routed netlists with their parasitics.

============================================  =====  =======  ====  =======
Netlist and annotation                        Full   Quarter  Idle  Quarter
                                                                    of full
============================================  =====  =======  ====  =======
r15, registers only (as recorded)             53.7   24.2     0.87  45.1%
r15, registers and gate enables               53.1   19.8     0.87  37.4%
Flag groups (3403aab), registers only         51.6   21.3     0.94  41.3%
Flag groups (3403aab), and gate enables       51.0   18.0     0.94  35.4%
24a52a7, registers and gate enables           50.2   17.6     0.79  35.0%
============================================  =====  =======  ====  =======

The flag groups alone take quarter load from 45.1% to 41.3% with the old
annotation, and the enables' true duty takes it to 35%. The SRAM enables at
quarter load stay at 24.4% of full load, none in the idle window.

The gate-open shares of the quarter-load run on 24a52a7 are those of run r14
for the coarse gates: timer sweep 100%, crossbar centre 97.2%, pairs 88%,
banks 53.2 to 55.8%, request, acknowledgment and header 44%, completion merge
19.7%. The sweep and centre gates were left as they are, since the cells
behind them draw 0.6 mW of the 17.6.

4. Layout
=========

The layout of 24a52a7 was built to GDS with the default thread counts.

=====================================  ==============  ==============
Figure                                 r15 (bfcf281)   r16 (24a52a7)
=====================================  ==============  ==============
Synthesized cells                      99,165          98,684
Registers                              32,963          34,685
Standard cells, final                  116,991         118,277
SLVT share, final                      7.8%            3.3%
Utilization, placement and final       --, 63.8%       63.7%, 64.8%
Placed WNS, TNS (flow's timing, SS)    -96.9 ps,       -63.2 ps,
                                       -5.4 ns         -8.9 ns
Routed setup, hold (flow's timing)     +4.2, +8.1 ps   +24.2, +8.0 ps
Router violations                      0               0
Clock ``clk`` insertion, TT            214 to 254 ps   222 to 268 ps
Clock ``clk`` port spread, TT          11.4 ps         16.1 ps
=====================================  ==============  ==============

The worst placed path now runs from a bank's crowded flag through the pair's
lane choice and the pop's way back into the select to the ring write buffer.
A copy of the flag registered in the pair took it off the path but made the
seeds fail in 10 of 960 against 5, so it was not kept, and the repairs after
the tree close the path. The queues of 16 and 14 and the 160 flag gates
added 1,722 registers; the final utilization of 64.8% stays inside the
floorplan's 62% +- 3.

No sign-off command ran on this layout; the whole sign-off of the closure is
run r17.
