Trial 22: the RTL of record, from synthesis to the global route stage
=====================================================================

Trial 22 builds the RTL of commit 726c5cd, with read-response padding and the corrected AHB hold, with the flow of trial 21 (commit a48df9c onward; runs/trial-21.rst). It ran ``make global-route BUILD=build/t22`` on the pinned 8 threads. Its synthesis, floorplan and placement ran in the session before this record; its tree stage was stopped by the end of that session and ran again from placement, and its global route stage followed. The keys of every stage up to placement matched, so those stages were not run again.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (the flow's own log), peak
     - Figures
   * - synthesis
     - 11:38, 2.6 GB
     - 133,538 cells
   * - floorplan
     - 7:13 in its four steps, 1.5 GB
     -
   * - placement
     - global placement 18:57, 3.1 GB; resizing, detailed placement and repair 2:11, 3:35 and 3:19
     -
   * - clock tree
     - 1:54:40, 4.5 GB, of which setup repair 1:18:57 and hold repair 17:37
     - setup -64.6 ps, -8.61 ns in all, hold -16.9 ps after the port-register balance
   * - global route, first start
     - routing 40:54 (GRT-0303), design repair 79 s; stopped in its setup repair after 57 iterations
     - no overflow after 11 extra rounds, 2,455,859 um; design repair: 609 slew and 6 capacitance violations, 665 buffers on 606 nets, 183 cells moved off macros; setup repair from -146.4 ps, 6,776 endpoints inside the 50 ps margin
   * - global route, second start (-max_iterations 150)
     - 1:49:35 to its end, 6.7 GB; pin access 18:24, routing 39:38, design repair 98 s
     - the same routes (2,455,859 um) and design repair; setup repair -120.8 ps and -39.18 ns over the repaired endpoints at its 150th iteration, then signal 6; no database

The tree stage's log (post_cts, FLW-0859)::

   [INFO FLW-0859] post_cts: after design repair, 149108 instances, setup WNS -270.8 ps TNS -150671.1 ps, hold WNS -104.8 ps TNS -44965.7 ps
   [INFO FLW-0859] post_cts: after setup repair, 149143 instances, setup WNS -50.4 ps TNS -2002.0 ps, hold WNS -104.8 ps TNS -44971.1 ps
   [INFO FLW-0859] post_cts: after repair, 152239 instances, setup WNS -65.0 ps TNS -8619.3 ps, hold WNS 8.8 ps TNS 0.0 ps
   [INFO FLW-0859] post_cts: after port clock balance, 152259 instances, setup WNS -64.6 ps TNS -8610.2 ps, hold WNS -16.9 ps TNS -68.3 ps

The core clock reached its 36,013 registers from 327.8 to 522.7 ps at SS, late, and from 174.1 to 304.9 ps at FF, early. The port-register balance found 24 port registers more than 35 ps early on 10 leaf nets in each of its two passes, and its 20 buffers took hold from +8.8 to -16.9 ps. The setup repair of the tree stage took 79 minutes for one pass over 158 endpoints, against trial 21's whole stage of 58:39.

SRAM inputs after the tree
--------------------------

A probe read the tree stage's database (4_cts.odb with 4_cts.sdc, placement parasitics, both corners, 4 threads) and, for each SRAM, the clock arrival, the clock arrivals of the registers whose paths end at its inputs (found by walking back through combinational cells), and the worst slack at its input and output pins:

.. list-table::
   :header-rows: 1

   * - SRAM
     - Clock at SS, late (ps)
     - Writing registers, mean at SS (ps)
     - Input setup (ps)
     - Input hold (ps)
     - Read-side setup (ps)
   * - replay log 0, 1
     - 362.0, 357.0
     - 460.8
     - 21.4, 13.5
     - 15.2, 25.2
     - 557.8, 544.4
   * - packet buffer, south lanes 0 to 7
     - 402.9 to 444.5
     - 442.1 to 514.9
     - -27.1, -26.8, 25.7, 42.8, 90.5, 95.7, 114.3, 138.7
     - -7.1 to 44.1
     - 327.2 to 514.1
   * - packet buffer, north lanes 0 to 7
     - 393.3 to 430.6
     - 442.6 to 515.4
     - -29.0, -28.6, -44.8, 77.5, 145.7, 149.0, 143.9, 150.5
     - 68.6 to 97.6
     - 390.3 to 632.6
   * - context 0 to 3
     - 359.4, 353.2, 380.1, 383.9
     - 474.9, 464.3, 500.0, 473.8
     - 53.4, -16.7, -32.0, -25.2
     - 29.0, 41.1, 27.4, 36.2
     - 459.4, 491.4, 252.5, 263.0

Every SRAM is clocked before the mean of the registers that write it, by 16 to 122 ps at SS, since the tree stage aims them all at one arrival 30 ps ahead of the mean of all registers at FF, and the taps within reach of each macro differ. The north packet-buffer lanes 0 to 2 miss setup at their inputs, whose write bus crosses the die from the west edge (runs/trial-19.rst, "The router's patch"), with 69 to 80 ps of input hold at FF and 390 ps or more of setup on their read side. That margin is what trial 23 uses (runs/trial-23.rst).

Hold cells on the setup paths
-----------------------------

The tree stage's setup repair ended at -50.4 ps and -2.00 ns, and its hold repair then took setup to -65.0 ps and -8.62 ns. The hold repair runs with a setup margin of 0 ps on the placement estimate. Its log reports 426 hold buffers (RSZ-0032), while the instance count rose from 149,143 to 152,239, and the stage's database has 3,096 cells named hold*. A probe on that database (placement parasitics, SS) took the 500 worst setup endpoints, all failing, and found 275 of them behind hold cells, with 138.5 ps of hold-cell delay on average on each such path. The worst endpoint of the global route stage's repair, u_buffer.take_ready, is one of them: its path starts at u_order_table.sel_onehot_q[4], whose output drives an HB4xp67 hold cell of 121.5 ps at SS, hold81111, ahead of every load of that register (-73.6 ps in the probe, -146.4 ps at the start of the global route stage's repair). The probe's worst slack, -77.0 ps, is 12.4 ps below the stage's own last figure; the cause of that difference was not traced. Trial 24 gives the tree stage's hold repair the global route stage's 50 ps setup margin (runs/trial-23.rst).

