=====================================
r06: CI flow after the bank fixes
=====================================

The CI flow of r04 ran again on a clean checkout of commit bc64428, with the
bank fixes of r05. The testbench passed all twelve runs through the sign-off
command. Synthesis gave 117,898 standard cells, 2,970 more than r04, from the
deeper completion and expiry queues and the record of queued requests. The
core came out at 634.50 x 126.90 um at 61.6% utilization.

Placed timing at the slow corner improved from -577.2 ps to -255.7 ps WNS,
with TNS about the same (-671.1 ns against -661.5 ns). Exact output
reservations took logic out of the arbiter's path, and the worst paths are
still inside the banks. Hold at the port inputs stays at -8.2 ps with ideal
clocks. The floorplan check, the scan shift through all 16 chains, the reset X
check and the early sign-off passed. The equivalence check of the stitched
netlist was again inconclusive within its CI budget and is listed in
``signoff/pending``.
