=================================
r03: first testbench run
=================================

The twelve runs of the top-level testbench were built in Verilator on the RTL
at ``BANKS`` = 4 (commit 711912d) and each run with seed 1. All twelve take
about 1.4 s together. The following table gives their outcome.

=============  =======  ==================================================
Run            Result   Note
=============  =======  ==================================================
workload       fail     ``req_ready`` low for 33 cycles of the window
quarter        pass     250 requests and 253 acknowledgments per kcycle
idle           pass
nak            pass     NAK to first replayed header 13 to 14 cycles
rnr            pass
timeout        fail     ack timers late with sixteen connections armed
exhaust        pass
backpressure   pass
config         pass
reset          pass
park           fail     release notice while requests are still parked
order          pass
=============  =======  ==================================================

Failures
========

The workload run measured 995 requests and 1,000 acknowledgments per 1,000
cycles against the locked goal of 1,000 each. ``req_ready`` first fell at
cycle 6,182 with no connection held, so park storage was not the cause. The
same run passed at ``BANKS`` = 8, where each bank carries half the load.

In the park run a connection got its release notice after header ``cacfa9``
while the request that later took ``cacfaa`` was still parked, and a second
hold followed three cycles later.

In the timeout run, with 16 connections of one bank pair armed at ack
timeout code 1 and a tick of 128 cycles, replays started 2,054 to 12,543
cycles after arming against a bound of 320 to 752, and eight connections had
none within 8,000 cycles. Single-connection timers were within bounds.

All three are faults of the bank. They stay in the bench as failing runs and
are listed in the sign-off pending file until fixed.
