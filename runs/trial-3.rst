Trial 3: 32 entries and the rebuilt selection loop
==================================================

The RTL of commit 182382d: ``ORDER_ENTRIES`` set to 32, the take decided a cycle ahead in the buffer manager, both outcomes of a take arbitrated in parallel in the ordering table, and a registered one-hot grant. This was a run of ``make ci`` on 8 threads: synthesis took 4:47, the floorplan 3:05, global placement 12:14, resizing 4:41 and detailed placement 5:37, about 27 minutes through placement. Its early sign-off step failed on exception reasons because the SDC was being edited while it ran. The same step on the same database with the committed SDC passed lock, placement, constrained, exceptions and sdc.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 2 (48 entries)
     - Trial 3 (32 entries)
   * - synthesized cells
     - 161,974
     - 138,822
   * - of which buffers
     - 13,065
     - 10,885
   * - scan flip-flops
     - 41,625
     - 36,400
   * - clock gates
     -
     - 1,161
   * - cell area after synthesis
     - 26,791 um2
     - 23,157 um2
   * - core area at 52.00%
     - 89,339 um2
     - 82,349 um2
   * - SLVT share
     - 5.6%
     - 5.9%
   * - WNS after detailed placement
     - -450.82 ps
     - -177.99 ps
   * - TNS after detailed placement
     - -3,907 ns
     - -27.9 ns
   * - hold WNS (ideal clocks)
     - -14.1 ps
     - -14.9 ps

The selection loop no longer appears among the worst paths. The worst path now runs inside a context write-back queue, from the registered search match to the free-place count:

::

    Startpoint: u_ctx_pipe.bank_g[3].u_wbq.search_match[13]$_SDFF_PN0_
    Endpoint: u_ctx_pipe.bank_g[3].u_wbq.free[3]$_SDFFE_PN1P_
                                   -177.99   slack (VIOLATED)

The floorplan check passed (``FLOORPLAN PASS``: 52.00%, band at least 78.12 um, 36,400 scan flops), and the planted bad floorplan failed it as it must.

The design is still 178 ps short of the period, more than the 50 ps allowed at placement. The next step is the write-back queue's free count and search, which can be registered a cycle earlier in the same way as the stage-2 hold.

The cell count stays 2.8 times the plan's 50,000 at the smallest allowed table. Trial 3 has 23,152 fewer cells than trial 2, from the smaller table and the rebuilt selection loop together. The rest is the state that the specification keeps in flip-flops (runs/trial-1.rst), and no function was removed to reach a size.

.. image:: trial-3-placement.png
