==================================
r12: CI through detailed routing
==================================

CI ran on a clean checkout of commit 9516f8a, the first with the flow through
detailed routing and fill, the testbench's mutants, the routed-layout check,
the bump check and equivalence of the routed netlist. Every part passed.

The layout is the same as run r11's to the last figure: 99,325 synthesized
cells, 0 router violations, routed setup slack +13.4 ps and hold slack +7.9 ps
in the flow's own timing, tree latency 282 to 312 ps with 30.2 ps of skew.
The mutants check caught 27 of 30 mutants overall and 14 of 20 in control
logic, the second exactly at its bar of 70%. The routed netlist was proved
equal to the RTL, and the SLVT share of the routed netlist is 4.2%.

At placement, before the clock tree and the repairs that follow it, the
worst slack is -47.1 ps (TNS -5.8 ns, hold -7.0 ps with ideal clocks), 7 ps
short of the -40 ps aimed at for that stage. The routed design meets setup and
hold in the flow's timing, and the sign-off command's slack check passed at
every corner in both modes on run r11's layout.
