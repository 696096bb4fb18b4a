Trial 18: clock gates at the leaves
===================================

Trial 18 starts from trial 17's placement and changes only the clock tree stage. Its global route stage runs with the resistance-aware layer choice and the 150 um legalization reach, as trial 17's second global route does.

Cause
-----

After trial 17's tree 1,415 endpoints missed setup at SS with placement parasitics, the clock-gate enables worst of all:

.. list-table::
   :header-rows: 1

   * - Endpoints missing setup after the tree's repair
     - Trial 17
     - Trial 18
   * - clock-gate enables
     - 164, worst -141.2 ps
     - 545, worst -85.9 ps
   * - SRAM inputs
     - 295, worst -129.6 ps
     - 108, worst -100.4 ps
   * - register inputs
     - 955, worst -65.2 ps
     - 281, worst -171.3 ps
   * - TNS
     - -26.4 ns
     - -20.1 ns

The tree builder puts two buffer levels under every clock gate, whatever its size: 1,577 of trial 17's 1,621 gates had them, among them 265 gates of eight registers or fewer. Each gate's clock pin therefore ran about 110 ps ahead of its registers, and its enable lost that time. The builder then balanced the ungated registers against the gated ones with a chain of ten delay buffers (180 ps) at the root of their branch. Before repair the worst enable path showed both::

     1    3.4    9.3   17.9  262.1 ^ delaybuf_426_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1    3.4    9.3   18.0  280.1 ^ delaybuf_427_core_clk/Y (BUFx12f_ASAP7_75t_L)
     ...
                26.2    1.7  577.6 ^ u_buffer.bank_access$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                72.8   16.6 1344.4 ^ _223267__clone233/CLK (ICGx2_ASAP7_75t_R)

The launching register was clocked at 577.6 ps and the gate at 344.4 ps, with the gate's own 113 registers at about 525 ps.

Fix
---

Each gate's registers are split by halving the longer side until a group has at most 16 registers within 16 um, and every group gets a copy of the gate at its centre (flow/scripts/pre_cts.tcl). The tree is then built only on the nets from the root buffers (``-clk_nets``), so the tree ends at the gates and the ungated registers, and each gate drives its group without a buffer. The gates are sized after the tree until their output slew at SS is 40 ps or less, as before. Trial 17's 1,144 synthesized gates became 4,751: 1,485 ICGx2, 922 ICGx3, 1,612 ICGx4 and 732 ICGx5.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Trial 17
     - Trial 18
   * - register clock arrival at SS
     - 439.2 to 581.2 ps
     - 382.6 to 529.4 ps
   * - register clock arrival at FF, early
     - 232.1 to 318.2 ps
     - 192.4 to 298.1 ps
   * - setup WNS and TNS after design repair
     - -399.3 ps, -414.7 ns
     - -314.4 ps, -206.8 ns
   * - after setup repair
     - -141.4 ps, -25.5 ns
     - -86.8 ps, -16.0 ns
   * - after hold repair and the port balance
     - -141.2 ps, -26.4 ns
     - -169.9 ps, -19.8 ns
   * - hold WNS at the end
     - -5.7 ps
     - -5.1 ps
   * - instances
     - 160,487
     - 153,946
   * - stage time and peak memory
     - 49:00, 4.0 GB
     - 37:20, 4.2 GB

Hold repair added 3,747 cells in trial 18 against 5,266 in trial 17. It also made trial 18's worst path, a scan input (``scan_in[4]``) whose first register lies far from its pin: the hold fix put an HB4xp67 on the 19.7 fF wire, which then took 332 ps at a slew of 463 ps. Without that path the stage ended at about -100 ps.

The enable nets now fan out to four times as many gates, so setup stood at -1,231.7 ps until design repair had buffered them::

   [INFO FLW-0859] post_cts: after gate sizing, 149498 instances, setup WNS -1231.7 ps TNS -1306753.5 ps
   [INFO FLW-0859] post_cts: after design repair, 150172 instances, setup WNS -314.4 ps TNS -206787.3 ps

Global route
------------

