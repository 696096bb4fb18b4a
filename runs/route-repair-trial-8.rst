Repair after routing, tried on trial 8's routed database
=======================================================

The repair stage after routing (flow/scripts/route_repair.tcl, the hook ahead of the filler cells) was first tried on trial 8's routed and filled database, with the fillers removed, in a folder of its own on 4 threads. Setup repair was left out of this try (ROUTE_REPAIR_MAX_PASSES = 0 on the command line), so that the reroute would be reached within the session. The flow's extraction (OpenRCX with the platform's rules) gave figures close to sign-off's on the same database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Sign-off, signoff-t8
     - Routed, before repair
     - After design repair
     - After hold repair
   * - setup WNS at SS
     - -1.354 ns
     - -1.194 ns
     - -0.732 ns
     - -0.732 ns
   * - hold WNS at SS
     - -0.305 ns
     - -0.280 ns
     - -0.280 ns
     - +0.012 ns
   * - setup WNS at FF
     - -0.932 ns
     - -0.720 ns
     - -0.136 ns
     - -0.134 ns
   * - hold WNS at FF
     - -0.170 ns
     - -0.157 ns
     - -0.157 ns
     - +0.0002 ns
   * - slew and capacitance misses (flow's count)
     - 3,939 and 28 pins at SS
     - 2,994 and 19
     - 50 and 0
     - 50 and 0
   * - instances
     - 161,466
     - 161,466
     - 163,585
     - 167,189

Design repair inserted 2,119 buffers in 1,160 nets and resized 75 cells in 885 s. Hold repair found 1,901 endpoints and inserted 2,136 hold buffers in 3,566 s, and ended with RSZ-0064 (a few checks left within the margin). Each extraction of the whole block took about 9 minutes.

The reroute did not finish. Detailed placement was run with every cell free and moved cells across the die (18,092 um of displacement in all, 86.2 um at the most), so 19,879 nets were touched and 9,449 of them lost their wires. The router then treated the block as a fresh route: after 13 minutes of its first round on 4 threads it had covered 10% of the die at 33.5 GB, and it reached 39 GB with 23.5 GB of swap in use before it was stopped by hand to keep the machine usable. The stage now locks every cell that repair left unchanged around detailed placement, so that only new and resized cells move.

What this try shows for the flow:

- Extraction and the repair commands work on the routed database, and the extracted setup slack lies within 0.16 ns of sign-off's at SS and 0.21 ns at FF, and hold within 25 ps.
- Repair on routed parasitics is slow at this size: an hour for hold alone. Most of trial 8's misses came from the skipped repair after global routing, which now runs, so the stage should have far less to do on a new layout.
- A reroute after repair touches thousands of nets, and the router's memory then grows as for a full route. The stage has not yet been seen to finish.
