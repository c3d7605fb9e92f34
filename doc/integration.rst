=============================
Courser-RTX integration notes
=============================

Courser-RTX is the retransmission engine of one port of the adapter, one flat
block (``courser_rtx``) in ASAP7 at 1.25 GHz. It sits between the send pipeline
to the north and the receive pipeline to the south, with its AHB-Lite slave on
the fabric clock at the west end. The adapter holds one engine a port. These
notes give what the adapter's top level receives and what it must meet. The
ports, words and registers are specified in *Courser-RTX interface and
behaviour*, and the design and its budgets in *Courser-RTX specification*.

Sections 1 to 10 describe release 1.1 (run r20). Release 1.2, an ECO of
that layout that changes one rule of the acknowledgment handling, is
described in section 11, and release 1.3, a new layout of release 1.2's
function with spare cells for later metal-only changes, in section 12, and
release 1.4, a new layout with the RNR rule of 1.4 and six mends at the
ports, in section 13, release 1.5, with the refusal at a full park queue,
in section 14, and release 1.6, with the mended close, in section 15. Each
figure names the run that made it. The SRAM macros have a typical view only,
so every figure that rests on them is marked as an estimate.

1. Views
========

``make handoff`` builds the views from a checkout, from the same finished
layout that sign-off reads, and gathers them in ``build/handoff``. They are
listed in the following table.

=============================  ===========================================================
File                           Contents
=============================  ===========================================================
``courser_rtx.gds``            Layout of the block, merged with the kit's standard cells
``courser_rtx.lef``            Abstract with the outline, signal pins, obstructions and
                               the supply pins on M8 and M9
``courser_rtx_ss.lib``         Timing view at SS, 0.63 V, 100 C
``courser_rtx_tt.lib``         Timing view at TT, 0.70 V, 25 C
``courser_rtx_ff.lib``         Timing view at FF, 0.77 V, 0 C
``courser_rtx.v``              Scan-inserted routed netlist
``courser_rtx_chains.tsv``     Scan chain order, one line a flop
``courser_rtx.spef``           Parasitics of the routed block, for every corner
``courser_rtx_func.sdc``       Constraints of the ``func`` mode, standing alone
``courser_rtx_shift.sdc``      Constraints of the ``shift`` mode, standing alone
``port_check.txt``             Port timing of each timing view against the flat block
``power/``                     Power of the three workloads, SRAM enables and the activity
``SHA256SUMS``                 Checksums of every file
=============================  ===========================================================

The kit has no layout for the three SRAM macros (``fakeram7_256x256``,
``fakeregfile_128x64`` and ``fakeregfile_64x64``). They stand in the GDS as
empty cells of their own names, as the block's sign-off reads them, and the
top's GDS merge must treat them the same way.

The kit has one set of extraction rules, and sign-off uses that one extraction
at SS, TT and FF, so one SPEF file serves every corner. It is the router's
extraction of the finished layout. Sign-off extracts the layout again in its own
way, which gave 9% less total capacitance on the layout of commit 4e18fba
(238.9 pF against 261.8 pF), so timing on this SPEF is slightly pessimistic.

Each timing view is written in a session with its own corner alone, from
constraints without a driving cell on the ports. Its setup and hold arcs carry
the block's on-chip derates, and its clock-to-output arcs are nominal, so the
top derates them as it derates its own cells. Paths through an SRAM macro are
timed on the macro's typical view with 10% derating each way, so the view's
minimum period (796 ps at SS, run r20, against 775 ps in release 1.0) is an
estimate. No port path
passes a macro, because every port is driven from or captured in a register.

The standalone SDC files source nothing. Every port delay is the budget of
section 3, given against the clock pin of a named reference register, the one
whose arrival is nearest the block's mean at every corner, as sign-off times
the budgets. The file's comments give that register's arrival after the edge
at the clock port, for a tool that needs the delays from the port edge alone.

The port timing of each view was checked against the flat routed block on 16
ports, setup and hold, with the same constraints on both sides. The results of
the hand-off build of run r20 are given in the following table.

======  ==========  ====================  =========
Corner  Port paths  Largest difference    Tolerance
======  ==========  ====================  =========
SS      32          0.48 ps               2 ps
TT      32          0.53 ps               2 ps
FF      32          0.68 ps               2 ps
======  ==========  ====================  =========

