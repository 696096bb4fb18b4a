Trial 25: a setup margin for the tree stage's hold repair
========================================================

Trial 25 reruns the tree stage of trial 22 from its placement, with one change: the stage's hold repair keeps CTS_HOLD_SETUP_MARGIN (50 ps) of setup slack on the placement estimate, which is the margin of trial 24 without that trial's SRAM clock trim (runs/trial-23.rst). The RTL (726c5cd), synthesis, floorplan and placement are trial 22's: the keys of those stages matched, so their results were copied and not run again. It ran in a worktree of main at commit 7cbad9f with the change applied, on the pinned 8 threads, with the build folder t25, beside the global route stages of trials 22 and 24. The change is the one that main now carries (flow/config.mk, CLOCK TREE; flow/scripts/post_cts.tcl), and main's tree-stage key equals trial 25's.

Why
---

On trial 22 the tree stage's hold repair, which kept no setup margin, took the total setup slack from -2.00 to -8.62 ns, and 275 of the 500 worst setup endpoints after the stage lay behind hold cells, with 138.5 ps of hold-cell delay on average (runs/trial-22.rst). Trial 24 showed that with the margin the hold repair still met hold, on a start that also had the trim.

Tree stage
----------

The stage ran from the same start as trial 22, and its figures are the same up to the hold repair, line for line (post_cts, FLW-0859; RSZ-0046 and RSZ-0032 from the same log):

.. list-table::
   :header-rows: 1

   * - Tree stage, SS setup and FF hold
     - Trial 22 (no margin)
     - Trial 25 (50 ps margin)
   * - after setup repair
     - -50.4 ps, -2.00 ns
     - -50.4 ps, -2.00 ns
   * - hold repair
     - 3,696 endpoints to repair, 426 hold buffers reported, 152,239 instances after it
     - 3,696 endpoints to repair, 1,156 hold buffers reported, 152,243 instances after it; 21:29
   * - after hold repair
     - -65.0 ps, -8.62 ns; hold +8.8 ps
     - -65.0 ps, -3.08 ns; hold +8.8 ps
   * - after the port-register balance
     - -64.6 ps, -8.61 ns; hold -16.9 ps
     - -64.6 ps, -3.07 ns; hold -16.9 ps
   * - whole stage
     - 1:54:40, 4.5 GB
     - 2:07:10, 4.5 GB, beside two global route stages

The margin met hold as well as no margin did, and the hold repair cost 1.08 ns of total setup slack instead of 6.62 ns. The worst setup slack after it is the same, -65.0 ps; which path it lies on was not read. Against trial 24 (the trim and the margin) the stage ended 1.8 ps and 4.11 ns nearer met.

Both counts of hold buffers are the repair's own (RSZ-0032). Why the instance counts after the repair differ by only 4 while the reported counts differ by 730 was not traced.

Global route stage
------------------

