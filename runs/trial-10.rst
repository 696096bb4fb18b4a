Trial 10: wider 256x128 channels and removal timed at the reset synchronizers
=============================================================================

Trial 9's global route overflowed mostly in the three channels of the 256x128 pairs (runs/trial-9.rst), so those channels are 24 um wide instead of 16, which moves the north row's start from x = 85.8 to 69.7 um and lengthens the south row to 239.2 um. The flow's SDC now keeps the shift mode's hold relation on the reset pins, so that hold repair meets removal at the reset synchronizers, which trial 8 missed in sign-off's shift mode by up to 73 ps. Everything else is trial 9's (commit c2bef6e). Synthesis was taken over from trial 9's build, whose stage key matched; the SDC change reran the step that reads it.

Stages
------

Each stage ran through make on 8 threads in its own build folder. Times and peak memory are GNU time's and the flow's own lines.

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial 9
     - Trial 10
   * - floorplan (four steps)
     - 2:00, 1.5 GB
     - 2:05, 1.5 GB
   * - global placement
     - 18:17, 3.1 GB
     - 10:16, 3.1 GB
   * - resizing, detailed placement, repair step
     - 1:19, 2:29, 1:21
     - 1:13, 3:24, 1:22
   * - clock tree and its repair
     - 49:42, 4.6 GB
     - 34:47, 4.2 GB

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 9
     - Trial 10
   * - setup WNS before and after the placement repair step (ideal clocks)
     - -42.16 ps, +0.31 ps
     - -43.82 ps, +0.35 ps
   * - clock gates (copies), sizes
     - 1,630 (487): 1,495 ICGx2, 113 ICGx3, 17 ICGx4, 5 ICGx5
     - 1,545 (402): 1,415 ICGx2, 104 ICGx3, 22 ICGx4, 4 ICGx5
   * - register clock arrival at SS
     - 442.5 to 567.2 ps
     - 429.9 to 569.5 ps
   * - SRAM clock pins at SS
     - 418 to 447 ps
     - 381 to 428 ps
   * - setup WNS and TNS after design repair
     - -250.0 ps, -249.7 ns
     - -291.0 ps, -127.4 ns
   * - after setup repair
     - -93.4 ps, -27.0 ns
     - -72.0 ps, -12.6 ns
   * - after hold repair
     - -93.6 ps, -27.4 ns, hold +5.2 ps
     - -73.9 ps, -13.5 ns, hold +9.5 ps
   * - hold buffers
     - 5,212
     - 4,920
   * - instances after the stage
     - 160,513
     - 158,367

Global route
------------

The wider channels did not help. The congestion reports counted these overflowing routing cells, nearly all horizontal (2,044 of 2,072 at iteration 10):

.. list-table::
   :header-rows: 1

   * - extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - trial 9
     - 4,753
     - 1,242
     - 1,105
     - 935
     - 371
   * - trial 10
     - 4,789
     - 2,072
     - 1,194
     - 1,196
     - 494

At iteration 10 the hot spot is the second context pair and its mouth (x = 165 to 180 um, y = 108 to 160 um), the same place as in trial 9, with smaller ones in the replay channel and beside the south row. Over a macro only M5 to M7 are free, and M6 is the one horizontal layer there. Each 0.544 um M6 strap of the new grid fills the M6 capacity of a whole routing cell row, one row in about ten, where trial 8's grid had no M6 straps. Trial 12 therefore stops the M6 straps at the channels (flow/scripts/channel_straps.tcl) and keeps the wider channels.

The stage was stopped in its 25th extra iteration, after 1:17, to free the machine for trial 12; trial 10 has no timing after global routing.
