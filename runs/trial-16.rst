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

Global route
------------

The global route stage ran on 6 threads with the flow of commit 31f7583 (1:27:20, 6.2 GB peak):

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - pin access
     - 11:06
     -
   * - routing
     - 18:23
     - 0 overflow after 15 rounds; 33.61% of the resources used
   * - design repair
     - 12:19
     - legalized in 8 s
   * - setup and hold repair, one pass
     - 40:10
     -
   * - whole stage
     - 1:27:20
     - 162,413 instances; 329 slew misses

::

   [INFO FLW-0870] global_route: after the stage's repair, 162413 instances, slow setup -255.5 hold -62.6,
   fast setup 34.2 hold -104.0; setup TNS -500701.2 ps; 329 slew and 0 capacitance misses

With global-route parasitics setup at SS is 340 ps better than trial 13's (-595.9 ps) and TNS less than half (-500.7 ns against -1,293.7 ns), from a tree that was 28 ps worse with placement parasitics. The two placements differ in more than the port synchronizers (global placement took 8:50 on 6 threads against 14:19 on 8), so the gain cannot be laid to one change. Detailed routing has not started; the machine's memory was taken by trial 13's.
