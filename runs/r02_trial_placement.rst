=================================
r02: trial placement, 8 banks
=================================

The r01 netlist was placed at full size: floorplan sized from 62%
utilization, power grid to M9, tap cells, scan flip-flops swapped in, and
timing-driven global and detailed placement.

The following table gives the figures of the placement.

============================  ==========================
Figure                        Value
============================  ==========================
Core                          737.10 x 147.42 um
Utilization                   61.7% floorplan, 63.6% placed
WNS, func, SS                 -235.9 ps
TNS, func, SS                 -1,641 ns
Hold, ideal clocks            -8.3 ps (port inputs)
Trial global route            0 overflow, 1.9% of the die above 100%
Static IR at 272 mW           VDD 0.93%, VSS 1.06% (limit 2.4%)
============================  ==========================

The IR figure is an estimate: 200 mW spread over the cells by area, plus
5 mW per ring macro and 2 mW per two-port macro, fed from the bumps.

Failing paths
=============

About 15,700 endpoints failed, nearly all in the banks and the regenerator.
The worst paths had 25 to 30 logic levels with wire hops of 16 to 21 ps, so
the cause is logic depth, not placement. Three groups stood out::

   g_bank[1].u_bank.u_park.older -> u_ring.g_macro[0].u_macro    -233.4 ps
   u_hdr_merge...u_queue.rd_ptr  -> u_regen.u_rewind_queue.entry  -229.7 ps
   rst_n                         -> cpl_valid                     -235.9 ps

Fixes
=====

The bank's B2 stage is being split (window checks and last PSNs computed in
B1, the timer re-arm taken out of B2). The rewind and record items toward the
regenerator now leave the header merge from registers, and the port handshake
masks take the reset synchronizer's last flip-flop rather than the reset pin
(commit 5eecadc). Placement is to be repeated at ``BANKS`` = 4.
