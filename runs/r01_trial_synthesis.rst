===============================
r01: trial synthesis, 8 banks
===============================

The first synthesis of the whole RTL ran at ``BANKS`` = 8, at the slow corner,
with LVT and SLVT cells, registers kept and clock gates inferred. It counts the
cells that set ``BANKS``.

The following table gives the counts from the synthesis report.

==================  ========
Kind                Cells
==================  ========
Flip-flops          72,645
Clock gates         3,944
Inverters           30,812
Buffers             1,795
Other logic         90,394
Standard cells      199,592
Macros              24
==================  ========

Standard-cell area was 35,245 um2 and macro area 26,051 um2. SLVT cells were
18.6% of the cells. Each bank held 7,390 flip-flops, 59,120 together, which is
81% of the design's flip-flops. The rest sat in the header merge (5,715), the
crossbar (4,124) and the regenerator (2,455).

Diagnosis
=========

The count is 2.4 times the planned 82,000. The bank's storage dominates: the
request queue (12 entries of 138 bits), the park queue (8 of 138), the output
FIFO (4 of 247), the continuation queue (3 of about 230), the ring write buffer
(2 of 258) and pipeline registers that carry whole 256-bit ring words through
B1 to B3. One inverter stands beside most flip-flops, because the kit's scan
flip-flops have only an inverted output and the register polarity is kept for
equivalence.

Decision
========

``BANKS`` was set to 4, the value within the accepted range that comes nearest
82,000 cells (commit c183a00). The bank is being reworked to carry only the
fields each stage needs. The synthesis worst slack (-2,975 ps) came from
unbuffered fan-out before repair and was not used to judge timing.
