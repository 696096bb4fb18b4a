Trial 13: a smaller routing reserve on M6 and M7
=================================================

Trial 13 is trial 12's database from its clock tree on, routed with one change to global routing (commit 648dd41): the reserve that the router keeps back on M6 and M7 falls from 25% to 10%, while M2 to M5 keep 25%. The synthesis, floorplan, placement and tree are trial 12's own files, copied into the trial's build folder, and make found their stage keys unchanged.

Cause
-----

Trials 9, 10 and 12 overflowed in global routing on the horizontal layers, and the overflow did not clear in 30 congestion rounds. Mapped against the macros, trial 12's overflow lay over the 84 um macros and the abutted buffer row beside them: over the east replay macro at the south edge, and over the east macro of the second context pair. Over a macro M1 to M4 are blocked, so M6 is the only horizontal layer there. The router's table showed what was left of it:

::

   Layer     Direction    Resources     Derated      Reduction (%)
   M6        Horizontal    2050680       1387275          32.35%
   M7        Vertical      2027452       1372383          32.31%

A quarter of that is the flow's reserve for the detailed router, which the platform sets on every layer alike. M6 and M7 hold no cell pins, so none of their reserve goes to pin access, and after global routing M7 was only 9% used.

Probes
------

Two global routes of trial 12's tree were run outside the flow, 15 congestion rounds each, on 4 threads, with no pin access step and with every clock rule taken off (so their counts are a little worse than the flow's own). They differ only in the reserve on M6 and M7.

.. list-table::
   :header-rows: 1

   * - Overflow
     - 0.25 on every layer
     - 0.10 on M6 and M7
   * - extra iteration 5
     - 8,928
     - 1,715
   * - extra iteration 10
     - 2,744
     - 74
   * - extra iteration 15
     - 1,551
     - 10
   * - after the last round
     - 1,444 (885 on M6)
     - 22
   * - global route time
     - 32:36
     - 13:15

Global route
------------

The flow's own stage on 8 threads (pin access 466 s) then converged:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - trial 12
     - trial 13
   * - 5
     - 4,993
     - 1,603
   * - 10
     - 2,070
     - 86
   * - 15
     - not reported
     - 21
   * - last
     - not reached
     - 0 after 20 rounds, 26:33

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1571022        741409           47.19%             0 /  0 /  0
   M3             2123527        998231           47.01%             0 /  0 /  0
   M4             1698395        769488           45.31%             0 /  0 /  0
   M5             1645913        580239           35.25%             0 /  0 /  0
   M6             1806883        630718           34.91%             0 /  0 /  0
   M7             1784642        184296           10.33%             0 /  0 /  0
   Total         10630382       3904381           36.73%             0 /  0 /  0

The stage's design repair then found 819 slew and 2 capacitance misses and inserted 1,351 buffers on 818 nets in 19 minutes. Its legalization stopped with DPL-0036 on 17 of those buffers:

::

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0034] Detailed placement failed on the following 17 instances:
   [INFO DPL-0035]  wire87081

The stage's own calls give the placer no reach, so it moves a cell at most 27 um, and long-wire buffers over the middle of an 84 um macro or its abutted neighbours lie farther than that from a row. The stage's calls now take the 60 um reach that placement and the tree already use (commit 75a9a81), and the stage was run again.

Second global route
-------------------

The stage ran again from the same tree (6252 s, 6.3 GB peak, 8 threads). Routing converged as before, to 0 overflow after 20 rounds in 24:30, and the repair steps then ran to the end:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Result
   * - design repair
     - 18:14
     - 819 slew and 2 capacitance misses found, 1,351 buffers on 818 nets, 56 cells resized
   * - legalization (60 um reach), incremental route
     - 0:22, 1:50
     - every cell placed, largest move 41.7 um
   * - setup repair, one pass over 1,322 of 13,226 failing endpoints
     - 48:35 with hold repair
     - -721.2 ps to -596.0 ps, 8,487 endpoints still failing; 1,289 cells resized (933 of them to another threshold voltage), 117 buffers added, 82 removed, 21 cells cloned
   * - hold repair, 1,180 failing endpoints
     - (in the line above)
     - -149.3 ps to -124.5 ps worst, 317 hold buffers; the worst, a scan input of the buffer's free-row map, did not move
   * - whole stage
     - 1:44:12
     - 164,467 instances, 0 overflow

::

   [INFO FLW-0870] global_route: after the stage's repair, 164467 instances, slow setup -595.9 hold -79.0,
   fast setup -241.5 hold -125.5; setup TNS -1293711.5 ps; 412 slew and 0 capacitance misses

The setup slack with global-route parasitics is 483 ps worse than the tree stage's -112.9 ps with placement parasitics, and the worst endpoints are write-data pins of buffer bank 1's SRAMs (``u_buffer.bank_g[1].lane_g[1]``, ``wd_in``). Global routing does not store its parasitics, so a later session that reads the guides back falls back to placement estimates (GRT-0008) and reports -86.2 ps on the same database. A second probe routed the stage's database again in a session of its own (one thread, the same layers and reserves) and timed it with those routes: -582.2 ps at SS for setup and -167.5 ps for hold, with 10,454 register, 974 clock-gate enable, 671 SRAM input and 1 scan-enable endpoint failing setup. Its worst path runs from the buffer's row-valid register of bank 0's row allocator to the allocator's row register, through 1,421 ps of logic and wire buffers, and its launch clock arrives at 679.6 ps (late, with the 5% derate) against the capture clock's 548.2 ps (early, with its derate):

::

   679.6  679.6   clock network delay (propagated)
   ...
         1548.2 ^ u_buffer.bank_g[0].u_alloc.row[0]$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
         -582.2   slack (VIOLATED)

So the tree that the tree stage judged within 445 to 566 ps at SS spreads further once its wires follow global routes, and 131 ps of arrival difference, derates included, lands on one of the longest paths. Both points are for the next trials: the tree's spread on routed wires, and the allocator's path length.

Detailed route
--------------

The detailed route runs on 8 threads with glibc's malloc arenas capped, beside other runs. Its pin access took 47:59 (3:51:58 of CPU time, against 1:02:57 for trial 8's), at 2.7 GB. The first round then grew to 32.2 GB in 18 minutes and stayed between 30 and 37 GB, with 38,656 violations at 60% of the round after 70 minutes. The route was still running when this record was written, so the stage's time, its final peak and the markers are not known yet. With 36.8 GB resident at 8 threads, a whole make signoff without swap on the 48 GiB machine is not yet shown, and the other runs of this session had to keep to the memory that was left.
