=======================================
r19: Full-load power recovery attempts
=======================================

Release 1.0 drew 50.2 mW of standard-cell power at full load (run r17, typical
corner, routed netlist with parasitics). Release 1.1 aims at 42.7 mW or less,
15% lower, with every other target of 1.0 kept. Each attempt below was built
from synthesis to the routed and filled layout, attempts 4 and 5 with the
default thread counts and attempts 1 to 3 with the router on 6 or 4 threads
(attempt 2 rebuilt with the default counts gave the same placement, tree,
final area and slack), and measured as in r17: the project's power script on the routed
netlist with its parasitics at the typical corner, with register activity and
RTL clock-gate enables from the RTL runs of the three workloads. The
testbench was held fixed.

1. Breakdown of release 1.0
===========================

``make power-breakdown`` (new) runs the power script once with the workloads'
activity and once with every register and input held still while the clock
gates keep their enables, and sorts each instance by unit and by kind. The
still run leaves the clock network and the registers' clock pins, so it
splits register power into clock and data. The breakdown of the r17 layout at
full load is given in the following table, in mW.

====================  =====  =====  =========  ========  ======  =====
Unit                  Clock  Clock  Register   Register  Data    Cells
                      buffer gate   clock pin  data      logic
====================  =====  =====  =========  ========  ======  =====
Bank pipeline         4.41   1.17   3.94       2.45      6.58    18.54
Bank queues           3.85   1.06   1.90       3.03      3.75    13.59
Crossbar              1.61   0.58   1.38       1.28      2.23    7.08
Header merge          0.68   0.38   0.55       0.71      1.16    3.47
Outputs and repairs   --     --     --         --        3.34    3.34
Other units           1.66   0.28   0.63       0.29      1.33    4.19
All                   12.21  3.46   8.39       7.76      18.39   50.21
====================  =====  =====  =========  ========  ======  =====

The clock network was the largest part: 12.2 mW in 1,723 clock buffers and
3.5 mW in 2,296 clock gates. 7.9 mW of the buffer power sat under the four
bank gates, which are open in 97.7% of the full-load cycles, in 691 buffers
that fed about 944 sinks a bank. Those sinks were about 440 clock gates,
mostly the entries' gates of the bank queues, and about 500 registers clocked
every cycle. A clock gate's clock pin is 2.27 fF against 0.49 fF for a
register, and synthesis gave each gate 12 to 19 registers, so the gates
themselves were a large load on the tree. The tree's root buffer option also
set the first buffer of every branch behind a gate, which put about 580
BUFx16f behind fine gates of a few registers. The full breakdown is
``r19/breakdown_r17.txt``, and that of attempt 5 is
``r19/breakdown_7e0c523.txt``. Both were written by
``tests/power_breakdown.py``.

2. Attempts
===========

The attempts are given in the following table. Power is cell power in mW,
with quarter load and idle as a share of full load. Placed WNS is the flow's
figure after placement at the slow corner, and the utilization is that of
the final layout.

====  ========  ====================================  =====  =======  =====  ========  =====  ==========
No.   Commit    Change                                Full   Quarter  Idle   Placed    Util.  Kept
                                                                             WNS (ps)
====  ========  ====================================  =====  =======  =====  ========  =====  ==========
--    2041709   Release 1.0 (r17)                     50.21  35.0%    1.6%   -63.2     64.8%  --
1     f0fbcea   Queue and park gates, copies loaded   45.51  31.7%    2.2%   -62.9     64.8%  yes
                with their valid
2     ccfae2c   Synthesis gates of up to 64           43.01  29.8%    2.1%   -43.6     64.7%  yes
                registers
3     --        Ring records loaded only for ring     44.88  31.3%    --     -344.8    65.1%  no
                events, on attempt 2
4     8f7bebe   Tree settings, on attempt 2           42.65  29.9%    2.0%   -43.6     64.5%  yes
5     7e0c523   Ring records, on attempt 4            41.48  30.3%    2.0%   -344.8    64.6%  yes
====  ========  ====================================  =====  =======  =====  ========  =====  ==========

The breakdown by kind of each attempt at full load is given in the following
table, in mW.

=======  ======  ======  =========  ========  ======  =====
Attempt  Clock   Clock   Register   Register  Data    Cells
         buffer  gate    clock pin  data      logic
=======  ======  ======  =========  ========  ======  =====
1.0      12.21   3.46    8.39       7.76      18.39   50.21
1        9.70    3.09    6.81       7.77      18.14   45.52
2        9.13    0.99    6.71       7.71      18.48   43.02
3        11.49   1.00    6.33       7.48      18.58   44.88
4        9.00    1.08    6.70       7.69      18.19   42.65
5        8.18    1.00    6.32       7.48      18.51   41.49
=======  ======  ======  =========  ========  ======  =====

