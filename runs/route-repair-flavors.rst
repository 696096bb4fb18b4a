Setup repair after routing by flavor swaps (trial 18)
=====================================================

The repair stage after routing had run setup repair with every move. On trial 18 one pass took 1:21:19 and resized 1,578 cells, and the reroute of their nets grew into a detailed route of the whole block (runs/trial-18.rst). Of those cells 1,366 had only changed flavor. The kit's LVT, RVT and SLVT cells of one function and size share their layout but for the implant, so a flavor swap changes neither a pin nor a wire. We therefore tried setup repair with the flavor swap as its only move, on trial 18's routed database as it left the router (5_2_route.odb of t18nr, with 5_1_grt.sdc).

Run
---

A probe session (run vt18) read the database, extracted it with the platform's RC rules, read the SPEF at both corners, and ran::

    repair_timing -sequence vt_swap -repair_tns 10 -skip_last_gasp -setup -max_passes 3 -verbose

The session ran on 4 threads beside trial 19's detailed route and an ECO run. repair_timing needs the global router's incremental mode to be open when it swaps a master: without ``global_route -start_incremental`` ahead of it, the first swap crashed in grt::GRouteDbCbk::instItermsDirty (signal 11). The stage after routing (route_repair.tcl) opens it already.

::

    [INFO FLW-0870] vt_probe: routed, 154640 instances, slow setup -132.4 hold 0.1, fast setup 187.2 hold -3.1; setup TNS -107439.5 ps; 557 slew and 1 capacitance misses
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed
    [INFO RSZ-0094] Found 2796 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 279 out of 2796 (10.00%) violating endpoints...
    [INFO RSZ-0051] Resized 1631 instances: 0 up, 0 up match, 0 down, 1631 VT
    [WARNING RSZ-0062] Unable to repair all setup violations.
    [INFO FLW-0870] vt_probe: after repair (vt_swap), 154640 instances, slow setup -45.4 hold 0.1, fast setup 220.6 hold -3.1; setup TNS -4755.9 ps; 554 slew and 1 capacitance misses

.. list-table::
   :header-rows: 1

   * - Trial 18, routed (run vt18)
     - Before
     - After flavor swaps
   * - setup WNS at SS
     - -132.4 ps
     - -45.4 ps
   * - setup TNS at SS
     - -107.44 ns
     - -4.76 ns
   * - hold WNS at SS and FF
     - +0.1 ps, -3.1 ps
     - +0.1 ps, -3.1 ps
   * - LVT, RVT, SLVT cells
     - 59,118, 84,977, 10,523
     - 58,334, 84,130, 12,154
   * - SLVT share of all instances
     - 6.8%
     - 7.9%
   * - cells moved, resized in footprint, added
     - 
     - 0, 0, 0
   * - repair time, session peak
     - 
     - 41:15, 6.8 GB (46:53 for the session)

The script compared every instance's master, location and orientation before and after: 1,631 changed flavor and nothing else changed. The figures are the session's own, on its SPEF, which on trial 18 gave the same -132.4 ps as sign-off (signoff-t18nr).

The worst path left, -45.4 ps, runs from u_buffer.take_ready through 17 cells, all of them SLVT already, into the enable of the RVT clock gate _223366_, which the tree clocks 79 ps before the launching register. Nothing there is left to swap. Trial 19 builds its gates in SLVT and clocks them later (runs/trial-19.rst).

Change
------

The stage after routing now runs its setup repair with the flavor swap alone (``ROUTE_REPAIR_SETUP_SEQUENCE = vt_swap``, last-gasp sizing off) for up to three passes (``ROUTE_REPAIR_MAX_PASSES``). Setup repair then leaves nothing to reroute, and the window route is left with the buffers of design repair, hold repair and the port clock balance.

Not run or not checked
----------------------

- The swapped database was not filled, streamed or signed off. Its figures are the flow's own.
- Hold and slew were not repaired in this probe. Hold at FF stayed at -3.1 ps on the flow's estimate.
- A pass over more than 10% of the failing endpoints was not tried.
