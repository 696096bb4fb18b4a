Repair after routing, rerouted in windows (trial 18)
=====================================================

The repair stage after routing repairs trial 18's routed database on extracted parasitics, routes the nets it changed again, and places the fill. We restructured it so that the reroute uses the ECO stage's window route instead of a detailed route of the whole block, and tried it on a copy of trial 18's routed database (5_2_route.odb with 5_1_grt.sdc, 4_cts.sdc, 1_2_yosys.v and scan_chains_cts.txt) in a build folder of its own, on 4 threads.

Cause
-----

The stage ran as the hook ahead of the filler cells. After the repair it destroyed the wires of every net on a new, moved or resized cell and called ``detailed_route`` on the block. On trial 18 one setup pass had changed the most cells, and the stage touched 3,857 nets, of which 3,703 lost their wires. The router then took the block as a fresh route: its track assignment covered all 836,294 vertical and 676,543 horizontal wires, and its first round grew from 8 to 20.7 GB in two minutes (29.7 GB a minute later, with 6 GB left on the machine), when it was stopped. Trial 18's first detailed route of the whole block had taken 4:28 and peaked at 46 GB.

Fix
---

The stage now runs as separate sessions, each a make target with its own content key:

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - Writes
   * - repair
     - route_repair.tcl
     - 5_2_repair.odb, with the changed nets routed only globally, and 5_2_repair_nets.txt, the changed nets by window
   * - cut, for each window and pass
     - route_window.tcl
     - reroute_N_base.odb, reroute_N_window.odb
   * - route, for each round
     - eco_route.tcl
     - the next round's window, or reroute_N.odb once no violation is left
   * - fill
     - route_fill.tcl
     - 5_3_fillcell.odb, copied by the flow to 5_route.odb and 5_route.sdc

