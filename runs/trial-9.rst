Trial 9: grid with M6 and M7 straps, tree without the row boxes, repair after global routing and after routing
===========================================================================================================

The RTL of commit c72cac1 and the outline of trial 8 (die 405.432 x 204.12 um). Synthesis was taken over from trial 8's build, whose stage key matched. Floorplan, placement and the clock tree ran through make on 8 threads in their own build folder (commit 6692339).

What trial 8 showed and what changed
------------------------------------

- Power grid. Sign-off's IR check measured 7.82% on VDD and 7.04% on VSS, worst at the buffer SRAMs, and its deck found 180 M6.W.2 and 58 V7.M7.EN.1 markers at the grid's M5-to-M8 via stacks. The grid now has M6 and M7 straps between M5 and M8 and dense M5 straps over every SRAM (doc/specification.rst, Power and clock, gives the sizes and the comparison below).
- Clock tree. The two dense lines of clock cells at y = 86 and 116 um that coincided with the last overflow of trial 8's global route were traced to the tree builder's obstruction mode. Its log reads ``2 blockages from hard placement blockages and placed macros will be used``: each macro row, with the channel blockages between its macros, became one rectangle, the bounding box of the row, and every buffer that fell inside it was moved to its edge. The south row's box ends at y = 86 um (the replay pair's top) and the north row's at y = 116 um (the context pairs' bottom), so the gated subtrees in the band under buffer bank 1 and above buffer bank 0 had their buffers lined up there. Thirteen such subtrees with registers between y = 63 and 87 um all had their root and branch buffers at y = 84 to 86 um. The tree is now built with ``-no_obstruction_aware``.
- Clock gates. Every gate now starts at ICGx2, and after the tree each gate steps up one size while its output slew at SS is over 40 ps.
- Repair. The global-route stage's own repair now runs, bounded to 4 passes of setup repair. Setup repair after the tree runs one pass over the worst 5% of the violating endpoints. A new repair stage after routing repairs on extracted parasitics and routes the changed nets again.

Power grid
----------

The candidate grids were compared before the floorplan was rebuilt, by OpenROAD's drop analysis on trial 8's placement with the old grid removed and the new one built in its place, bumps of 16 um every 50 um, and the SRAMs set to the specification's 4 and 6 mW. The analysis reads lower than sign-off (27.5 mV at the worst SRAM for trial 8's grid, where sign-off measured 49.3 mV), so only the comparison counts.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst SRAM, VDD
     - Worst cell, VDD
     - Median cell
     - Cells over 18.9 mV
     - M5, M6, M7 area
   * - trial 8: 0.12 um M5 joined straight to M8
     - 27.5 mV
     - 29.1 mV
     - 3.1 mV
     - 109
     - 2.1%, 0.1%, 0%
   * - 0.408 um M5, M6 and M7 of 0.544 um every 21.6 um
     - 41.9 mV
     - 32.2 mV
     - 7.2 mV
     - 880
     - 7.3%, 4.9%, 4.6%
   * - the same every 10.8 um
     - 18.5 mV
     - 22.7 mV
     - 2.3 mV
     - 13
     - 7.4%, 9.7%, 9.3%
   * - the same with M6 and M7 of 0.288 um
     - 32.8 mV
     - 26.4 mV
     - 4.6 mV
     - 33
     - not read
   * - 10.8 um, M5 every 2.16 um over the SRAMs, 2 um halo
     - 11.7 mV
     - 43.5 mV
     - 2.2 mV
     - 31
     - not read
   * - 10.8 um, M5 every 2.16 um over the SRAMs, no halo (chosen)
     - 11.5 mV
     - 22.4 mV
     - 2.2 mV
     - 13
     - 14.1%, 9.7%, 9.3%

The straps every 21.6 um did worse than trial 8's grid, because each M5 strap then reached M8 only where it crossed an M6 strap, every 21.6 um, against every 20 um straight to M8 before. With the 2 um halo, the rows next to each SRAM lost their M5 straps to the macro grid and the cells there rose to 43.5 mV. The 13 cells over budget in the chosen grid lie in the short rows of one context channel's mouth (x = 114 to 116 um, y = 118.5 um), 9 um along the follow-pins from their nearest M5 strap. On VSS the chosen grid gave 11.0 mV at the worst SRAM and 16.8 mV at the worst cell.

