==================================
Functional ECO on the routed block
==================================

A functional change to a released layout is made as an ECO on that
release's routed database. The change is written as a patch of the sources
(RTL, testbench, reference model and design description), and it is
signed off with a configuration of its own, which holds the frozen rules
against the base layout.

From release 1.4 these rules are not part of the build or of CI, because
release 1.4 is a base-layer revision whose sources carry the change. The
make rules (``eco/eco.mk``), release 1.4's patch and its sign-off
configuration (``signoff/courser_rtx_1_4.toml``) stay in the tree as they
ran on release 1.3's layout in run r27, and they run at commit 9e7b3bf,
where the Makefile includes ``eco/eco.mk`` and the sources are release
1.3's.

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
``eco-spares``                Patch rewritten into the spare islands' mix and mapped onto
                              unused spares (``flow/eco_spares.py``), and applied to the base
                              database with every cell where it is (``flow/10_eco_spares.tcl``)
``eco-route``                 Incremental route of the changed nets, fill kept
                              (``flow/11_eco_metal.tcl``)
``eco-gds``, ``eco-handoff``  GDS and hand-off views of the ECO layout
``eco-bench``, ``eco-early``  Testbench on the patched sources, constraints on the patch
``eco-checks``                The project's checks on the ECO netlist and layout, with the
                              chain list traced from the ECO layout (``eco-scan-chains``) and
                              the layers that differ from the base GDS (``eco-layers``)
``eco-slack``                 Slack at SS and FF through every moved input and used spare,
                              on the base and the ECO layout
``eco-spare-figure``          Picture of the islands with the used spares marked
============================  ==============================================================

A change is made in metal by default (``ECO_KIND=metal``). With
``ECO_KIND=cells`` the patch is placed as new cells instead
(``flow/10_eco_place.tcl``) and repaired (``flow/11_eco_route.tcl``), which
changes the base layers, as release 1.2 was made on a layout without spares.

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

Release 1.3 and later carry spare cell islands (``spare_NNN_*``), whose mix,
reach and tie-off the specification gives in its floorplan section. A
metal-only change uses them as follows.

- The patch tool first makes a patch of copied cones equivalent, round by
  round. It then gives each point of change one gate on its old net in
  place of a copy of the new cone (``ECO_RESUBSTITUTE``, the most literals
  of such a gate), chosen with every pattern that the rounds gathered, and
  the equivalence check decides again; after four failed checks it keeps
  to copies. The gate is z = (x AND NOT k) OR s, where k and s are sums of
  at most three products of layout nets near the point, chosen on the
  patterns in which some endpoint behind the point follows its value. One
  product takes two gates from x to z, and where x's driver is a plain AND
  (or OR) of its inputs the gate goes on the input with the fewest gates
  behind it instead. Endpoints are handled first and points from
  downstream up, so that each sees the gates behind it. A small point whose
  gate does not fit leaves its endpoints to gates of their own, and an
  endpoint that the gates leave wrong in simulation takes a copy.
- ``flow/eco_spares.py`` rewrites each patch cell into the island kinds
  (INV, BUF, NAND2, NOR2, AOI21, OAI21, AOI22, OAI22, XOR2), checks the
  rewrite against the cell's Liberty function on every input pattern, and
  maps each gate onto the nearest free spare of its kind, in two passes that
  start from the centre of the cells it connects to, the gates that drive
  base pins choosing first. It fails on a gate that drives no load, and
  reports the spares, the islands and the span of each changed net.
- ``flow/10_eco_spares.tcl`` clears ``dont_touch`` on each used spare and on
  its island's tie net, cuts the spare's inputs from the tie, connects it,
  and sets ``dont_touch`` on the tie nets again. A base cell that the patch
  no longer needs keeps its place with its output open and its inputs on the
  nearest island's tie-low net. The stage stops if any cell moved, changed
  master or was added, or if an input of a used spare or dropped cell is
  open.
- ``flow/11_eco_metal.tcl`` takes up the wires of the nets whose pins
  changed and routes them again incrementally, with every cell held and
  each cell's own ``dont_touch`` put back afterwards. No cell is added, so
  repair is not run. The stage has no input for hand edits yet, so a path
  that misses stays a miss (design review, DR-52).
- A spare flop must have its clock pin joined to the nearest leaf net of its
  branch and its scan enable put on ``scan_en``, and be spliced into the
  nearest chain. The ECO's chain list is traced from each ``scan_in`` on the
  ECO layout (``tests/scan_trace.py``), since a chain that gains a flop grows
  by one and changes polarity. The trace is held to the stitching stage's
  list on the base layout (``make scan-trace``).

The ECO checks run the floorplan check on the ECO layout
(``eco-floorplan-check``) with the spare patch's list: the spares in use must
be exactly those, each with every input on a live net, the unused ones keep
the island rules, the reach is held with the used spares counted as placed,
and the reach left after the change and the islands used are reported. The patch tool
leaves unused spares out of the layout netlist, and ``make eco-null``, which
CI runs, checks that it reads the current layout with nothing to patch.
