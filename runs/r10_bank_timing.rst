=======================================
r10: CI flow after the bank timing work
=======================================

The CI flow ran on a clean checkout of commit 1ef4aee, which registers the
bank's select conditions (review row DR-31) and carries the new testbench
checks and the equivalence setup. It passed in 9 min 55 s.

Synthesis gave 99,910 standard cells (32,903 flops), 4.9% more than r07.
The core is 610.2 x 122.0 um at 61.6% utilization. The testbench passed all
twelve runs, the scan shift passed through all 16 chains, the reset X check,
the floorplan check, the SLVT share (3.7%) and the early sign-off passed. The
stitched netlist was proved equal to the RTL (exit 0), which it had never been
within its budget before.

The following table compares the placement of r07 with this run, both with the
committed floorplan of their commits.

=========================  ===========  ===========
Figure                     r07          r10
=========================  ===========  ===========
Standard cells             95,263       99,910
Placed WNS (ps)            -146.2       -74.8
Placed TNS (ns)            -69.0        -0.9
Hold, ideal clocks (ps)    -8.2         -7.7
Equivalence                inconclusive proved
=========================  ===========  ===========

The two worst paths run from the issue decision to the registered room flags
of bank 3's completion and lane FIFOs (-74.7 and -46.7 ps). The same RTL placed
at -14.7 ps with 4 failing endpoints with the floorplan and grid changes then
in work for routing, so the figure depends on the floorplan by some 60 ps.