Both trees went through the global route stage with the resistance-aware layer choice and the 150 um reach, on 8 threads side by side.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Trial 17
     - Trial 18
   * - pin access
     - 8:20
     - 8:29
   * - routing, to no overflow
     - 32:05
     - 28:27
   * - design repair
     - 10:09, 484 buffers
     - 9:32, 458 buffers
   * - setup WNS, TNS and endpoints before timing repair, SS
     - -92.1 ps, -33.9 ns, 1,947
     - -82.9 ps, -22.8 ns, 1,335
   * - setup and hold repair, one pass
     - 39:01, 382 hold buffers
     - 17:37, 161 hold buffers
   * - after the stage's repair: setup and hold at SS
     - -44.0 ps, +15.6 ps
     - -4.7 ps, +14.8 ps
   * - after the stage's repair: setup and hold at FF
     - +229.0 ps, -1.6 ps
     - +215.7 ps, +4.7 ps
   * - setup TNS after the stage's repair
     - -2,028.7 ps
     - -18.4 ps
   * - slew misses
     - 42
     - 43
   * - instances
     - 161,375
     - 154,640
   * - whole stage, peak memory
     - 1:36:17, 6.8 GB
     - 1:09:56, 6.7 GB

::

   [INFO FLW-0870] global_route: after the stage's repair, 154640 instances, slow setup -4.7 hold 14.8,
   fast setup 215.7 hold 4.7; setup TNS -18.4 ps; 43 slew and 0 capacitance misses

Trial 16 had ended the same stage at -255.5 ps and -500.7 ns with the stock layer choice and trial 17's kind of tree. Trial 18's routing used 39.9%, 38.5%, 39.6%, 26.1%, 39.7% and 13.8% of M2 to M7, with no overflow after 12 extra rounds.

.. image:: trial-18-grt.png
   :alt: trial 18 after the global route stage: standard cells grey, macros blue, pin channels red

Detailed route
--------------

Trial 18's detailed route ran on 8 threads beside a CI run for part of its first round. It started with glibc's allocator capped at two arenas, as trials 13 and 16 had been set up, and its pin access was stopped after 27 minutes, at 40,000 of 91,537 instance rows with 130 minutes of CPU time. The global route stage's own pin access, with the default allocator, had done the whole of the same work in 8:23 (1:03:42 of CPU time). The threads were queueing on the allocator's two arenas, which also explains trial 13's 48 minutes. The route was started again with jemalloc:

.. list-table::
   :header-rows: 1

   * - Detailed route, 8 threads
     - Trial 13 (glibc, two arenas)
     - Trial 18 (jemalloc)
   * - pin access
     - 47:59, 3:51:58 of CPU time
     - 5:55, 46:28 of CPU time
   * - first round
     - 60% after 70 minutes, 89,311 violations at its end
     - 32:55, 4:10:30 of CPU time, 85,052 violations
   * - peak memory in the first round
     - 36.8 GB, with swap
     - 45.0 GB by the router's count, 46.1 GB resident by the kernel's
   * - second round
     - running when the machine was replaced
     - 38:41, 4:54:03 of CPU time, 24,399 violations, no new peak

That start was stopped at the beginning of its third round so that the machine was free for the CI checks.

With jemalloc the memory rises by about 5 GB a minute through each tenth of a round and falls back to 8 to 12 GB between them. The first round's peaks were 32.5, 36.6, 42.3 and 46.1 GB, and at the last one the machine had 4 GB left, with no swap. Eight threads therefore fit the 48 GiB machine only just; whether the peak follows the thread count or the router's batches of work was not measured.

Second start, to the end
~~~~~~~~~~~~~~~~~~~~~~~~

The route was started again from the same global route database, on the same machine, 8 threads and jemalloc, with nothing else running until its fourth round. It repeated the first start's first two rounds to the marker (85,052 and 24,399 violations), only slower (37:34 and 40:36), and stopped after its 20th round, the flow's limit, with 70 violations left:

.. list-table::
   :header-rows: 1

   * - Rounds
     - Violations at the end
     - Time of the rounds
   * - pin access
     -
     - 7:14
   * - 0 to 2
     - 85,052, 24,399, 23,305
     - 37:34, 40:36, 36:19
   * - 3 to 5
     - 4,309, 2,091, 1,411
     - 22:45, 12:27, 8:14
   * - 6 to 10
     - 1,075, 951, 682, 544, 304
     - 5:33 to 7:13 each
   * - 11 to 15
     - 225, 154, 149, 134, 91
     - about 7 minutes each
   * - 16 to 20
     - 75, 76, and 70 after the last
     - 2 to 7 minutes each

::

   [INFO DRT-0199]   Number of violations = 70.
   Viol/Layer          M2     M3
   EOL                  2      0
   Metal Spacing        0     12
   Short                0     50
   eolKeepOut           6      0
   [INFO DRT-0267] cpu time = 23:26:50, elapsed time = 04:17:42, memory = 5307.57 (MB), peak = 44988.73 (MB)
   Elapsed time: 4:28:40[h:]min:sec. CPU time: user 84741.05 sys 4001.98 (550%). Peak memory: 46068460KB.

