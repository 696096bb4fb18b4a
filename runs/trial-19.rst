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

Not run or not checked
----------------------

- Detailed routing, the repair stage after routing, fill, the final report and sign-off. A detailed route takes about four and a half hours and 46 GB on this machine, and could not run beside this session's sign-off runs.
- The test_mode net's new buffers have not been timed after routing.
- The IR drop of trial 19's own grid and placement (the figures above are probes on trial 18's placement), and its DRC with signal routing and fill.
