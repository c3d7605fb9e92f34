==================================
r09: Workload margin over seeds
==================================

The workload run passes with the seed that the sign-off bench uses, and
earlier diagnosis had shown that other seeds can fail. The run was repeated on
commit b22f277 with seeds 1 to 16 through the activity harness, which builds
the same testbench and RTL.

The following table gives the seeds that did not pass. Every other seed gave
1,000 requests and 1,000 acknowledgments per 1,000 cycles with both readies
high through the window.

=====  ==============================  ==================  =================
Seed   First miss                      Ready low (cycles)  Requests / kcycle
=====  ==============================  ==================  =================
3      ``ack_ready`` low, cycle 12026  1                   1,000
6      ``req_ready`` low, cycle 6490   4                   999
7      ``req_ready`` low, cycle 8295   6                   999
=====  ==============================  ==================  =================

A dump of seed 7 shows the cause. The window opened at cycle 5,334, and the
header port was empty in six cycles between cycles 5,567 and 6,082 while
requests kept arriving one a cycle. It then took a word in every cycle until
the ready fell. The port has no spare capacity at the sustained rate, so each
empty cycle left one more item inside the engine. Near cycle 8,295 bank 3's
request queue held 7 to 8 entries while its lane FIFO held 2 to 4 headers,
and the intake dropped ``req_ready`` when that bank's credits ran short.

The margin therefore depends on the sequence of connections, and 3 of 16
seeds miss by 1 to 6 cycles in a window of 8,192. The cause is stated in the
specification (section 5). Deeper lane queues would hold more backlog but
not remove it. The sign-off bench keeps its single seed, and this result
stands as a known weakness in the README.