The 70 markers lie in the middle band, 17 of them around (145, 115) um and 29 between x = 240 and 260 um at y = 90 to 110 um, most of them M3 shorts of signal nets against VSS. After round 10 each round took about 7 minutes for 15 minutes of CPU time, so the router worked on fewer regions than it had threads. The route left 2,037,699 um of signal wire (M2 282,863, M3 475,175, M4 446,050, M5 239,699, M6 426,253, M7 167,656) and 2,200,616 vias. Against trial 8 that is 13% less wire, with 43% more of it on M6 and M7, which the resistance-aware global route chose. check_antennas found nothing.

.. image:: trial-18-route.png
   :alt: trial 18 after detailed routing: standard cells grey, macros blue, pin channels red

Memory by thread count
~~~~~~~~~~~~~~~~~~~~~~

The first round was repeated on the band from y = 80 to 130 um of the same global route database (67,221 instances, the rest removed and the grid drawn again), with jemalloc, once on 4 threads and once on 12:

.. list-table::
   :header-rows: 1

   * - Band, first round
     - 4 threads
     - 12 threads
   * - time
     - 31:14 (2:01:45 of CPU time)
     - 14:49 (2:05:35 of CPU time)
   * - violations at the end
     - 31,116
     - 31,116
   * - peak by the router's count
     - 20.6 GB
     - 22.3 GB

On both thread counts the memory rose and fell in the same steps, with its highs at the same tenths of the round. The peak therefore follows the router's batches of work, which cover a fixed share of the die, and only about 0.2 GB with each added thread. A third start of the band with jemalloc's dirty and muzzy decay set to 0 had the same 8.8 GB at its first tenth and was stopped there, so at that point the memory was live and not cached by the allocator. Its peak with that setting was not measured. For the whole block this puts 14 threads at about 46 GB by the router's count, on a machine with 46 GiB available, so the thread count stays at 8, and a round takes 35 to 40 minutes until the violations fall below about 5,000.


Sign-off on the routed database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off ran its timing, electrical, equivalence, parasitics, power and IR checks on a copy of the routed database, before the repair stage after routing and before fill, as run signoff-t18-route (``signoff run --only`` on its own folder, 6 cores)::

   FAIL  slack        42 of 48 items passed, 1512 s
           fail setup/func/SS: -0.13238 ns (at least 0), u_order_table.kind_q[18][1]$_DFFE_PP_/QN to _223580_/ENA;
                2628 of 79375 endpoints miss, by 96.45 ns in all
           fail hold/func/FF: -0.002492 ns (at least 0), u_buffer.bank_g[0].u_alloc.free_rows[224]$_SDFF_PN1_/QN
                to u_framer.u_queue.places[2][219]$_DFFE_PP_/SI; 3 of 79231 endpoints miss
   OPEN  electrical   1 of 13 items passed, 1498 s
           fail slew/func/SS: 535 pins over; worst _192816_/A 3.778 ns (at most 0.32)
           fail capacitance/func/SS: 1 pins over; worst _157506_/Y 23.88 fF (at most 23.04)
   PASS  equiv        6 of 6 items passed, 245 s
   PASS  power        4 of 4 items passed, 1298 s
   PASS  parasitics   3 of 3 items passed, 1505 s
   FAIL  rtl          7 of 9 items passed, 2929 s
           fail pending/registers: nothing fails under the pending row lomami_rrp:rtl:registers: remove the row
           fail pending/macros: nothing fails under the pending row lomami_rrp:rtl:macros: remove the row
           note: not a full proof: 215 of 111643 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Trial 8, routed and filled (signoff-t8)
     - Trial 18, routed, no repair after routing (signoff-t18-route)
   * - setup WNS at SS, endpoints failing
     - -1.354 ns, 13,162
     - -132.4 ps, 2,628 (860 gate enables, 1,632 register inputs, 136 SRAM inputs)
   * - setup TNS at SS
     - not recorded
     - -96.45 ns
   * - setup WNS at TT and FF
     - -1.095 ns, -0.932 ns
     - +139.6 ps, +217.0 ps
   * - hold WNS at SS and FF
     - -0.305 ns, -0.170 ns
     - +9.3 ps, -2.5 ps (3 endpoints)
   * - output budgets and reset removal
     - atomic_ready -179 ps, tx_tkeep hold -6 ps, removal -73 ps
     - all met
   * - slew misses at SS, capacitance misses
     - 3,939, 28
     - 535, 1
   * - rtl check
     - 10,606 registers and 717 SRAM inputs differ
     - passes, 215 of 111,643 points on random cycles

