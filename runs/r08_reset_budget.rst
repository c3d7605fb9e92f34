================================
r08: Reset pin budget
================================

Run r07's paths from ``rst_n`` missed by up to 61 ps at placement, and a
routed trial before the bank rework had missed by 425 ps on them. Each of
them starts at the pin with an input delay of 400 ps, passes the reset
synchronizer's asynchronous clear and reaches a gate enable, a register of
the configuration unit or a port mask. A second kind passes the scan bypass
select, which synthesis had merged into the logic behind it, so the case
analysis on ``scan_mode`` no longer cuts it.

The reset is asynchronous, so the 400 ps of input delay had no basis. The
input delay of both reset pins is now 0 and the one-period bound covers the
whole path from the pin. A trial that bounded the assertion paths alone to two
periods with ``set_max_delay -to`` the flops' D pins was dropped, because
synthesis then found no enable that it could take for a clock gate (54 gates
instead of 1,960, and 138,620 cells).

The following table gives the placement of the r07 netlist with the old and
the new constraints, at the slow corner.

=============================  ===========  ===========
Figure                         Before       After
=============================  ===========  ===========
Worst ``rst_n`` path (ps)      -61.0        +141.5
Placed WNS (ps)                -146.2       -67.7
Placed TNS (ns)                -69.0        -11.3
Failing endpoints              about 2,000  807
=============================  ===========  ===========

Placement repair no longer spends its effort on the reset paths, which
explains most of the gain inside the banks. The static IR drop of this
placement at the estimated full-load power (272 mW, of which 72 mW in the
macros) is 0.98% on VDD and 0.99% on VSS against 2.4%.
