===========================
Courser-RTX release notes
===========================

``courser_rtx`` is the flat ASAP7 block at ``BANKS`` = 4 and 1.25 GHz. The
repository holds no tags, so each release is named by its commit. The
releases are given newest first.

1. Release 1.6
==============

Release 1.6 is a base-layer revision of release 1.5 with a new layout from
synthesis. Its sources mend the close of a held or refused connection, which
in release 1.5 could let the reopened connection number a packet of the
closed connection's message (design review, DR-79). The ports, their
budgets, the outline and the die are those of release 1.5, and the send
pipeline's rules around a close change (section 1.1). The release is
summarized in the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.6
Commit                   801923c (run r34); later commits add records,
                         documents, the pending list's wording, a pin
                         comparison script and the testbench run
                         ``partner``, with which run r35 (3ffd7cb) passed
                         the whole sign-off again
Sign-off run             r34, ``make signoff SIGNOFF_RECORD=--record`` of
                         801923c from a clean checkout and an empty build
                         folder, 90 minutes on 15 cores
Verdict                  SIGNOFF PASS, 29 checks passed with the lock check,
                         and every project check passed
Start                    Release 1.5's sources, a new layout from synthesis on
                         the mended sources
Setup and hold, SS       +39.4 ps and +21.0 ps (``func``)
=======================  =====================================================

1.1 Changes
-----------

- A close that finds its connection's ``parked`` bit set flushes the
  connection as the error state does and is answered busy, so its write
  waits, until the parked requests have been flushed and the refused
  packet, if any, has arrived again with ``resume``. A closed connection
  never parks and none of its requests is refused, so no refuse notice
  follows the completion of a close, and the open no longer waits for a
  refused packet (DR-79; interface, sections 3.3 and 4.4).
- The send pipeline must offer refused packets again while the close of
  their connection waits, without waiting for a completion or header first
  (DR-82), must write the open only after the port has taken every packet
  that it offers again, and must offer an opened connection's requests only
  once the open's write has completed (DR-81). Hold and release notices of
  the closed connection can still arrive after the close (DR-83).
- The bank pipeline model takes the rule, and all ten settings of ``make
  model`` pass, ``bank_close_trail`` included. The testbench run ``trail``
  plays the fault's input with open and error-state rounds at ``BANKS`` = 4
  and 8, and fails on release 1.5.

1.2 Targets against release 1.5
-------------------------------

Every target was measured on release 1.6's layout by run r34 and the
project's scripts, as given in the following table.

=====================================  =====================  =====================
Figure                                 1.5 (r31, r32)         1.6 (r34)
=====================================  =====================  =====================
Synthesized cells                      98,704                 98,350
Placed cells, final                    123,459                119,564
Utilization, placed and final          63.3%, 64.8%           63.2%, 64.4%
Sign-off setup, ``func``, SS/TT/FF     +31.0/+145.1/+191.2    +39.4/+140.8/+192.1
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +22.9/+14.4/+7.4 ps    +21.0/+13.5/+7.2 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.25/+6.44/+6.55 ns   +6.47/+6.57/+6.63 ns
Placed WNS, ``func``, SS               -3.4 ps                -10.9 ps
Flow's routed setup and hold, SS       +19.4, +8.1 ps         +20.8, +7.8 ps
Cell power, full load                  47.0 mW                45.4 mW
Quarter load and idle, of full         30.5%, 1.8%            30.8%, 1.7%
SRAM enables, quarter of full; idle    25.3%; none            25.3%; none
IR drop, VDD and VSS                   0.88%, 0.89%           0.88%, 0.89%
SLVT share                             12.0%                  11.3%
Clock slew, TT (sign-off / own)        56.3 / 53.3 ps         55.8 / 58.2 ps
Port registers from the mean, SS       26.9 ps                18.4 ps
Scan shift, reset X check              pass, pass             pass, pass
Equivalence with the RTL               proved                 proved
DRC, LVS                               0, pass                0, pass
Sustained rate, NAK latency            1,000, 16 cycles       1,000, 16 cycles
Gate-level runs                        24 of 24               24 of 24
Mutants, overall and control           29/30, 18/20 (r32)     29/30, 18/20
Coverage, lines and branches           99.8%, 99.5%           99.9%, 99.5%
Timing views, port check               within 0.78 ps         within 0.78 ps
=====================================  =====================  =====================

1.3 Known limitations
---------------------

- A send pipeline that offers a refused packet again at once is refused
  again while the park places stay taken, and nothing bounds a held
  connection's refusals (DR-78). An acknowledgment can wait behind a stream
  of its own connection's requests (DR-80).
- A close of a refused connection waits for the send pipeline to offer the
  refused packet again, and the AHB-Lite bus waits with it (DR-82).