The worst setup path starts at a register behind one clock gate and ends at the enable of another. The launching register's clock pin is reached at 456 ps and the capturing gate's at 321 ps, and 16 gates of enable logic take the rest::

     12   10.9580    0.0428    0.0507    0.4532 ^ _222545_/GCLK (ICGx5_ASAP7_75t_R)
                     0.0434    0.0031    0.4563 ^ u_order_table.kind_q[18][1]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                     0.0761    0.0234    1.3815 v _223580_/ENA (ICGx3_ASAP7_75t_R)
     ...
                     0.0133    0.0005    1.3211 ^ _223580_/CLK (ICGx3_ASAP7_75t_R)
                                        -0.1324   slack (VIOLATED)

Setup fell from -4.7 ps on the global route stage's estimate to -132.4 ps after extraction, and the gate enables, which had no buffer level to spare, took most of the loss. The worst slews (3.78 ns at _192816_/A and two other pins on the same net, 1.39 ns at the test_mode port) were not traced.

The IR check could not run on this copy. 697 cells that the global route stage's repair had added (hold and repair buffers) had no supply connection yet, since the flow joins new cells to the supply only in its final step. A copy with global_connect applied went to the IR check on its own (run signoff-t18-route-ir), which took 20 minutes::

   OPEN  ir           0 of 2 items passed, 1197 s
           fail drop/VDD: 5.3711 % (at most 3), 33.8 mV at u_buffer.bank_g[0].lane_g[5].u_sram.u_ram (169.04, 21.912)
           fail drop/VSS: 5.7808 % (at most 3), 36.4 mV at clkbuf_7_73_0_core_clk_root79275 (242.19, 85.86)

.. list-table::
   :header-rows: 1

   * - Static drop at SS
     - Trial 8, old grid (signoff-t8)
     - Trial 18, new grid (signoff-t18-route-ir)
   * - VDD, worst
     - 7.82% at a buffer SRAM
     - 5.37% at a buffer SRAM
   * - VDD, worst standard cell and median
     - 5.27%, not recorded
     - 2.99%, 1.13%
   * - VSS, worst
     - 7.04% at a buffer SRAM
     - 5.78% at two clock buffers
   * - VSS, median
     - not recorded
     - 0.98%

On VDD only SRAM supply pins are over 3%. On VSS the worst points are two clock buffers beside the left end cap of a short row at (242.2, 85.9) um, and 34 of the 49 standard-cell points over 3% lie within 50 um of them, so that row's ground rail is fed from far off. The drop has not been split by level, and the grid's share of M5 to M7 has not been measured.

Repair stage after routing
~~~~~~~~~~~~~~~~~~~~~~~~~~

The repair stage (flow/scripts/route_repair.tcl) then started on the routed database and stopped at its first command that changes the design::

   [INFO FLW-0870] route_repair: routed, before repair, 154640 instances, slow setup -4.7 hold 14.8,
   fast setup 215.7 hold 4.7; setup TNS -18.4 ps; 43 slew and 0 capacitance misses
   repair_design -verbose
   [ERROR EST-0104] inconsistent parasitics state

Its figures before repair were the global route stage's to the tenth of a picosecond, so the extraction had not reached the timer. A probe on the routed database showed why: with no estimate loaded, the worst slack was the same before and after extract_parasitics, and every driver was unannotated. In this OpenROAD the extraction reaches the timer only through a SPEF, as the flow's final report does it, and the estimate from the global routes that the stage loaded first left the repair commands with two sources of parasitics. The stage now extracts, writes a SPEF and reads it for each corner, with no estimate. A second probe ran that sequence on the same database:

.. list-table::
   :header-rows: 1

   * - Trial 18, routed, before repair
     - Sign-off, run signoff-t18-route
     - Flow, SPEF for each corner
   * - setup WNS at SS
     - -132.4 ps
     - -132.4 ps
   * - setup TNS at SS
     - -96.4 ns
     - -107.4 ns
   * - hold WNS at FF
     - -2.5 ps
     - -3.1 ps
   * - setup WNS at FF
     - +217.0 ps
     - +187.2 ps

repair_design then ran with the wire load warning for the nets that it changed (EST-0027) and took the flow's slew misses from 557 to 277.