The repair itself is unchanged: the same helpers and margins (the session clears the variables of other stages, as the flow's fill step did), the SPEF read for each corner, and the locking of unchanged cells around legalization. The touched set now also holds every net that gained or lost a pin without a cell moving. Trial 18's setup pass swapped pins on 33 cells, whose old wires would otherwise have stayed on pins of other nets.

The touched nets are split over a grid of 3 by 2 regions (``ROUTE_REPAIR_COLUMNS``, ``ROUTE_REPAIR_ROWS``), each going with the region that holds the centre of its guides and pins. The windows are routed one after another, each cut from the database that the previous one wrote, so that a window holds the wires of the windows before it. The cut is the ECO's, moved from eco.tcl into eco_reach.tcl as ``window_cut``. On 91 nets of trial 18's routed database the old code in eco.tcl and the new procedure wrote byte-identical windows (103,096 cells removed, 60,813 nets held with 1,381,846 shapes). eco_route.tcl now takes its window, base and output databases and its limits from ``WINDOW_*`` settings, and names its files after a stem (``eco`` for the ECO, so the ECO's files keep their names). The window settings live in the Makefile beside the ECO's, because the reroute's loop needs them:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
   * - ROUTE_WINDOW_MARGIN_UM
     - 5
   * - ROUTE_WINDOW_ROUNDS
     - 3
   * - ROUTE_WINDOW_PASSES
     - 3
   * - ROUTE_WINDOW_ITERATIONS
     - 8

The router's iterations are capped at 8 for a round of the repair stage, where the ECO keeps the flow's 20. In the first try of window 1, every second iteration swept the window for 2 to 4 minutes, and the violations settled at 12 by the 8th iteration and stayed there. Those violations were against held wiring, which only the next round or pass can release. The ECO's rounds on trial 18 show the same: 3 violations from the 4th iteration on, in rounds of up to 8.5 minutes.

Trial
-----

The repair ran without setup repair, as the first of two planned runs (run rr19-p0)::

    make -o <results>/5_2_route.odb <results>/5_2_repair.odb NUM_CORES=4 ROUTE_CORES=4 ROUTE_REPAIR_MAX_PASSES=0
    make -o <results>/5_2_route.odb -o <results>/5_2_repair.odb route NUM_CORES=4 ROUTE_CORES=4 ROUTE_REPAIR_MAX_PASSES=0

The copy has no 5_1_grt.odb, so its routed database is taken as it is. The repair session ran at commit d571028. The window settings moved into the Makefile after it (commit 6a6be28), which changes the repair's key, so the second command takes the repaired database as it is too. The reroute ran with the scripts of commit ce48692, after a first try at 6a6be28 without the iteration cap.

Timing from the stage's own summaries, on the extracted parasitics with wire load models on the changed nets until they are routed again:

::

    [INFO FLW-0870] route_repair: routed, before repair, 154640 instances, slow setup -132.4 hold 0.1, fast setup 187.2 hold -3.1; setup TNS -107439.5 ps; 557 slew and 1 capacitance misses
    [INFO FLW-0870] route_repair: after design repair, 154781 instances, slow setup -132.4 hold 0.1, fast setup 187.2 hold -3.1; setup TNS -106616.2 ps; 277 slew and 0 capacitance misses
    [INFO FLW-0870] route_repair: after hold repair, 154785 instances, slow setup -132.4 hold 12.0, fast setup 187.2 hold 0.3; setup TNS -106616.2 ps; 277 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Figure (run rr19-p0)
     - Routed, before repair
     - After repair
     - After the reroute
   * - setup WNS at SS, TNS
     - -132.4 ps, -107.4 ns
     - -132.4 ps, -106.6 ns
     - not reached
   * - hold WNS at SS, FF
     - +0.1 ps, -3.1 ps
     - +12.0 ps, +0.3 ps
     - not reached
   * - slew and capacitance misses
     - 557 and 1
     - 277 and 0
     - not reached
   * - instances
     - 154,640
     - 154,785
     - not reached

Design repair inserted 140 buffers in 224 nets and resized 7 cells, the port clock balance added one buffer on a core_clk leaf, and hold repair inserted 4 buffers. Legalization placed the 152 new and resized cells, 540.9 um from where repair had put them in all and 25.8 um at the most. The repair touched 296 nets, of which 151 lost their wires and the rest are new.

A single window for the 296 nets would have covered 61.9% of the die. The split gave six windows:

.. list-table::
   :header-rows: 1

   * - Window
     - Nets
     - Die covered
   * - 1
     - 17
     - 11.3%
   * - 2
     - 118
     - 28.7%
   * - 3
     - 43
     - 16.0%
   * - 4
     - 60
     - 18.8%
   * - 5
     - 57
     - 18.8%
   * - 6
     - 1
     - 1.3%

The windows overlap where long nets reach across regions, so together they cover 94.9%. Window 1 kept 26,682 of 154,785 cells and held 30,407 nets with 753,463 shapes.

Window 1 took the ECO's steps. Its rounds, from the window route's own log lines:

.. list-table::
   :header-rows: 1

   * - Pass, round
     - Window
     - Result
     - Time (s)
   * - 1, 1
     - 17 nets; 30,407 nets held, 753,463 shapes
     - 12 violations; _017090_, _017561_ and _223295__clone1797_gclk released, net67922 beyond the window
     - 837
   * - 1, 2
     - same
     - 8 violations: 6 shorts to the supply grid (net84436 to VDD, _001668_ to VSS), net67922 and net77697 beyond
     - 769
   * - 2, 1
     - net67922 and net77697 ripped up; 19 nets, 31,068 nets held, 789,423 shapes
     - 12 violations, 4 of them shorts to the supply grid; _017090_, net68104 and net79290 released, net68973 and net72060 beyond
     - 767
   * - 2, 2
     - same
     - stopped by the memory watch at the sixth iteration, with 24 violations
     - none

::

    [INFO FLW-0930] window reroute_1: pass 1 round 1: 12 violations, 3 held nets released (_017090_, _017561_, _223295__clone1797_gclk), 1 reach beyond the window (net67922) (837 s)
    [INFO FLW-0930] window reroute_1: pass 1 round 2: 8 violations, 0 held nets released (), 2 reach beyond the window (net67922, net77697) (769 s)
    [INFO FLW-0930] window reroute_1: pass 2 round 1: 12 violations, 3 held nets released (_017090_, net68104, net79290), 2 reach beyond the window (net68973, net72060) (767 s)

net84436 is the enable of _223487_ and its eight clones, 113 um long, with a new repair buffer (wire84437) at its east end. Its shorts to VDD are on M3, a row pitch (0.54 um) apart, which matches the supply's stacked vias from M2 to M5; the supply shapes themselves were not looked at. Such a short names no held net, so nothing is released for it. In pass 2 the shorts of net84436 were gone, but net67922 then shorted to VDD, and _001668_ shorted to VSS at the same two places in every round.

Window 6 was also cut and routed on its own from the repaired database, with the stage's scripts and settings. Its one net was routed without violations in the first round and copied back:

::

    [INFO FLW-0880] window reroute_6: pass 1, 1 nets (0 released), reach of 12 boxes over 1.3% of the die: 152397 cells removed, 2388 cells kept, 3332 nets held with 54983 shapes (28 s)
    [INFO FLW-0930] window reroute_6: pass 1 round 1: window routed without violations, 0 held nets rerouted (48 s)
    [INFO FLW-0930] window reroute_6: 1 nets copied, written to <probe folder>/reroute_6.odb (50 s)

The other windows were cut from the repaired database on their own to measure them (the stage cuts each from the previous window's output, which differs only in window 1's nets):

.. list-table::
   :header-rows: 1

   * - Window
     - Cells kept
     - Nets held
     - Shapes held
   * - 1
     - 26,682
     - 30,407
     - 753,463
   * - 2
     - 49,922
     - 53,092
     - 1,498,022
   * - 3
     - 29,749
     - 32,834
     - 828,877
   * - 4
     - 29,590
     - 31,961
     - 797,949
   * - 5
     - 25,820
     - 29,242
     - 860,181
   * - 6
     - 2,388
     - 3,332
     - 54,983
   * - all 296 nets in one window
     - 103,147
     - 105,472
     - 2,967,693

The router's time and memory follow the held shapes. A sweep of window 1 (753,463 shapes) took 2:18 to 4:09 on 4 threads and the rounds peaked at 11.3 to 12.9 GB, where a sweep of the ECO's first window on trial 18 (142,421 shapes) took about a minute and its rounds peaked at 4.8 to 5.3 GB. The six windows hold 4.79 million shapes between them against 2.97 million for one window, so the split costs more router time in all. It is still needed for memory: extrapolated linearly from those two windows, one window would peak at about 36 GB.

Sessions
--------

Times and peaks of the OpenROAD processes were sampled every 5 s.

.. list-table::
   :header-rows: 1

   * - Session (run rr19-p0)
     - Time
     - Peak
   * - repair, route_repair.tcl
     - 9:50 (design repair 33 s, hold repair 34 s)
     - 7.26 GB
   * - cut of window 1, passes 1 and 2
     - about 0:40 each
     - 1.46 and 1.49 GB
   * - route of window 1, rounds 1,1 to 2,1
     - 13:55, 12:48, 12:46
     - 12.0, 11.3, 11.6 GB
   * - route of window 1, round 2,2
     - stopped after 14:01
     - 12.9 GB
   * - cut of windows 2 to 6 and of one window for all nets, measured alone
     - 0:30 to 0:54
     - 1.0 to 2.7 GB
   * - cut and route of window 6 alone
     - 1:35 for both
     - 3.16 GB

The repair session's peak is the largest resident size that /usr/bin/time reported for its make. For the reroute's make, stopped after 55:47, it reported 13.2 GB, a little above the sampled 12.9 GB of round 2,2.

What failed or was not checked
------------------------------

- The stage did not run to its end on trial 18. Window 1 of run rr19-p0 ran two passes of two rounds and was still left with violations when its fourth round was stopped, so windows 2 to 6, the fill session (route_fill.tcl) and the timing after the reroute were not reached. At about 13 minutes a round, the six windows would take well over an hour even where no round fails. route_fill.tcl has never run, and the rule that makes 5_route.odb was checked only with ``make -n``.
- Shorts to the supply grid name no held net, so the window route cannot release anything for them, and _001668_'s short to VSS stayed through every round. Unless the router clears them, a window that has one stops with FLW-0931 at its last round. We wrote a version of eco_route.tcl that also releases the held wires on the same layer within 0.2 um of such a short (about 50 nets for the markers of pass 2, round 1), but its run on window 1 alone was stopped by the memory watch in its first round, so it is not part of the stage. Padding new cells away from the stacked vias has not been tried.
- The run with the committed setup pass (rr19-p1) did not get past its repair session. It was started twice beside rr19-p0 and stopped both times by the memory watch. The first time it had finished design repair with trial 18's figures (154,781 instances, setup TNS -106,616.2 ps).
- The machine was shared with a sign-off run, a flow run and an ECO run. Our sessions were started with at least 10 GB available and stopped whenever less than 4 GB was left, which happened nine times: the repair of rr19-p0 three times, that of rr19-p1 twice, the reroute of rr19-p0 three times and the run on window 1 alone once. Every restart of the reroute begins again at window 1, because the stage keeps no finished window across runs.
- The rerouting of nets that gained or lost a pin without a cell moving did not come into play, because rr19-p0 ran no setup repair.
- The refactored ECO stage was rerun on trial 18's final database in a build folder of its own (make eco, ECO_BUILD=build/eco_check). Its window database and the routed ECO database (6_1_fill.odb) came out byte for byte as those of the run with the code before the move (runs/eco-trial-18.rst).
- route_window.tcl was seen to stop on a bad net list: an unparsed line (FLW-0881), a net that still has wires (FLW-0883) and a window with no nets (FLW-0884).
- A cell whose flavor alone changed now keeps its place and its wires, since the kit's flavors share their layout (commit c001718). On trial 18 the setup pass made 1,366 such swaps among its 1,578 resized cells. The repair has not run with this change.
