=====================================
r07: CI flow after the bank rework
=====================================

The CI flow ran on the work tree of commit abd37a5, which reworks the context
bank (review rows DR-26 and DR-27). The testbench passed all twelve runs
through the sign-off command with the same figures as r05: 1,000 requests and
1,000 acknowledgments per 1,000 cycles and 14 cycles from NAK to the first
replayed header. ``make model`` found no error in any of its four runs.

Synthesis gave 95,263 standard cells, down from 117,898 in r06, of which
31,859 are flops (1,960 clock gates). The core shrank with it to 604.8 x
121.0 um at 61.6% utilization. The banks lost their forwarding registers for
ring words and most of their queue entry width.

The following table compares the two CI runs at the slow corner.

=========================  ===========  ===========
Figure                     r06          r07
=========================  ===========  ===========
Standard cells             117,898      95,263
Core (um)                  634.5 x 126.9  604.8 x 121.0
Placed WNS (ps)            -255.7       -146.2
Placed TNS (ns)            -671.1       -69.0
Hold, ideal clocks (ps)    -8.2         -8.2
SLVT share                 15.4%        5.7%
=========================  ===========  ===========

The worst paths now start at the completion FIFO's count in B0: the room check
feeds the select, and the select drives the queue pops, the macro addresses and
the ring write data (about 20 gates and a fanout of over 30). The floorplan
check, the scan shift through all 16 chains, the reset X check, the SLVT
share and the early sign-off passed. Equivalence of the stitched netlist was
again inconclusive within its 600 s and is listed in ``signoff/pending``. The
CI run took 17 min 26 s.
