Trial 12: synthesis that keeps the RTL's register names, M6 straps off the channels
====================================================================================

Trial 12 is trial 10 with two changes (commit 7a56a68): synthesis maps the RTL's arrays to word registers before its memory passes (runs/rtl-names.rst), and the M6 straps of the grid stop at the macro channels (flow/scripts/channel_straps.tcl), where global routing of trials 9 and 10 overflowed. Trial 11, with the channel change alone, was stopped in its detailed placement when the synthesis change landed, and has no record of its own. Every stage ran through make on 8 threads from a checkout of that commit, in its own build folder.

The channel change cut 107 M6 straps at the 11 channels and removed the 354 vias under and over them there; the grid check after the floorplan found both supply nets joined. Synthesis measured 22,656 um2 of cells (133,470 cells), and the frozen area of 22,683.17 um2 kept the outline.

.. list-table::
   :header-rows: 1

   * - Stage or figure
     - Trial 10
     - Trial 12
   * - synthesis
     - taken over
     - 6:28, 2.7 GB
   * - floorplan (four steps)
     - 2:05, 1.5 GB
     - 1:51, 1.5 GB
   * - global placement
     - 10:16, 3.1 GB
     - 14:19, 3.1 GB
   * - resizing, detailed placement, repair step
     - 1:13, 3:24, 1:22
     - 1:04, 2:36, 1:50
   * - setup WNS before and after the placement repair step (ideal clocks)
     - -43.82 ps, +0.35 ps
     - -128.57 ps, +0.08 ps
   * - clock gates (copies), sizes
     - 1,545 (402): 1,415 ICGx2, 104 ICGx3, 22 ICGx4, 4 ICGx5
     - 1,611 (467): 1,458 ICGx2, 133 ICGx3, 14 ICGx4, 6 ICGx5
   * - register clock arrival at SS
     - 429.9 to 569.5 ps
     - 445.0 to 565.8 ps
   * - setup WNS and TNS after design repair
     - -291.0 ps, -127.4 ns
     - -236.7 ps, -248.3 ns
   * - after setup repair
     - -72.0 ps, -12.6 ns
     - -113.1 ps, -18.8 ns
   * - after hold repair
     - -73.9 ps, -13.5 ns, hold +9.5 ps
     - -112.9 ps, -19.0 ns, hold +7.1 ps
   * - hold buffers
     - 4,920
     - 5,068
   * - instances after the stage
     - 158,367
     - 161,317
   * - clock tree and its repair
     - 34:47, 4.2 GB
     - 56:28, 4.4 GB

The placement repair step started from a worse slack than trial 10's (-128.57 ps against -43.82 ps) and ended met. Setup after the tree is 39 ps worse than trial 10's, with the worst endpoints again at clock-gate enables.

Global route
------------

Pin access took 412 s, and the fifth extra iteration was reached 11 minutes after the stage began. The router's M6 resources rose by 1.5% over trial 10's (2,050,680 against 2,020,020 tracks), and the congestion reports gave no relief:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - trial 9
     - trial 10
     - trial 12
   * - 5
     - 4,753
     - 4,789
     - 4,993
   * - 10
     - 1,242
     - 2,072
     - 2,070

4,897 of them are horizontal. They now lie over the macros beside the 256x128 channels rather than in the channels: over the west macro of the first context pair (x = 72 to 95 um), over the east macro of the second pair and bank 3's corner (x = 165 to 180 um, y = 108 to 190 um) and over the east replay macro (x = 265 to 280 um, y = 0 to 60 um). Over a macro the cells' layers M1 to M4 are blocked, so M6 is the only horizontal routing layer, and the grid's M6 straps there (two of 0.544 um in every 10.8 um, to take the SRAM current from the macro grid's M5) take about a tenth of it. Trial 8's grid had no M6 straps and the same spots cleared by iteration 25. The next step is a grid that leaves M6 over the macros freer, for example M6 straps over the SRAMs at twice the pitch, judged again by the drop estimate and at global route.

The stage was still running when the session's work was recorded, so this trial has no later figures.
