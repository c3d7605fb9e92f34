=======================
Courser-RTX scan chains
=======================

Courser-RTX has full scan. Synthesis maps every flop to a ``DFFHQNx*`` cell,
placement swaps each one for its ``SDFHx*`` twin after the floorplan, and the
scan stage stitches the scan flops into 16 chains by their placed location
after detailed placement. Every flop of the block is in a chain except the four
flops of the two reset synchronizers. The 24 SRAM macros are not in any chain,
and the flops at their pins are scanned like all others. Every clock gate is an
``ICGx*`` cell whose test enable is ``scan_en``.

1. Ports
========

The scan ports stand on the east edge, in the stretch beside the north channel.
They are listed in the following table.

=================  =====  ===================================================
Port               Width  Function
=================  =====  ===================================================
``scan_en``        1      Selects SI at every scan flop and holds every clock
                          gate open
``scan_mode``      1      Holds the reset synchronizers released, so that
                          ``rst_n`` and ``hresetn`` have no effect
``scan_in``        16     Chain inputs, bit n feeding chain n
``scan_out``       16     Chain outputs, bit n driven by chain n
=================  =====  ===================================================

In functional mode both ``scan_en`` and ``scan_mode`` must be held at 0.

2. Chains
=========

Chains 0 to 14 hold the flops clocked by ``clk``, gated branches included, and
chain 15 holds every flop clocked by ``hclk`` (the AHB slave and the fabric
side of the crossing). No chain crosses clocks, and every scan flop shifts on
the rising edge. The ``clk`` flops are shared out so that the 15 chains differ
by at most one flop, or two where a synchronizer straddles the cut. The chains
of the layout of run r16 (34,681 scan flops) are given in the following
table.

=====  ========  =====  ==========  ====================
Chain  Clock     Flops  Band        ``scan_out`` gives
=====  ========  =====  ==========  ====================
0      ``clk``   2,307  1 (north)   complement
1      ``clk``   2,307  2           complement
2      ``clk``   2,307  3           complement
3      ``clk``   2,307  4           complement
4      ``clk``   2,307  5           complement
5      ``clk``   2,307  6           complement
6      ``clk``   2,307  7           complement
7      ``clk``   2,307  8           complement
8      ``clk``   2,307  9           complement
9      ``clk``   2,307  10          complement
10     ``clk``   2,307  11          complement
11     ``clk``   2,307  12          complement
12     ``clk``   2,307  13          complement
13     ``clk``   2,307  14          complement
14     ``clk``   2,308  15 (south)  true value
15     ``hclk``  75     AHB slave   complement
=====  ========  =====  ==========  ====================

Shift time is set by the longest chain, 2,308 cycles a load at 100 MHz
(23.1 us).

3. Order
========

The ``clk`` flops are cut into 15 bands of equal flop count from the north edge
to the south edge, one band a chain. Within its band a chain runs along the
long axis in an even number of strips, westward in the first and back eastward
in the next, so that it starts and ends at the east edge beside its pins. The
strip height follows the band's flop density. The ``hclk`` chain is ordered the
same way over the flops of the AHB slave. On the layout of run r16 the chains take
about 119 mm of wire between neighbours, 3.4 um a flop.

Each synchronizer keeps its two stages together in the chain, the first stage
followed by its own second stage. The first stage thus feeds only the second,
and no chain ends on a first stage, where ``scan_out`` would read a metastable
value. A hop of 5 um or more that starts at a flop whose functional path misses
setup is moved behind a buffer beside that flop, so the functional net carries
one short extra pin.

The scan stage writes the order as ``5_scan_chains.tsv`` beside the layout,
with one line a flop giving its chain, its clock, its position (0 next to
``scan_in``) and its instance name as the netlist spells it.

4. Shift
========

The chains shift with both ``scan_en`` and ``scan_mode`` at 1, ``rst_n`` and
``hresetn`` held high, and ``clk`` and ``hclk`` running at 100 MHz. The two
clocks may run in phase, since no chain crosses between them.

``SDFHx*`` has only the output QN, and each flop's SI takes the QN of the flop
before it, so the data are complemented at every flop. For a chain of L flops,
``scan_out`` shows after rising edge e the bit that ``scan_in`` held at edge
e - L + 1, complemented when L is odd. After a load of L edges, the register at
position p holds the bit applied p edges before the last, complemented when p
is odd.

5. Flops outside the chains
===========================

