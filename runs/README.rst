====================
Courser-RTX run log
====================

Every run that decided something is listed below, with the stage it reached
and its figures. Times are in ps, areas in um2. WNS, TNS and hold are at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, unless the record says
otherwise. A dash means that the run did not reach the figure. For runs r12, r14, r16 and r19 the
WNS, TNS and hold columns are those of placement, and r12's routed figures
equal r11's. For r13, r15, r17, r18, r20, r22, r23, r26, r29, r31, r32, r34 and r35 they are sign-off's slack (r23's row gives release 1.2's), for r21 and r27 the flow's routed slack of the ECO, for r28 the flow's routed slack of its last layout (commit aa0fea3), for r25 sign-off's slack of its run E and for r30 and r33 that of its last layout (``--only slack,electrical``).

=====  ==========  =========================  ===========  =========  ============  =======  ========  =====  ========  ===========================
Run    Commit      Stage reached              Cells        WNS        TNS           Hold     Overflow  DRC    Area      Record
=====  ==========  =========================  ===========  =========  ============  =======  ========  =====  ========  ===========================
r01    2a35337     synthesis, BANKS = 8       199,592      --         --            --       --        --     61,297    `r01_trial_synthesis.rst`_
r02    2a35337     placement, BANKS = 8       199,592      -235.9     -1,641,000    -8.3     0         --     108,663   `r02_trial_placement.rst`_
r03    711912d     testbench on the RTL       --           --         --            --       --        --     --        `r03_first_bench.rst`_
r04    7944964     scan stitching, BANKS = 4  114,928      -577.2     -661,538      -8.2     --        --     79,153    `r04_four_banks.rst`_
r05    bc64428     testbench on the RTL       --           --         --            --       --        --     --        `r05_bank_fixes.rst`_
r06    bc64428     scan stitching, BANKS = 4  117,898      -255.7     -671,096      -8.2     --        --     80,517    `r06_ci_after_fixes.rst`_
r07    abd37a5     scan stitching, BANKS = 4  95,263       -146.2     -68,985       -8.2     --        --     73,157    `r07_bank_rework.rst`_
r08    0d5f3f0     placement, BANKS = 4       95,263       -67.7      -11,297       -8.3     --        --     73,157    `r08_reset_budget.rst`_
r09    b22f277     testbench, 16 seeds        --           --         --            --       --        --     --        `r09_workload_seeds.rst`_
r10    1ef4aee     scan stitching, BANKS = 4  99,910       -74.8      -912          -7.7     --        --     74,468    `r10_bank_timing.rst`_
r11    3b8ded5     routed, fill, GDS          99,325       +13.4      0             +7.9     0         0      74,468    `r11_first_route.rst`_
r12    9516f8a     CI, routed, fill           99,325       -47.1      -5,801        -7.0     0         0      74,468    `r12_ci_routed.rst`_
r13    c4801e7     whole sign-off             99,325       +22.0      0             +7.8     0         0      74,469    `r13_whole_signoff.rst`_
r14    249f074     routed, fill, GDS          99,165       -96.9      -5,434        -8.2     0         0      74,469    `r14_timer_clear.rst`_
r15    bfcf281     whole sign-off             99,165       +13.0      0             +7.5     0         0      74,469    `r15_release_signoff.rst`_
r16    24a52a7     routed, fill, GDS          98,684       -63.2      -8,940        -8.2     0         0      74,469    `r16_closure_changes.rst`_
r17    2041709     whole sign-off             98,684       +31.9      0             +7.3     0         0      74,469    `r17_release_signoff.rst`_
r18    3fafff8     whole sign-off, clean      98,684       +31.9      0             +7.3     0         0      74,469    `r18_clean_signoff.rst`_
r19    7e0c523     routed, fill, GDS          99,566       -344.8     -83,866       -8.3     0         0      74,469    `r19_power_recovery.rst`_
r20    7e0c523     whole sign-off             99,542       +19.1      0             +7.7     0         0      74,469    `r20_release_signoff.rst`_
r21    1565982     ECO routed, fill, GDS      98,497       +4.5       0             +7.8     0         0      74,469    `r21_eco_release_1_2.rst`_
r22    1565982     ECO sign-off command       98,497       +18.3      0             +7.7     0         0      74,469    `r22_eco_signoff.rst`_
r23    b7f9cb4     release run, 1.1 and 1.2   98,497       +18.3      0             +7.7     0         0      74,469    `r23_release_1_2_signoff.rst`_
r24    cd23e97     patch tool, 1.2 inputs     --           --         --            --       --        --     --        `r24_patch_repeatability.rst`_
r25    7276b3d     placement cause, run E     98,497       +35.8      0             +7.1     0         0      74,469    `r25_placement_cause.rst`_
r26    7276b3d     release run, 1.3           98,497       +35.8      0             +7.1     0         0      74,469    `r26_release_1_3_signoff.rst`_
r27    bd60f07     ECO routed, release 1.4    98,497       -63.3      -6,894        +7.9     0         0      74,469    `r27_eco_release_1_4.rst`_
r28    aa0fea3     routed, fill, GDS          104,097      +22.3      0             +8.4     0         0      74,469    `r28_port_defects.rst`_
r29    7bb2a95     release run, 1.4           105,406      +24.0      0             +7.8     0         0      74,469    `r29_release_1_4_signoff.rst`_
r30    30b8e90     routed, fill, GDS          98,704       +31.0      0             +7.4     0         0      74,469    `r30_release_1_5_faults.rst`_
r31    026cc1f     release run, 1.5           98,704       +31.0      0             +7.4     0         0      74,469    `r31_release_1_5_signoff.rst`_
r32    b30d297     whole sign-off, 1.5        98,704       +31.0      0             +7.4     0         0      74,469    `r32_release_1_5_signoff.rst`_
r33    bb2cd13     routed, fill, GDS          98,350       +39.4      0             +7.2     0         0      74,469    `r33_release_1_6_close.rst`_
r34    801923c     release run, 1.6           98,350       +39.4      0             +7.2     0         0      74,469    `r34_release_1_6_signoff.rst`_
r35    3ffd7cb     whole sign-off, partner    98,350       +39.4      0             +7.2     0         0      74,469    `r35_partner_signoff.rst`_
=====  ==========  =========================  ===========  =========  ============  =======  ========  =====  ========  ===========================

