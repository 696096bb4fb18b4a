Trial 20: placement onward with the global route stage's wire resistance (first start)
=====================================================================================

Trial 20 starts from trial 19's synthesis and floorplan, whose stage keys were unchanged, in a build folder of its own, at commit e8b2190, on 4 threads. It carries every change made since trial 19's placement:

- the scan-input buffers that the chains now get when they are stitched, and the tree stage's join of open clock pins (runs/trial-19.rst, "The scan inputs" and "The clock pin that the tree left open");
- the global route stage's fitted layer capacitances with the platform's resistances, which set_layer_rc had zeroed on M2, M4, M6 and M7, and a 10% slew margin for the stage's design repair (runs/trial-19.rst, "The global route stage's missing wire resistance").

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (GNU time of the stage's session), peak
     - Figures
   * - placement
     - global placement session 14:41, 3.1 GB; tree stage 44:14, 4.0 GB
     - after the tree: setup -50.8 ps, -4.41 ns in all, hold +9.6 ps, then -1.3 ps after the port-register balance (trial 19: -54.9 ps)
   * - global route, first start
     - stopped for memory after about 16 minutes, when sign-off, the repair stage of trial 19 and another route took the rest of the machine
     - none
   * - global route, second start
     - 1:20:57, 6.3 GB
     - routing converged with no overflow on any layer after 13 of its extra rounds, in 40:30 (2,368,340 um); the stage then stopped in its design repair

The tree stage's log (post_cts, FLW-0859)::

   [INFO FLW-0859] post_cts: after repair, 153432 instances, setup WNS -50.8 ps TNS -4430.4 ps, hold WNS 9.6 ps TNS 0.0 ps
   [INFO FLW-0859] post_cts: after port clock balance, 153439 instances, setup WNS -50.8 ps TNS -4408.2 ps, hold WNS -1.3 ps TNS -2.6 ps

The global route stage stopped in design repair, which had inserted 419 buffers on 232 nets when the router's incremental update failed on a net that the repair had just made::

   repair_design -verbose -slew_margin 10
   ...
   [ERROR GRT-0183] Net net83709: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

Trial 19's stage, whose estimate had no resistance on four layers, ran the same repair without it. Why the router fails on that net was not traced; the net's driver, its layers and whether it carries a non-default rule were not read.

Not run
-------

- The rest of the global route stage, and everything after it.