The check failed, as it must, on a view written from the layout after the clock
tree with estimated wires (25 of 32 paths beyond the tolerance, up to 31.3 ps)
and on the TT view taken for SS (32 of 32, up to 164.9 ps).

2. Outline and pins
===================

The die is 615.6 x 123.12 um (75,793 um2) and the core 610.2 x 122.04 um
(74,469 um2), 5:1 with the long edges facing the two neighbours. The final
cells and macros fill 64.6% of the core (run r20). The block is placed in
R0, so that its north pins face the send pipeline.

The pins stand on the edges given in the following table. Positions are in um
from the die's south-west corner, along the edge.

=====  ==================================================  =====  ====  ==============
Edge   Ports                                               Layer  Pins  Span (um)
=====  ==================================================  =====  ====  ==============
North  ``req_*``, ``hdr_*``, ``clk`` at 307.8, ``rst_n``    M5     454   276.0 to 359.7
       at 308.8
South  ``ack_*``, ``cpl_*``                                M5     132   276.0 to 359.7
West   ``ahb_*``, ``hclk`` at 78.2, ``hresetn`` at 97.4     M4     108   0.7 to 122.4
East   ``scan_en``, ``scan_mode``, ``scan_in``,             M4     34    105.5 to 122.4
       ``scan_out``
=====  ==================================================  =====  ====  ==============

3. Port budgets
===============

Every port of the block is driven from or captured in a register. Budgets count
from the mean clock arrival at the block's registers and assume a
``BUFx4_ASAP7_75t_L`` driver and a 5 fF load at each port. A ready takes the
budget of the neighbour that it faces. An input budget is the latest arrival at
the block's pin after the mean clock arrival, which the neighbour must meet
from a register. An output budget is the latest time at which the block's
output is valid at its pin, and the neighbour captures it in the rest of the
cycle. Every input has a minimum delay of 0. The budgets of the ``func`` mode
are given in the following table.

==================================================  =====  =========  =========
Ports                                               Dir    Clock      Budget
==================================================  =====  =========  =========
``req_valid``, ``req_data``, ``hdr_ready``          in     ``clk``    320 ps
``req_ready``, ``hdr_valid``, ``hdr_data``          out    ``clk``    360 ps
``ack_valid``, ``ack_data``, ``cpl_ready``          in     ``clk``    400 ps
``ack_ready``, ``cpl_valid``, ``cpl_data``          out    ``clk``    440 ps
``ahb_*`` inputs                                    in     ``hclk``   1.0 ns
``ahb_*`` outputs                                   out    ``hclk``   1.0 ns
``scan_en``, ``scan_mode``, ``scan_in[14:0]``       in     ``clk``    400 ps
``scan_out[14:0]``                                  out    ``clk``    440 ps
``scan_in[15]``, ``scan_out[15]``                   both   ``hclk``   1.0 ns
==================================================  =====  =========  =========

In the ``shift`` mode both clocks run at 10 ns, ``scan_en`` and ``scan_mode``
are 1, and every port has a budget of 3.0 ns each way, on ``clk`` for the
ports of the engine and chains 0 to 14 and on ``hclk`` for the AHB ports and
chain 15.

The send pipeline must also keep the request rules of section 2.1 of the
interface. The packets of a connection come in order, the packets of a message
are consecutive with offsets 0, 1, ... and the matching place, and the address
of the packet at offset k is the message's address plus k times the MTU. The
engine relies on these rules and does not check them. On a hold notice the
send pipeline must stop offering requests of that connection within 8 cycles
of the notice's transfer. From release 1.5 it must do the same on a refuse
notice, and then offer the named packet again with request bit 164 set,
followed by the connection's later packets (interface, section 3.3, and
section 14 below). It must have stopped offering requests of a connection
before a close of that connection is issued, except for the packets that it
offers again after a refusal. On every port a valid,
once high, stays high with its data unchanged until the transfer.

4. Clocks
=========

``clk`` (0.8 ns) enters at the middle of the north edge and ``hclk`` (2.0 ns)
on the west edge. The two need no phase relation, because every signal between
them passes the block's own synchronizers. The block's clock figures are given
in the following table.

