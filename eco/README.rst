==================================
Functional ECO on the routed block
==================================

A functional change to a released layout is made as an ECO on that
release's routed database. The change is written as a patch of the sources
(RTL, testbench, reference model and design description), and it is
signed off with a configuration of its own, which holds the frozen rules
against the base layout. Neither is kept in the tree once the change has
been taken into the sources of a later base-layer release.

1. Flow
=======

The stages are listed in the following table, in the order in which make
runs them. Each stage keeps a hash of its inputs, as the layout stages do.

============================  ==============================================================
Target                        Result
============================  ==============================================================
``eco-src``                   Sources copied to ``build/eco/src`` and patched
``eco-synth``                 Synthesis of the patched sources
``eco-patch-netlist``         Netlist patch from the two syntheses and the routed netlist
                              (``flow/eco_patch.py``), checked round by round against the
                              patched synthesis
``eco-place``                 Patch applied to the base database, new cells placed with
                              every base cell locked (``flow/10_eco_place.tcl``)
``eco-route``                 Repair of the patch's cells, incremental route, fill
                              (``flow/11_eco_route.tcl``)
``eco-gds``, ``eco-handoff``  GDS and hand-off views of the ECO layout
``eco-bench``, ``eco-early``  Testbench on the patched sources, constraints on the patch
``eco-checks``                The project's checks on the ECO netlist and layout
============================  ==============================================================

Every target needs two variables on the make command line:

- ``ECO_PATCH``, a unified diff of the sources from the repository's root,
  kept up to date from a working copy with ``make eco-patch ECO_WORK=DIR``.
- ``ECO_CONFIG``, the change's sign-off configuration. It reads
  ``build/eco/design.json`` and the ECO's final layout, and its
  ``[frozen]`` section names the base release's final DEF and netlist and
  the change's budgets (cells added, removed, moved and resized, nets
  rerouted).

The base layout is the current release's routed database
(``build/flow/final.odb``), built from the base commit.

2. Patch tool
=============

The patch tool copies the fan-in cones of the changed registers and macro
pins from the new synthesis into the routed netlist, sweeps dead gates and
repeats until the register-paired equivalence check finds no difference.
Its random patterns come from one seeded generator and it visits nets,
cells and endpoints in sorted order, so two runs on the same inputs give
the same log and the same patch.

3. Spare cells
==============

Release 1.3 carries spare cell islands (``spare_NNN_*``), whose mix, reach
and tie-off the specification gives in its floorplan section. The ECO stage
as it stands places the patch's cells as new cells, so a change made with
it alters the base layers. A metal-only change maps each added cell onto a
free spare of the same function within reach. That mapping step is not
written yet, and it must do the following:

- Clear ``dont_touch`` on the spare and on its island's tie net
  (``spare_NNN_low``), cut the spare's inputs from the tie, connect it in the
  patch's place, and set ``dont_touch`` on the tie net again.
- For a spare flop, join its clock pin to the nearest leaf net of its branch,
  through the island's BUFx2 where that leaf's nearest sink is more than
  20 um away, put its scan enable on ``scan_en`` and splice it into the
  nearest chain, and write the ECO's chain list by tracing the scan input
  from each ``scan_in`` on the ECO layout: the base chain list no longer
  holds, since the chain grows by one flop and changes polarity.
- Route the changed nets only.

The floorplan check's island rules then hold for the unused spares, and the
ECO checks run it on the ECO layout (``eco-floorplan-check``). The patch tool
leaves unused spares out of the layout netlist, and ``make eco-null``, which
CI runs, checks that it reads the current layout with nothing to patch.