- A NAK 1 to 3 cycles behind another recovery event of its bank can take 17
  or 18 cycles (DR-72; interface, section 5.2), and a rewind that starts at
  an idle regenerator can wait a cycle at a message boundary when a rewind of
  another bank pair starts within a few cycles of it (DR-75).
- An RNR NAK that meets a replay still counts against the retry count at
  limit 7 (DR-49), a stale NAK past the oldest PSN still costs a retry
  (DR-37), and the protocol model's count after a reload differs from the
  engine's (DR-69).
- Mutants 24, 91 and 110 of the sign-off draw change no output by the code,
  and the pair write mutant's case catches it at ``BANKS`` = 4 only.
- The full-load cell power of 45.4 mW is on a workload other than release
  1.1's, whose 42.7 mW limit it exceeds; the old workload was not run.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit.
- Pin positions are not held from one release to the next: 639 of the 728
  signal pins moved along their edges against release 1.5, by up to 78.7 um
  (run r34; section 1.4).

1.4 Hand-off
------------

``make handoff`` writes the views of release 1.6 into ``build/handoff``,
with the same files as release 1.1 (section 6.4), all rebuilt from the new
layout; the integration notes' section 15 gives what changes for the top
level, the send pipeline's rules around a close above all. The pins stay on
their edges and in their stretches but move along them (``make pin-compare
PIN_OLD=`` with release 1.5's final DEF lists them). Run r34 built the
views, and the port check found each timing view within 0.78, 0.67 and
0.64 ps of the flat block at SS, TT and FF.

2. Release 1.5
==============

Release 1.5 is a base-layer revision of release 1.4 with a new layout from
synthesis. Its sources mend three faults that were found at the ports of
release 1.4 (design review, section 8). The ports, their budgets, the
outline and the die are those of release 1.4, but the send pipeline must
take the new refusal (section 2.1). The release is summarized in the
following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.5
Commit                   b30d297 (run r32); its sources and layout scripts
                         are those of 026cc1f (run r31), and it adds the
                         testbench's mutant cases and the sign-off
                         configuration's fix; later commits add records
Sign-off runs            r31, ``make signoff SIGNOFF_RECORD=--record`` of
                         026cc1f from a clean checkout and an empty build
                         folder, 91 minutes on 15 cores; r32, the same
                         command of b30d297 on r31's build folder, whose
                         layout stages their inputs left unchanged
Verdict                  r31: every project check passed, and the sign-off
                         command failed only its structure check, on a
                         stale entry for ``req_data[164]``; r32: SIGNOFF PASS, 29 checks passed
                         with the lock check, and every project check
                         passed
Start                    Release 1.4's sources, a new layout from synthesis on
                         the mended sources
Setup and hold, SS       +31.0 ps and +22.9 ps (``func``)
=======================  =====================================================

2.1 Changes
-----------

- A rewind that waits behind another replay keeps its records in a second
  record store of the regenerator, taken from its bank or fetched while the
  replay ahead runs, so its replay gives one header a cycle across every
  message boundary (DR-74, DR-75; interface, section 4.1).
- A request that must park while its bank's park places are all taken is
  refused with a refuse notice (header notice 3), and its connection drops
  its requests until the send pipeline offers the named packet again with
  ``resume`` (request bit 164). Requests that do not park are taken whatever
  the park places hold, so one connection held by RNR waits or by a full
  ring no longer stops the request port (DR-76; interface, section 3.3).
- The request queues hold 13 entries instead of 16 and the park queues 4
  instead of 8, which brings the final utilization to 64.8% (DR-77).
- The testbench's send pipeline takes refuse notices in every run, and the
  runs ``queue`` and ``refuse`` cover the first two faults.

2.2 Targets against release 1.4
-------------------------------

Every target was measured on release 1.5's layout by run r31 and the
project's scripts, and the sign-off command's bench, coverage and mutant
figures also by run r32 on the later testbench, as given in the following
table.

=====================================  =====================  =====================
Figure                                 1.4 (r29)              1.5 (r31)
=====================================  =====================  =====================
Synthesized cells                      105,406                98,704
Placed cells, final                    129,639                123,459
Utilization, placed and final          65.0%, 66.6% (miss)    63.3%, 64.8%
Sign-off setup, ``func``, SS/TT/FF     +24.0/+147.5/+195.5    +31.0/+145.1/+191.2
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +25.5/+14.3/+7.8 ps    +22.9/+14.4/+7.4 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.33/+6.52/+6.61 ns   +6.25/+6.44/+6.55 ns
Placed WNS, ``func``, SS               -127.5 ps              -3.4 ps
Flow's routed setup and hold, SS       +21.5, +8.2 ps         +19.4, +8.1 ps
Cell power, full load                  47.1 mW                47.0 mW
Quarter load and idle, of full         30.2%, 1.8%            30.5%, 1.8%
SRAM enables, quarter of full; idle    25.3%; none            25.3%; none
IR drop, VDD and VSS                   0.88%, 0.89%           0.88%, 0.89%
SLVT share                             14.0%                  12.0%
Clock slew, TT (sign-off / own)        56.5 / 57.5 ps         56.3 / 53.3 ps
Port registers from the mean, SS       22.3 ps                26.9 ps
Scan shift, reset X check              pass, pass             pass, pass
Equivalence with the RTL               proved                 proved
DRC, LVS                               0, pass                0, pass
Sustained rate, NAK latency            1,000, 16 cycles       1,000, 16 cycles
Gate-level runs                        24 of 24               24 of 24
Mutants, overall and control           29/30, 16/20           28/30, 17/20 (r31);
                                                              29/30, 18/20 (r32)
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Timing views, port check               within 1.36 ps         within 0.78 ps
=====================================  =====================  =====================

2.3 Known limitations
---------------------

- A packet refused after the open of its closed connection was written can
  be numbered by the reopened connection (DR-79), which release 1.6 mends
  (section 1).
- A send pipeline that offers a refused packet again at once is refused
  again while the park places stay taken, and nothing bounds a held
  connection's refusals (DR-78). An acknowledgment can wait behind a stream
  of its own connection's requests (DR-80).
- A NAK 1 to 3 cycles behind another recovery event of its bank can take 17
  or 18 cycles (DR-72; interface, section 5.2), and a rewind that starts at
  an idle regenerator can wait a cycle at a message boundary when a rewind of
  another bank pair starts within a few cycles of it (DR-75).
- Setup at SS is +31.0 ps, 0.9 ps below the +31.9 ps aim.
- An RNR NAK that meets a replay still counts against the retry count at
  limit 7 (DR-49), a stale NAK past the oldest PSN still costs a retry
  (DR-37), and the protocol model's count after a reload differs from the
  engine's (DR-69).
- Mutants 24, 91 and 110 of the sign-off draw change no output by the code,
  and the pair write mutant's case catches it at ``BANKS`` = 4 only.
- The full-load cell power of 47.0 mW is on a workload other than release
  1.1's, whose 42.7 mW limit it exceeds; the old workload was not run.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit, and pin
  positions are not held from one release to the next (section 2.4).

2.4 Hand-off
------------

``make handoff`` writes the views of release 1.5 into ``build/handoff``,
with the same files as release 1.1 (section 6.4), all rebuilt from the new
layout; the integration notes' section 14 gives what changes for the top
level, the refusal above all. The pins stay on their edges and in their
stretches but move along them; their positions were not compared with
release 1.4's. Run r31 built the views, and the port check found each timing
view within 0.78, 0.69 and 0.58 ps of the flat block at SS, TT and FF.

3. Release 1.4
==============

Release 1.4 is a base-layer revision of release 1.3 with a new layout from
synthesis. Its sources carry release 1.4's RNR rule, that an RNR retry limit
of 7 retries without limit, and the mends of the faults that were found at
the ports of the release 1.3 sources with that rule (design review, section
7). The ports, their budgets, the outline and the die are those of release
1.3. The release is summarized in the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.4
Commit                   7bb2a95 (sources and scripts of the release run);
                         later commits add testbench cases and records
Sign-off run             r29, ``make signoff SIGNOFF_RECORD=--record`` from a
                         clean checkout and an empty build folder,
                         97.0 minutes on 15 cores
Verdict                  SIGNOFF PASS of the sign-off command, 29 checks passed
                         with the lock check; the project's utilization check
                         failed (66.6%), so not signed off
Start                    Release 1.3's sources with the RNR rule applied
                         (commit 878524b), a new layout from synthesis on
Setup and hold, SS       +24.0 ps and +25.5 ps (``func``)
=======================  =====================================================

3.1 Changes
-----------

- An RNR retry limit of 7 retries without limit: an RNR wait expiry at that
  limit never exhausts, and the RNR count falls to 0 and stays there
  (interface, section 4.1). Release 1.4 was first made as a metal-only ECO on
  release 1.3's layout (run r27), which missed setup at SS by 63.3 ps; its
  rules and patch stay in the tree and run at commit 9e7b3bf.
- Replay done reads the ring word at the connection's head, so a chained
  replay rebuilds its headers from the right record (DR-60).
- An open marks its connection's requests that wait in the bank's request
  queue, and the bank drops them as requests of a closed connection, so a
  reopened connection never numbers a request taken before the open
  (DR-61; interface, section 8).
- Replay done follows the load of the last replayed header into the header
  port register (DR-62).
- The bank sends a rewind's later records behind its descriptor, so a
  replay gives one header a cycle across message boundaries with no other
  traffic (DR-63).
- Continuations are found in B1 and issued from B2, a NAK keeps the lower
  record of its first word, and a NAK's pass takes the write cycle after a
  fill read, so the NAK path is 14 or 16 cycles (DR-64, DR-71).
- A record whose other half holds no outstanding record is written without
  a fill read, so a bank takes an event every cycle at full load over all
  connections (DR-65, which also closes DR-29).
- The continuation queue holds six, its bound (DR-70).
- The NAK, workload, quarter-load and seed runs measure the cases that their
  targets name (DR-66), and the testbench holds eight banks to their own
  figures (DR-67).

3.2 Targets against release 1.3
-------------------------------

Every target was measured on release 1.4's layout by the release run and
the project's scripts, as given in the following table. The full-load,
quarter-load and seed runs now spread one-packet messages over all 1,024
connections, where release 1.3's used 64 connections and messages of up to
six packets, so the power and SRAM-enable figures of the two releases come
from different workloads.

=====================================  =====================  =====================
Figure                                 1.3 (r26)              1.4 (r29)
=====================================  =====================  =====================
Synthesized cells                      98,497                 105,406
Placed cells, final                    121,909                129,639
Utilization, final                     64.9%                  66.6% (miss)
Sign-off setup, ``func``, SS/TT/FF     +35.8/+162.5/+199.4    +24.0/+147.5/+195.5
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +22.1/+15.0/+7.1 ps    +25.5/+14.3/+7.8 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.32/+6.51/+6.62 ns   +6.33/+6.52/+6.61 ns
Placed WNS, ``func``, SS               -80.2 ps               -127.5 ps
Flow's routed setup and hold, SS       +25.7, +7.9 ps         +21.5, +8.2 ps
Cell power, full load                  41.6 mW                47.1 mW
Quarter load and idle, of full         29.4%, 1.8%            30.2%, 1.8%
SRAM enables, quarter of full; idle    24.4%; none            25.3%; none
IR drop, VDD                           1.20%                  0.88%
SLVT share                             9.4%                   14.0%
Clock slew, TT (sign-off / own)        51.9 / 54.4 ps         56.5 / 57.5 ps
Port registers from the mean, SS       19.6 ps                22.3 ps
Scan shift, reset X check              pass, pass             pass, pass
Equivalence with the RTL               proved                 proved
DRC, LVS                               0, pass                0, pass
Sustained rate, NAK latency            1,000, 14 cycles       1,000, 16 cycles
Gate-level runs                        24 of 24               24 of 24
Mutants, overall and control           30/30, 17/20           29/30, 16/20
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Timing views, port check               within 0.68 ps         within 1.36 ps
=====================================  =====================  =====================

3.3 Known limitations
---------------------

- Utilization is 66.6% against the floorplan's 62% within 3 points, so the
  project's utilization check fails and the release is not signed off
  (DR-68). The mends added about 5,900 synthesized cells, and the outline
  is locked.
- Setup at SS is +24.0 ps against the +31.9 ps aim, and the placed WNS
  misses its -40 ps aim (-127.5 ps, a draw of the placer).
- A NAK 1 to 3 cycles behind another recovery event of its bank can take 17
  or 18 cycles (DR-72; interface, section 5.2).
- An RNR NAK that meets a replay still counts against the retry count at
  limit 7 (DR-49), and one limit-7 connection with a full ring can stop the
  request port while RNR NAKs continue (DR-50).
- A stale NAK of a PSN past the oldest one still costs a retry (DR-37), and
  the protocol model's count after a reload differs from the engine's
  (DR-69).
- Mutant 106 of the sign-off draw (the pair write's half compare) survives
  the bench, and whether it changes an output is not shown.
- The full-load cell power of 47.1 mW is on a workload other than release
  1.1's, whose 42.7 mW limit it exceeds; the old workload was not run.
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit, and pin
  positions are not held from one release to the next (section 3.4).

3.4 Hand-off
------------

``make handoff`` writes the views of release 1.4 into ``build/handoff``,
with the same files as release 1.1 (section 6.4), all rebuilt from the new
layout; the integration notes' section 13 gives what changes for the top
level. The pins stay on their edges and in their stretches but move along
them, since the floorplan stage places them for the netlist that it reads;
their positions were not compared with release 1.3's. Run r29 built the
views, and the port check found each timing view within 1.36, 0.92 and 0.86
ps of the flat block at SS, TT and FF.

4. Release 1.3
==============

Release 1.3 is a base-layer revision of release 1.2. Its sources carry
release 1.2's function, its layout carries 84 islands of spare cells so that
a later functional change can be made in the metal layers alone, and its
placement and repair stages win back the setup margin that release 1.1's
changes spent. The ports, their budgets and the outline are those of
release 1.2, and the pins stay on their edges but moved along them
(section 4.4). The release is summarized in the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.3
Commit                   7276b3d
Sign-off run             r26, ``make signoff SIGNOFF_RECORD=--record`` from a
                         clean checkout and an empty build folder,
                         90.5 minutes on 15 cores
Verdict                  SIGNOFF PASS, 29 checks passed with the lock check, and
                         every check of the project's own passed
Start                    Release 1.2's function in the sources (commit
                         83de837), a new layout from synthesis on
Setup and hold, SS       +35.8 ps and +22.1 ps (``func``)
=======================  =====================================================

4.1 Changes
-----------

- Release 1.2's patch is applied to the RTL, testbench, reference model and
  design description, so the sources are release 1.2's and the testbench
  equals the locked copy. Releases 1.0, 1.1 and 1.2 build from their commits.
- Spare cell islands of 15 cells (inverters, a buffer, NAND2, NOR2, AOI and
  OAI gates, XOR2, a scan flop and tie cells) stand on a lattice that gives
  every standard cell a spare of each kind within 30 um (specification,
  section 10.5).
- The placement stage fixes the coarse clock gates at the root before
  global placement, times the clock gates' enables with the arrivals that
  the tree gives them, and repairs setup on the placed wires; the repairs
  after the tree keep a 25 ps setup margin (run r25).
- The tree stage keeps the buffers that a port already meets.
- The power script holds tie outputs at their constant (run r25), so the
  idle figure no longer counts tie nets as switching.
- The ECO patch tool repeats its search exactly (run r24) and reads a layout
  with spare cells.

4.2 Targets against release 1.2
-------------------------------

Every target was measured on release 1.3's layout by the release run and
the project's scripts, as given in the following table.

=====================================  =====================  =====================
Figure                                 1.2 (r23)              1.3 (r26)
=====================================  =====================  =====================
Sign-off setup, ``func``, SS/TT/FF     +18.3/+156.4/+197.6    +35.8/+162.5/+199.4
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +24.4/+14.2/+7.7 ps    +22.1/+15.0/+7.1 ps
Sign-off setup, ``shift``, SS/TT/FF    +6.40/+6.56/+6.64 ns   +6.32/+6.51/+6.62 ns
Placed WNS, ``func``, SS               -344.8 ps (1.1)        -80.2 ps
Flow's routed setup and hold, SS       +4.5, +7.8 ps          +25.7, +7.9 ps
Cell power, full load                  41.5 mW                41.6 mW
Quarter load and idle, of full         30.3%, 2.0%            29.4%, 1.8%
SRAM enables, quarter of full; idle    24.4%; none            24.4%; none
IR drop, VDD                           1.20%                  1.20%
Utilization, SLVT share                64.6%, 9.2%            64.9%, 9.4%
Clock slew, TT (sign-off / own)        49.7 / 51.9 ps         51.9 / 54.4 ps
Port registers from the mean, SS       24.6 ps                19.6 ps
Spare cells                            none                   84 islands, 142.1 um2
Scan shift, reset X check              pass, pass             pass, pass
Equivalence with the RTL               proved                 proved
DRC, LVS                               0, pass                0, pass
Sustained rate, NAK latency            1,000, 14 cycles       1,000, 14 cycles
Gate-level runs                        24 of 24               24 of 24
Mutants, overall and control           30/30, 17/20           30/30, 17/20
Coverage, lines and branches           99.8%, 99.5%           99.8%, 99.5%
Timing views, port check               within 0.68 ps         within 0.68 ps
=====================================  =====================  =====================

Release 1.2's idle and quarter figures were made before the power script
held tie outputs at their constant, and counted the synthesis ties' nets as
switching. Hold at SS fell by 2.3 ps and at FF by 0.6 ps, and every other
margin grew.

4.3 Known limitations
---------------------

- The placed WNS misses its -40 ps aim by 40 ps, and the tree stage reads
  its worst path about 100 ps below the placed figure before its repair,
  because the placement's clock model gives one lead to every fine clock
  gate. The placer's draw can still move the placed figure by up to 300 ps
  from one netlist to the next (run r25).
- A metal-only change needs a step that maps the patch onto spare cells and
  writes its own scan chain list; neither is written (DR-42, ECO notes).
- A stale NAK of a PSN past the oldest one still costs a retry (DR-37).
- Over seeds 1 to 960 of the workload run, the same five seeds as in
  releases 1.1 and 1.2 (344, 607, 644, 682 and 828) drop a ready for 2 to 4
  cycles (``make seed-sweep``, DR-29).
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit.
- Pin positions are not held from one release to the next (section 4.4).

4.4 Hand-off
------------

``make handoff`` writes the views of release 1.3 into ``build/handoff``,
with the same files as release 1.1 (section 6.4), all rebuilt from the new
layout; the integration notes' section 12 gives what changes for the top
level. The abstract keeps its size and pin list, but 621 of the 730 pins
moved along their edges (3.6 um at the median, 56.2 um at most), because
the floorplan stage places the pins for the netlist that it reads and
release 1.2 kept release 1.1's. The scan chain list keeps its lengths and
polarity with a new order. Run r26 built the views: GDS 216,984,400 bytes,
abstract 127,820 bytes, and the port check within 0.65, 0.65 and 0.68 ps
at SS, TT and FF.

5. Release 1.2
==============

Release 1.2 changes one rule of the acknowledgment handling and is built as a
functional ECO on the signed-off layout of release 1.1. The ports, the
outline, the placement of every 1.1 cell and the clock tree are unchanged.
The release was signed off by run r23, the release run of both
configurations from a clean checkout, which also rebuilt release 1.1 byte
for byte and signed it off again. The release is summarized in the following
table.

Release 1.2 builds from its commit. Its patch of the release 1.1 sources
(``eco/release-1.2.patch``) and its ECO sign-off configuration
(``signoff/courser_rtx_eco.toml``) left the tree with release 1.3, which
carries release 1.2's function in its sources: once the sources hold the
change, a patch that makes them from release 1.1's has nothing left to
apply to, and its configuration judged a layout that release 1.3 replaces.
The ECO stage and its make rules stay for the next change.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.2
Commit                   b7f9cb4
Sign-off run             r23, ``make signoff SIGNOFF_RECORD=--record`` from a
                         clean checkout and an empty build folder, both
                         configurations, 163.9 minutes on 15 cores
Verdict                  SIGNOFF PASS on ``signoff/courser_rtx_eco.toml``,
                         30 checks passed with the lock and frozen checks,
                         and every check of the project's own passed
Earlier runs             r21 (ECO layout), r22 (sign-off command, not clean:
                         ``frozen`` failed on a fill exception since
                         removed, ``record`` had no rows)
Start                    Release 1.1 final database (commit 7e0c523, r20)
Setup and hold, SS       +18.3 ps and +24.4 ps (``func``)
=======================  =====================================================

5.1 Behaviour change
--------------------

A sequence-error NAK of PSN ``p`` that is accepted in its window, with ``p``
equal to the oldest unacknowledged PSN, while either retry count of the
connection is below its limit and the ack timeout code is not 0, only
acknowledges ``p - 1``. It makes no rewind pending, takes no count, does not
merge into a running replay and leaves the ack timer as it is. Every other
NAK behaves as in release 1.1. A NAK that was already on its way when a
timeout rewind started therefore costs no retry and no second replay, and
with a retry limit of 1 one lost packet and one early timeout no longer end
in an error completion. If the resent copy is lost too, the ack timer, which
replay done restarted, recovers it within one timeout. The rule holds in the
go-back-N model with both responders and was reviewed (DR-34 to DR-38). The
specification (sections 3.6 and 3.7) and the interface (sections 4.1, 4.2
and 5.2) state it.

5.2 The ECO
-----------

Release 1.1 holds no spare cells, so the ECO adds cells in free sites and
reroutes on every layer while keeping the placement. The changed logic was
found by register and macro pin, and the patch was proved equal, register by
register, to the synthesis of the patched RTL. Its figures against the
frozen 1.1 layout are given in the following table.

================================  ==========  ==================================
Figure                            Value       Note
================================  ==========  ==================================
Cells added                       151         113 patch cells, 38 repair buffers
Cells removed                     48          Logic only the old rule read
Cells moved or resized            0, 0
Nets rerouted                     945
Ports, pins, outline, clock tree  unchanged   ``frozen`` check, runs r22, r23
================================  ==========  ==================================

5.3 Targets on the ECO layout
-----------------------------

Every target of release 1.1 was measured again on the ECO layout by the same
scripts, as given in the following table.

=====================================  =====================  =====================
Figure                                 1.1 (r20, r23)         1.2 ECO (r23)
=====================================  =====================  =====================
Sign-off setup, ``func``, SS/TT/FF     +19.1/+153.8/+198.0    +18.3/+156.4/+197.6
                                       ps                     ps
Sign-off hold, ``func``, SS/TT/FF      +24.4/+14.2/+7.7 ps    +24.4/+14.2/+7.7 ps
Sign-off setup, ``shift``, SS          +6.40 ns               +6.40 ns
Cell power, full load                  41.5 mW                41.5 mW
Quarter load and idle, of full         30.3%, 2.0%            30.3%, 2.0%
SRAM enables, quarter of full; idle    24.4%; none            24.4%; none
IR drop, VDD                           1.20%                  1.20%
Utilization, SLVT share                64.6%, 9.2%            64.6%, 9.2%
Clock slew, TT (sign-off / own)        49.7 / 51.9 ps         49.7 / 51.9 ps
Port registers from the mean, SS       24.6 ps                24.6 ps
Scan shift, reset X check              pass, pass             pass, pass
Equivalence with the RTL               proved                 proved (patched RTL)
DRC, LVS                               0, pass                0, pass
Sustained rate, NAK latency            1,000, 14 cycles       1,000, 14 cycles
Mutants, overall and control           30/30, 17/20 (r23)     30/30, 17/20
Timing views, port check               within 0.68 ps         within 0.68 ps
=====================================  =====================  =====================

No setup or hold margin fell by more than 5 ps.

5.4 Known limitations
---------------------

- A stale NAK of a PSN past the oldest one still reloads both counts and
  costs a retry (DR-37).
- Over seeds 1 to 960 of the workload run, the same five seeds as in release
  1.1 (344, 607, 644, 682 and 828) drop a ready for 2 to 4 cycles
  (``make eco-seed-sweep``, DR-29).
- The limitations of release 1.1 (section 6.3) stand.

5.5 Hand-off
------------

``make eco-handoff`` writes the views of release 1.2 into
``build/handoff_eco``, with the same files as release 1.1 (*Courser-RTX
integration notes*, section 1). The abstract and the scan chain list are byte-equal to
release 1.1's, and the standalone SDC files differ only in a comment (the
``hclk`` register arrival at SS rounds to 181.3 ps in place of 181.2 ps).
The GDS, the netlist, the SPEF, the three timing views and the power view
are new.

