Trial 19: an SLVT tree, a global-route estimate fitted to the extraction, and the new grid
=========================================================================================

Trial 19 rebuilds the layout from trial 18's synthesis with four changes, each traced to a figure of trial 18's routed database (signoff-t18-route and probes on a copy of its 5_2_route.odb). Trial 18's own repair stage after routing was running while these were written, so its results are not part of the cause.

Clock tree and clock gates
--------------------------

Sign-off's setup at SS on trial 18 was -132.4 ps, and 860 of the 2,628 failing endpoints were clock-gate enables. A probe that timed the routed database as sign-off does (SS libraries, SS SPEF, the project SDC in the functional mode) gave the same -132.4 ps and -96.45 ns, and split each sink's clock arrival into its parts.

.. list-table::
   :header-rows: 1

   * - Clock arrival at SS, trial 18 routed (ps)
     - Sinks
     - 1st percentile
     - median
     - 99th percentile
   * - registers behind a gate
     - 33,816
     - 404.5
     - 440.3
     - 503.3
   * - ungated registers
     - 2,176
     - 374.5
     - 394.9
     - 410.0
   * - clock-gate clock pins
     - 4,736
     - 366.1
     - 397.3
     - 455.9
   * - SRAM clock pins
     - 22
     - 292.0
     - 355.8
     - 382.3

The tree ends at the gates and at the ungated registers, as trial 18 intended, so a gated register is one gate delay behind its gate. On the 856 failing enables the launching register was on average 63.2 ps later than the capturing gate, after pessimism removal: 22.5 ps of that is the launching gate's own delay, 18.6 ps the load and slew of the lower branch buffers, 11.6 ps wire and 10.5 ps the mix of flavors in the tree. Synthesis and the tree builder use RVT gates and LVT buffers only, but the setup repair after the tree had swapped 23 branch buffers, 5 leaf buffers and the core clock's root buffer to SLVT (4_1_tree.odb against 4_cts.odb), and the gate delay at SS ran from 23 to 60 ps (median 40.6 ps).

Trial 19 builds the tree from BUFx12f_ASAP7_75t_SL with a BUFx16f_ASAP7_75t_SL root, and the gate copies start at ICGx2_ASAP7_75t_SL and are sized within that flavor (CTS_BUF_LIST, CLOCK_ROOT_BUFFER and CLOCK_GATE_TREE_CELL in flow/config.mk, the size list in post_cts.tcl). The probe swapped trial 18's tree and gates in place as a stand-in: setup at SS went from -132.4 to -106.3 ps and -41.9 ns, the worst enable path from -132.4 to -78.9 ps, and hold at FF stayed positive (+1.2 ps). Turning off the flavor swap alone lost 7 ps, so it was not taken.

Test mode net
-------------

The 3.78 ns slews of trial 18 (535 pins over 320 ps at SS) all lie on the test_mode net. The SDC holds test_mode at 0 in the functional mode, so the resizer leaves it alone, and its pin drove 14 loads spread from x = 15 to 369 um. Under the constant, the timer reported 125 ps of slew at the tree stage; with the constant lifted and a buffer at the pin, the same net read 3.09 ns. post_cts.tcl now puts a BUFx4 inside the pin, lifts the constant, sets a false path from the pin in its place, and lets the stage's design repair buffer the net. In trial 19's global route database the pin drives one buffer, and 7 buffers in all lead to the 14 loads.

Global-route estimate
---------------------

Trial 18's global route stage ended at -4.7 ps on its estimate, and the routed layout at -132.4 ps, so the stage stopped repairing 128 ps short. The same 200 worst endpoints were timed on both with every pin of the path pinned:

.. list-table::
   :header-rows: 1

   * - Mean per endpoint, worst 200 (ps)
     - Global route
     - Routed
     - Change
   * - data path cell delay
     - 678.3
     - 730.5
     - +52.2
   * - data path wire delay
     - 118.1
     - 182.8
     - +64.7
   * - capture clock arrival
     - 315.9
     - 332.6
     - +16.7
   * - setup time
     - 65.2
     - 72.2
     - +6.9
   * - slack
     - 26.6
     - -101.4
     - -128.1

The clock moved with the data and cost about 5 ps net. The rest lies on nets of 50 to 100 um on M4, M6 and M7, mostly repair buffers into clusters of gate copies and the scan enable tree. Extracted capacitance over estimated was 1.10 on M2, 0.94 on M3, 1.20 on M4, 1.00 on M5, 1.33 on M6 and 1.24 on M7, with 0.16 fF/um of coupling on M4 and M6, and the resistance from driver to the critical sink rose 40 to 90% on the worst nets.

global_route.tcl now sets M2, M4, M6 and M7 to those fitted capacitances for the stage, and the stage's setup repair aims 50 ps above zero (GLOBAL_ROUTE_SETUP_MARGIN). On trial 18's own routes the fitted values took the estimate from -4.7 ps to -82.1 ps, and 99% of the routed misses lay within 50 ps of failing on it.

Power grid
----------

The grid follows runs/grid-trial-19.rst, with one change: M9 is capped at 2.0 um by the deck (M9.W.5), so each rail's M9 under a bump column is two 2.0 um straps 4.0 um apart instead of one of 8 um. With that M9 the probe on trial 18's placement gave 2.74% on VDD and 2.57% on VSS, against 2.14% and 1.95% with the 8 um strap.

The grid's DRC was looked at ahead of routing: the floorplan database was streamed with its grid, macros and taps and the kit's deck ran on the metal and via rules of the whole die, and on the front-end rules and V1 in a 60 um window. It found no width, spacing or enclosure marker on M5 to M9 or V8, M9.W.5 and M9.S.8 included. The only markers were of the via rules V2.M3.AUX.2 to V7.M8.AUX.2, which the sign-off tool counts among the classes that stock blocks break too. Trial 18's grid and a stock grid on the same floorplan gave the same classes, except that a stock grid has no straps on M7 and M8.