The file ``signoff.csv`` is generated: the sign-off command wrote it in run
r17 (``make signoff SIGNOFF_RECORD=--record``) and again, with the same
content, in run r18, and run r20 rewrote it for release 1.1. Run r23 wrote both configurations:
the rows of ``courser_rtx`` came out unchanged, and the rows of
``courser_rtx_eco`` (release 1.2) are new. Run r26 rewrote the rows of
``courser_rtx`` for release 1.3; the rows of ``courser_rtx_eco`` stay as
release 1.2's record, since its configuration left the tree. Run r29 rewrote the rows of
``courser_rtx`` for release 1.4, runs r31 and r32 for release 1.5, and
run r34 for release 1.6, whose rows are kept. Its record check holds later whole runs to those
figures within 2%, and run r35 passed it.

The area column is the cell area plus the macros for a synthesis run, and the
core area for a layout run. Overflow is the global router's count of gcell
edges short of tracks at the end of a trial route.

.. _r01_trial_synthesis.rst: r01_trial_synthesis.rst
.. _r02_trial_placement.rst: r02_trial_placement.rst
.. _r03_first_bench.rst: r03_first_bench.rst
.. _r04_four_banks.rst: r04_four_banks.rst
.. _r05_bank_fixes.rst: r05_bank_fixes.rst
.. _r06_ci_after_fixes.rst: r06_ci_after_fixes.rst
.. _r07_bank_rework.rst: r07_bank_rework.rst
.. _r08_reset_budget.rst: r08_reset_budget.rst
.. _r09_workload_seeds.rst: r09_workload_seeds.rst
.. _r10_bank_timing.rst: r10_bank_timing.rst
.. _r11_first_route.rst: r11_first_route.rst
.. _r12_ci_routed.rst: r12_ci_routed.rst
.. _r13_whole_signoff.rst: r13_whole_signoff.rst
.. _r14_timer_clear.rst: r14_timer_clear.rst
.. _r15_release_signoff.rst: r15_release_signoff.rst
.. _r16_closure_changes.rst: r16_closure_changes.rst
.. _r17_release_signoff.rst: r17_release_signoff.rst
.. _r18_clean_signoff.rst: r18_clean_signoff.rst
.. _r19_power_recovery.rst: r19_power_recovery.rst
.. _r20_release_signoff.rst: r20_release_signoff.rst
.. _r21_eco_release_1_2.rst: r21_eco_release_1_2.rst
.. _r22_eco_signoff.rst: r22_eco_signoff.rst
.. _r23_release_1_2_signoff.rst: r23_release_1_2_signoff.rst
.. _r24_patch_repeatability.rst: r24_patch_repeatability.rst
.. _r25_placement_cause.rst: r25_placement_cause.rst
.. _r26_release_1_3_signoff.rst: r26_release_1_3_signoff.rst
.. _r27_eco_release_1_4.rst: r27_eco_release_1_4.rst
.. _r28_port_defects.rst: r28_port_defects.rst
.. _r29_release_1_4_signoff.rst: r29_release_1_4_signoff.rst
.. _r30_release_1_5_faults.rst: r30_release_1_5_faults.rst
.. _r31_release_1_5_signoff.rst: r31_release_1_5_signoff.rst
.. _r32_release_1_5_signoff.rst: r32_release_1_5_signoff.rst
.. _r33_release_1_6_close.rst: r33_release_1_6_close.rst
.. _r34_release_1_6_signoff.rst: r34_release_1_6_signoff.rst
.. _r35_partner_signoff.rst: r35_partner_signoff.rst