6. Release 1.1
==============

Release 1.1 takes the full-load standard-cell power down from 50.2 to
41.5 mW (17%) and keeps every target of release 1.0. The interface, the
behaviour, the outline and the testbench are unchanged. The release is
summarized in the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.1
Design commit            7e0c523
Sign-off run             r20, ``make signoff SIGNOFF_RECORD=--record`` from a
                         clean checkout and an empty build folder,
                         91.7 minutes on 15 cores
Verdict                  SIGNOFF PASS, 29 checks passed with the lock
                         check, and every check of the project's own passed
Die                      615.6 x 123.12 um (75,793 um2)
Setup and hold, SS       +19.1 ps and +24.4 ps (``func``)
=======================  =====================================================

6.1 Changes
-----------

Each change comes from the full-load power breakdown by unit and kind
(run r19), in which the clock network drew 15.7 of the 50.2 mW.

- The entries of each bank FIFO take their clock from a gate that opens on a
  push, and the park queue from a gate that opens on its events and in reset.
- The bank's B3 and written copies, the park hold copy, the expiry word and
  the target register load only with their stage's valid event, and B2's two
  ring records only for the events that read the ring.
- Synthesis puts up to 64 registers behind an inferred clock gate instead of
  about 16 (736 gates instead of 2,146).