Attempt 1 (commit f0fbcea) took the sinks of the bank branches down. Each
bank FIFO's entries now take their clock from a gate that opens on a push,
and the park queue from a gate that opens on an allocation, a wake, an issue
or a decision, so the entries' own gates and their wires are quiet while no
entry is written. The copies of B3 and of the written stage, the park hold
copy, the expiry word and the target register were loaded every cycle; they
are read only behind their stage's valid flag and now load only with it. The
buffers under the bank gates fell from 7.9 to 4.2 mW, and register clock pins
from 8.4 to 6.8 mW.

Attempt 2 (commit ccfae2c) let synthesis put up to 64 registers behind one
inferred gate instead of about 16. The design has 736 inferred gates instead
of 2,146, the tree builder puts the buffers behind each gate, and those
buffers are quiet while the gate is closed. Clock-gate power fell from 3.1 to
1.0 mW.

Attempt 3 loaded B2's two 128-bit ring records only for the events that read
the ring (acknowledgments, flushes, expiries, resumes, completions and
fetches), since requests, half of the events, never use them. It cut
register power by 0.6 mW, but the placement came out 300 ps worse, the
repairs took the final utilization to 65.1%, outside the floorplan's band,
and the tree drew 2.4 mW more on the spread-out placement. It was not kept
then.

Attempt 4 (commit 8f7bebe) changed the tree's settings on the placement of
attempt 2, from a study of the tree on the r17 placement. BUFx6f heads every
branch instead of BUFx16f, BUFx16f is left out of the buffer list, and leaves
take up to 24 sinks, where the bank leaves had driven 5 to 11. On the r17
placement at the tree stage these settings took the clock buffers from 9.65
to 7.70 mW, but on attempt 2, whose 736 gates had already removed most
branch heads, the routed gain was 0.35 mW.

Attempt 5 (commit 7e0c523) added attempt 3's change to attempt 4. The same
placement came out, 300 ps short at placement, but with the new tree the
repairs closed it within the band (64.6%), and full load fell to 41.48 mW.
The placed WNS misses the -40 ps aim by far more than in release 1.0 (the
worst path runs from a bank's continuation queue read pointer to its lane
room flag), and the repairs after the tree take the SLVT share to 11.9%.
Sign-off's own timing of this layout gave setup slack of +19.1 ps at SS and
hold slack of +7.7 ps at FF in ``func``, against +29.9 and +7.1 ps for
attempt 4. Attempt 5 is the layout of release 1.1, since it meets the power
target with 1.2 mW to spare where attempt 4 met it by 0.05 mW.

3. Gate-open shares
===================

The share of cycles in which each RTL clock gate is open, from the RTL runs,
is given in the following table for full and quarter load. The figures are
means over the banks and pairs.

=======================================  ===========  ===========
Gate                                     Full load    Quarter load
=======================================  ===========  ===========
Bank gate                                97.7%        54.7%
Pair gate                                100%         88.3%
Crossbar centre, header merge            100%         97.2%, 44.1%
Request and acknowledgment intakes       100%         43.6%, 43.7%
Completion merge                         64.8%        19.7%
Request, acknowledgment and lane FIFOs   25.0%        6.3%
Completion FIFO                          10.3%        2.6%
Continuation FIFO                        1.8%         0.2%
Park queue, regeneration, expiry FIFOs   0%           0%
Head and armed flag groups               3.2%, 6.5%   0.8%, 1.6%
SRAM port gates                          about 26%    about 6.3%
=======================================  ===========  ===========

The bank gates are open in nearly every full-load cycle, so what lies under
them directly is clocked every cycle; the new FIFO gates are open in a
quarter of the cycles at full load. The inferred gates follow their
registers' enables and are not annotated one by one.

4. What limits the rest
=======================

After attempt 5 the largest parts are the data logic (18.5 mW), the
registers' data (7.5 mW), the clock buffers (8.2 mW) and the register clock
pins (6.3 mW).
The pipeline registers of the banks are loaded with each event, about half an
event a cycle a bank at full load, and the crossbar and header merge carry
one request and one acknowledgment each cycle. 3.1 mW drive the block's
output ports (the header and completion words with 5 fF each), which toggle
with the traffic itself.

5. What was not checked
=======================

- The tree settings were studied on the r17 placement at the tree stage,
  with wires estimated from placement, and confirmed only as attempts 4 and 5
  on routed layouts.
- Attempt 3 and attempt 5 share one placement, and no setting was tried to
  bring that placement back to the -40 ps aim.
- The inferred gates' open shares were not measured one by one.
