Trial 17: a rebuild on a new machine, and the global router's layer choice
=========================================================================

Trial 17 rebuilds commit 239f28b from synthesis on a new build machine, with nothing cached, on 8 threads. It repeats trial 16's RTL and flow, so it also serves as the baseline for the probes below, which were run on its databases outside the flow.

.. list-table::
   :header-rows: 1

   * - Stage or figure
     - Trial 16
     - Trial 17
   * - synthesis
     - 6:20, 133,673 cells
     - 7:07, 2.7 GB
   * - floorplan, all steps
     - not recorded
     - 2:07, 1.5 GB
   * - global placement
     - 8:50 (6 threads)
     - 11:11, 3.1 GB
   * - resizing, detailed placement, repair step
     - not recorded
     - 1:23, 3:47, 1:48
   * - setup WNS and TNS after the tree's repair
     - -141.2 ps, -26.8 ns
     - -141.2 ps, -26.4 ns
   * - hold WNS after the tree's repair
     - +9.7 ps
     - -5.7 ps
   * - instances after the tree
     - 160,465
     - 160,487
   * - clock tree and its repair
     - 46:20 (6 threads), 4.0 GB
     - 49:00, 4.0 GB, with probes beside it

Legalization after the global route's design repair
---------------------------------------------------

The global route stage stopped after 38 minutes, in the legalization that follows design repair::

   [INFO RSZ-0038] Inserted 755 buffers in 481 nets.
   Took 725 seconds: repair_design -verbose
   [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.
   [INFO DPL-0035]  wire85277
   [ERROR DPL-0036] Detailed placement failed.

The 60 um reach that trial 13 needed was not enough for one long-wire buffer. The stages after the tree now legalize with a reach of 150 um, which covers the widest macro block from any point above it. Only cells that find no site nearer go further.

Timing on global-route parasitics
---------------------------------

A probe routed trial 17's tree outside the flow, with the stage's own layers, reserves and clock rules, and compared the timing before any repair. The register clock arrivals barely moved (median +8.8 ps, 90th percentile +17.7 ps), but setup fell from -141.2 ps to -372.6 ps at SS and TNS from -26.4 ns to -881.4 ns. The worst paths end in long nets that global routing left on M2 to M4, for example::

     5   20.5  141.3  215.8 1392.4 ^ place73152/Y (BUFx2_ASAP7_75t_L)
     1   27.7  449.5  167.4 1621.4 ^ _158597_/Y (AO21x1_ASAP7_75t_R)
               503.0   85.1 1706.5 ^ u_atomic.log_update[10]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)

The placement estimate takes one resistance for every wire, about that of M3. M2 is 30% more resistive than M3, M4 55% less and M6 70% less, so a long net left low costs more than the estimate allowed. The router has a resistance-aware mode that moves the critical nets' long runs to the upper layers. On the same tree it gave:

.. list-table::
   :header-rows: 1

   * - Global route of trial 17's tree (4 threads, no repair)
     - Stock layer choice
     - Resistance-aware
   * - setup WNS at SS
     - -372.6 ps
     - -95.1 ps
   * - setup TNS at SS
     - -881.4 ns
     - -43.4 ns
   * - overflow
     - 0
     - 0
   * - wirelength
     - 2,408,955 um
     - 2,353,918 um
   * - use of M2, M3, M4, M6, M7
     - 42.5%, 42.0%, 42.6%, 34.2%, 10.0%
     - 38.8%, 37.1%, 38.9%, 40.8%, 15.1%
   * - routing time
     - 14 minutes
     - 26 minutes

A run that also gave 10% of the nets priority (``-critical_nets_percentage 10``) came out the same to the picosecond. The flow now routes in the resistance-aware mode (``ENABLE_RESISTANCE_AWARE``). That mode explains most of the gap between placement and global route that trials 13 and 16 showed.

Trial 17's global route stage was then run again with both changes, beside trial 18's (runs/trial-18.rst has the two side by side)::

   [INFO FLW-0870] global_route: after the stage's repair, 161375 instances, slow setup -44.0 hold 15.6,
   fast setup 229.0 hold -1.6; setup TNS -2028.7 ps; 42 slew and 0 capacitance misses

The stage took 1:36:17 at 6.8 GB, against 1:27:20 for trial 16 with the stock layer choice. Routing took 32 minutes instead of 18, and the repair pass 39 minutes instead of 40, but ended 211 ps better at SS.

Detailed routing and the power grid
-----------------------------------

Trial 13's pin access took 3:52 hours of CPU time against trial 8's 1:03. The new grid was the suspect, because its M2-to-M5 via stacks are as wide as the 0.408 um M5 straps (11 cuts of V2 and an M3 pad 0.378 um wide, at each of 8,399 crossings a rail), where trial 8's were 0.12 um wide. Two probes cut trial 17's legalized placement down to the band (y = 80 to 130 um, 63,604 instances), rebuilt the grid, and ran the router's pin access and three rounds of detailed routing on 4 and 3 threads. The second grid limits the stacks to two cuts (``-max_columns 2``, an M3 pad of 0.054 um).

.. list-table::
   :header-rows: 1

   * - Band of trial 17, 63,604 instances
     - Stacks as wide as the strap
     - Stacks of two cuts
   * - pin access, CPU time (wall, 4 threads)
     - 29:09 (7:18)
     - 28:01 (7:01)
   * - violations after the first round (wall, 3 threads)
     - 27,508 (20:27)
     - 25,824 (20:05)
   * - peak memory in the first round
     - 10.8 GB
     - 10.6 GB

The stacks cost 4% of pin access and 6% of the first round's violations, so the grid stays as it is. Pin access on the band scales to about an hour of CPU time for the whole block, which is trial 8's figure, so trial 13's 3:52 came from the machine rather than the grid. Trial 13's route ran beside other runs and used swap. The probes were stopped in their second round.