- The clock tree heads every branch with BUFx6f, leaves BUFx16f out and takes
  up to 24 sinks a leaf.

6.2 Power before and after
--------------------------

Cell power at the typical corner, on the routed netlists with their
parasitics, is given in the following table, in mW.

============================  ===========  ===========  ===========
Figure                        1.0 (r17)    1.1 (r20)    Limit
============================  ===========  ===========  ===========
Full load                     50.2         41.5         42.7
Quarter load                  17.6, 35.0%  12.6, 30.3%  40% of full
Idle                          0.8, 1.6%    0.8, 2.0%    15% of full
Sign-off's power, all cells   30.3         24.6         --
Sign-off's power with macros  129.0        123.4        --
============================  ===========  ===========  ===========

The first three rows are the project's power script. The last two are
sign-off's own power check on the workload window of the final netlist, whose
macro share rests on the SRAMs' typical view and is an estimate.

No SRAM is enabled in an idle cycle, and the quarter-load SRAM enables are
24.4% of full load, as in release 1.0.

6.3 Known limitations
---------------------

- The placement comes out 305 ps short of its -40 ps aim (1.0: 23 ps short),
  on a path from a bank's continuation FIFO pointer to its lane room flag.
  The repairs after the tree close it, with the SLVT share at 9.2% and
  sign-off setup slack of +19.1 ps at SS against +31.9 ps in 1.0.
