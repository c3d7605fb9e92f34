==============================
r05: bank fixes, bench passes
==============================

The three failing runs of r03 were traced to the bank and fixed in commit
bc64428. The testbench then ran through the sign-off command at ``BANKS`` = 4.

Causes
======

- Workload: the bank's arbiter reserved output entries for the events in B1
  and B2 by kind at their worst case (two completions for every
  acknowledgment against a four-deep completion FIFO, a ring-buffer slot for
  every request, a lane slot for every acknowledgment), and a visit to a word
  with no armed timer took the arbiter's cycle. At four banks each bank must
  take half an event a cycle, and the bank fell to about two thirds of an
  event a cycle in bursts. Reservations are now exact, the completion FIFO
  holds six, and only armed words are visited.
- Park: a parked entry that B2 kept because its ring was still full woke
  itself, retried and was kept again, taking every other cycle. Requests of a
  held connection still queued in front of the bank let the last parked entry
  send the release early. Kept entries no longer wake, and a record of the
  queued requests' connections holds the release while one of them waits.
- Timeout: a visit issued only when no visit was in B1 or B2, and a newer
  visit replaced a waiting one, so at a sweep interval of one cycle the word
  after an armed word was never visited. Visits now issue every cycle, and the
  expiry queue holds six.

Result
======

The following table gives the runs before and after.

=============  =======  =======
Run            r03      r05
=============  =======  =======
workload       fail     pass
timeout        fail     pass
park           fail     pass
other nine     pass     pass
=============  =======  =======

The workload run measured 1,000 requests and 1,000 acknowledgments per
1,000 cycles, and NAK to first replayed header took at most 14 cycles. Seeds
1 to 3 pass every run. Over seeds 4 to 30 the workload run still failed 9
times in 27 during the diagnosis, so the throughput margin at four banks is
thin; a three-deep ring write buffer passed 38 of 40 seeds and is not in. The
fixes were not timed, and mutants were not run.