==========================================  ===========================  ===============
Figure                                      Value                        Run
==========================================  ===========================  ===============
``clk`` mean arrival at the registers, SS   340 ps                       r20, sign-off
``clk`` mean arrival at the registers, TT   258 ps                       r20, sign-off
``clk`` insertion at the registers, TT      254 to 300 ps                r20
``clk`` skew, TT                            45.5 ps                      r20
``clk`` slew at the register pins, TT       51.9 ps (limit 60 ps)        r20
Port registers from the mean, TT and SS     21.8 ps and 24.6 ps          r20
==========================================  ===========================  ===============

The port budgets count from the mean arrival, so the top's tree must clock the
neighbours' registers at the time that ``clk`` reaches the block's pin plus
that mean. The timing views give the block's insertion delay as the clock
pin's latency.

5. Resets
=========

Both resets assert asynchronously and may be released at any time. The block
bounds every path from a reset pin to one ``clk`` period, and needs no timing
of the reset's edges at the pin. Each reset must stay low for at least the time
in the following table.

===========  ==================  ==================================================
Reset        Minimum low time    Note
===========  ==================  ==================================================
``rst_n``    16 ``clk`` cycles   ``req_ready`` and ``ack_ready`` rise 256 to 300
                                 cycles after release at ``BANKS`` = 4 (128 to 160
                                 at ``BANKS`` = 8), and AHB accesses get ERROR
                                 until then
``hresetn``  8 ``hclk`` cycles   Core traffic is not affected
===========  ==================  ==================================================

6. Scan
=======

The block has 16 scan chains, 15 on ``clk`` and one on ``hclk``, from
``scan_in[15:0]`` to ``scan_out[15:0]`` on the east edge. They shift at
100 MHz in the ``shift`` mode. The test pins are listed in the following table.

=================  =====  ===================================================
Port               Width  Function
=================  =====  ===================================================
``scan_en``        1      Selects the scan input of every flop and holds every
                          clock gate open
``scan_mode``      1      Holds the reset synchronizers released
``scan_in``        16     Chain inputs, bit n feeding chain n
``scan_out``       16     Chain outputs, bit n driven by chain n
=================  =====  ===================================================

In functional mode the top must hold ``scan_en`` and ``scan_mode`` at 0. The
four flops of the two reset synchronizers are not scanned. The chains of run
r20 hold 34,681 flops, as given in the following table. Every scan flop
inverts, so a chain of odd length gives the complement at ``scan_out``.

================================  ========  =====  ====================
Chains                            Clock     Flops  ``scan_out`` gives
================================  ========  =====  ====================
0 to 13                           ``clk``   2,307  Complement
14                                ``clk``   2,308  True value
15                                ``hclk``  75     Complement
================================  ========  =====  ====================

A load takes 2,308 cycles at 100 MHz (23.1 us). Run r20 shifted every chain
clean through the scan-inserted netlist. The order of each chain comes with the
netlist in ``courser_rtx_chains.tsv``.

7. Power grid and IR drop
=========================

The block's grid is given in the following table. M8 and M9 are dense
power-only meshes. The supply pins of the abstract are the straps of both,
and the top reaches the M9 straps from the bumps.

=====  ==========  ==========  ==========  ======================================
Layer  Direction   Width (um)  Pitch (um)  Use
=====  ==========  ==========  ==========  ======================================
M1     Horizontal  0.018       0.54        Rails of the rows
M2     Horizontal  0.018       0.54        Doubles the rails
M5     Vertical    0.12        2.7         Straps, and macro grids over their M4
                                           supply pins
M6     Horizontal  0.288       5.4         Straps
M7     Vertical    0.544       5.4         Straps
M8     Horizontal  1.6         5.2         Mesh and supply pins
M9     Vertical    1.6         5.2         Mesh and supply pins
=====  ==========  ==========  ==========  ======================================

Supply comes from bumps on a 50 um pitch, VDD and VSS alternating. The grid
assumes 39 bumps of 16 um in 13 columns and 3 rows, 20 of VDD and 19 of VSS. The
columns stand at x = 7.8 + 50 k um (k = 0 to 12) and the rows at y = 11.56,
61.56 and 111.56 um from the die's south-west corner. A bump carries VDD where
its column and row numbers, counted from 0 at that corner, add up to an even
number. Sign-off feeds each bump on the M9 straps of its net under the pad,
58 feed points a net.

The block's limit is a static drop of at most 3% per rail at 1.25 times
full-load power, which is 2.4% at the workload's power, measured from the bumps
above the block. Run r20 gave 1.20% on VDD and 1.18% on VSS (estimates, with
5 mW for each ring macro and 2 mW for each two-port macro added for IR). The
drop of the top level and the package up to those bumps adds to the block's,
so the top must hold its own share within whatever the chip's total allows
beyond the block's 2.4%.