- Mutants that survive the changed RTL are listed in the pending list, since
  the testbench was held fixed for this release. One of them, a request
  counted against the ring write buffer when it writes no record, has no
  case yet and is carried over from 1.0.
- The workload run passes with every seed from 1 to 320, and 5 of seeds 321
  to 960 drop a ready for 2 to 4 cycles, as in release 1.0 (review case
  DR-29, run r20).
- The SRAM macros have a typical timing view and no layout in the kit, so
  their paths, power and IR share are estimates, and the GDS holds them as
  empty cells.
- No run reaches the visit's own clear of a timer word's armed bit.

6.4 Hand-off views
------------------

``make handoff`` builds the views of release 1.1 from commit 7e0c523. The
views of run r20 are listed with their sizes in the following table.

==========================  =============  ===========================================
File                        Size (bytes)   Contents
==========================  =============  ===========================================
``courser_rtx.gds``         217,684,680    Merged layout; the SRAM macros are empty cells
``courser_rtx.lef``         127,801        Abstract with pins, obstructions and the
                                           M8 and M9 supply pins
``courser_rtx_ss.lib``      1,348,936      Timing view at SS
``courser_rtx_tt.lib``      1,336,428      Timing view at TT
``courser_rtx_ff.lib``      1,313,729      Timing view at FF
``courser_rtx.v``           24,058,434     Scan-inserted routed netlist
``courser_rtx_chains.tsv``  2,057,106      Scan chain order
``courser_rtx.spef``        229,320,514    Parasitics for every corner
``courser_rtx_func.sdc``    10,207         Standalone constraints, ``func``
``courser_rtx_shift.sdc``   7,341          Standalone constraints, ``shift``
``port_check.txt``          4,536          Port timing of the views against the
                                           flat block, within 0.68 ps
