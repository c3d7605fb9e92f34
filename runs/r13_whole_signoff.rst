=====================================
r13: Whole sign-off on commit c4801e7
=====================================

The sign-off command ran whole (``-j 8``) on the layout of commit c4801e7,
built from a clean build folder with 8 layout threads. The RTL is that of run
r11, and the layout is the same to the last figure. The run took 50 minutes.

It failed one check, gatesim. Every other check passed or did not apply:
lock, rebuilt, size, placement, structure, design, grid, bench, equiv,
crossings, coverage, lvs, electrical, parasitics, corners, slack, macros,
power, rtl, ir, routing, exceptions, clocks, constrained, sdc, drc, mutants and
goals. Frozen, antenna, levels and faults do not apply, and record only wrote
its figures, since no earlier record existed.

==============================  =========================================
Figure                          Result
==============================  =========================================
Setup slack, worst mode         +22.0 ps
Hold slack, worst mode          +7.8 ps
Clocks                          16 of 16 items
DRC                             3 of 3 items, on 162 of 806 windows
Mutants                         27 of 30 overall, 14 of 20 in control
Gate-level simulation           23 of 24 items
==============================  =========================================

The gate-level run of the idle test on the final netlist failed at every
start state with "output activity in the idle window" at cycles 5,556 and
5,557. In the final netlist each ``scan_out`` bit is the last flop of a chain,
which changes with function data. The timer visits to words whose armed bit
was still set after the last acknowledgment (DR-28) changed such a flop in
the idle window, where the RTL ties ``scan_out`` low and shows nothing. The
fix of DR-28 in commit 249f074 leaves no register of the RTL changing in the
idle window (the idle activity dump shows only ``clk`` and ``hclk``), so the
next whole run on that commit is to show the check passing.
