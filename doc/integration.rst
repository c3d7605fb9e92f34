=============================
Courser-RTX integration notes
=============================

Courser-RTX is the retransmission engine of one port of the adapter, one flat
block (``courser_rtx``) in ASAP7 at 1.25 GHz. It sits between the send pipeline
to the north and the receive pipeline to the south, with its AHB-Lite slave on
the fabric clock at the west end. The adapter holds one engine a port. These
notes give what the adapter's top level receives and what it must meet. The
ports, words and registers are specified in *Courser-RTX interface and
behaviour*, and the design and its budgets in *Courser-RTX specification*. The
design is in its trial-netlist stage and is not signed off (section 8).

1. Views
========

The hand-off contains the views in the following table. The repository's
Makefile builds them from a checkout.

====================  =================================================================
View                  Contents
====================  =================================================================
GDS                   Layout of the block, merged with the kit's cells and macros
LEF                   Abstract with outline, pins, routing obstructions and supply pins
Liberty               Timing abstract, one a corner: SS 0.63 V 100 C, TT 0.70 V 25 C,
                      FF 0.77 V 0 C
Netlist               Scan-inserted gate-level Verilog
SPEF                  Parasitics extracted from the routed block
SDC                   One a mode: ``func`` and ``shift``
Power figures         Full load, quarter load and idle, from the testbench's activity
====================  =================================================================

The kit gives the SRAM macros a typical view only. Every path through a macro
is timed on that view with 10% derating each way, so the abstract's figures for
those paths are estimates.

2. Outline and pins
===================

The outline is 5:1 with the long edges facing the two neighbours, a core of
about 557 x 111 um (estimate). It is fixed at RTL freeze from the measured area
at 62% utilization. Signals use M1 to M7. M8 and M9 carry the block's power
mesh, so the top routes no signal over the block.

The pins stand on the sides given in the following table. Pins on the north
and south edges are on M5 and those on the west and east edges on M4.

=====  =============================================================  =====
Edge   Ports                                                          Pins
=====  =============================================================  =====
North  ``req_*`` and ``hdr_*`` over the central slice, ``clk`` and     454
       ``rst_n`` at the middle
South  ``ack_*`` and ``cpl_*`` under the central slice                132
West   ``ahb_*``, ``hclk``, ``hresetn``                               108
East   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``          34
=====  =============================================================  =====

3. Port budgets
===============

Every port of the block is driven from or captured in a register. Budgets
count from the mean clock arrival at the block's registers, which the Liberty
abstract gives as the clock pin's latency, and assume a ``BUFx4_ASAP7_75t_L``
driver and a 5 fF load at each port. A ready takes the budget of the neighbour
that it faces. An input budget is the latest arrival at the block's pin after
the clock, which the neighbour must meet from a register. An output budget is
the latest time at which the block's output is valid at its pin, and the
neighbour captures it in a register in the rest of the cycle. The budgets are
given in the following table, with a minimum delay of 0 on every input.

==================================================  ======  =========
Ports                                               Dir     Budget
==================================================  ======  =========
``req_valid``, ``req_data``, ``hdr_ready``          in      320 ps
``req_ready``, ``hdr_valid``, ``hdr_data``          out     360 ps
``ack_valid``, ``ack_data``, ``cpl_ready``          in      400 ps
``ack_ready``, ``cpl_valid``, ``cpl_data``          out     440 ps
``ahb_*`` on ``hclk``                               both    1.0 ns
``scan_*`` in ``shift``                             both    3.0 ns
==================================================  ======  =========

The send pipeline must also keep the request rules of section 2.1 of the
interface: the packets of a connection in order, the packets of a message
consecutive with offsets 0, 1, ... and the matching place, and the address of
the packet at offset k equal to the message's address plus k times the MTU.
The engine relies on these rules and does not check them. On a hold notice the
send pipeline must stop offering requests of that connection within 8 cycles
of the notice's transfer. It must have stopped offering requests of a
connection before a close of that connection is issued. On every port a valid,
once high, stays high with its data unchanged until the transfer.

4. Clocks and resets
====================

``clk`` (0.8 ns) enters at the middle of the north edge and ``hclk`` (2.0 ns)
on the west edge. The two need no phase relation, because every signal between
them passes the block's own synchronizers. Registers on port paths are clocked
within 40 ps of the mean arrival, and the top's tree must balance its
neighbours' registers against the latency in the abstract.

Both resets assert asynchronously and may be released at any time. The block
bounds every path from a reset pin to one ``clk`` period, and needs no timing
of the reset's edges at the pin. Each reset must stay low for at least the
time in the following table.

===========  ==================  ==============================================
Reset        Minimum low time    Note
===========  ==================  ==============================================
``rst_n``    16 ``clk`` cycles   ``req_ready`` and ``ack_ready`` rise 128 to
                                 160 cycles after release, and AHB accesses get
                                 ERROR until then
``hresetn``  8 ``hclk`` cycles   Core traffic is not affected
===========  ==================  ==============================================

5. IR drop
==========

The block's limit is the specification's: a static drop of at most 3% per rail
at 1.25 times full-load power, which is 2.4% at the workload's power, measured
from the bumps above the block. The drop of the top level and the package up to
those bumps adds to the block's, so the top must hold its own share within
whatever the chip's total allows beyond the block's 2.4%. The block's grid
assumes bumps on a 50 um pitch, VDD and VSS alternating, aligned so that three
rows cross its core height, and reaches them on M8 and M9. Full-load power is
estimated at 150 to 200 mW, and the IR analysis adds 5 mW for each of the eight
ring macros and 2 mW for each of the sixteen two-port macros.

6. Scan
=======

The block has 16 scan chains, 15 on ``clk`` and one on ``hclk``, from
``scan_in[15:0]`` to ``scan_out[15:0]`` on the east edge. They shift at 100 MHz
in ``shift`` mode with ``scan_en`` and ``scan_mode`` at 1, which forces every
clock gate open and holds the reset synchronizers released. The reset synchronizers
are not scanned. In functional mode the top must hold ``scan_en`` and
``scan_mode`` at 0. The chain lengths and the order of each chain come with the
scan-inserted netlist.

7. Power figures
================

Power is reported for three workloads, on the typical corner, from the
testbench's activity on the final netlist. Full load offers one request and one
acknowledgment each cycle over random connections. Quarter load offers a
quarter of that. Idle has the clock running, no traffic and no timer armed. The
block's targets are standard-cell power at idle of at most 15% of full load,
at quarter load at most 40%, no SRAM enabled in an idle cycle, and SRAM enables
at quarter load at most 30% of the full-load count.

8. Status
=========

The design is in its trial-netlist stage and is not signed off. None of the
views in section 1 has been delivered, and no power figure has been measured.
The outline, the pin placement and every figure in these notes are limits or
estimates from the specification until the runs that measure them are
recorded. The recovery latency of 16 cycles is planned and not yet measured.
