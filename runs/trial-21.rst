Trial 21: the RTL with PadCnt and the AHB hold, from synthesis
==============================================================

Trial 21 is the first build of the RTL that pads read responses to a 4-byte boundary and holds an AHB transfer that starts while the slave is still in reset, as committed in 3f0d385. It ran ``make global-route`` from synthesis on the pinned 8 threads, beside the bench and document work, with that RTL in the working copy on top of commit 531dc48. Its flow settings are trial 20's, with the global route stage of commit a48df9c, whose design repair runs inside an incremental round of its own (runs/trial-20.rst, "Seventh start"). Trial 20's own seventh start never ended, because the build machine was replaced, so this is the first run of that stage.

The four-state simulation then failed on this RTL (commit 726c5cd), so trial 21's layout will not be signed off. Trial 22 is the same flow on the corrected RTL, in a build folder of its own; its synthesized netlist has 133,538 cells and passes the four-state simulation.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (the flow's own log), peak
     - Figures
   * - synthesis
     - 12:28, 2.7 GB
     - 133,851 cells, 41,950.48 um2 with the macros (trial 19's RTL: 133,470)
   * - floorplan
     - 7:30 in its four steps, 1.5 GB
     -
   * - placement
     - global placement 18:58, 3.1 GB; the rest 11:22
     -
   * - clock tree
     - 58:39, 4.0 GB
     - setup -77.6 ps, -1.73 ns in all, hold +8.7 ps after its repair, then -11.6 ps after the port-register balance (trial 20: -50.8 ps, -4.41 ns, and -1.3 ps)
   * - global route
     - routing 46:45 (GRT-0303); design repair 81 s; its setup repair was still running at this record
     - no overflow after 14 extra rounds, 2,382,407 um; design repair: 730 slew violations, 555 buffers on 729 nets, 92 cells resized; setup repair from -231.0 ps, 7,812 endpoints inside the 50 ps margin

The tree stage's log (post_cts, FLW-0859)::

   [INFO FLW-0859] post_cts: after design repair, 148785 instances, setup WNS -232.2 ps TNS -105916.2 ps, hold WNS -56.5 ps TNS -43374.4 ps
   [INFO FLW-0859] post_cts: after setup repair, 148800 instances, setup WNS -77.3 ps TNS -1759.9 ps, hold WNS -56.5 ps TNS -43371.7 ps
   [INFO FLW-0859] post_cts: after repair, 151549 instances, setup WNS -77.6 ps TNS -1733.7 ps, hold WNS 8.7 ps TNS 0.0 ps
   [INFO FLW-0859] post_cts: after port clock balance, 151558 instances, setup WNS -77.6 ps TNS -1733.7 ps, hold WNS -11.6 ps TNS -15.1 ps

Its setup repair stood at -109.8 ps on u_order_table.claim_hit for over 400 of its iterations before it reached -77.3 ps. The tree stage took 58:39, against 44:14 for trial 20's.

The global route stage
----------------------

The design repair ran inside an incremental round of its own and ended without a router error: the mixed estimate (global routes for the nets it left, Steiner trees for its new ones) found 730 slew violations with the 10% margin, and the repair put 555 buffers on 729 nets in 81 s, where trial 20's sixth start had found 637 nets. 193 cells then stood over macros, and the legalization inside the round moved them all off, the farthest by 59.9 um; the round's end routed the new nets with the resistance-aware choice, and the flow's own legalization after it moved nothing::

   [INFO RSZ-0034] Found 730 slew violations.
   [INFO RSZ-0039] Resized 92 instances.
   [INFO RSZ-0038] Inserted 555 buffers in 729 nets.
   Took 81 seconds: repair_design -verbose -slew_margin 10
   [INFO FLW-0882] global_route: design repair left 193 cells over macros, legalized next
   [INFO FLW-0883] global_route: 0 cells over macros after legalizing

The setup repair then started on the global routes' parasitics with the restored resistances::

   [INFO RSZ-0094] Found 7812 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 781 out of 7812 (10.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -231.003 |   -64890.0 |   -95073.5 |   7812 | u_atomic.bank_g\[0\].u_sram.u_ram/wd_in[125
          2* |       0 |       2 |        0 |      0 |     0 |    +0.0% | -144.248 |   -63460.9 |   -94880.4 |   7812 | u_atomic.bank_g\[0\].u_sram.u_ram/wd_in[124

The worst endpoints are the write data of replay-log SRAM 0, and the worst slack stood at -134.6 ps from its 40th iteration on, while the rest improved: after 494 iterations, about an hour, the total over the repaired endpoints had gone from -95.1 to -18.6 ns. Trial 19's stage, whose estimate lacked the resistance of four layers, began its repair far closer to met and ended at -2.8 ps; its routed database then missed by 151.3 ps before repair (runs/trial-19.rst). An estimate that reads this far from met at the stage is what that record called for, so the repair now works on the misses that routing would show. The stage had not written its database at this record, so the path was read on the tree stage's database with placement parasitics instead (a probe with the flow's own loading, 4_cts.odb and 4_cts.sdc, slow corner), where it already misses by 38.2 ps::

   u_atomic.u_log_jobs.read_index$_SDFFE_PN0P_/CLK   425.5   clock arrival
   place76545/Y (BUFx6f, fanout 30)                  601.7
   _157460_/Y (AOI21x1, 180 ps slew)                 717.1
   five XNOR2x2 of the check-bit tree               1114.1
   _158020_, _158021_ (AO21, AO221), place67981     1258.0
   u_atomic.bank_g[0].u_sram.u_ram/wd_in[125]       1288.4   arrival
   u_atomic.bank_g[0].u_sram.u_ram/clk              1309.4   clock arrival, required 1250.2
   slack                                             -38.2

The launching register hangs on a leaf at 424.6 ps, and the SRAM's own clock buffer reaches the macro at 309.4 ps, so the macro is clocked 116 ps before the register that feeds it, where the tree aims the macros about 30 ps early for hold. The path itself is the read of the replay log's job FIFO, a 30-load buffer and an AOI with 180 ps of slew, and the five-level check-bit tree in RVT XNOR2x2 at 50 to 107 ps a level. Both the macro's early clock against this register and the check-bit tree ahead of the write data are causes that the global route stage's repair cannot reach by sizing; neither was changed.

Not run
-------

- The end of the global route stage, and everything after it. Trial 21 will not be routed, since its RTL was corrected (commit 726c5cd); trial 22 runs the same stages on the corrected RTL.
