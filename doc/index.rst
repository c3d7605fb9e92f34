=====================
Courser-RTX documents
=====================

Courser-RTX is the reliable-connection retransmission engine of one port of a
400 Gb/s InfiniBand adapter, one flat ASAP7 block at 1.25 GHz. Its documents
are listed in the following table.

=========================================  ==================================================
Document                                   Contents
=========================================  ==================================================
*Courser-RTX specification*                The design, its units, clocks, memories, timers,
                                           floorplan, power grid, budgets and verification
*Courser-RTX interface and behaviour*      Ports, words, registers and the behaviour at them
*Courser-RTX design review*                The cases found against the plan and their covers
*Protocol model findings*                  Rules and test cases from the protocol model
*Courser-RTX integration notes*            Views, pins, budgets and rules for the top level
*Courser-RTX scan chains*                  Test pins, chains and their order
*Courser-RTX release 1.0*                  Release, its sign-off run, views and limitations
=========================================  ==================================================