``power/``                  41,598,956     Power of the three workloads, SRAM enables,
                                           activity and dumps (15 files)
``SHA256SUMS``              2,280          Checksums of every file
==========================  =============  ===========================================

7. Release 1.0
==============

Release 1.0 of ``courser_rtx`` is the flat ASAP7 block at ``BANKS`` = 4 and
1.25 GHz of commit 2041709. Run r17 passed sign-off on that commit, but a
clean run on a slower machine of the same kind timed out in the gate-level
runs of the final netlist, so the pass was not reproduced by a clean run
until the sign-off's time-outs were raised. Run r18 signs off the release.
The release is summarized in the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.0
Design commit            2041709
Signed-off commit        3fafff8, which adds to 2041709 only the sign-off's
                         time-out factor (``patience = 5``), its job count
                         and documents
Sign-off run             r18, ``make signoff SIGNOFF_RECORD=--record`` from a
                         clean checkout and an empty build folder, 95.6
                         minutes on 15 cores
Verdict                  SIGNOFF PASS, 29 checks passed, and every check of
                         the project's own passed
Die                      615.6 x 123.12 um (75,793 um2)
Setup and hold, SS       +31.9 ps and +17.5 ps (``func``)
=======================  =====================================================

The repository holds no tags, so each release is named by its commit. Every
figure of run r18 equals run r17's. Its views are byte for byte those of r17,
except that the GDS differs in the dates of its library and structure records
and the power folder in its run logs and compressed dumps.

