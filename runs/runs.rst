Runs
====

Every run that decided something, newest last. Times and slacks are at the SS corner with 5% OCV and 30 ps of setup uncertainty, from the flow's own reports unless the record says otherwise. Hold is with ideal clocks until the clock tree is built. Overflow needs global routing, which the probe on trial 3 (runs/probe-trial-3-route.rst) and trial 8 have reached. Trial 8 is the first routed run: its slacks and DRC come from the whole sign-off run signoff-t8 (runs/signoff.csv), where DRC counts the markers that sign-off judges.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``ORDER_ENTRIES``
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - trial-1
     - before 53261f1
     - 48
     - detailed placement
     - 156,317
     - -590.17
     - -4,365
     -
     - not run
     - not run
     - 88,182
   * - trial-2
     - 53261f1
     - 48
     - detailed placement
     - 161,974
     - -450.82
     - -3,907
     - -14.1
     - not run
     - not run
     - 89,339
   * - trial-3
     - 182382d
     - 32
     - detailed placement
     - 138,822
     - -177.99
     - -27.9
     - -14.9
     - not run
     - not run
     - 82,349
   * - trial-4
     - 9d1576b
     - 32
     - detailed placement
     - 140,548
     - -188.67
     - -59.2
     - -15.4
     - not run
     - not run
     - 82,933
   * - trial-5
     - 1f5bc1c
     - 32
     - clock tree, stopped in hold repair (RSZ-0060)
     - 136,430
     - -315.65 (placed), -288 (after the tree)
     - -11.5 (placed)
     - -106.2 before repair
     - not run
     - not run
     - 82,095
   * - trial-6
     - a6e7e40
     - 32
     - detailed placement
     - 133,458
     - -72.45
     - -2.2
     - -2.9
     - not run
     - not run
     - 81,314
   * - probe on trial-3
     - 182382d
     - 32
     - global route (9 overflows)
     - 138,822
     - -259.5 (after the tree)
     - -226.8
     - -13.5
     - 9
     - not run
     - 82,349
   * - trial-7
     - c72cac1
     - 32
     - detailed placement
     - 133,921
     - -85.97 (functional mode)
     - -1.2
     - -4.0
     - not run
     - not run
     - 81,444

   * - trial-8
     - c72cac1
     - 32
     - GDS and a whole sign-off run (SIGNOFF FAIL)
     - 143,917 placed, 161,466 after the tree, 155,034 logic cells final
     - -3.31 (placed, after the repair step), -293.2 (after the tree), -1,354 (routed, sign-off)
     - -0.005 (placed), -320.8 (after the tree)
     - +9.9 after the tree; routed -305 at SS, -170 at FF (sign-off)
     - 0
     - 238 judged markers in 2 rules (sign-off, 173 windows); router 0
     - 81,445