Results
-------

Trial 19 ran from commit cc5cc91 on the branch that became this change, on 8 threads beside sign-off runs, from its floorplan to the end of the global route stage. Its synthesized netlist is trial 18's, byte for byte.

.. list-table::
   :header-rows: 1

   * - Clock tree stage, placement parasitics
     - Trial 18
     - Trial 19
   * - register clock arrival at SS
     - 382.6 to 529.4 ps
     - 337.5 to 481.4 ps
   * - register clock arrival at FF, early
     - 192.4 to 298.1 ps
     - 178.4 to 284.9 ps
   * - clock gates by size
     - 1,485 ICGx2, 922 ICGx3, 1,612 ICGx4, 732 ICGx5 (RVT)
     - 2,569 ICGx2, 1,914 ICGx3, 207 ICGx4, 87 ICGx5 (SLVT)
   * - setup WNS and TNS after design repair
     - -314.4 ps, -206.8 ns
     - -190.4 ps, -150.2 ns
   * - after setup repair
     - -86.8 ps, -16.0 ns
     - -54.8 ps, -3.7 ns
   * - at the end of the stage
     - -169.9 ps, -19.8 ns
     - -54.9 ps, -3.8 ns
   * - hold WNS at the end
     - -5.1 ps
     - -1.7 ps
   * - cells added by hold repair
     - 3,747
     - 3,228
   * - stage time and peak memory
     - 37:20, 4.2 GB
     - 31:48, 3.9 GB

The spread of the register arrivals stayed at about 144 ps, and the whole tree came 45 ps earlier. The gain is at the gates: their enables no longer carry the slow RVT gate, and fewer gates needed the larger sizes.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Trial 18
     - Trial 19
   * - pin access, routing to no overflow
     - 8:29, 28:27 (12 extra rounds)
     - 11:40, 22:29 (12 extra rounds)
   * - usage of M2 to M7
     - 39.9, 38.5, 39.6, 26.1, 39.7, 13.8%
     - 42.3, 39.1, 42.0, 24.1, 35.2, 12.9%
   * - design repair
     - 458 buffers
     - 287 buffers, 57 cells resized
   * - setup WNS before timing repair, SS, own estimate
     - -82.9 ps (platform capacitances)
     - -140.9 ps (fitted capacitances), 6,874 endpoints under the 50 ps margin
   * - setup repair, one pass over a tenth
     - 17:37 with hold repair
     - 27:28 with hold repair: 1,797 cells resized (195 up a size, 1,602 to a faster flavor), 83 buffers, pins swapped on 16
   * - hold buffers
     - 161
     - 132
   * - after the stage's repair: setup and hold at SS
     - -4.7 ps, +14.8 ps
     - -2.8 ps, +30.3 ps
   * - after the stage's repair: setup and hold at FF
     - +215.7 ps, +4.7 ps
     - +221.8 ps, +2.7 ps
   * - slew misses
     - 43
     - 95
   * - instances
     - 154,640
     - 153,952
   * - whole stage, peak memory
     - 1:09:56, 6.7 GB
     - 1:12:41, 6.6 GB

::

   [INFO FLW-0870] global_route: after the stage's repair, 153952 instances, slow setup -2.8 hold 30.3,
   fast setup 221.8 hold 2.7; setup TNS -2.8 ps; 95 slew and 0 capacitance misses

Both trials end the stage near zero, but trial 19's figure is on the fitted capacitances, which on trial 18's routes still read about 50 ps above the extraction, and the repair covered only a tenth of the 6,874 endpoints under the margin. Trial 19's routed setup is therefore expected near -50 ps rather than trial 18's -132.4 ps. That is an estimate, not a measurement.

.. image:: trial-19-grt.png
   :alt: trial 19 after the global route stage: standard cells grey, macros blue, pin channels red

Detailed route
--------------

The detailed route ran from the global route stage's database on 8 threads with jemalloc, alone on the machine for its first three rounds and beside an ECO run, two probes and a CI run after that (run t19, make route of the worktree at commit 820bdc3, whose route key matches 49998e4's).

::

   [INFO DRT-0267] cpu time = 23:10:09, elapsed time = 05:06:55, memory = 5269.27 (MB), peak = 46058.69 (MB)
   Elapsed time: 5:16:19[h:]min:sec. CPU time: user 83645.44 sys 3514.10 (459%). Peak memory: 47164096KB.

.. list-table::
   :header-rows: 1

   * - Detailed route
     - Trial 18
     - Trial 19
   * - whole step, peak resident memory
     - 4:28:40, 46.1 GB
     - 5:16:19, 47.2 GB
   * - violations after rounds 0, 1, 2, 3
     - 85,052, 24,399, not recorded, not recorded
     - 92,716, 22,870, 20,141, 3,349
   * - violations left after 20 rounds
     - 70, 47 of them shorts and spacing against VDD and VSS on M3
     - 62, 2 of them against VSS
   * - signal wire, vias
     - 2,037,699 um, 2,200,616
     - 2,041,084 um, 2,201,366
   * - antenna check
     - no violation
     - no violation

The first three rounds took 42, 54 and 37 minutes and peaked at 47.2 GB, 1 GB short of the machine. Rounds 10 to 19 took 8 to 18 minutes each for the last 500 to 60 markers, 61 of which sit in one patch at x = 141 to 149 um, y = 113 to 115 um (15 end-of-line keep-out and 5 shorts on M2, 14 rechecks). The M3 shorts and spacing markers against the supply that trial 18 left are gone with trial 19's grid, and two spacing markers to VSS remain. Why the new grid's narrower M5 to M7 straps suit the router better was not traced.