8. Power
========

Power is reported for three workloads, at the typical corner, on the routed
netlist with its parasitics, with register activity from the testbench's runs
on the RTL. Full load offers one request and one acknowledgment each cycle over
random connections. Quarter load offers a quarter of that. Idle has the clock
running, no traffic and no timer armed. The register activity and the
enables of the RTL's clock gates come from those runs, and the rest is
propagated by the timer. The results of run r20 (release 1.1) are given in
the following table, in mW. The macro column rests on the SRAMs' typical view
and is an estimate.

==========  ==========  =============  =====  ======  ==================  =======
Workload    Sequential  Combinational  Clock  Cells   Macros (estimate)   Of full
==========  ==========  =============  =====  ======  ==================  =======
Full        13.8        18.3           9.4    41.5    49.5                100%
Quarter     3.9         4.5            4.2    12.6    10.2                30.3%
Idle        0.2         0.3            0.4    0.8     3.1                 2.0%
==========  ==========  =============  =====  ======  ==================  =======

The last column is the cells' share of their full-load power. The block's
targets are at most 42.7 mW at full load, at most 15% at idle and at most 40%
at quarter load, and all are met. Release 1.0 drew 50.2, 17.6 and 0.8 mW
(run r17). In run r20 no SRAM was enabled in
an idle cycle, and the quarter-load run enabled the SRAMs in 24.4% of the
full-load count, against a limit of 30%, as in release 1.0. Sign-off's own power check of the workload
gave 123.4 mW in all (run r20, estimate), against 129.0 mW in run r17.

The ``power`` folder of the hand-off holds the summary and the report of each
workload, the SRAM enable counts of each workload (``sram_enables.tsv``), the
register activity that the power was computed from (``*.act``), and the
testbench's dump of each workload's window (``*.vcd.gz``) with the run's log.

9. Rules for the top level
==========================

The top level must meet the following rules.

- The block is placed in R0, with its north pins facing the send pipeline.
- No cell of the top is placed over the block and no signal crosses it. The
  abstract obstructs M1 to M9 over the whole outline, because the block's
  signals use M1 to M7 throughout and its supply mesh fills M8 and M9.
- The supply reaches the block from the bumps above it, at the positions of
  section 7, on the M9 pins. The IR figure holds only for that bump map.
- Each input is driven from a register through a driver no weaker than
  ``BUFx4_ASAP7_75t_L``, each output sees at most 5 fF, and both keep to the
  budgets of section 3.
- The neighbours' registers are clocked at the block's mean arrival
  (section 4). The top's own 5% cell derates apply to the views'
  clock-to-output arcs as to any cell, and no derate is added to their setup
  and hold arcs, which carry the block's own.
- ``scan_en`` and ``scan_mode`` are held at 0 in functional mode, and each
  reset is held for its minimum length (section 5).
- The top's GDS merge keeps the three SRAM macros as empty cells.

10. Status
==========

Run r20 ended SIGNOFF PASS with 29 checks passed, and every check of the
project's own passed on the final netlist, including the gate-level runs of
the synthesized and final netlists from every start state. Release 1.1 draws
less clock power than 1.0, and its clock arrives about 50 ps later at the
registers, which the views carry. The known limitations of the release stand
in its release note.

11. Release 1.2
===============

Release 1.2 changes the handling of a repeated sequence-error NAK. A NAK of
the oldest unacknowledged PSN that arrives while a retry count of its
connection is spent and the ack timeout code is not 0 only acknowledges: it
starts no rewind and takes no count, so a NAK that was already on its way
when a timeout rewind started no longer costs a retry or ends in an error
completion (*Courser-RTX interface and behaviour*, sections 4.1, 4.2 and
5.2). Every other NAK behaves as in release 1.1, and software sees no new
register, field or status.

The ports, their budgets, the pins, the outline, the abstract and the clock
tree are those of release 1.1, and every cell of release 1.1 keeps its
place. The ECO brings in 113 logic cells and 38 buffers in free sites of
the four banks' B2 stages, near the cells that they connect to, and removes
48 cells; 945 nets were routed again (runs r21 and r22). The changes to the
figures of sections 3 to 8 are within the rounding of their tables: setup
slack at SS +18.3 ps against +19.1 ps, hold unchanged, clock arrivals and
port spread unchanged, IR drop 1.20%, full-load cell power 41.5 mW with
quarter load at 30.3% and idle at 2.0%.