Placement
---------

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 8
     - Trial 9
   * - floorplan step
     - 2:35
     - 1:06
   * - global placement
     - 15:18
     - 18:17
   * - resizing, detailed placement, repair step
     - 4:37, 4:45, 5:47
     - 1:19, 2:29, 1:21
   * - buffers inserted by resizing
     - 250 in 183 nets
     - 7 in 2 nets
   * - setup WNS before and after the repair step (ideal clocks)
     - -118.95 ps, -3.31 ps
     - -42.16 ps, +0.31 ps

Clock tree
----------

Two further changes were tried on trial 8's placement before this trial's tree was built, and both were dropped:

- Gates with at most 24 registers driving them without a subtree (``set_cts_config -skip_nets``, 1,264 gates). The tree builder then balanced those gates as plain sinks, and the registers' arrival at SS spread from 389 to 588 ps, against 430 to 577 ps with subtrees. Setup TNS before repair was -357 ns against -298 ns.
- Balancing the 2,086 core-clock port registers after the tree, by moving late ones up their own branch and giving early ones a delay buffer. The moved registers loaded the nets above the leaves, and the arrival range at SS grew from 81.5 ps (525.9 to 607.4 ps) to 100.8 ps (525.7 to 626.5 ps).

On trial 8's placement with the first form of this tree (gates sized only after the tree), the port registers' arrival at SS spread over 96.8 ps after the stage (510.7 to 607.4 ps), against 122.3 ps for trial 8's tree, and their histogram shows 2,078 of them between 510 and 580 ps.

The stage took 50:05 on 8 threads with a peak of 4.6 GB (trial 8: 23:16 without setup repair). The figures after it, from the stage's own summaries with placement parasitics (SS late and FF early for arrivals, functional mode):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 8
     - Trial 9
   * - clock gates (with copies) and their sizes
     - 1,630 ICGx1 (483 copies)
     - 1,495 ICGx2, 113 ICGx3, 17 ICGx4, 5 ICGx5 (487 copies)
   * - register clock arrival at SS
     - 496.4 to 628.8 ps
     - 442.5 to 567.2 ps
   * - register clock arrival at FF
     - 246.6 to 344.4 ps
     - 223.8 to 308.8 ps
   * - SRAM clock pins at SS
     - 440 to 483 ps
     - 418 to 447 ps
   * - setup WNS and TNS after design repair
     - -295.4 ps, -318.3 ns
     - -250.0 ps, -249.7 ns
   * - after setup repair (one pass over the worst 5%)
     - not run
     - -93.4 ps, -27.0 ns
   * - after hold repair
     - -293.2 ps, -320.8 ns, hold +9.9 ps
     - -93.6 ps, -27.4 ns, hold +5.2 ps
   * - hold buffers
     - 6,201
     - 5,212
   * - instances after the stage
     - 161,466
     - 160,513

The worst setup endpoints after the tree are still clock-gate enables (the worst at ``_224037_/ENA``): with a subtree of two levels below each gate, a gate is clocked about two buffer delays before its registers.

Global route
------------

Global routing started from the tree database on 8 threads; pin access took 536 s. The router's resources were 10 to 13% lower than trial 8's on M5 to M7, where the new straps run (M5 2.23 against 2.57 million tracks, M6 2.02 against 2.25, M7 2.03 against 2.26). The congestion reports written every fifth extra iteration counted these overflowing routing cells:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - trial 8
     - 3,219
     - 508
     - 64
     - 103
     - 6
   * - trial 9
     - 4,753
     - 1,242
     - 1,105
     - 935
     - 371

Nearly all of them (4,702 of 4,753 at iteration 5, 1,082 of 1,105 at iteration 15) are horizontal. At iteration 5 they crowd the three channels of the 256x128 pairs (x = 90 to 100, 165 to 180 and 255 to 265 um); by iteration 15 what is left lies in and below the second context channel and over the macro east of it (x = 165 to 180 um, y = 108 to 160 um). Trial 8 had its hot spots in the same places but cleared them. After the 30th iteration the router took the non-default rule off a trunk net (GRT-0273) and began a second round of 30 iterations. The stage was stopped in that round's eighth iteration, after 1:58, because trial 10 and then trial 12 had started with fixes for the channels; so trial 9 has no timing after global routing and was not routed further.
