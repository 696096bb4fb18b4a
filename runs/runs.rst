Runs
====

Every run that decided something, newest last. Times and slacks are at the SS corner with 5% OCV and 30 ps of setup uncertainty, from the flow's own reports unless the record says otherwise. Hold is with ideal clocks until the clock tree is built. Overflow needs global routing, which the probe on trial 3 (runs/probe-trial-3-route.rst) and trial 8 have reached. Trial 8 is the first routed run: its slacks and DRC come from the whole sign-off run signoff-t8 (runs/signoff.csv), where DRC counts the markers that sign-off judges.

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - ``ORDER_ENTRIES``
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Core area (um2)
   * - trial-1
     - before 53261f1
     - 48
     - detailed placement
     - 156,317
     - -590.17
     - -4,365
     -
     - not run
     - not run
     - 88,182
   * - trial-2
     - 53261f1
     - 48
     - detailed placement
     - 161,974
     - -450.82
     - -3,907
     - -14.1
     - not run
     - not run
     - 89,339
   * - trial-3
     - 182382d
     - 32
     - detailed placement
     - 138,822
     - -177.99
     - -27.9
     - -14.9
     - not run
     - not run
     - 82,349
   * - trial-4
     - 9d1576b
     - 32
     - detailed placement
     - 140,548
     - -188.67
     - -59.2
     - -15.4
     - not run
     - not run
     - 82,933
   * - trial-5
     - 1f5bc1c
     - 32
     - clock tree, stopped in hold repair (RSZ-0060)
     - 136,430
     - -315.65 (placed), -288 (after the tree)
     - -11.5 (placed)
     - -106.2 before repair
     - not run
     - not run
     - 82,095
   * - trial-6
     - a6e7e40
     - 32
     - detailed placement
     - 133,458
     - -72.45
     - -2.2
     - -2.9
     - not run
     - not run
     - 81,314
   * - probe on trial-3
     - 182382d
     - 32
     - global route (9 overflows)
     - 138,822
     - -259.5 (after the tree)
     - -226.8
     - -13.5
     - 9
     - not run
     - 82,349
   * - trial-7
     - c72cac1
     - 32
     - detailed placement
     - 133,921
     - -85.97 (functional mode)
     - -1.2
     - -4.0
     - not run
     - not run
     - 81,444

   * - trial-8
     - c72cac1
     - 32
     - GDS and a whole sign-off run (SIGNOFF FAIL)
     - 143,917 placed, 161,466 after the tree, 155,034 logic cells final
     - -3.31 (placed, after the repair step), -293.2 (after the tree), -1,354 (routed, sign-off)
     - -0.005 (placed), -320.8 (after the tree)
     - +9.9 after the tree; routed -305 at SS, -170 at FF (sign-off)
     - 0
     - 238 judged markers in 2 rules (sign-off, 173 windows); router 0
     - 81,445
   * - trial-9
     - c72cac1
     - 32
     - global route, stopped in its second round
     - 160,513 after the tree
     - +0.31 (placed, after the repair step), -93.6 (after the tree)
     - -27.4 (after the tree)
     - +5.2 after the tree
     - 371 at extra iteration 25 of the first round
     - not run
     - 81,445
   * - trial-10
     - c72cac1
     - 32
     - global route, stopped in its first round
     - 158,367 after the tree
     - +0.35 (placed, after the repair step), -73.9 (after the tree)
     - -13.5 (after the tree)
     - +9.5 after the tree
     - 494 at extra iteration 25, stopped there
     - not run
     - 81,445
   * - trial-12
     - c72cac1, synthesis of d84785e
     - 32
     - global route, stopped in its second round
     - 161,317 after the tree
     - +0.08 (placed, after the repair step), -112.9 (after the tree)
     - -19.0 (after the tree)
     - +7.1 after the tree
     - 2,070 at extra iteration 10 of the first round
     - not run
     - 81,445
   * - trial-13
     - as trial 12
     - 32
     - global route with its repair; detailed route running
     - 161,317 after the tree, 164,467 after global route
     - -595.9 (global-route parasitics)
     - -1,293.7 (global route)
     - -79.0 at SS, -125.5 at FF after global route
     - 0 after 20 rounds
     - not run
     - 81,445
   * - trial-14
     - as trial 12
     - 32
     - placement repair step, stopped
     - not counted
     - -528.66 at the start of the placement repair step
     - -1,226.6
     -
     - not run
     - not run
     - 81,445
   * - trial-15
     - as trial 12
     - 32
     - clock tree, stopped before global route
     - 161,315 after the tree
     - -112.9 (after the tree)
     - -17.3 (after the tree)
     - +7.1 after the tree
     - not run
     - not run
     - 81,445
   * - trial-16
     - a0d3ee7
     - 32
     - global route with its repair
     - 160,465 after the tree, 162,413 after global route
     - +0.54 (placed, after the repair step), -141.2 (after the tree), -255.5 (global-route parasitics)
     - -26.8 (after the tree), -500.7 (global route)
     - +9.7 after the tree; -62.6 at SS, -104.0 at FF after global route
     - 0 after 15 rounds
     - not run
     - 81,445
   * - trial-17
     - a0d3ee7
     - 32
     - global route with its repair
     - 160,487 after the tree, 161,375 after global route
     - -141.2 (after the tree), -44.0 (global-route parasitics)
     - -26.4 (after the tree), -2.03 (global route)
     - -5.7 after the tree; +15.6 at SS, -1.6 at FF after global route
     - 0
     - not run
     - 81,445
   * - trial-18
     - a0d3ee7
     - 32
     - GDS without the repair stage (t18nr; the repair stage's reroute was stopped), whole sign-off run signoff-t18nr
     - 153,946 after the tree, 154,640 after global route and detailed route
     - -169.9 (after the tree), -4.7 (global-route parasitics), -132.4 (routed, signoff-t18nr)
     - -19.8 (after the tree), -0.018 (global route), -96.45 (routed)
     - -5.1 after the tree; +14.8 at SS, +4.7 at FF after global route; +9.3 at SS, -2.5 at FF routed
     - 0 after 12 extra rounds
     - 70 router markers; no marker that sign-off judges; LVS finds 2 shorts
     - 81,445
   * - trial-19
     - a0d3ee7
     - 32
     - GDS without the repair stage (t19nr) and sign-off's layout checks (t19nr-layout, t19nr-equiv); the repair stage's first run (t19r1) stopped at its last window on 3,021 nets left open, its second (t19r2) was stopped after one window, its third (t19r3) after three; its fourth (t19r4, without design repair) went to GDS and its whole sign-off run, whose GDS had lost 31 wire stubs; its fifth (t19r5, the router's wire form kept) went to GDS, sign-off's equiv, LVS, DRC and slack checks and its whole run (t19r5w: 26 checks reported at this record, static IR met at 2.74% and 2.57%, routing still running), the ECO (eco-t19) and both revisions' hand-off views
     - 153,450 after the tree, 153,952 after global route and detailed route, 154,170 after the repair session (t19r1), 153,979 after the repair session without design repair (t19r4, t19r5)
     - -54.9 (after the tree), -2.8 (global-route parasitics, fitted), -151.3 (routed, t19nr-layout), -104.3 after the repair session on the test_mode net, which sign-off does not time (t19r1, the session's extraction), -72.4 (t19r4), -72.3 (t19r5, t19r5w)
     - -3.8 (after the tree), -0.003 (global route), -46.94 (routed, t19nr-layout), -5.70 after the repair session (t19r1), -4.54 (t19r4), -4.53 (t19r5)
     - -1.7 after the tree; +30.3 at SS, +2.7 at FF after global route; -11.0 at FF routed (t19nr-layout); -1.4 at FF after the repair session (t19r1); -2.9 at FF (t19r4); -2.8 at FF (t19r5)
     - 0 after 12 extra rounds
     - 62 router markers; 4 M4.S.2 markers judged, all in the router's patch; LVS 5 shorts in the same patch; equivalence fails on 4 unclocked registers (t19nr-layout, t19nr-equiv); t19r4: equivalence passes, LVS 9 shorts and 31 wire stubs missing from the GDS, DRC over 47,000 judged markers; t19r5: LVS 3 shorts, no stub missing, 10 judged DRC markers
     - 81,445
   * - trial-20
     - a0d3ee7
     - 32
     - placement onward from trial 19's synthesis and floorplan, with the global route stage's resistances restored and a 10% slew margin; the global route stage stopped in its design repair with GRT-0183 at a long-wire buffer inside a context SRAM (second, fourth and fifth starts), and without the resistance-aware layer choice reached setup repair at -419.9 ps (third start, t20c); its sixth start (t20f), whose design repair routes nothing, found 637 nets over the slew limit and crashed in the legalization after it, and its seventh (t20g), with the repair in an incremental round of its own, never ended, because the build machine was replaced (runs/trial-20.rst)
     - 153,439 after the tree
     - -50.8 (after the tree); -419.9 at the start of the global route stage's setup repair without the resistance-aware choice (t20c)
     - -4.41 (after the tree); -675.7 (t20c)
     - -1.3 after the tree's port-register balance
     - 0 after 13 extra rounds; 0 without the resistance-aware choice (t20c)
     - not routed
     - 81,445
   * - trial-21
     - 3f0d385
     - 32
     - synthesis onward with read-response padding and the first AHB hold, whose four-state simulation then failed; the global route stage's design repair ran in an incremental round of its own without a router error (555 buffers on 729 nets), and its setup repair started at -231.0 ps on the write data of replay-log SRAM 0 (runs/trial-21.rst)
     - 133,851 synthesized; 151,558 after the tree
     - -77.6 (after the tree); -231.0 at the start of the global route stage's setup repair, -134.6 after its 40th iteration
     - -1.73 (after the tree)
     - -11.6 after the tree's port-register balance
     - 0 after 14 extra rounds
     - not routed
     - 81,445
   * - trial-22
     - 726c5cd
     - 32
     - synthesis onward with the corrected AHB hold, the RTL of record; its global route stage was stopped in its setup repair once and ended on an assertion at the 150 iterations of its bound the second time, without a database (runs/trial-22.rst)
     - 133,538 synthesized; 152,259 after the tree
     - -64.6 (after the tree); -146.4 at the start of the global route stage's setup repair, -120.8 at its 150th iteration
     - -8.61 (after the tree)
     - -16.9 after the tree's port-register balance
     - 0 after 11 extra rounds
     - not routed
     - 81,445
   * - trial-25
     - 726c5cd
     - 32
     - the tree stage onward from trial 22's placement, with a 50 ps setup margin for the tree stage's hold repair, which the flow now carries (runs/trial-25.rst)
     - 152,263 after the tree; 153,366 after global route
     - -64.6 (after the tree); -75.0 after the global route stage
     - -3.07 (after the tree); -5.70 after the global route stage
     - -16.9 after the tree's port-register balance, +8.8 before it; +4.1 at FF after the global route stage
     - 0 after 12 extra rounds
     - not routed: its detailed route was stopped after its second round's first 30% on 8 threads (t25-dr8) and at the start of its round 10 on 14 (t25-dr14), with 1,190 markers
     - 81,445
   * - trial-26
     - 726c5cd
     - 32
     - main at ce17992 from a clean start on a replaced machine, to the tree stage, whose slack and instance counts (FLW-0859) equal trial 25's (runs/trial-26.rst)
     - 133,538 synthesized; 142,942 placed; 152,263 after the tree
     - -188.3 before the placement's repair, +0.1 after it; -64.6 after the tree
     - -3.07 after the tree
     - -16.9 after the tree's port-register balance, +8.8 before it
     - not run
     - not run
     - 81,445
   * - trial-27
     - 726c5cd
     - 32
     - trial 26's synthesis with buffer bank 1 at the north row's west end and the replay pair at the south row's (runs/trial-27.patch, runs/trial-27.rst)
     - 142,921 placed; 152,827 after the tree
     - -145.5 before the placement's repair, +0.2 after it; -106.4 after the tree
     - -10.35 before the placement's repair, 0 after it; -1.39 after the tree
     - -16.9 after the tree's port-register balance, +5.9 before it
     - not run
     - not run
     - 81,445
   * - t26b
     - 726c5cd
     - 32
     - trial 26 built again from a clean start (main at 812c8a3) on a replaced machine, whose placement and tree stage repeat trial 26's line for line; its global route stage repeated trial 25's figures up to its setup repair's start and was stopped in that repair, at -80.0 ps (runs/trial-27.rst)
     - 152,263 after the tree
     - -64.6 (after the tree); -143.7 at the start of the global route stage's setup repair
     - -3.07 (after the tree)
     - -16.9 after the tree's port-register balance
     - 0 after 12 extra rounds; 2,463,165 um of wire
     - not routed
     - 81,445
   * - t27b
     - 726c5cd
     - 32
     - trial 27 built again beside t26b; its global route stage decided the flow's macro rows, which main carries from commit 564546e; routed with no violation after 8 rounds, then the repair stage and fill (runs/trial-27.rst)
     - 152,827 after the tree; 153,199 after global route; 153,201 after the repair after routing
     - -106.4 (after the tree); -92.4 after the global route stage; -108.6 routed, -83.9 after the repair after routing
     - -1.39 (after the tree); -1.81 after the global route stage; -0.27 after the repair after routing
     - +0.7 at FF after the global route stage, +0.6 after the repair after routing
     - 0 after 5 extra rounds; 2,192,209 um of wire
     - no router violation
     - 81,445
   * - t27c
     - 726c5cd
     - 32
     - main's flow (commit bc59871) from an empty build folder on the current machine, whose tree and global route stages repeat t27b's; the ECO's netlist edit on its tree-stage database (t27c-eco-netlist, t27c-eco-forms, runs/eco-trial-27.rst); its detailed route stopped in round 1 at a session's end
     - 152,827 after the tree; 153,199 after global route
     - -106.4 (after the tree); -92.4 after the global route stage
     - -1.39 (after the tree); -1.81 after the global route stage
     - +0.7 at FF after the global route stage
     - 0 after 5 extra rounds; 2,192,209 um of wire
     - not routed
     - 81,445
   * - t27d
     - 726c5cd
     - 32
     - main's flow (commit 1f239f9) from an empty build folder on the machine that replaced t27c's, whose tree and global route stages repeat t27b's; the ECO's netlist edit on its tree-stage database (t27d-eco-netlist); its detailed route stopped before landing, at a session's end (runs/trial-27.rst)
     - 152,827 after the tree; 153,199 after global route
     - -106.4 (after the tree); -92.4 after the global route stage
     - -1.39 (after the tree); -1.81 after the global route stage
     - +0.7 at FF after the global route stage
     - 0 after 5 extra rounds; 2,192,209 um of wire
     - not routed
     - 81,445
   * - vt18, probe on trial 18's routed database
     - a0d3ee7
     - 32
     - setup repair by flavor swaps alone on the routed database (runs/route-repair-flavors.rst)
     - 154,640, of which 1,631 changed flavor
     - -132.4 before, -45.4 after (the session's extraction)
     - -107.4 before, -4.76 after
     - +0.1 at SS, -3.1 at FF, unchanged
     - 
     - not run
     - 81,445

Stage times and peak memory
---------------------------

Wall-clock time and peak resident memory of each stage, from GNU time and the flow's own log lines, on the 15-core, 48 GiB build machine with 8 threads unless noted; t27b ran on the machine that replaced it, of the same kind, which ran the same stages in about half the time (runs/trial-27.rst).

.. list-table::
   :header-rows: 1

   * - Stage
     - trial-8
     - trial-9
     - trial-10
     - trials 12 and 13
     - trials 17 and 18
     - trial 19
     - t27b (replaced machine, 2026-12-30)
   * - floorplan
     - 3:23, 1.5 GB
     - 2:00, 1.5 GB
     - 2:05, 1.5 GB
     - 1:51, 1.5 GB
     - 2:07, 1.5 GB (trial 17)
     - 2:13, 1.5 GB
     - 2:06 in its four steps, 1.5 GB
   * - global placement
     - 15:18, 3.1 GB
     - 18:17, 3.1 GB
     - 10:16, 3.1 GB
     - 14:19, 3.1 GB
     - 11:11, 3.1 GB
     - 9:46, 3.1 GB
     - 13:50, 3.1 GB
   * - resizing, detailed placement, repair step
     - 4:37, 4:45, 5:47
     - 1:19, 2:29, 1:21
     - 1:13, 3:24, 1:22
     - 1:04, 2:36, 1:50
     - 1:23, 3:47, 1:48
     - 1:02, 3:08, 1:37
     - 1:23, 2:55, 1:56
   * - clock tree and its repair
     - 23:16, 4.2 GB (no setup repair)
     - 49:42, 4.6 GB
     - 34:47, 4.2 GB
     - 56:28, 4.4 GB
     - 49:00, 4.0 GB (trial 17); 37:20, 4.2 GB (trial 18)
     - 31:48, 3.9 GB
     - 43:19, 4.2 GB
   * - global route
     - 1:37:49, 6.0 GB (12 threads, no repair)
     - stopped after 1:59 (5.2 GB resident when last read)
     - stopped after 1:17
     - 1:44:12, 6.3 GB (trial 13, with its repair)
     - 1:36:17, 6.8 GB (trial 17); 1:09:56, 6.7 GB (trial 18), both with the resistance-aware layer choice and their repair
     - 1:12:41, 6.6 GB, with the fitted capacitances and its repair
     - 1:39:01, 6.8 GB, with its repair (setup and hold repair 1:15:59)
   * - detailed route
     - 1:48:11, 49.0 GB (14 threads, 40 GB of swap added)
     - not run
     - not run
     - trial 13: pin access 47:59, first round at 60% after 70 minutes, 36.8 GB (8 threads); stopped in its second round when the machine was replaced
     - trial 18 (jemalloc, 8 threads): the first start was stopped in its third round; the second took 4:28:40 in all (pin access 7:14, rounds 0 to 2 about 38 minutes each, 20 rounds) and left 70 violations, peak 46.1 GB with no swap; trial 19 (jemalloc, 8 threads): 5:16:19 in all, rounds 0 to 2 took 42, 54 and 37 minutes and rounds 10 to 19 8 to 18 minutes each, 62 violations left, peak 47.2 GB with no swap
     - not run
     - 1:25:33, 47.97 GB (14 threads, 8 rounds, no violation left)
   * - repair after routing
     - not run
     - not run
     - not run
     - not run
     - trial 18: extraction and design repair about 25 minutes, setup repair 1:21:19, hold repair 0:52; its reroute of the whole block reached 20.7 GB in two minutes and was stopped
     - t19r1: repair session 26:37, 7.4 GB (flavor-swap setup pass included); six windows 2:18, rounds of 3 to 23 minutes, up to 20.6 GB; t19r5 (no design repair): repair session about 22 minutes, four windows 10:38, last windows 31:07 (the fourth 19 minutes), router peak 8.9 GB (t19r4)
     - repair session 11:36 (file times), its one window 1:22, last windows under a minute
   * - fill, final report, GDS
     - 0:21, 8:29 (6.5 GB), 0:24
     - not run
     - not run
     - not run
     - trial 18 without the repair stage: 0:23, 9:35 (6.7 GB), 0:25
     - t19nr, without the repair stage: 0:33, 14:20 (6.5 GB), 0:34 (fill, final report, GDS merge); t19r5: 7:43, 18:35, 0:36
     - fill 0:33 (file times); the route stage in all, from detailed routing to 5_route.odb, 1:45:52
   * - sign-off (GNU time of the signoff command)
     - signoff-t8, whole run: 1:47
     - not run
     - not run
     - not run
     - signoff-t18nr, whole run with 6 jobs: 2:12:22 beside other runs, of which its routing check took 2:11:45
     - t19nr-layout, slack, electrical, clocks, IR, LVS and DRC with 4 jobs: 1:40:40, largest process 12.0 GB; t19r4, whole run with 6 jobs beside the repair stage, a global route and CI: its slack check ended after 1:21, its clocks, IR and routing checks had not ended after 3:30; t19r5, equiv, LVS, DRC and slack with 4 jobs: 57:08, largest process 12.0 GB
     - not run