The views of release 1.2 are rebuilt from the ECO database by
``make eco-handoff`` into ``build/handoff_eco``, with the same files as
section 1, and were built so in the release run (run r23). The abstract and
the scan chain list are byte-equal to release 1.1's, so a top level that
placed and routed to release 1.1 keeps its placement, pins and scan
stitching. The standalone SDC files differ only in a comment, where the
``hclk`` register arrival at SS rounds to 181.3 ps in place of 181.2 ps. The
GDS, the netlist, the SPEF, the three timing views and the power view are
new and replace release 1.1's. Each timing view was written in a session of
its own corner, and its port timing lies within 0.48, 0.53 and 0.68 ps of
the flat block at SS, TT and FF. A top level that closed its timing on the
1.1 views should time again on the 1.2 views. The flat block's port slack
of the two releases (run r23) differs by at most 0.53 ps of setup and
0.32 ps of hold on the ``clk`` ports, and by up to 3.3 ps of setup and
2.9 ps of hold on a few AHB ports, which keep more than 240 ps of setup and
140 ps of hold at every corner; no run here has timed a top level.

12. Release 1.3
===============

Release 1.3 (commit 7276b3d, run r26) is laid out anew from release
1.2's function. Its ports, their budgets, the outline, the die and the
supply bumps are those of release 1.1, and each pin stays on its edge and in
its stretch of that edge (section 2). The floorplan stage places the pins
for the netlist that it reads, so 621 of the 730 pins moved along their
edges against release 1.2, by 3.6 um at the median and 56.2 um at most
(``req_data[13]``); a top level that routed to the 1.2 abstract must route
to the new pins. Every view of section 1 was
rebuilt by ``make handoff`` in the release run and replaces release 1.2's:
the GDS, the abstract (new obstructions over the new placement), the three
timing views, the netlist, the SPEF, the scan chain list, the standalone SDC
files and the power view. Each timing view was written in a session of its
own corner, and its port timing lies within 0.65, 0.65 and 0.68 ps at SS, TT and FF of the flat block.

The scan chains keep their count, lengths and polarity (section 6: 2,307
flops in chains 0 to 13, 2,308 in chain 14, 75 on ``hclk``), but their order
follows the new placement, so a top level takes the new chain list. The 84
spare flops are in no chain.

The port timing of the flat block moved with the new placement, as the
following table shows for the least slack of each group of ports at each
corner (run r23 for release 1.2, r26 for release 1.3, in ps).

=========================  ====================  ====================
Ports, corner              1.2 setup, hold       1.3 setup, hold
=========================  ====================  ====================
``clk`` ports, SS          4.5, 23.5             25.7, 23.2
``clk`` ports, TT          122.1, 15.6           128.9, 15.7
``clk`` ports, FF          168.2, 7.8            171.9, 7.9
AHB ports, SS              176.7, 33.7           166.0, 34.8
AHB ports, FF              464.9, 11.1           434.9, 12.0
Scan ports, SS             95.9, 59.6            80.8, 57.7
=========================  ====================  ====================

Single ports moved by up to 94 ps of setup and 80 ps of hold at SS on
``clk`` and more on the AHB and scan ports, which keep over 80 ps of setup
and 12 ps of hold. A top level that closed its timing on the 1.2 views must
time again on the 1.3 views; no run here has timed a top level.

The clock tree of ``clk`` at the typical corner has an insertion delay of
253.8 to 298.8 ps (mean 282.6 ps), 45.0 ps of skew and 54.4 ps of slew at
most, with the port registers within 16.6 ps of the mean (``make
clock-tree``). Sign-off read a clock slew of 51.9 ps at TT and the port registers
within 19.6 ps of the mean at SS. The static IR drop is 1.20% on VDD and
1.17% on VSS (an estimate, section 7), and the cell power at the typical
corner is 41.6 mW at full load, 29.4% of it at quarter load and 1.8% idle,
with no SRAM enabled when idle (section 8 for the power view).

