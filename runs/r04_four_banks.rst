======================================
r04: four banks through scan stitching
======================================

The CI flow ran at ``BANKS`` = 4 on a clean checkout of commit 7944964: testbench through the sign-off command,
synthesis, floorplan, power grid, placement, scan stitching, the floorplan,
scan-shift and reset X checks, the early sign-off on the stitched design and
the equivalence check of its netlist.

The following table gives the figures.

==============================  =======================================
Figure                          Value
==============================  =======================================
Standard cells (synthesis)      114,928, of which 39,401 flip-flops
SLVT share (synthesis)          17.5%
Core                            629.10 x 125.82 um (79,153 um2)
Utilization                     61.9% floorplan, 63.7% placed
WNS, func, SS, placed           -577.2 ps
TNS, func, SS, placed           -661.5 ns
Hold, ideal clocks              -8.2 ps (port inputs)
Floorplan check                 9 passed, 0 failed
Scan shift                      16 chains pass; a cut chain fails
Reset X check                   no unknown control output
Early sign-off                  placement, exceptions, constrained and
                                sdc pass
Equivalence                     inconclusive
==============================  =======================================

The SRAM enable counts came from a separate run of the workload activity
script on the same RTL. Idle had no enable, and quarter load had 24.8% of the
full-load count. The full-load dump was taken from the failing workload run,
so that figure is an estimate.

Failing paths
=============

The worst paths all run inside a bank, from the B1 event register through
the B2 compute to the ring write buffer::

   g_bank[3].u_bank.b1_event[238] -> g_bank[3].u_bank.buffer[0][266]  -577.2 ps

At four banks each bank serves twice the connections, and the B2 logic is
the same depth as in r02. A rework of the bank that carries only the fields
each stage needs and moves the window checks and last-PSN compares into B1 was
started in a scratch copy. It brought the bank from 23,748 to 19,162 cells
by synthesis, but it was not checked against the testbench and did not land.

The reset pin still reaches the port handshake masks through the
asynchronous clear of the reset synchronizer's last stage (-351 ps against
the 800 ps bound less the output budget).

Equivalence
===========

The first attempt ended inconclusive because no reset was named. With both
resets named, the checker used up its 1,718 s search budget without relating
the registers, and asked for ``unset_registers: chosen_after_reset``. The
miss is listed in ``signoff/pending`` and CI gives the check 600 s.
