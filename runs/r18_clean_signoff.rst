=================================================
r18: Clean sign-off of release 1.0 with patience
=================================================

Release 1.0 (commit 2041709) passed sign-off in run r17, but a later clean run
of ``make signoff`` from commit 593cfa5 on another machine of the project's
kind failed. That run had an empty build folder, the default job count of six
and the locked limits beside the checkout. Its report gave these lines:

.. code-block:: text

   SIGNOFF FAIL courser_rtx (not signed off): 29 passed; failed: gatesim;
     not applicable: frozen, antenna, levels, faults
   final/test=timeout: fails from seed1, seed2, seed3, ones: no verdict after 20 minutes
   (exhaust, backpressure, config, reset, park, order, seeds: not run,
    since test=timeout.seed2 had timed out)

Every gate-level run of the synthesized netlist passed there. The logs gave
about 270 ns/s for the synthesized netlist and 73 ns/s for the final one, so
``test=timeout`` (133 us) needed about 30 minutes on the final netlist against
the command's 20. The whole target took 3 hours 10 minutes, the command alone
7,925 s. Everything else agreed with run r17. The pass of r17 had rested on
the speed of one machine, and it was not reproduced by a clean run until the
fix below.

1. Why the final netlist simulates slower
=========================================

Run r17's logs show the same ratio on this machine: the synthesized netlist
ran at 1.1 to 1.4 us/s and the final one at 240 to 290 ns/s, 4.6 times slower
for 1.2 times the cells. The longest runs of the final netlist were
``test=seeds`` (149 us, 575 s) and ``test=timeout`` (133 us, 496 s). The cause
was found by profiling ``test=nak`` on both builds of run r17 and by
rebuilding the final netlist's simulation with one change at a time.

=====================================================  ==========  ==========
Build of ``test=nak`` (3 us)                           Wall time   Speed
=====================================================  ==========  ==========
Synthesized netlist (r17)                              3.6 s       923 ns/s
Final netlist (r17)                                    14.7 s      229 ns/s
Final netlist, ``scan_en`` tied to 0 in the netlist    11.9 s      284 ns/s
Final netlist, each scan cell replaced by its D input  4.1 s       819 ns/s
=====================================================  ==========  ==========

The clock tree is not the cause. The sign-off's flattened netlist carries no
clock buffers, and both netlists have the same 2,260 register clock nets and
2,296 clock-gate latches. The cause is the scan flops. Each scan cell's next
state names the scan input, which is the previous register of its chain, and
the chains run across every clock gate. The simulator then computes each
register's next state on its own instead of in groups that share a clock. The
profile shows 78% of the time in that part of the schedule (37% for the
synthesized netlist), with 68,916 trigger tests per evaluation against 5,764.
With ``scan_en`` tied low the scan input is still named, because the simulator
does not reduce the cell's function, so that build gained only 7%. With the
scan inputs removed the final netlist runs within 13% of the synthesized one.
The scan cells are part of the design, and sign-off holds ``scan_en`` from the
testbench, so the runs keep this cost. The fix is in the configuration.

2. Fix
======

The configuration sets ``patience = 5``, which multiplies every tool's
time-out by five. The worst run on the slower machine is ``test=seeds`` on the
final netlist, at about 2,040 s (149 us at 73 ns/s). A gate-level run now has
6,000 s, 2.9 times that estimate. Four (4,800 s, 2.35 times) would also leave a
factor of two, but with little room for a slower share of the machine.

The job count was raised from six to eight. Twelve copies of the final
netlist's ``test=nak`` ran side by side at the speed of one (13.6 s against
13.2 s, about 26 MB each). A first clean run with twelve jobs was killed by the
kernel for memory at 37 minutes, while other layout and power work ran beside
it: the command's own process held 12 GB and each of its timing checks up to
2.7 GB. Eight jobs leave room for the checks that take memory.

3. Run
======

``make signoff SIGNOFF_RECORD=--record`` ran on commit 3fafff8 from a clean
checkout and an empty build folder, with the locked limits beside the
checkout and an empty ``HOME``. Layout and power runs of the next job shared
the machine (15 cores, 47 GB) for part of the time. The target took 95.6
minutes (5,737 s) and exited 0: synthesis and the layout to GDS took 4.7
minutes, the hand-off views and their power 19.1 minutes, the sign-off
command 67.0 minutes (4,019 s) and the project's own checks 4.9 minutes.

The verdict is SIGNOFF PASS, with 29 checks passed. Frozen, antenna, levels,
faults and record did not apply, and the lock check applied and passed. Every
figure equals run r17's, since the design and the layout are those of commit
2041709, and the record check rewrote ``runs/signoff.csv`` with the same
content. The project's own checks all passed (scan shift, four-state reset,
SLVT share, utilization, equivalence of the routed netlist, clock tree, power
and SRAM enables).

The gate-level runs took these times on the final netlist. The longest run
used about a tenth of its time-out.

=====================================  ============  ==========  ===========
Run, final netlist                     Simulated     Wall time   Speed
=====================================  ============  ==========  ===========
``test=seeds``, slowest start          149 us        618 s       244 ns/s
``test=timeout``, slowest start        133 us        552 s       241 ns/s
Time-out of a run (patience 5)         --            6,000 s     --
=====================================  ============  ==========  ===========

The command prints the time at which each check ended, counted from its
start. These times are given in the following table, in seconds, with the
runs of the slower machine where the filed report gave them.

=============  ========  =============================  =================
Check          Ended at  Slower machine, 6 jobs         Status
=============  ========  =============================  =================
mutants        4,019     --                             pass
drc            3,828     --                             pass
routing        3,673     --                             pass
gatesim        3,407     6,776 (failed, time-out)       pass
clocks         2,772     --                             pass
sdc            2,773     --                             pass
constrained    2,772     --                             pass
exceptions     2,771     --                             pass
ir             2,412     --                             pass
power          1,971     4,884                          pass
macros         1,649     --                             pass
rtl            1,002     --                             pass
slack          912       --                             pass
corners        912       --                             pass
parasitics     905       --                             pass
electrical     899       --                             pass
lvs            881       --                             pass
equiv          318       --                             pass
crossings      292       --                             pass
coverage       238       --                             pass
grid           120       --                             pass
bench          111       --                             pass
structure      80        --                             pass
placement      65        --                             pass
design         57        --                             pass
size           45        --                             pass
antenna        35        --                             not applicable
=============  ========  =============================  =================

The lock, rebuilt and goals checks ended at once, and frozen, levels, faults
and record did not apply. On the slower machine the command took 7,925 s and
the whole target 3 hours 10 minutes. With patience 5 and eight jobs the
gate-level part there should take roughly the 3,407 s measured here times the
machine's speed ratio (about 3.4 for the final netlist), well inside the
time-outs, but the project has not run it there.

4. What was not checked
=======================

- The run was not repeated on the slower machine, so the factor of 2.9 rests
  on that machine's simulation speeds as reported.
- The first clean run with twelve jobs (commit cf26348) was killed by the
  kernel for memory after 37 minutes and gave no verdict. Its figures were not
  used.
- The peak memory of a run with eight jobs and nothing beside it was not
  measured. With the next job's runs beside it the machine's memory filled
  once, and the kernel ended two of those power runs, not the sign-off, whose
  processes were set to be chosen last.