The spare cells are for a later change of this layout in the metal layers
alone. Their names are ``spare_NNN_KIND_I`` for island NNN (000 to 083),
cell kind KIND and index I, with ``spare_NNN_tielo`` and
``spare_NNN_tiehi`` the island's ties and ``spare_NNN_low`` the net that ties
its inputs low (specification, section 10.5, for the mix and reach). They
drive no net, are ``dont_touch`` except the flops, and sit in the netlist,
the GDS and the views; a top level leaves them as they are. A change that
uses them keeps the block's ports and abstract, and its views replace these.

13. Release 1.4
===============

Release 1.4 (commit 7bb2a95, run r29) is laid out anew from synthesis. Its
ports, their budgets, the outline, the die and the supply bumps are those of
release 1.3, and each pin stays on its edge and in its stretch of that edge
(section 2). The floorplan stage places the pins for the netlist that it
reads, so the pins move along their edges again; their positions were not
compared with release 1.3's. Every view of section 1 was rebuilt by
``make handoff`` in the release run and replaces release 1.3's. Each timing
view was written in a session of its own corner, and its port timing lies
within 1.36, 0.92 and 0.86 ps at SS, TT and FF of the flat
block.

The behaviour at the ports changes as follows (*Courser-RTX interface and
behaviour*, in the sections named).

- An RNR retry limit of 7 retries without limit, and the RNR count in a
  state read falls to 0 and stays there (section 4.1).
- An open or close follows every request of its connection that the request
  port took before the write to ``COMMAND``; such a request is numbered
  before the operation or dropped as a request of a closed connection, and a
  reopened connection never numbers it (section 8).
- A replay has finished, for a state read and for a close, only when its
  last header is in the header port register (section 4.1).
- A replay gives one header a cycle across message boundaries with no other
  traffic, and a NAK reaches its first replayed header within 16 cycles
  under the conditions of section 5.2.
- The engine takes one request and one acknowledgment a cycle over
  connections chosen uniformly at random from all 1,024 (section 5.1).

The scan chains keep their count and polarity, with an order and lengths
that follow the new netlist (section 6 and the chain list of the hand-off).
The scan shift passed through all 16 chains (2,672 chain edges), and the
84 spare flops are in no chain.

The clock tree of ``clk`` at the typical corner has an insertion delay of
274.4 to 324.3 ps (mean 294.1 ps), 49.9 ps of skew and 57.5 ps of slew
at most, with the port registers within 16.3 ps of the mean (``make clock-tree``). The static IR drop is 0.88% on VDD and 0.89% on VSS (an estimate,
section 7), and the cell power at the typical corner is 47.1 mW at
full load, 30.2% of it at quarter load and 1.8% idle, on the
workload that now spreads one-packet messages over all 1,024 connections,
with no SRAM enabled when idle and the quarter-load run enabling them in 25.3%
of the full-load count. The full-load figure is above the 42.7 mW that release 1.1
met on its workload of 64 connections; the two workloads differ, and the
old one was not run on release 1.4.

The utilization of the frozen core is 66.6% against the floorplan's 62%
within 3 points (design review, DR-68), and no top level has been timed on
the 1.4 views.

14. Release 1.5
===============

Release 1.5 (commit b30d297, runs r31 and r32, whose sources and layout scripts are those of 026cc1f) is laid out anew from synthesis. Its
ports, their budgets, the outline, the die and the supply bumps are those of
release 1.4, and each pin stays on its edge and in its stretch of that edge
(section 2); the pins move along their edges again, and their positions were
not compared with release 1.4's. Every view of section 1 was rebuilt by
``make handoff`` in the release run and replaces release 1.4's. Each timing
view was written in a session of its own corner, and its port timing lies
within 0.78, 0.69 and 0.58 ps at SS, TT and FF of the flat block.

The send pipeline must take the refusal of *Courser-RTX interface and
behaviour*, section 3.3, which is new in this release, and a top level must
pass two new fields between the block and the send pipeline:

- Request word bit 164, ``resume``, which the send pipeline sets on the
  packet that a refuse notice named when it offers that packet again.
- Header notice code 3, the refuse notice, with ``conn``, ``wr_index`` and
  ``offset`` of the refused packet.

On a refuse notice the send pipeline stops offering the connection within 8
cycles, as for a hold notice, and later offers its packets again from the
named one, in order, also after a close of the connection. No release notice
follows a refusal. In release 1.5 an open of a closed connection waits until
its refused packet has been offered again, and must be written only after
the request port has taken every packet that the send pipeline offers again
(section 4.4); release 1.6 moves that wait to the close (section 15). A send pipeline that leaves bit 164 at zero and never sees notice 3
works as before only while no bank's four park places fill, which
interface section 3.3 does not promise.

