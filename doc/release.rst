=========================
Courser-RTX release 1.0
=========================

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

1. Hand-off views
=================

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

2. Known limitations
====================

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