The flops left out of the chains are listed in the following table. None of
the kit's scan flops has an asynchronous clear, and in test mode ``scan_mode``
holds these stages released, so they take no part in a test and every
synchronous reset stays inactive.

===================================  ========  ==========================================
Flop                                 Clock     Role
===================================  ========  ==========================================
``u_rst_core.release_stage[1:0]``    ``clk``   Reset synchronizer of ``rst_n``, cleared
                                               asynchronously
``u_rst_fabric.release_stage[1:0]``  ``hclk``  Reset synchronizer of ``hresetn``, cleared
                                               asynchronously
===================================  ========  ==========================================

6. Verification
===============

The scan stage checks its own result before it writes the layout. It walks
every chain from ``scan_in`` to ``scan_out`` along SI and QN, and fails if a
chain mixes clocks, ends on a synchronizer's first stage, or misses a scan
flop, or if the SE pin of a scan flop or clock gate is not driven from
``scan_en``.

The shift simulation (``tests/scan_shift.py``, run by ``make scan-shift``)
runs the scan-inserted netlist with cell models made from the kit's Liberty
and the project's own SRAM models, starting from unknown state. It shifts
random data into all 16 chains at once for the longest chain's length plus 256
cycles, and compares every bit that leaves each ``scan_out`` with the bit
given L edges earlier, allowing for the complement. An unknown bit counts as a
miss. It also fails if the chain list and the netlist disagree on the scan
flops. With ``SCAN_CUT=n`` it leaves the SI pin of chain n's middle flop open.
The results on the current layout are given in the following table.

========================  ==========================================  ========
Run                       Result                                      Time
========================  ==========================================  ========
Scan stage                16 chains, every check passed               7 s
Shift, netlist as built   Pass, every chain, 5,093 edges              12 s
Shift, chain 7 cut        Fail, chain 7 only: 257 of 257 bits wrong   11 s
========================  ==========================================  ========

The simulation has no delays, so shift timing is left to the ``shift`` mode of
sign-off.

7. Chains traced from the layout
================================

A chain list can also be read back from a finished layout
(``tests/scan_trace.py``). Each chain is followed on the layout's netlist from
``scan_in[n]`` through the buffers, hold buffers, inverters and lockup latches
on its way to the SI pin of the next scan flop, and on from that flop's QN,
until it reaches ``scan_out[n]``. The clock of each flop is followed back
through buffers, inverters and clock gates to its port. Cell pins and their
directions come from the kit's LEF files. The list is written in the format
of section 3, and only when the trace holds. The trace fails if a chain does
not reach its own ``scan_out``, if it meets a flop twice, if a net on its way
reaches more than one scan input, or if a scan flop other than an unused spare
is on no chain.

``make scan-trace`` traces the final netlist and holds the result to the scan
stage's list, which it must equal line for line. ``SCAN_TRACE_CUT=n`` ties the
SI pin of chain n's middle flop to 0 in a copy of the netlist, and
``SCAN_TRACE_SWAP=n`` swaps the middle two flops of chain n in a copy of the
scan stage's list, and either must fail. A change that splices a spare flop
into a chain makes that chain one flop longer and flips its polarity, so an ECO
takes its own traced list (``make eco-scan-chains``, which writes
``scan_chains.tsv`` beside the ECO's final netlist) for its scan shift and
hand-off. The results on the layout of release 1.3 (run r26) are given in the
following table.

=======================================  ============================================  ======
Run                                      Result                                        Time
=======================================  ============================================  ======
Trace of the final netlist               Equal to the scan stage's list: 34,681 flops  6 s
                                         in 16 chains, 84 unused spare flops, 1,894
                                         buffers and inverters passed
Chain 7 cut (``SCAN_TRACE_CUT=7``)       Fail: chain 7 does not reach ``scan_out[7]``  10 s
                                         after position 1,152
Chain 7 swapped (``SCAN_TRACE_SWAP=7``)  Fail: lines 17,304 and 17,305 differ          6 s
Shift, final netlist, traced list        Pass, every chain, 2,563 edges                9 to 14 s
=======================================  ============================================  ======

A copy of the final netlist with ``spare_017_SDFHx1_0`` spliced into chain 3
after position 100 was also traced. Chain 3 then held 2,308 flops and gave the
true value at ``scan_out[3]``. The shift passed with the traced list, while
with the scan stage's list it stopped on the flop count. Copies with a flop
met twice, with a net feeding two scan inputs and with a spare flop put to use
outside the chains each failed the trace with its own message.
