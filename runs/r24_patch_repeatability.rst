=====================================
r24: Repeatable ECO patch
=====================================

Runs r21 and r23 derived the release 1.2 patch from the same three netlists
with the same tool and seed. Both ended with the same patch of 113 cells, but
they reported 46 and 60 endpoints that no pattern showed. The patch rule was
run again on run r23's netlists, each run in its own ECO folder with a copy
of the 1.2 synthesis in its ``synth``, and with the options, Liberty list and
check command of the make rule. The patch's hash record was taken as up to
date, so that make ran the patch step alone::

   PYTHONHASHSEED=1 make -o build/runs/new_h1/flow/patch.hash \
       ECO_DIR=build/runs/new_h1 build/runs/new_h1/flow/patch.txt

1. Cause
========

The differences come from the equivalence check, not from the patch tool.
The check's second run, which writes the values of one difference, searched
on four threads and gave other values of the same difference from run to
run. Seven checks of round 1's patched netlist gave five different value
sets, which differed from the first in 25 to 107 of the 36,020 source values
that the tool reads. The tool draws the next round's patterns from these
values, so the search and its counts followed them. Round 0's difference was
the same in every run, on four threads or one.

Python's hash order played no part. The unchanged tool was run with a check
command that put the recorded difference of each round in place of its own.
With run r23's differences and ``PYTHONHASHSEED=3`` it wrote run r23's report
byte for byte (60 unshown), and with run r21's differences and
``PYTHONHASHSEED=4`` it wrote run r21's (46 unshown). A plain run of the
unchanged tool with ``PYTHONHASHSEED=2`` gave 46, from a difference in round
1 that neither earlier run had.

2. Fix
======

The register-paired check's second run now takes one thread. Five such
checks of round 1's patched netlist gave the same values, in 12.3 to 12.8 s
against 8.4 to 11.9 s on four threads. The patch tool draws from one generator of its own, seeded by ``--seed``, and
sorts the values of a difference before it draws patterns from them, so the
patterns no longer depend on the order in which the checker lists its
variables.

3. Results
==========

The counts of each run are given in the following table. Every run found
3,327 of the 40,448 endpoints changed. Unshown counts the endpoints that the
check listed and no pattern showed, and Points the points of change.

=========================  =======  ========  ========  ======  =====  =======  =====  ========
Run                        Hash     Patterns  Unshown   Points  Added  Removed  Moved  Equal
                           seed                                                        in round
=========================  =======  ========  ========  ======  =====  =======  =====  ========
r21, before the fix        not set  34,816    46        16      113    48       26     2
r23, before the fix        not set  34,816    60        16      113    48       26     2
Before the fix             2        34,816    46        16      113    48       26     2
After the fix              1        33,792    3,029     15      113    47       24     1
After the fix              2        33,792    3,029     15      113    47       24     1
After the fix              random   33,792    3,029     15      113    47       24     1
=========================  =======  ========  ========  ======  =====  =======  =====  ========

The three runs after the fix wrote byte-equal logs, reports, patches and
patched netlists. The logs hold no times or folder names, so nothing was
taken out before the comparison. Each run took 157 to 163 s, against 223 to
229 s for two rounds before the fix. The last lines of the report are::

   endpoints that no pattern shows yet: 3029
   points of change 15, endpoints left to copy 0
   cells added 113, removed 47, inputs moved 24
   round 1: the patched netlist is equivalent to the new one

The sort changes the order of the draws, so the patch is not run r23's. The
check proved the patched netlist equal to the 1.2 synthesis in the first
round, where run r23 needed two. The patch has no point of change at
``_089325_``, keeps the cell ``_153068_`` and moves two inputs fewer. Random
patterns showed only 298 of the 3,327 endpoints in that round, and the
points of change covered the rest.

With the one-thread check and the tool's own generator but without the
sort, two runs with hash seeds 1 and 2 wrote equal outputs and run r23's
patch byte for byte (62 endpoints unshown, equal in round 2).

4. Not checked
==============

The new patch was not placed, routed or signed off. Release 1.2 stays as
signed off from commit b7f9cb4 with the tool as it was then, and its patch
and sign-off configuration left the tree when release 1.3 took its function
into the sources. A run of the unchanged tool with ``--preload 2`` on run
r23's recorded differences stopped with 21 endpoints of the patched netlist
different from the new one, because preloaded rounds start with no points
kept and no endpoint counted as handled. It was not used further, and the
fault is listed as open.