The other changes at the ports are these (interface, in the sections named).

- A bank parks at most 4 requests, and requests that do not park are taken
  whatever the park places hold, so a held connection never stops the
  request port (section 3.3).
- A rewind that waited behind other replays replays one header a cycle
  throughout, and the gap moves to between replays (section 4.1).
- The ``parked`` bit of a state read is also set while a refused connection
  drops its requests (section 6).

The scan chains keep their count and polarity, with an order and lengths
that follow the new netlist (section 6 and the chain list of the hand-off).
The scan shift passed through all 16 chains (2,472 chain edges), and the
84 spare flops are in no chain.

The clock tree of ``clk`` at the typical corner has an insertion delay of
283.4 to 334.4 ps (mean 308.9 ps), 50.9 ps of skew and 53.3 ps of slew at
most, with the port registers within 21.7 ps of the mean (``make
clock-tree``). The static IR drop is 0.88% on VDD and 0.89% on VSS (an
estimate, section 7), and the cell power at the typical corner is 47.0 mW at
full load, 30.5% of it at quarter load and 1.8% idle, with no SRAM enabled
when idle and the quarter-load run enabling them in 25.3% of the full-load
count. The full-load figure is above the 42.7 mW that release 1.1 met on its
workload of 64 connections; the two workloads differ, and the old one was
not run on release 1.5.

The utilization of the frozen core is 64.8% against the floorplan's 62%
within 3 points, and no top level has been timed on the 1.5 views.

15. Release 1.6
===============

Release 1.6 (commit 801923c, run r34) mends the close of a held or refused
connection (*Courser-RTX interface and behaviour*, section 4.4) and is laid
out anew from synthesis. Its ports, their budgets, the outline, the die and
the supply bumps are those of release 1.5. The pins stay on their edges and
in their stretches, and 639 of the 728 signal pins move along them against release
1.5, by 18.5 um at the median and 78.7 um at most, none changing layer
(run r34, ``make pin-compare``). Every view of section 1 was rebuilt by
``make handoff`` in the release run and replaces release 1.5's. Each timing
view was written in a session of its own corner, and its port timing lies
within 0.78, 0.67 and 0.64 ps at SS, TT and FF of the flat block.

The send pipeline's rules around a close change as follows (interface, in
the sections named).

- A close of a connection that holds parked requests or drops after a
  refusal waits until the parked requests have been flushed and the refused
  packet has been offered again with ``resume``, and the write to
  ``COMMAND``, with the AHB-Lite bus, waits with it. The send pipeline must
  offer refused packets again while the close waits, without waiting for a
  completion or header of the connection first (sections 3.3, 4.4 and 6).
- No refuse notice of a connection follows the completion of its close, so
  once the close has completed the send pipeline knows every packet that it
  must offer again. It writes the open only after the port has taken them
  (section 4.4).
- The send pipeline offers requests of an opened connection only once the
  write of the open has completed (section 4.4).
- Requests that reach the bank while a close waits complete as in the error
  state, with status 3 at a first or only packet, so a close can now give
  status 3 where release 1.5 gave 4 (section 8).
- Hold and release notices of a closed connection can still arrive after
  the close's or the open's write has completed while ``hdr_ready`` is low
  (section 4.4).

The scan chains keep their count and polarity, with an order and lengths
that follow the new netlist (section 6 and the chain list of the hand-off).
The scan shift passed through all 16 chains (2,472 chain edges), and the
84 spare flops are in no chain.

The clock tree of ``clk`` at the typical corner has an insertion delay of
267.5 to 308.5 ps (mean 284.6 ps), 41.0 ps of skew and 58.2 ps of slew at
most, with the port registers within 14.3 ps of the mean (``make
clock-tree``). The mean arrival is 24 ps earlier than release 1.5's, which
the views carry. The static IR drop is 0.88% on VDD and 0.89% on VSS (an
estimate, section 7), and the cell power at the typical corner is 45.4 mW at
full load, 30.8% of it at quarter load and 1.7% idle, with no SRAM enabled
when idle and the quarter-load run enabling them in 25.3% of the full-load
count.

The utilization of the frozen core is 64.4% against the floorplan's 62%
within 3 points, and no top level has been timed on the 1.6 views.
