Runs
====

Every run that decided something, newest last. Times and slacks are at the SS corner with 5% OCV and 30 ps of setup uncertainty, from the flow's own reports unless the record says otherwise. Hold is with ideal clocks until the clock tree is built. Overflow and DRC count need global and detailed routing, which no run has reached yet.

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