Timing on the routed database, from the flow's own extraction read at both corners (probe run vt19, before any repair after routing)::

   [INFO FLW-0870] vt_probe: routed, 153952 instances, slow setup -151.3 hold 6.7, fast setup 92.1 hold -9.7; setup TNS -59647.2 ps; 1401 slew and 0 capacitance misses

.. list-table::
   :header-rows: 1

   * - Routed, before repair, flow's extraction
     - Trial 18 (signoff-t18nr and vt18)
     - Trial 19 (vt19)
   * - setup WNS, TNS at SS
     - -132.4 ps, -107.4 ns
     - -151.3 ps, -59.6 ns
   * - endpoints failing setup
     - 2,796
     - 2,018
   * - hold WNS at SS, FF
     - +0.1 ps, -3.1 ps
     - +6.7 ps, -9.7 ps
   * - slew misses
     - 557
     - 1,401
   * - LVT, RVT, SLVT cells
     - 59,118, 84,977, 10,523
     - 57,485, 79,031, 17,414

The global route stage had ended at -2.8 ps on the fitted capacitances, so the estimate was still 148 ps above the routed slack. The SLVT tree and gates halved the total and cut the failing endpoints by a quarter, but not the worst slack. This is the third well-founded attempt at the setup target after trials 8 and 18.

.. image:: trial-19-route.png
   :alt: trial 19 after detailed routing: standard cells grey, macros blue, pin channels red

The two worst paths at SS on the routed database (probe t19paths, the same SPEF)::

   Startpoint: u_buffer.decide_first$_DFFE_PP_      (clock arrives at 462.1 through gate _223224__clone1347)
     8   37.8   19.7   56.6 1196.7 v wire79412/Y (BUFx16f_ASAP7_75t_R)
    12   41.0   30.2  128.1 1324.8 v wire79411/Y (BUFx16f_ASAP7_75t_SL)
               237.4   78.4 1403.2 v _223267__clone1797/ENA (ICGx2_ASAP7_75t_SL)
   Endpoint: _223267__clone1797                     (clock arrives at 333.5)
                            -151.3   slack (VIOLATED)

   Startpoint: u_ctx_pipe.s3_bank[0]$_DFFE_PP_
    61   55.2  151.8  120.3  703.4 ^ place75924/Y (BUFx5_ASAP7_75t_L)
    78   80.0  182.6  112.7  816.1 ^ place75923/Y (BUFx6f_ASAP7_75t_L)
     1   20.7  244.7  198.3 1014.4 v _176219_/Y (NAND2x1_ASAP7_75t_R)
     1   34.6  226.1  214.8 1229.2 v _176220_/Y (OA211x2_ASAP7_75t_R)
   Endpoint: u_ctx_pipe.s4_word[118]$_DFFE_PP_
                            -141.1   slack (VIOLATED)

The worst is again a clock-gate enable: the launching register sits behind a gate and is clocked 129 ps after the capturing gate, and the enable's last long-wire buffer drives 41 fF to a slew of 237 ps at the pin. The second is the bank select of the context pipe, whose placement buffers drive 61 and 78 loads and leave RVT gates with slews of 226 to 245 ps. Both are slews that design repair after routing addresses, and the stage's count of 1,401 slew misses says the same. Neither had been seen at global route.

Sign-off before repair
----------------------

The unrepaired routed database was filled, reported and streamed to GDS (run t19nr) and given sign-off's layout checks, ``signoff run --only slack,electrical,clocks,ir,lvs,drc`` (run t19nr-layout), then its equivalence check alone (run t19nr-equiv), at commit 6bb5fa1. The layout run took 1:40:40 with 4 jobs and a largest process of 12.0 GB. Clock slew and every other clock item passed.

.. list-table::
   :header-rows: 1

   * - Check (t19nr-layout, t19nr-equiv)
     - Trial 18 (signoff-t18nr)
     - Trial 19, before repair
   * - setup at SS, functional mode
     - -132.4 ps, 2,628 endpoints, -96.45 ns
     - -151.3 ps, 1,783 endpoints, -46.94 ns
   * - hold at FF, both modes
     - -2.5 ps, 3 endpoints
     - -11.0 ps, 31 endpoints (worst atomic_data[45] into u_ingress.atomic_stage_data[45])
   * - slew at SS
     - 535 pins
     - 1,349 pins, worst 627 ps
   * - capacitance
     - 1 driver
     - none
   * - port buffers
     - pass
     - scan_in[4] drives its chain's first flop directly
   * - port-register skew, core_clk at SS, TT, FF
     - 63.5, 58.3, 55.7 ps, 2 registers over
     - 54.6, 52.6, 52.8 ps, 2 of 2,108 registers over (latest u_ctx_pipe.bank_g[2].u_wbq.words[7][76])
   * - LVS shorts
     - 2, VDD and VSS to signal nets
     - 5, all between signal nets in the router's patch at (141 to 149, 113 to 115) um
   * - DRC, rules that stock blocks do not break
     - none
     - 4 M4.S.2 markers in the same patch
   * - static IR drop
     - 5.37% VDD, 5.78% VSS
     - not measured: the check stopped, because its workload fails on the final netlist
   * - equivalence with the synthesized netlist
     - pass
     - 4 of 36,319 registers' clocks differ

::

   FAIL  equiv        5 of 6 items passed, 171 s
           fail clocks: 4 of 36319 registers' clocks and edges differ from the synthesised netlist: u_ctx_pipe.bank_g[1].u_wbq.words[0][102], u_ctx_pipe.bank_g[1].u_wbq.words[0][83], u_ctx_pipe.bank_g[1].u_wbq.words[0][87], u_ctx_pipe.bank_g[1].u_wbq.words[0][95]
   ERROR ir           0 of 1 items passed, 1499 s
           error run: the workload test=workload fails on the final netlist: BENCH FAIL after 4 errors, after: ERROR cycle 918: verdict tag 24 class 3, expected tag 24 class 0 for request 25 qp 9 psn 692225 opcode 14 ...

