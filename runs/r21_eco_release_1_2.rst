==========================================
r21: Functional ECO of release 1.2
==========================================

Release 1.2 changes one rule of the context bank: a repeated sequence-error
NAK of the oldest PSN only acknowledges (specification, section 3.7). The
change is made as an ECO on the signed-off layout of release 1.1 (commit
7e0c523, run r20), whose sources stay as they are. ``make eco-gds`` on commit
1565982 synthesized the patched RTL with the project's synthesis script,
derived the patch, and placed, routed and filled it on the 1.1 database
(``build/flow/final.odb``, which ``make`` rebuilt byte for byte equal to
run r20's DEF and netlist). Release 1.1 holds no spare cells, so this is an
all-layer ECO that keeps the placement: the new cells take free sites, and
the router may move any wire.

1. Finding the changed logic
============================

Gate and net names differ between the two syntheses, so the changed logic is
found by register and macro pin. The register-paired equivalence check of the
1.2 synthesized netlist against the 1.1 layout netlist lists 3,327 endpoints
that differ: 3,072 lane FIFO entry bits, the continuation FIFO, the B3 state
and timer words, the pending set and clear, the credit count and the clock
gate enables behind them, in all four banks, and seven head-key bits of one
bank's expiry queue. Those seven differ only in states that no run reaches
(a read past the end of the queue, where each synthesis picks its own
value), but the check compares every state, so they are patched as well.

Copying the cone of each endpoint would copy the whole lane data path. The
patch tool (``flow/eco_patch.py``) instead looks, a few gates upstream of
each endpoint, for a point of change: a layout net whose loads, moved to a
copy of one new net's cone, make every endpoint behind it equal on every
simulated pattern. Random patterns rarely reach a NAK that the rule treats
as repeated, so each round's patched netlist goes back to the check, and the
difference that it finds comes back as patterns (the state itself, variants
with a few bits flipped, and the same turned to every bank). Make's run took
two rounds, as the following table shows.

=====  ==========================  =====================================
Round  Endpoints that differ       Patterns added, from a difference at
=====  ==========================  =====================================
0      3,327 (1.1 layout)          bank 3 continuation FIFO entry
1      801                         bank 3 lane FIFO clock gate enable
2      0 (equivalent)              --
=====  ==========================  =====================================

The patch is four points of change of about 800 endpoints each, one a bank
(the rewind descriptor's way into the lane FIFO), and a dozen small ones. It
adds 113 cells and removes 48 cells that only the old logic read, and moves
26 inputs to new nets. A check of the tool was seen to fail: a version that
copied cones down to nets that only simulated alike left 33 endpoints of the
patched netlist different from the new one, and stopped.

2. Layout
=========

``flow/10_eco_place.tcl`` removes the fill, applies the patch, places each
new cell at the centre of the cells that it connects to and legalizes the
new cells with every other cell locked (largest move 3.7 um).
``flow/11_eco_route.tcl`` reroutes the 351 nets whose pins changed, repairs
on extracted wires with every cell of release 1.1 marked dont_touch, routes
the repairs, refills and writes the views. The stage had a fall-back that
swaps base cells on short paths to their SLVT twin of the same size; it was
not needed. The figures of the flow's own timing are given in the following
table.

==================================  ===============  ===============
Figure                              1.1 (r20)        1.2 ECO (r21)
==================================  ===============  ===============
Setup slack after the ECO route     --               -32.3 ps
Setup slack after repair            +4.0 ps          +4.5 ps
Hold slack                          +7.8 ps          +7.8 ps
Buffers added by repair             --               38
Patch cells resized by repair       --               3
Router violations, after fill       0                0
==================================  ===============  ===============

An earlier patch of 318 cells, which copied five endpoints of one bank whole
because the search had not found their point of change, ended at -17 ps
after repair and SLVT swaps: its copies loaded the bank's B2 forwarding
flop, which starts a critical path into the park queue's clock gate. The
search now copies an endpoint only when the check lists it twice after a
point of change was tried for it.

3. Checks
=========

The routed ECO netlist is proved equal to the patched RTL by the
equivalence check (``make equivalence-eco``, scan held off), and equal
register by register to the patched synthesis. The project's checks on the
ECO layout (``make eco-checks``) passed: scan shift on 16 chains (2,563
chain edges), the four-state reset check on the patched RTL, the SLVT share
(9.2%), the utilization (64.6%) and the clock tree (insertion 254 to 300
ps, skew 45.8 ps, slew 51.9 ps, port registers within 21.8 ps, as in 1.1).
The sign-off of the ECO configuration and the power of the three workloads
are in run r22.

4. Faults of the make rules
===========================

The first runs of ``make eco-handoff`` rebuilt parts of release 1.1, and were
stopped. The hand-off's own sub-make gets no ``-o`` from make, so with the
ECO folder as ``FLOW_DIR`` it began the 1.1 stages there; ``HANDOFF_OLD`` now
carries the files to keep. The ECO's check variables also set ``RTL_FILES``
to the patched files, which made the 1.1 synthesis run again from the patched
RTL into ``build/synth``; that variable is no longer set, and the 1.1
synthesis was put back from run r20's build, identical to what ``make``
writes. The 1.1 stages from the floorplan to scan stitching were rebuilt
from it, with DEFs equal to run r20's; the routed 1.1 database and the ECO
layout were not touched. The two hand-off steps that had finished before
(the standalone SDC files and the SS timing view) and the power of the
three workloads were kept, and the rest of the ECO's hand-off did not run.
