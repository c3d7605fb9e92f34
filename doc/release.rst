=========================
Courser-RTX release 1.0
=========================

Release 1.0 of ``courser_rtx`` is the flat ASAP7 block at ``BANKS`` = 4 and
1.25 GHz whose layout was signed off by run r17. The release is summarized in
the following table.

=======================  =====================================================
Item                     Value
=======================  =====================================================
Version                  1.0, tag ``v1.0``
Signed-off commit        2041709
Sign-off run             r17, ``make signoff SIGNOFF_RECORD=--record`` from a
                         clean checkout and an empty build folder
Verdict                  SIGNOFF PASS, 28 checks passed, and every check of
                         the project's own passed
Die                      615.6 x 123.12 um (75,793 um2)
Setup and hold, SS       +31.9 ps and +17.5 ps (``func``)
=======================  =====================================================

The tag holds the README, the record of run r17, the layout pictures and this
note, written from the run's results on top of the signed-off commit. None of
them is read by the build.

1. Hand-off views
=================

``make handoff`` builds the views from the signed-off layout into
``build/handoff``. The integration notes describe each view, the pins, the
budgets and the rules that the top level must meet. Run r17 built the views
with the following sizes.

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
