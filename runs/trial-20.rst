Trial 20: placement onward with the global route stage's wire resistance
========================================================================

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

A probe read trial 20's tree-stage database (4_cts.odb): no input port reaches anything but a buffer, where trial 19's final database had scan_in[4] driving the first flop of chain 4 (sign-off's port-buffer rule, runs/trial-19.rst), and none of its 41,123 clock pins is open, where trial 19's tree stage had left one.

The tree stage's log (post_cts, FLW-0859)::

   [INFO FLW-0859] post_cts: after repair, 153432 instances, setup WNS -50.8 ps TNS -4430.4 ps, hold WNS 9.6 ps TNS 0.0 ps
   [INFO FLW-0859] post_cts: after port clock balance, 153439 instances, setup WNS -50.8 ps TNS -4408.2 ps, hold WNS -1.3 ps TNS -2.6 ps

The second start of the global route stage stopped in design repair, which had inserted 526 buffers on 293 nets by its last progress line (at 67,000 of its 150,004 nets) when the router's incremental update failed on a net that the repair had just made::

   repair_design -verbose -slew_margin 10
   ...
   [ERROR GRT-0183] Net net83709: heap underflow during 3D maze routing.
   Error: global_route.tcl, 121 GRT-0183

Trial 19's stage, whose estimate had no resistance on four layers, ran the same repair without that error. Why the router fails on that net was not traced; the net's driver, its layers and whether it carries a non-default rule were not read.

The repair's rate is the other sign. In 40 minutes it had gone through 67,000 of its 150,004 nets (526 buffers on 293 nets); trial 19's stage ran the whole repair, 287 buffers on 172 nets, in 335 s. A repair reroutes every net that it changes in the global router, with the layer choice that the router last ran with, and here that was the resistance-aware choice with real resistances on every layer. In trial 19 it ran on four layers with no resistance, so it moved little.

Third start: the resistance-aware choice off
---------------------------------------------

The third start (run t20c, commit 632a31b, ``make global-route NUM_CORES=4`` from the same tree stage) turned the resistance-aware layer choice off for the whole stage (``ENABLE_RESISTANCE_AWARE = 0``). Its figures, from the stage's log:

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Figures
   * - pin access
     - 23:23
     -
   * - global routing
     - 22:52 (second start: 40:30)
     - no overflow; 2,430,906 um (second start: 2,368,340 um); M7 at 9.3% of its tracks against 13.0%, M2 to M4 at 42 to 43% against 38 to 39%
   * - design repair with the 10% slew margin
     - 34:29
     - 872 slew and 3 capacitance misses found; 1,489 buffers on 870 nets, 93 cells resized; no GRT-0183
   * - legalization and the incremental route of the changed nets
     - 0:24 and 3:44
     -
   * - setup repair, start
     - stopped by hand
     - setup at SS -419.9 ps, 13,617 endpoints within the 50 ps margin, -675.7 ns in all; after 226 moves -404.7 ps

The stage's routing without the resistance-aware choice left the long nets on M2 to M4, as trial 17's record had measured (-372.6 ps without the choice against -95.1 ps with it, on trial 17's tree). A setup repair of one pass over 10% of the endpoints does not close 400 ps, so the run was stopped in its setup repair, after about 1:35, and not routed.

Fourth start: the choice for the routing, not for the repairs
--------------------------------------------------------------

``global_route`` sets the router's layer choice at every call: ``-start_incremental`` alone turns it off, and the flow's ``-end_incremental`` calls, which carry ``-resistance_aware``, turn it on again. The repairs between them reroute with whatever was set last, which after the stage's first routing is the resistance-aware choice. global_route.tcl now turns the choice off (``grt::set_resistance_aware 0``) ahead of the stage's design repair and its setup and hold repair, and ENABLE_RESISTANCE_AWARE is 1 again, so the stage's routing and its incremental ends keep it (commit f6ccbe3). The fourth start (run t20d) ran the stage again from the same tree stage: pin access 24:04, global routing 36:43 with no overflow (2,368,340 um, as in the second start), and then the design repair, now five times as fast, stopped with GRT-0183 on net83709 at the same point, after 526 buffers on 293 nets. The stage took 1:16:40 at 6.2 GB.

The net over a macro
--------------------

A probe ran the same stage outside the flow (its own folder, commit f6ccbe3's scripts, 4 threads), with a design repair that on the error wrote the database and described the net::

   PROBE: net83709 sigtype SIGNAL ndr NULL wire NULL
   PROBE: pin place74757/A (BUFx5_ASAP7_75t_L) in at (229.878,128.520)-(230.310,128.790) status PLACED
   PROBE: pin wire83710/Y (BUFx12f_ASAP7_75t_R) out at (139.266,144.450)-(140.238,144.720) status PLACED
   PROBE:   over macro u_ctx_pipe.bank_g\[2\].u_sram.u_ram
   PROBE: cells over macros: 49

net83709 is driven by wire83710, a long-wire buffer that the repair had just put on the Steiner tree of a long net, at (139.3, 144.5) um, inside the context SRAM u_ctx_pipe.bank_g[2] (x = 127.2 to 143.9 um, y = 119.0 to 203.0 um). The SRAM blocks the layers of the buffer's pins, so the router finds no path to its output, and its 3D maze search runs dry. At that point 49 cells stood over macros. The flow legalizes such buffers only after the repair, but the repair routes each new net at once.

Fifth start: going on after the error
-------------------------------------

The fifth start (run t20e, commit 349750f) let a design repair that stops on GRT-0183 legalize its buffers, route their nets again and go on. It stopped at the same net, logged the 49 cells over macros and legalized them, but the router's next call failed at once::

   [WARNING FLW-0882] global_route: design repair stopped on GRT-0183 in attempt 1, with 49 cells over macros; legalizing and routing its buffers again
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (289, 246) usage=65535 limit=3400

An edge usage of 65535 is a count that went below zero: the router's state was left broken by the error, so a repair cannot go on after it in the same session. The stage took 1:16:29 at 6.3 GB.

Sixth start: design repair that routes nothing
----------------------------------------------

The resizer times each net on the parasitics that the estimator holds for it, and re-estimates only the nets that it changes, by the source that was set last. global_route.tcl now sets that source to placement (``est::set_parasitics_src placement``) after the stage's estimate from the global routes and before its design repair (commit 95724d0). The nets that the repair leaves keep their global routes' parasitics; the nets that it makes or changes get a Steiner-tree estimate, as at placement, and no route. The flow then legalizes the repair's buffers and routes their nets in one incremental pass, and its own ``estimate_parasitics -global_routing`` sets the source back for the setup and hold repair.

A probe checked the set-up on trial 19's global route database, in two OpenROAD sessions with the stage's settings and the platform's resistances on every layer (outside the flow, 2 threads, a few minutes each):

.. list-table::
   :header-rows: 1

   * - Estimate
     - Setup at SS
     - Pins over the slew limit at SS
     - Design repair with the 10% margin
   * - global routes
     - -140.5 ps
     - 1,121, and the same after the source was set to placement
     - 433 nets found, 397 buffers, 4 cells resized; 126 pins left over the limit
   * - placement (Steiner trees)
     - -91.6 ps
     - 39
     - 77 nets found, 149 buffers

So a repair on the placement estimate alone would miss most of what routing shows, while the mixed set-up sees the global routes' slews.

The sixth start (run t20f) ran the stage with it: pin access 23:00, global routing 36:59 with no overflow, and a design repair of 74 s that found 637 nets over the slew limit with the margin and 3 over the capacitance limit, inserted 532 buffers and resized 74 cells, with no router error. It left 143 cells over macros. The legalization after it then crashed::

   [INFO FLW-0882] global_route: design repair left 143 cells over macros, legalized next
   global_route -start_incremental
   detailed_placement
   Signal 11 received
    2# grt::GlobalRouter::addDirtyNet(odb::dbNet*) in /usr/local/bin/openroad.bin
    3# grt::GRouteDbCbk::instItermsDirty(odb::dbInst*) in /usr/local/bin/openroad.bin

The global router learns of new nets through its database callbacks, which are active only between ``-start_incremental`` and ``-end_incremental``; the repair had made its nets before that, so moving one of its buffers named a net that the router did not hold. The stage took 1:02:16 at 6.3 GB.

Seventh start: the repair in an incremental round of its own
------------------------------------------------------------

global_route.tcl now runs the design repair inside an incremental round of its own: ``global_route -start_incremental``, the repair on the mixed estimate, legalization, and ``global_route -end_incremental`` with the resistance-aware choice, as an ECO round does ('signoff help closing', ECOs). The flow's own round after it then has nothing to move (commit a48df9c). The seventh start (run t20g) was in its pin access when the build machine was replaced, and it never ended. The stage first ran to the end of its design repair in trial 21 (runs/trial-21.rst).

Not run
-------

- The rest of the global route stage, and everything after it. Trial 20's databases were lost with the build machine, and the next builds start from synthesis.