Trial 25's global route stage ran on main's flow (2c609da; its route key equals commit d126b00's), beside trial 22's third start of the same stage on d126b00's flow, and trial 24's (runs/trial-23.rst) in a worktree of 7cbad9f with trial 24's patch. All three cover 2% of the violating endpoints in their setup repair (GLOBAL_ROUTE_TNS_END_PERCENT). Figures from each stage's log (FLW-0870 after the stage's repair, with resistance-aware routes; the repair's own table for the rest):

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Trial 22 (no margin)
     - Trial 24 (trim and margin)
     - Trial 25 (margin)
   * - pin access, routing
     - 17:27, 43:28; no overflow after 11 extra rounds
     - no overflow after 11 extra rounds
     - 16:58, 46:25; no overflow after 12 extra rounds
   * - design repair
     - 609 slew misses, 665 buffers on 606 nets
     - 211 cells over macros legalized
     - 694 slew misses, 731 buffers on 694 nets
   * - setup repair, start
     - -146.4 ps, 135 of 6,776 endpoints
     - -169.7 ps, 127 of 6,369 endpoints
     - -143.7 ps, 140 of 7,037 endpoints
   * - setup repair, end (the repair's estimate)
     - -94.7 ps at its 1,200th iteration (RSZ-0062)
     - -100.6 ps at its 1,200th iteration (RSZ-0062)
     - -80.0 ps at its 1,200th iteration (RSZ-0062)
   * - hold repair
     - 355 endpoints, 312 hold buffers
     - 307 endpoints, 281 hold buffers
     - 320 endpoints, 287 hold buffers
   * - setup and hold repair together
     - 2:50:41
     - 3:06:32
     - 2:48:47
   * - after the stage's repair
     - SS -68.7 ps, -7.95 ns; FF hold +4.1 ps; 123 slew and 1 capacitance misses; 153,294 instances
     - not written: the stage was stopped in its report after the repair, by mistake, and wrote no database
     - SS -75.0 ps, -5.70 ns; FF hold +4.1 ps; 129 slew and 1 capacitance misses; 153,366 instances
   * - whole stage
     - 4:12:41, 7.0 GB
     - stopped
     - 4:13:22, 7.3 GB

At the global route stage the margin left 2.25 ns less total setup slack to repair and 6.3 ps more on the worst path. Which path is worst in each was not read. The flow keeps the margin, and trial 25's global route database (build folder t25) is the one that is routed next. Trial 22's is kept beside it.

Detailed route
--------------

The detailed route of trial 25's global route database was started twice, alone on the machine apart from a CI run, with jemalloc, and stopped both times; trial 25 has no routed database yet. Figures from the router's log (DRT-0199 and DRT-0267 at each round's end; peak as DRT-0267 gives it):

- run t25-dr8: main at 92ffbc3, whose route key equals the global route stage's, on the flow's 8 threads, in the build folder t25. Its first round took 1:11:31 where trial 19's had taken 42 minutes on another machine of this kind, and 30% of its second round took 27:31 more. At that pace the route would have taken about 9 hours, beyond a session, so it was stopped.
- run t25-dr14: the same route on 14 threads (``make ROUTE_CORES=14``), from a copy of the global route database in a build folder of its own (t25p), to measure the thread count's gain and memory. A CI run (niced) ran beside it from the middle of its round 3. It was stopped at the start of its round 10, 3:45 after it began, before the session's work was landed.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - t25-dr8 (8 threads)
     - t25-dr14 (14 threads)
     - trial 19 (8 threads, runs/trial-19.rst)
   * - pin access
     - 11:55, 1:34:28 of CPU time
     - 5:02, 1:10:00 of CPU time
     - not recorded
   * - round 0
     - 1:11:31 (9:12:35 CPU), 82,442 violations
     - 43:13 (9:27:52 CPU), 82,442 violations
     - 42 minutes, 92,716 violations
   * - round 1
     - stopped at 30%, 63,557 violations, after 27:31
     - 52:27 (11:29:03 CPU), 22,093
     - 54 minutes, 22,870
   * - round 2
     - not run
     - 38:10 (8:14:55 CPU), 20,481
     - 37 minutes, 20,141
   * - round 3
     - not run
     - 25:54 (4:26:56 CPU), 4,658, CI beside it from 14 minutes in
     - 3,349 after it
   * - rounds 4 to 9
     - not run
     - 10:39, 7:04, 7:07, 8:08, 8:48 and 13:33 (1:06:27, 33:09, 27:26, 30:07, 25:41 and 31:09 CPU); 2,905, 2,150, 1,756, 1,618, 1,335 and 1,190; CI beside rounds 4 to 8
     - about 500 after round 9
   * - peak memory
     - 46,654 MB in round 0
     - 47,786 MB in round 0; the sampled resident size reached 48.8 GB, and 260 MB of the 16 GB swap file was used
     - 46,059 MB (47.2 GB by GNU time)

On 14 threads the first rounds ran at trial 19's pace on 8, 1.7 times as fast as on 8 threads here, at the same peak: the router's memory rises and falls with its batches of work (7.8 to 39 GB within each round) rather than with its threads, as trial 8 had shown with glibc's allocator on 14 threads (47.8 GB). Rounds 4 to 9 used 6.2 to 2.3 threads' worth of CPU time and took off fewer markers each: 1,190 were left after round 9, where trial 19 had about 500. Trial 19's rounds 10 to 19 took 8 to 18 minutes each for its last 500 to 62 markers; on this machine, at round 9's 14 minutes or more a round, 20 rounds would have taken over 6 hours.

The flow now runs the detailed router on 14 threads (ROUTE_CORES) and stops it after 16 rounds (DETAILED_ROUTE_END_ITERATION), which at round 9's 14 minutes a round should end in about 5 hours, leaving time in the session to record it; the markers that it leaves are routed again in the repair stage's last windows (route_fixes.tcl), which on trial 19 took 28 nets and 62 markers. How many markers the 16th round leaves, and how the last windows fare with them, has not been seen. The repair stage's window routes stay on 8 threads (WINDOW_CORES), and the ECO's window routes keep 20 iterations (ECO_ROUTE_ITERATIONS). The router has a key of its own (detail_route.key), so that the global route stage's key no longer holds the router's thread count. That change and the moved setting changed the content of trial 25's route key and of nothing that the global route stage reads: the key was written again and its date set back by hand to that of the old key, so that trial 25's global route database is routed next without running that stage again.