Setup misses only in the functional mode at SS; the shift mode and the TT and FF corners pass. The grid of trial 19 left no DRC marker outside the router's patch, where trial 8's grid had 238 at its via stacks.

The clock pin that the tree left open
-------------------------------------

The four registers hang on _223530__clone2696, one of the clock-gate copies that pre_cts.tcl adds. Its clock pin is on no net in 4_1_tree.odb, the tree builder's own output, while every clock pin of the placed database (3_place.odb) has one; it is the only open clock pin of the tree database. The gate does not share its place with another gate. Why the tree builder dropped it was not found. Its five registers were never clocked, so the workload's verdicts for two queue pairs came out wrong in the gate-level run, and the timer left the registers out of every path.

The tree stage now joins each clock pin that the tree builder leaves open to the leaf of its original gate's tree whose driver lies nearest, and stops if one stays open (clock_pins.tcl, sourced by post_cts.tcl). For trial 19's routed database the repair stage's last window does the same (route_fixes.tcl below): a test on the routed database joined the pin to clknet_leaf_449_core_clk_root79322, whose driver is 1.5 um away.

The scan inputs
---------------

All 16 scan inputs reach their chains' first flops with no buffer in the placed database, because the flow's buffer_ports runs before the hook that stitches the chains. Hold repair later put a buffer on 15 of them; on scan_in[4] the repair after routing could not (its first flop misses hold at FF by 1.4 ps on the flow's extraction). The chains now get a BUFx2 by each scan input pin when they are stitched. On trial 19's floorplan a global placement with the new script put the buffers in place and passed the floorplan check with the chains intact; the layout that follows the repair below still has the old scan inputs.

Repair after routing, first run
-------------------------------

The repair stage ran on trial 19's routed database (run t19r1): its repair session at commit 6bb5fa1, and its reroute in windows from commit 3baea42, with one pass of two rounds a window and the markers of a window's last round kept for sign-off (``WINDOW_KEEP_VIOLATIONS``). A first start of the reroute at a07e9a6, with up to three passes of three rounds, was stopped after one pass of the first window, because six windows at that pace would have taken four to six hours.

The repair session's own summaries, on the session's extraction with wire load models on the changed nets::

   [INFO FLW-0870] route_repair: routed, before repair, 153952 instances, slow setup -151.3 hold 6.7, fast setup 92.1 hold -9.7; setup TNS -59647.2 ps; 1401 slew and 0 capacitance misses
   [INFO FLW-0870] route_repair: after design repair, 154143 instances, slow setup -151.3 hold 6.7, fast setup 92.1 hold -9.7; setup TNS -54726.7 ps; 341 slew and 0 capacitance misses
   [INFO FLW-0870] route_repair: after setup repair, 154143 instances, slow setup -104.3 hold 6.7, fast setup 91.9 hold -9.7; setup TNS -5700.4 ps; 338 slew and 0 capacitance misses
   [INFO FLW-0870] route_repair: after hold repair, 154170 instances, slow setup -104.3 hold 6.7, fast setup 91.9 hold -1.4; setup TNS -5700.4 ps; 338 slew and 0 capacitance misses

Design repair inserted 191 buffers in 289 nets, the setup pass swapped the flavor of 1,206 cells and nothing else, and hold repair inserted 27 buffers and stopped at -1.4 ps on the scan input of u_ctx_pipe.s3_word[41], the first flop of chain 4, which scan_in[4] drives with no buffer. The setup pass ends on _223224__clone1306/SE at -104.3 ps: that pin is on the test_mode net, which the flow times with its constant lifted, and sign-off holds at a constant in both modes. The session took 26:37 and peaked at 7.4 GB. Legalization placed the 222 new cells, one of them 59.1 um from where repair had put it; 8 nets with wires over them and 419 nets in all were touched.

.. list-table::
   :header-rows: 1

   * - Window (t19r1)
     - Nets
     - Die covered
     - Shapes held
     - Round 1
     - Round 2
     - Peak
   * - 1
     - 70
     - 15.8%
     - 923,121
     - 5 markers, 711 s
     - 3 kept, 474 s
     - 18.2 GB
   * - 2
     - 142
     - 20.9%
     - 1,020,205
     - 6, 1,392 s
     - 1 kept, 741 s
     - 20.6 GB
   * - 3
     - 45
     - 17.8%
     - 896,760
     - 1, 1,067 s
     - none, 517 s
     - 16.7 GB
   * - 4
     - 87
     - 22.6%
     - 939,975
     - 4, 760 s
     - 2 kept, 551 s
     - 16.5 GB
   * - 5
     - 70
     - 16.6%
     - 685,042
     - 12, 879 s
     - 3 kept, 635 s
     - not read
   * - 6
     - 5
     - 4.5%
     - not read
     - none, 176 s
     - 
     - not read

The six windows took 2:18 in all, on 8 threads, beside sign-off runs and a CI run. They kept 9 markers between them.

The last window's session (route_fixes.tcl) then stopped: net75666, named by a marker of the detailed route, had no wires. It was one of 3,021 signal nets, with 3 to 79 pins each, that had lost their wires in the repair session without being touched by it, and were on no window's list. Their cells are flavor-swapped cells: the global router's incremental end (``global_route -end_incremental``) routes every net that it holds dirty again, a flavor swap's nets too, and takes their detailed wires off. The windows then routed the touched nets around the space that those wires had held. Without the session's check the open nets would have reached the fill session, whose own check (``design_is_routed``) stops there too.

The repair session now copies the wires of every untouched net that lost them back from the routed database it started from, and checks each copy shape by shape and pin by pin against its source (route_repair.tcl, FLW-0876 to 0878). Run on t19r1's rerouted database against trial 19's routed one, the copy restored all 3,021 nets with identical shapes and pins. The last window's session now also stops if any signal net is left without wires (FLW-0952). Trial 18's repair run rr19-p0 (runs/route-repair-window.rst) ran no setup pass and swapped no flavor; whether the nets of its 7 resized cells lost their wires the same way was not checked.

Repair after routing, second and third runs
-------------------------------------------

The stage was started again from trial 19's routed database at commit ee70ba2 (run t19r2), with the copy of the untouched nets' wires and the open clock pin joined in the last window. Its tree stage and earlier stages are trial 19's own: the stage's make was given ``-o 5_2_route.odb``, since the tree stage's key now holds clock_pins.tcl and would otherwise rebuild the tree. The repair session gave the same figures as t19r1 and copied back the wires of 3,021 nets::

   [INFO FLW-0878] route_repair: wires of 3021 untouched nets copied back from the routed database

With those wires held, the first window was harder to route. Its first round ended with 23 markers (19 shorts, 14 of them on M2) and released 11 held nets. The second round routed those globally again and started the router afresh: it began at 410 markers and was still at 64 after its 8 iterations, so the window kept more than it had after its first round. The run was stopped after that window.

Each window now takes one round, and the markers it keeps go to the stage's last windows, which route_fixes.tcl now splits by region as the repair's own windows are split (the split is shared in eco_reach.tcl). On trial 19's routed database the split put the 28 nets of the router's markers and the open clock pin into four windows of 1.5 to 7.8% of the die, against 13.9% for one. The third run (t19r3, commit 6735782) reused t19r2's repair session (``-o 5_2_repair.odb``, whose script has since changed only by that move of the split). Its first window kept 23 markers in 17 minutes. Its second window, 142 nets over 20.9% of the die, kept 2,385 markers after 36 minutes and released 829 held nets (1,505 shorts, 546 end-of-line keep-out markers, most of them on M2), almost all at x = 230 to 270 um, y = 90 to 110 um; 2,357 of the markers name a net that the repair created. Those nets are the design repair's: of its 191 buffers, 158 split long wires, and their new nets cross that band, for example net83314 between two BUFx12f at (228.6, 101.0) and (269.6, 111.5) um, while only one of the 218 new cells stands in the band. The third window was at 859 markers after 4 iterations when the session ended, and the run was not continued.

Repair after routing without design repair (t19r4)
---------------------------------------------------

The repair after routing now leaves design repair out (``ROUTE_REPAIR_DESIGN = 0``, commit fd9c785): its long-wire buffers were what the held wiring could not take in. The fourth run (t19r4) started again from trial 19's routed database (``-o 5_2_route.odb``) at that commit, on 8 threads::

   [INFO FLW-0870] route_repair: routed, before repair, 153952 instances, slow setup -151.3 hold 6.7, fast setup 92.1 hold -9.7; setup TNS -59647.2 ps; 1401 slew and 0 capacitance misses
   [INFO FLW-0879] route_repair: design repair left out (ROUTE_REPAIR_DESIGN = 0)
   [INFO FLW-0870] route_repair: after hold repair, 153979 instances, slow setup -104.3 hold 6.7, fast setup 91.9 hold -1.4; setup TNS -8171.4 ps; 1389 slew and 0 capacitance misses
   [INFO FLW-0875] route_repair: 31 cells placed, 0 nets with wires over them
   [INFO FLW-0871] route_repair: 62 nets touched, wires removed from 0
   [INFO FLW-0878] route_repair: wires of 2732 untouched nets copied back from the routed database

The setup pass swapped flavors as in t19r1 and left a total of -8.17 ns on the flow's extraction (-5.70 ns with design repair), its worst again the test_mode path; hold repair added 27 buffers. The session took 22 minutes.

.. list-table::
   :header-rows: 1

   * - Step (t19r4)
     - Nets
     - Share of the die
     - Markers kept
     - Time
     - Peak of the router
   * - repair windows 1 to 4
     - 39, 2, 2, 19
     - 4.0, 0.4, 0.4, 5.2%
     - 0, 0, 0, 1
     - 10 minutes in all
     - 5.3 GB
   * - last windows (route_fixes.tcl): 63 markers of 5 reports, 29 signal nets, and the open clock pin, joined to clknet_leaf_449 1.5 um away
     - 2, 1, 6, 21
     - 3.3, 1.5, and the rest up to 7.8%
     - 0, 1, 1, 294
     - 32 minutes in all, 19 of them in the fourth
     - 8.9 GB

The fourth last window, over the router's patch at (140 to 150, 110 to 120) um, where the detailed route had left 61 markers, ended its round with 294 (119 shorts, 113 end-of-line keep-out markers) and released 67 held nets. That window made the patch worse: 67 held nets ran into its wires, a round does not move held wiring, and the markers at its end are kept as they are.

Sign-off of the repaired database (t19r4)
-----------------------------------------

The whole sign-off run on t19r4's final database (run t19r4, ``signoff run signoff/lomami_rrp.toml -D results=... -j 6``, started after the GDS merge at commit fd9c785):

::

    PASS  equiv        6 of 6 items passed, 125 s
    PASS  gatesim      24 of 24 items passed, 1199 s
    FAIL  lvs          5 of 7 items passed, 1333 s
            fail gds/wires: 31 wires, vias or pins of the database are missing from the GDS: on M2 at 13.116 30.663 um, ...
            fail shorts: 9 shorts: VDD to _045184_ to _053778_, _001551_ to _012044_ to _012052_ to _012084_, ...
    FAIL  drc          2 of 13 items passed, 3390 s
            fail rule/V1.M2.EN.2: 40843 of 'enclosure of V1 by M2 on one side : 5nm' ...
            fail rule/M3.S.6: 5520 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
            fail rule/M2.S.6: 992 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...
    FAIL  electrical   6 of 14 items passed, 4830 s
            fail slew/func/SS: 1336 pins over; worst _177513_/B1 0.6268 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[4]
    OPEN  slack        40 of 45 items passed, 4851 s
            fail setup/func/SS: -0.072351 ns (at least 0), u_buffer.decide_first$_DFFE_PP_/QN to _223267__clone1797/ENA; 420 of 79401 endpoints miss, by 4.538 ns in all
            fail hold/func/FF: -0.002945 ns (at least 0), scan_in[4] to u_ctx_pipe.s3_word[41]$_DFFE_PP_/SI; 5 of 79257 endpoints miss, by 0.00704 ns in all

Setup at SS is the best of any routed database so far: -72.4 ps on 420 endpoints and -4.54 ns in all, against trial 18's -132.4 ps, 2,628 endpoints and -96.45 ns (signoff-t18nr), and -151.3 ps before the repair. It passes at TT and FF and in the shift mode. The worst path is still a clock-gate enable: u_buffer.decide_first through a chain of five placement buffers and two long-wire BUFx16f to _223267__clone1797/ENA, which it reaches at 237 ps of slew. Hold misses by 2.9 ps at FF on 5 endpoints, all behind scan_in[4], which has no buffer. The equivalence check passes, so the clock pin that the tree had left open is now on its leaf. bench, coverage, gatesim, crossings, mutants, placement, grid, rtl, parasitics, corners, power and the checks ahead of them pass.

The DRC and LVS figures of this database are not the repair's: the 40,843 V1.M2.EN.2, 5,520 M3.S.6 and 992 M2.S.6 markers lie all over the die (up to 890 V1.M2.EN.2 in one 20 um square), where the unrepaired database had 4 judged markers (t19nr-layout). They are taken to come from the same cause as the 31 pieces that the GDS lost (next section), since the repair changed wires only in its windows; t19r5 tests that. The 9 shorts include the patch window that ended with 294 markers. t19r5 builds the same repair again with the router's wire form and the last windows' fallback.

The repaired database in the router's wire form (t19r5)
-------------------------------------------------------

The fifth run (t19r5, commit 8e494dd) built the same repair again from trial 19's routed database, with the router's wire form kept and the last windows' fallback. Its repair session gave the same figures as t19r4 and copied the wires of 150,210 untouched nets from the routed database, 2,732 of them without wires after the repair::

   [INFO FLW-0878] route_repair: wires of 150210 untouched nets copied from the routed database, 2732 of them without wires after the repair

Its four repair windows ended as t19r4's (one marker kept, in window 4). Of the last windows, the fourth, over the router's patch, ended its round with 327 markers where its nets had 58, and gave its 21 nets their old wires::

   [WARNING FLW-0956] window fixes_4: 327 markers, where its nets had 58 before; its 21 nets keep their old wires from .../5_2_reroute.odb

The run took about 1:32 from the repair session to the GDS: repair session 22 minutes, repair windows 10:38, last windows 31:07, fill 7:43, final report 18:35, GDS merge 0:36. Sign-off's equiv, LVS, DRC and slack checks then ran on it (run t19r5, 4 jobs)::

    PASS  equiv        6 of 6 items passed, 154 s
    OPEN  lvs          6 of 7 items passed, 1834 s
            fail shorts: 3 shorts: _003627_ to _004109_, _053336_ to _053419_ to _053461_ to _053891_, _053778_ to _053983_
    OPEN  slack        42 of 45 items passed, 3332 s
            fail setup/func/SS: -0.072286 ns (at least 0), u_buffer.decide_first$_DFFE_PP_/QN to _223267__clone1797/ENA; 419 of 79401 endpoints miss, by 4.534 ns in all
            fail hold/func/FF: -0.002785 ns (at least 0), scan_in[4] to u_ctx_pipe.s3_word[41]$_DFFE_PP_/SI; 5 of 79257 endpoints miss, by 0.006239 ns in all

The DRC check (57:08 for the four checks with 4 jobs, largest process 12.0 GB)::

    FAIL  drc          3 of 7 items passed, 3422 s
            fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (10.64, 18.15) in lomami_rrp
            fail rule/M3.S.6: 3 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (52.91, 145.05), (128.40, 91.05), (27.35, 144.51)
            fail rule/M4.S.2: 4 of 'Min. horizontal spacing between M4 : 40nm' at (141.47, 113.44) ... and 1 more
            fail rule/V5.S.1-2-3: 2 of 'Min. spacing between V5 : 33nm' at (141.35, 114.00), (144.85, 111.25)

No wire of the database is missing from the GDS now, and the judged DRC markers fell from over 47,000 (t19r4) to 10, which bears out the wire form as their cause. The 4 M4.S.2 markers are the unrepaired database's own, in the router's patch, and the 2 V5 markers lie in the same patch. The 4 corner-spacing markers lie in the regions of the repair's first and fourth windows; that they are the window route's blind spot against held wiring (runs/eco-trial-18.rst) is likely but was not traced. The picture runs/trial-19-final-small.png is t19r5's final database, drawn by ``make picture``. Of the 3 shorts, _003627_ to _004109_ is where repair window 4 kept its one marker, and the other two lie in the router's patch, against 5 there before repair (t19nr-layout). Setup and hold are t19r4's to within 0.2 ps; hold at TT now passes.

The global route stage's missing wire resistance
------------------------------------------------

The routed database missed setup by 151.3 ps with 1,349 slew misses at SS, where the global route stage had ended at -2.8 ps with 95. A study of the two databases, without any placement or routing, read the cause (study folder outside the repository; every session loaded trial 19's 5_1_grt.odb or 5_2_route.odb with the flow's SPEF, on 4 threads, up to 4.6 GB):

- global_route.tcl set the fitted capacitances of M2, M4, M6 and M7 with ``set_layer_rc -layer Mx -capacitance c``. The installed ``set_layer_rc`` starts from a resistance of 0 and writes both values, on the timer's layers and, with no corner given, on the database's. After the four calls the database's layers read a resistance of 0.0 on M2, M4, M6 and M7; M3 and M5 kept the platform's. The stage's estimate therefore had wire resistance only on M3 and M5, and the router's resistance-aware layer choice saw none on the other four.
- The stage's estimate on its own global routes was reproduced exactly (-2.8 ps, 95 slew misses), as were the routed figures on the SPEF (-151.3 ps, 1,401 slew misses over both corners, 1,349 of them at SS).
- With the four resistances put back at the platform's values and nothing else changed, the same estimate gave -140.5 ps and 1,121 slew misses at SS, 917 of them among the routed misses: the resistances account for 74% of the summed rise in slew over the 1,349 pins.
- Routing did not lengthen the failing nets: on their 280 nets the routed length is 0.92 to 1.18 times the guides' (median 1.005), and the extracted capacitance 0.77 to 1.27 times the estimate (median 1.04). Their resistance is 1.84 times the estimate (median), with 55% more vias than the global routes (32,650 against 21,118).
- By net: the scan enable's tree holds 690 of the 1,349 pins (28 nets, BUFx5 buffers with a median of 62 loads), placement repair buffers drive 524 (178 nets), and 38 are clock-gate enables. Most drivers stand at x = 180 to 220 um, y = 40 to 100 um, west of the south SRAM pair, whose nets run north round it; the guides take the same way.

Each of the four calls now repeats the platform's resistance (commit a68f34f), and design repair at the global route stage keeps a 10% slew margin (``GLOBAL_ROUTE_SLEW_MARGIN``, commit e8b2190): on the corrected estimate that margin would have taken in 1,209 of the 1,349 pins. Both take effect from the global route stage of the next trial. The comment in global_route.tcl that the stage's 50 ps setup margin covers "the resistance to the far sinks of long nets, which the estimate still misses" described this fault. The flow's upper_layer_rc.tcl gives M8 and M9 a resistance without a capacitance, which sets their capacitance to 0 in the final report's estimate; no signal is routed on them, and it was left as it is.

Wires that the GDS lost (t19r4)
-------------------------------

Sign-off's LVS check on t19r4 found 31 wire pieces on M2 in the database that the GDS does not hold (``gds/wires``), where trial 19's unrepaired database had none (t19nr-layout). Each is a path end of 3 nm with an extension, for example on net _018767_ at (118.557, 45.783) um. The router had written such a stub as a path of its own that starts at the extended point; in t19r4's databases from 5_2_repair.odb on, every net's wires were ordered again with the pins in the path, so that the stub became the last point of a longer path, after a pin. For two of these nets (_018767_ and net80480) the database's own shape iterator gives the same shapes in both forms, but the GDS streamed from the second form lacks the stub; for two others the iterator splits the segments differently, and one of those (net78540) lacks three M2 segments in the second form, which was not followed further. The ordering comes from the extraction: the repair session extracts at its start and wrote its database after, and the fill session did the same. The flow's own final report writes its database before it extracts, which is why the unrepaired database kept the router's form.

Two changes keep the router's form (commit f11eb41): the repair session now gives every untouched net its wires from the routed database, as it did before only for the nets that had lost them, each copy checked shape by shape and pin by pin; and the fill session writes its database before it extracts for its summary. In a test, 20,000 nets copied that way in 16 seconds. A wire in the ordered form also does not copy: appended into another database it came out empty, in each of three tests on t19r4's databases, which the copy checks would have stopped on.

Last windows that end with more markers
---------------------------------------

route_fixes.tcl now counts, for each of its windows, the markers that named the window's nets before, and writes them with the window list (5_2_fix_markers.txt). A last window that ends its round with more markers than that gives its nets their old wires back, from the database ahead of route_fixes.tcl, unless one of its nets changed its pins (the joined clock leaf); eco_route.tcl logs it as FLW-0956 (commit 8e494dd). On t19r4's reports the count gave 3, 1, 7 and 58 markers for the four windows, and the third holds the joined clock leaf. A test on t19r4's second last window, told that its net had no marker before, ended its round with 1 marker and gave the net its wires from trial 19's routed database, checked shape by shape.

The whole sign-off run of t19r5 (t19r5w)
----------------------------------------

``signoff run signoff/lomami_rrp.toml -D results=<t19r5 results> -j 6`` started at commit ff5be44 beside the ECO, a global route and the hand-off views. After 1:30 it had reported 22 checks, each with t19r5's figures where t19r5 had run it::

    PASS  size, structure, equiv, bench, coverage, gatesim, placement, grid, crossings, mutants, macros, rtl, power, parasitics, corners
    OPEN  lvs          6 of 7 items passed    (the 3 shorts of t19r5)
    OPEN  drc          3 of 7 items passed    (the 10 judged markers of t19r5)
    OPEN  electrical   6 of 13 items passed   (slew: 1,336 pins at SS, 774 at TT, 721 at FF; port_buffers: scan_in[4])
    OPEN  slack        42 of 45 items passed  (setup -72.3 ps at SS; hold -2.8 ps at FF in both modes)

Its clocks, IR and routing checks then waited on the timing audit of each mode at SS, which took about 1:30 in each mode (t19r4's took 1:26 and t18nr's about an hour in the shift mode). After 4:34 it had reported four more::

    PASS  exceptions   3 of 3 items passed
    OPEN  clocks       13 of 16 items passed
            fail port_skew/func/SS/core_clk: 0.054631 ns (at most 0.05), u_ctx_pipe.bank_g[2].u_wbq.words[7][76]$_DFFE_PP_/CLK at 0.4348, mean 0.3802; 2 of 2108 port registers over
    PASS  constrained  19 of 19 items passed
    PASS  sdc          23 of 23 items passed
    FAIL  ir           2 of 4 items passed
            fail pending/drop/VDD: nothing fails under the pending row lomami_rrp:ir:drop/VDD: remove the row
            fail pending/drop/VSS: nothing fails under the pending row lomami_rrp:ir:drop/VSS: remove the row

The static drop on trial 19's own layout meets the 3% limit: the check's own solver logs give VDD 2.74% (17.2 mV worst, 2.8 mV on average) and VSS 2.57% (16.2 mV), with the 288 bump points of each rail, the figures that the probe with the M9 drawn as four 2 um straps had given on trial 18's placement (runs/grid-trial-19.rst). The two IR rows were taken out of signoff/pending. Port-register skew is 54.6, 52.6 and 52.8 ps at SS, TT and FF, as before repair, with the same two late registers.

The run ended after 5:10:28, with 20.1 GB in its largest process::

    OPEN  routing      4 of 27 items passed, 18577 s
    FAIL  record       17 of 19 items passed
            fail power_mw: 217.97, recorded as 210.38 (within 4.21)
            fail setup_slack_ns: -0.072286, recorded as -0.13238 (within 0.02)
    SIGNOFF FAIL lomami_rrp (not signed off): 21 passed; failed: ir, record; open: routing, drc, lvs, slack, clocks, electrical

The routing check finds no open net among 150,318 and 134 markers of the technology LEF's rules: 53 end-of-line keep-out, 40 shorts, 17 corner spacing, 8 cut shorts, 7 metal spacing, 6 end-of-line spacing and 2 V5 cut spacing markers. 106 of them lie inside (139, 109) to (151, 118) um, the router's patch; of the other 28, 14 are corner-spacing markers and 3 are shorts, at (20.6, 87.9) um, where repair window 4 kept its marker, and at (131 to 135, 96) um. The record check compares the run's figures with runs/signoff.csv, which still holds trial 18's power and setup slack; a run with ``--record`` over the power and slack checks renews them, and was not made.

The router's patch
------------------

The detailed route left 61 of its 62 markers in one patch at x = 141 to 149 um, y = 113 to 115 um, the repair stage's last window made it worse, and LVS finds two of t19r5's three shorts there. A probe read trial 19's routed database (5_2_route.odb) in three OpenROAD sessions of a few minutes, outside the flow, and counted the cells in the box (139, 110) to (151, 118) um by their centres:

- 580 cells fill 78% of the box's 96 um2 with 2,107 signal pins, 21 pins a square micron, where the whole die has 55% and 6. Over the box (120, 100) to (170, 130) um it is 35% and 9.
- The box lies against the south edge of the context SRAM u_ctx_pipe.bank_g[2] (x = 127.2 to 143.9 um, from y = 119.0 um) and at the mouth of the 24 um channel between it and u_ctx_pipe.bank_g[3].
- Among its cells are 111 OA211x2, 98 NAND2x1, 39 flops of u_order_table.pred_q and 52 BUFx10. Of the BUFx10, 51 are placement repair buffers (place71383 to place72071) on the write data of the north packet-buffer SRAM u_buffer.bank_g[1].lane_g[0], at (184.6, 161.0) um; their AOI21 drivers stand at x = 19.7 to 235.0 um, y = 16.7 to 106.1 um (median (56.5, 54.3) um), by the south bank.

A fourth session read the write data of all 16 packet-buffer SRAMs in trial 19's tree-stage database (4_cts.odb), following each bit back through buffers to its first other driver. Lane k of the south bank and lane k of the north bank take their write data from the same drivers, and for lanes 0 to 5 those stand by the west edge, at medians from (24, 84) to (93, 53) um, where the payload enters; lanes 6 and 7 are driven from about (182, 116) and (203, 126) um. The north lanes 0 to 5 lie at x = 185 to 321 um, so their buses cross the die to the north row, through the channels between the context SRAMs:

.. list-table::
   :header-rows: 1

   * - Write data
     - Bits more than 100 um from their SRAM
     - Buffers on the bits
   * - south bank, lanes 0 to 7
     - 0, 0, 0, 48, 64, 64, 64, 64
     - 564
   * - north bank, lanes 0 to 7
     - 63, then 64 on each of the others
     - 1,282

Trial 20's tree-stage database gives the same figures to within 1 um. So the patch follows from the floorplan: one 512-bit write bus that serves both rows of packet-buffer SRAMs from the west edge. Moving the north row's lanes, or the bus's drivers, is a floorplan change that the closure issue allows before the ECO starts; it was not tried.

Not run or not checked
----------------------

- t19r3's windows after the third, its fill and its sign-off: the run was not continued.
- The figures of runs/signoff.csv were not renewed from t19r5 (``signoff run --record``), so the record check fails on power and setup slack.
- Trial 20 (placement onward with the corrected global-route estimate): its global route stage has not yet ended; it stopped in its design repair with GRT-0183 three times, and its sixth start was running at this record (runs/trial-20.rst).
- The flavor-swap probe vt19 (stopped at -104.1 ps by the end of a session) and the t19vt sign-off run planned after it were not run again; the repair stage's setup pass does the same swaps.
- The test_mode net's new buffers have not been timed after routing in sign-off, which holds the net at a constant.
- Why the tree builder left one clock-gate copy's clock pin open.
- The scan-input buffers and the tree stage's clock-pin join have run only in tests and in trial 20's placement and tree stages; trial 20's tree-stage database has no unbuffered input port and no open clock pin (runs/trial-20.rst).