7.1 Hand-off views
------------------

``make handoff`` builds the views from the signed-off layout into
``build/handoff``. The integration notes describe each view, the pins, the
budgets and the rules that the top level must meet. Runs r17 and r18 built
the views with the following sizes.

==========================  =============  ===========================================
File                        Size (bytes)   Contents
==========================  =============  ===========================================
``courser_rtx.gds``         208,080,496    Merged layout; the three SRAM macros are
                                           empty cells, as the kit has no layout
``courser_rtx.lef``         127,821        Abstract with pins, obstructions and the
                                           M8 and M9 supply pins
``courser_rtx_ss.lib``      1,375,446      Timing view at SS
``courser_rtx_tt.lib``      1,344,958      Timing view at TT
``courser_rtx_ff.lib``      1,322,183      Timing view at FF
``courser_rtx.v``           23,252,363     Scan-inserted routed netlist
``courser_rtx_chains.tsv``  2,055,354      Scan chain order
``courser_rtx.spef``        224,631,698    Parasitics for every corner
``courser_rtx_func.sdc``    10,026         Standalone constraints, ``func``
``courser_rtx_shift.sdc``   7,286          Standalone constraints, ``shift``
``port_check.txt``          4,536          Port timing of the views against the
                                           flat block, within 0.97 ps
``power/``                  41,474,309     Power of the three workloads, SRAM enables,
                                           activity and dumps (15 files)
``SHA256SUMS``              2,280          Checksums of every file
==========================  =============  ===========================================

7.2 Known limitations
---------------------

- The three SRAM macros have a typical timing view and no layout in the kit.
  Paths through them, their power and the IR figure are estimates, and the
  GDS holds them as empty cells.
- The workload run passes with every seed from 1 to 320, but 5 of seeds 321
  to 960 drop a ready for 2 to 4 cycles, where one bank receives more than
  one event a cycle for dozens of cycles (review case DR-29).
- One mutant of the sign-off's draw survives with no case written for it: a
  request counted against the ring write buffer when it writes no record,
  which only delays middle packets (testbench notes, section 6).
- Placement alone misses its aim of -40 ps by 23 ps (run r16); the repairs
  after the clock tree close the path.
- Since the armed bit of a timer word is cleared by the write that stops its
  second timer, no run reaches the visit's own clear of the bit, which stays
  as a fallback.