The global route stage's setup repair
-------------------------------------

The first start of the global route stage ran its setup repair on 677 of the 6,776 endpoints inside the 50 ps margin, at 3.4 iterations a minute; trial 21's had gone at about 8. The worst slack went from -146.4 to -126.2 ps by the 15th iteration and stood there to the 57th, on u_buffer.take_ready, while the total over the repaired endpoints went from -91.1 to -56.4 ns. At that rate the one pass would have taken over three hours, and the stage would not have written its database within the session. The run was stopped, and the second start ran the stage again from the tree stage's database with the setup repair bounded to 150 iterations (``-max_iterations``, commit 7f81040). The first start's log was removed by the flow when it was stopped; its figures above were read from it while it ran.

The second start gave the same routes and the same design repair, and its setup repair went at about 3.5 iterations a minute to -120.8 ps (from the 79th iteration on, at u_order_table.sel_onehot_q[10]) and -39.18 ns over the repaired endpoints. At its 150th iteration, the bound, OpenROAD stopped with an assertion on an empty journal stack (``odb::dbDatabase::commitEco`` called from ``rsz::Resizer::journalEnd`` in ``RepairSetup::repairSetup_Legacy``, signal 6), and the stage wrote no database. The bound by iterations was therefore taken out again. The stage's setup repair now covers GLOBAL_ROUTE_TNS_END_PERCENT, 2% of the violating endpoints (135 of trial 22's 6,776) in place of the 10% that it shared with the tree stage's hold repair; that setting has not run yet.
