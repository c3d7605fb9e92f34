=================================
r11: First clean routed layout
=================================

The flow ran from synthesis to the merged GDS on commit 3b8ded5 in 5 min 42 s
with 8 threads. It is the first layout of the reworked bank to pass detailed
routing, after the floorplan, grid, scan and tree changes of commits f5e9e58 to
08b97c2 and the reset synchronizer change of 8a9248e.

An earlier routed trial, before the bank rework, had ended with 1,161 router
violations, nearly all at the state macros' pin edges. M5 power straps ran in
the 2 um halo about 0.85 um from the pin edge, and the router dropped V4 vias
onto the pins whose enclosure reached the macros' own supply bars. The grid
now keeps a strip 2 um either side of every pin edge free of M5 straps, a V4
blockage over each pin column forces access along M4, and macros placed back
to back stand two sites apart. The scan chains are stitched within each clock
branch, which cut the hold buffers on scan inputs from 9,678 to about 370.

The following table gives the routed figures at the slow corner unless a row
says otherwise. Slack is the flow's own timing with extracted parasitics.

=================================  ===============================
Figure                             Result
=================================  ===============================
Standard cells, synthesized        99,325
Standard cells, final              117,254 (SLVT 4.2%)
Fill, decap and tap cells          159,656
Core, utilization                  610.2 x 122.0 um, 64% placed
Clock tree, ``clk``                latency 282 to 312 ps, skew 30.2 ps,
                                   largest register slew 63.9 ps
Hold buffers                       2,484
Global route overflow              0 (20.99% of the resources used)
Router violations after fill       0
Antenna violations                 0
Setup slack                        +13.4 ps
Hold slack                         +7.9 ps
=================================  ===============================

The SRAMs appear as empty cells in the GDS, because the kit has no layout for
them. The whole sign-off run on this layout is recorded below as far as it
went.

The project's power script (``make power``) ran on the routed netlist with
its parasitics at the typical corner, with register activity from the three
workload runs on the RTL. The following table gives its result in mW.

==========  ==========  =============  =====  ===========  ======  =======
Workload    Sequential  Combinational  Clock  Cells        Macros  Of full
==========  ==========  =============  =====  ===========  ======  =======
Full        19.7        17.5           16.7   53.9         61.8    100%
Quarter     9.0         4.2            11.1   24.3         17.1    45.0%
Idle        1.0         0.3            1.8    3.1          3.1     5.8%
==========  ==========  =============  =====  ===========  ======  =======

Idle meets its 15%, but quarter load misses its 40%. Clock power is the
largest part of the quarter figure (11.1 of 24.3 mW) and falls by only a
third from full load, so the coarse gates stay open in more quarter-load
cycles than the traffic needs; which enables hold them open was not yet
traced. The miss is listed in ``signoff/pending``.

The first whole run of the sign-off command on this layout started with
``-j 4``. When this record was written it had passed lock, rebuilt, size,
placement, design, structure, grid, crossings, lvs, equiv, rtl, coverage,
power, macros, electrical, parasitics, slack (39 of 39 items, both modes,
both corners), corners, bench and ir (VDD 1.22%, VSS 1.20%, against 2.4%),
and had failed none. Frozen and antenna do not apply. The drc, routing,
clocks, gatesim, mutants, sdc, constrained, exceptions, goals and record checks
had not finished, so the run has no verdict, and runs/signoff.csv, which the
record check reads, does not exist yet.
