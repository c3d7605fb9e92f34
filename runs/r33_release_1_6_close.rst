=====================================================
r33: Close of a held or refused connection (DR-79)
=====================================================

Release 1.5 let a close take effect while its connection still had parked
requests or a refused packet to be offered again. A request of the closed
connection could then be refused after the close had completed, and a packet
offered again behind the resumed one after a later open was numbered by the
reopened connection (design review, DR-79). The close now flushes such a
connection as the error state does and is answered busy until the connection
has no parked request and no refused packet left (commit bb2cd13). This run
records the model, the testbench run that shows the fault and the mend, and a
layout from synthesis on the mended sources.

1. Cause
========

In B2 a request of a closed connection waited while the connection still had
park entries, and was refused when the park queue was full. The refusal left
the closed connection dropping, and the open waited only for the resumed
packet's ``parked`` clear. The packets that the send pipeline offered again
behind the resumed one reached the bank after the open had taken effect,
carried no mark and were numbered. The send pipeline had seen no refusal when
it wrote the open, because the close's write had completed before the refused
request reached B2. The same holds for any refusal that can come after a
close takes effect.

2. Mend
=======

A close that finds the ``parked`` bit set enters the error state, whose flush
completes the ring's messages with status 3, stops the timer, clears a
pending rewind and lets the parked requests flush in order, and is answered
``CFG_BUSY``. ``csr`` sends it again, and each retry is answered busy until
the bit is clear, that is until the parked requests have left and a refused
packet has arrived with ``resume``. Only then does the close take effect.
A closed connection therefore never parks and none of its requests is
refused, so the open needs no wait of its own, and an assertion in B2 holds
that no stateful event finds a closed connection with ``parked`` set.

3. Bank pipeline model
======================

The model takes the same close rule (``make model``, ten settings, 6
minutes with two settings at a time on four threads each). Every setting
passes, ``bank_close_trail`` included, which failed on release 1.5.

==================  ============  ============  ======
Setting             1.5 states    1.6 states    Result
==================  ============  ============  ======
park                4,804,659     4,804,659     pass
ring                106,988       106,988       pass
recovery            2,213,037     2,175,037     pass
rnr unlimited       5,150,921     5,150,921     pass
close               319,616       296,108       pass
close trail         fails         492,817       pass
==================  ============  ============  ======

Copies of the model on one thread, each with one part of the rule broken,
fail as follows (Protocol model findings, section 1.9): the close of
release 1.5 fails both close settings on ``request of a closed connection
refused`` (159,699 and 260,824 states), a send pipeline that does not offer
again while the close waits fails both liveness properties (293,892), a
flagged last entry that releases in the error state fails after 176,074
states and a dropping state only outside the error state after 108,978. A
close that waits without the flush finds no error (275,479 states), because
the model's timers always expire. Copies with an assertion that a case never
happens showed that the close runs reach a refusal after the close was
issued, a close held off while the connection drops with no entry, a
resumed packet that parks, is refused again or completes with status 3
while the close waits, and, in the close trail run, a last packet behind a
resumed one that arrives after the open was issued and is dropped or
marked. No resumed packet meets a closed connection in either run.

4. Testbench
============

The new run ``trail`` (testbench notes, section 11) plays the issue's input
over eight rounds at ``BANKS`` = 4 and 8. On release 1.5 every round fails,
with the issue's symptom:

.. code-block:: text

   MISMATCH cycle 695: refusal of conn 880 after its close completed: conn 880 psn 000000 op 00 off 0 wr 32565 ... notice 3
   MISMATCH cycle 769: header differs: expected conn 880 psn 0db64f op 00 off 0 wr 32566 ..., seen conn 880 psn 0db64f op 02 off 1 wr 32565 ...

On the mended bank every round passes, the close completing 128 to 143
cycles after M, after the packet offered again, and the first header after
the open is the new message's at the start PSN.

Two further kinds of round make x fail first: with a retry limit of 0, a
sequence-error NAK exhausts it while M is still parked, so W meets the error
state and is refused. In the early kind the close is written once the status
1 completion has transferred, before the refuse notice, and fails on release
1.5 in every round as the open kind does. In the late kind the close follows
the refuse notice. A send pipeline that keeps release 1.5's rules is safe
there, so that kind passes on both and checks the mended close in the error
state.

========================================  ==========  ==========  ==========  ==========
Rounds that fail (8 of each kind)         1.5, 4      1.5, 8      1.6, 4      1.6, 8
========================================  ==========  ==========  ==========  ==========
Open connection closed                    8           8           0           0
Error state, close before the notice      8           8           0           0
Error state, close after the notice       0           0           0           0
========================================  ==========  ==========  ==========  ==========

The twelve runs of the sign-off list pass at both bank counts on commit
801923c, and the workload passes over seeds 1 to 960 (``make seed-sweep``,
12 minutes at four jobs, commit 92e7b05). The sign-off command's bench,
mutant and coverage checks (``make bench``, commit 92e7b05) passed with 29 of
30 and 18 of 20 mutants caught, the same three survivors as release 1.5, and
99.9% of lines and 99.5% of branches covered. A scratch copy of the mended bank
without the error state's flush in the close was run on ``trail`` at
``BANKS`` = 4. Its close waited for the acknowledgments of x's four ring
messages, which never come with the ack timer off, and the write never
completed:

.. code-block:: text

   MISMATCH cycle 10622: AHB transfer at 18 never completed
   MISMATCH cycle 10623: close of conn 880: write of 18 ended 3, expected 0
   BENCH FAIL 12 mismatches in trail

5. Layout
=========

The block was laid out from synthesis on the mended sources with ``make
finish FLOW_THREADS=4`` and ``make gds`` in one build folder, and timed with
``signoff run --only slack,electrical`` (39 and 13 items passed).

=================================  ==============  ==============
Figure                             Release 1.5     Mended sources
                                   (r31)           (bb2cd13)
=================================  ==============  ==============
Synthesized cells                  98,704          98,350
Placed WNS, ``func``, SS           -3.4 ps         -10.9 ps
Utilization, placed and final      63.3%, 64.8%    63.2%, 64.4%
Flow's routed setup and hold, SS   +19.4, +8.1 ps  +20.8, +7.8 ps
Sign-off setup, SS / TT / FF       +31.0 / +145.1  +39.4 / +140.8
                                   / +191.2 ps     / +192.1 ps
Sign-off hold, SS / TT / FF        +22.9 / +14.4   +21.0 / +13.5
                                   / +7.4 ps       / +7.2 ps
Router and antenna violations      0, 0            0, 0
=================================  ==============  ==============

The worst setup path at SS runs from ``ack_data[48]`` to a clock gate's
enable, and the worst hold at FF is a scan path in the crossbar's
completion stage. No ECO was needed, and release 1.5's layout was not
patched.