The whole stage then ran on the routed database (8 threads, jemalloc). Its own figures after each step, on the SPEF with wire load models for the changed nets, so those after repair are optimistic::

   [INFO FLW-0870] route_repair: routed, before repair, 154640 instances, slow setup -132.4 hold 0.1, fast setup 187.2 hold -3.1; setup TNS -107439.5 ps; 557 slew and 1 capacitance misses
   [INFO FLW-0870] route_repair: after design repair, 154781 instances, slow setup -132.4 hold 0.1, fast setup 187.2 hold -3.1; setup TNS -106616.2 ps; 277 slew and 0 capacitance misses
   [INFO FLW-0870] route_repair: after setup repair, 154788 instances, slow setup -46.9 hold 0.1, fast setup 220.6 hold -6.4; setup TNS -695.7 ps; 274 slew and 0 capacitance misses
   [INFO FLW-0870] route_repair: after hold repair, 154794 instances, slow setup -46.9 hold 12.0, fast setup 220.6 hold 0.3; setup TNS -695.7 ps; 274 slew and 0 capacitance misses
   [INFO FLW-0871] route_repair: 3857 nets touched, wires removed from 3703

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Changes
   * - extraction, SPEF, design repair
     - about 25 minutes
     - 140 buffers in 224 nets, 7 cells resized
   * - setup repair, one pass over the worst 10%
     - 1:21:19
     - 1,578 cells resized (212 up a size, 1,366 to a faster flavor), 7 gates cloned, pins swapped on 33
   * - hold repair
     - 0:52
     - 6 hold buffers

The setup pass's own table ended at -46.9 ps and -41.2 ns over all endpoints. Then the reroute started, and the router did not keep to the 3,703 nets: it assigned tracks to all 836,294 vertical and 676,543 horizontal wires and began a round over the whole block, which grew from 8.2 to 20.7 GB in its first two minutes, as trial 18's first route had. With the sign-off run and a flow run due beside it, the stage was stopped, and its repaired database was lost with it, since the stage writes it only at the end.

Two lessons go into the stage. The 1,366 flavor swaps keep their cell's footprint and pins, so their nets need no new wires, yet the stage counted them as changed cells and took the wires off their nets. And a detailed route of the whole block is no reroute, so the touched nets must be routed in windows, as the ECO stage routes its own (runs/eco-trial-18.rst).

Sign-off of the routed database without the repair
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The routed database was then taken through fill, the final report and the GDS with the repair hook left out (``PRE_FILLCELL_TCL`` empty on the command line), in a folder of its own, as trial 18's final database of record (t18nr). Fill took 0:23, the final report 9:35 at 6.7 GB and the GDS 0:25. The whole sign-off run (signoff-t18nr, 6 cores, 2:12:22 beside other runs) and the project's own checks ran on it::

   SIGNOFF FAIL lomami_rrp (not signed off): 21 passed; failed: routing, drc, lvs, clocks; open: ir, slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Trial 18 without the repair stage (signoff-t18nr)
   * - slack
     - setup -132.4 ps at SS, 2,628 endpoints, -96.45 ns; hold -2.5 ps at FF on 3 endpoints; TT, FF setup and SS hold pass
   * - electrical
     - 535 slew pins at SS (the 14 worst on the test_mode net, up to 3.78 ns; median of the rest 342 ps), one capacitance pin
   * - clocks
     - port-register skew of core_clk 63.5 ps at SS, 58.3 ps at TT, 55.7 ps at FF (2 of 2,108 registers over 50 ps); clock slew passes, so its pending row went; fabric_clk passes
   * - ir
     - VDD 5.37%, VSS 5.78%
   * - drc
     - no marker that sign-off judges in its 173 windows (233,149 markers of 17 rules that stock blocks break too); failed only on the two pending rows of trial 8's grid, which went
   * - lvs
     - 2 shorts, of VDD and of VSS to signal nets
   * - routing
     - the detailed route's 70 markers, and 47 shorts of signal nets to the supplies on M3
   * - rtl, equiv, gatesim, bench, coverage, mutants, crossings, sdc, power, grid, macros, placement and the rest
     - pass; power 210.38 mW at SS on the sign-off workload

The own checks on the same database all passed: the scan shift simulation (16 chains, 36,295 flops, 4,816 cycles), the four-state simulation (9 of 9 control outputs known), the final-database check (SLVT 7.08%, cells and macros 51.94% of the core; port registers at SS 401.9 to 462.7 ps for core_clk) and each check's run on its bad input. The hand-off views were written from it (make handoff, 6 sessions of 24 s to 3:25 and at most 4.1 GB) and make handoff-check passed: 41 ports (1,538 bits) agree in the LEF, the three Liberty models and the netlist, and every pin is on its edge.

