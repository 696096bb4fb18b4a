Trial 16: the port reset synchronizers
======================================

Trial 16 is the first build of the RTL with the port reset synchronizers (commit a0d3ee7, runs/port-resets.rst), from synthesis on, with the flow of that commit on 6 threads. Its global route stage runs with the flow of commit 31f7583, whose changes after a0d3ee7 touch only the tree stage's port balance, the repair stage after routing and the documents.

.. list-table::
   :header-rows: 1

   * - Stage or figure
     - Trial 12
     - Trial 16
   * - synthesis
     - 6:28, 133,470 cells
     - 6:20, 133,673 cells
   * - global placement
     - 14:19
     - 8:50
   * - setup WNS before and after the placement repair step
     - -128.57 ps, +0.08 ps
     - -170.19 ps, +0.54 ps
   * - register clock arrival at SS after the tree
     - 445.0 to 565.8 ps
     - 469.2 to 590.1 ps
   * - port registers early by more than 35 ps, before the repairs
     - (no such step)
     - 21 on 3 leaf nets, 3 buffers
   * - setup WNS and TNS after the tree's repair
     - -112.9 ps, -19.0 ns
     - -141.2 ps, -26.8 ns
   * - hold WNS after the tree's repair
     - +7.1 ps
     - +9.7 ps
   * - instances after the tree
     - 161,317
     - 160,465
   * - clock tree and its repair
     - 56:28 (8 threads)
     - 46:20 (6 threads), 4.0 GB

The global route stage was started on 6 threads when this record was written.
