==================================================
r35: Partner run of a timer word and sign-off
==================================================

The clear of a timer word's armed bit takes the other connection's timer
from that connection's event one, two or three cycles ahead in the bank
pipeline, or else as read (specification, section 9.1). No testbench run
placed an event of the other connection at those distances from an arming,
so a fault that inverts one of these values passed every run (DR-84). The
testbench run ``partner`` (commit 3ffd7cb, testbench notes, section 12) now
covers it, joined to ``timeout`` in the sign-off list. The engine is
unchanged, and the whole sign-off was made again with the new run.

1. Faults
=========

Each fault inverts one value of the forwarding in ``rtl/ctx_bank.sv`` (the
bank's B3 clear of the armed bit) in a scratch copy of the sources. The
fault of the event two ahead is the following line.

.. code-block:: text

   old: b3_other_off <= written_timer.kind == TIMER_OFF;
   new: b3_other_off <= written_timer.kind != TIMER_OFF;

On the testbench of release 1.6 (commit 9ec258b) the sign-off command's
bench check passed with this fault: ``PASS  bench  16 of 16 items passed``
(``--only lock,design,bench``, ``BANKS`` = 4). With the ``partner`` run the
bench fails it. The runs below were made by Verilator with assertions on,
``+test=timeout+partner``, seed 1, and give the rounds of 40 that failed.

=====================================================  ==========  ==========
RTL                                                    4 banks     8 banks
=====================================================  ==========  ==========
Release 1.6                                            0           0
Event one ahead (``b3_timer.kind != TIMER_OFF``)       4           4
Event two ahead (``written_timer.kind != TIMER_OFF``)  4           6
Event three ahead (``!written2_off``)                  4           6
Event three ahead, stored inverted (``written2_off``)  4           6
Timer as read (``!b2_other_off``)                      12          12
=====================================================  ==========  ==========

A failing round reports the connections that were never replayed, as in
the following lines of the fault of the event two ahead at four banks.

.. code-block:: text

   MISMATCH cycle 170205: partner round with A lower and B idle, offset 2: no replay of conn 160 161 162 163 by its ack timeout 320 to 752 cycles after its request
   PARTNER 40 rounds on 4 banks in 23421 cycles, 4 failed
   BENCH FAIL 4 mismatches in timeout+partner

The run alone takes 22,832 cycles at four banks and 14,485 at eight. All
twelve runs of the sign-off list pass on the sources of release 1.6 at
``BANKS`` = 4 and 8.

2. Sign-off
===========

``make signoff`` ran on commit 3ffd7cb from a clean checkout and an empty
build folder, with the locked limits beside the checkout and an empty
``HOME``, without ``SIGNOFF_RECORD``, so that the record check held the run
to release 1.6's figures in ``runs/signoff.csv``. The sources and the flow
are those of release 1.6 (commit 801923c); only the testbench and the
sign-off list of runs differ. The target ran 10,673 s (177.9 minutes) and
exited 0. Testbench builds of the fault runs of section 1 shared the machine
for its first 50 minutes, and the sign-off command itself took 6,351 s,
against 3,320 s in run r34.

The sign-off command's verdict is SIGNOFF PASS: 30 checks passed, the lock
and record checks included, and frozen, antenna, levels and faults did not
apply. The record check held 33 figures to release 1.6's rows of
``runs/signoff.csv`` within 2%, so the file is unchanged. Every check of the
project's own passed.

The check lines are in ``r35/signoff_checks.txt`` and the project's result
lines in ``r35/project_checks.txt``.

Every figure of the sign-off command and every result line of the
project's checks came out as in run r34, among them setup at SS, TT and FF
of +39.4, +140.8 and +192.1 ps, hold of +21.0, +13.5 and +7.2 ps, 98,350
synthesized and 119,564 placed cells, cell power of 45.4 mW at full load,
IR drop of 0.89%, and the port check within 0.78 ps. The bench check passed
16 of 16 items, the gate-level runs 24 of 24 with ``timeout+partner`` on
both netlists, the mutant check 29 of 30 and 18 of 20 in control (survivors
24, 91 and 110 as in run r34, in ``signoff/pending``), and coverage 99.9% of
lines and 99.5% of branches, so the new run moved no mutant or coverage
figure.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 951 s
   PASS  gatesim      24 of 24 items passed, 5560 s
   PASS  mutants      2 of 2 items passed, 6351 s
   PASS  record       33 of 33 items passed, 0 s
   SIGNOFF PASS courser_rtx: 30 passed; not applicable: frozen, antenna, levels, faults

Not run here: the seed sweep and ``make model``, whose inputs are release
1.6's (run r33), the layout pictures, which were not drawn again, and the
``partner`` run in the four-state simulator. The final DEF was not compared
with run r34's, whose build folder no longer exists.
