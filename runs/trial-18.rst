Trial 18: clock gates at the leaves
===================================

Trial 18 starts from trial 17's placement and changes only the clock tree stage. Its global route stage runs with the resistance-aware layer choice and the 150 um legalization reach, as trial 17's second global route does.

Cause
-----

After trial 17's tree 1,415 endpoints missed setup at SS with placement parasitics, the clock-gate enables worst of all:

.. list-table::
   :header-rows: 1

   * - Endpoints missing setup after the tree's repair
     - Trial 17
     - Trial 18
   * - clock-gate enables
     - 164, worst -141.2 ps
     - 545, worst -85.9 ps
   * - SRAM inputs
     - 295, worst -129.6 ps
     - 108, worst -100.4 ps
   * - register inputs
     - 955, worst -65.2 ps
     - 281, worst -171.3 ps
   * - TNS
     - -26.4 ns
     - -20.1 ns

The tree builder puts two buffer levels under every clock gate, whatever its size: 1,577 of trial 17's 1,621 gates had them, among them 265 gates of eight registers or fewer. Each gate's clock pin therefore ran about 110 ps ahead of its registers, and its enable lost that time. The builder then balanced the ungated registers against the gated ones with a chain of ten delay buffers (180 ps) at the root of their branch. Before repair the worst enable path showed both::

     1    3.4    9.3   17.9  262.1 ^ delaybuf_426_core_clk/Y (BUFx12f_ASAP7_75t_L)
     1    3.4    9.3   18.0  280.1 ^ delaybuf_427_core_clk/Y (BUFx12f_ASAP7_75t_L)
     ...
                26.2    1.7  577.6 ^ u_buffer.bank_access$_SDFF_PN0_/CLK (SDFHx1_ASAP7_75t_L)
     ...
                72.8   16.6 1344.4 ^ _223267__clone233/CLK (ICGx2_ASAP7_75t_R)

The launching register was clocked at 577.6 ps and the gate at 344.4 ps, with the gate's own 113 registers at about 525 ps.

Fix
---

Each gate's registers are split by halving the longer side until a group has at most 16 registers within 16 um, and every group gets a copy of the gate at its centre (flow/scripts/pre_cts.tcl). The tree is then built only on the nets from the root buffers (``-clk_nets``), so the tree ends at the gates and the ungated registers, and each gate drives its group without a buffer. The gates are sized after the tree until their output slew at SS is 40 ps or less, as before. Trial 17's 1,144 synthesized gates became 4,751: 1,485 ICGx2, 922 ICGx3, 1,612 ICGx4 and 732 ICGx5.

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Trial 17
     - Trial 18
   * - register clock arrival at SS
     - 439.2 to 581.2 ps
     - 382.6 to 529.4 ps
   * - register clock arrival at FF, early
     - 232.1 to 318.2 ps
     - 192.4 to 298.1 ps
   * - setup WNS and TNS after design repair
     - -399.3 ps, -414.7 ns
     - -314.4 ps, -206.8 ns
   * - after setup repair
     - -141.4 ps, -25.5 ns
     - -86.8 ps, -16.0 ns
   * - after hold repair and the port balance
     - -141.2 ps, -26.4 ns
     - -169.9 ps, -19.8 ns
   * - hold WNS at the end
     - -5.7 ps
     - -5.1 ps
   * - instances
     - 160,487
     - 153,946
   * - stage time and peak memory
     - 49:00, 4.0 GB
     - 37:20, 4.2 GB

Hold repair added 3,747 cells in trial 18 against 5,266 in trial 17. It also made trial 18's worst path, a scan input (``scan_in[4]``) whose first register lies far from its pin: the hold fix put an HB4xp67 on the 19.7 fF wire, which then took 332 ps at a slew of 463 ps. Without that path the stage ended at about -100 ps.

The enable nets now fan out to four times as many gates, so setup stood at -1,231.7 ps until design repair had buffered them::

   [INFO FLW-0859] post_cts: after gate sizing, 149498 instances, setup WNS -1231.7 ps TNS -1306753.5 ps
   [INFO FLW-0859] post_cts: after design repair, 150172 instances, setup WNS -314.4 ps TNS -206787.3 ps

Global route
------------

Both trees went through the global route stage with the resistance-aware layer choice and the 150 um reach, on 8 threads side by side.

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Trial 17
     - Trial 18
   * - pin access
     - 8:20
     - 8:29
   * - routing, to no overflow
     - 32:05
     - 28:27
   * - design repair
     - 10:09, 484 buffers
     - 9:32, 458 buffers
   * - setup WNS, TNS and endpoints before timing repair, SS
     - -92.1 ps, -33.9 ns, 1,947
     - -82.9 ps, -22.8 ns, 1,335
   * - setup and hold repair, one pass
     - 39:01, 382 hold buffers
     - 17:37, 161 hold buffers
   * - after the stage's repair: setup and hold at SS
     - -44.0 ps, +15.6 ps
     - -4.7 ps, +14.8 ps
   * - after the stage's repair: setup and hold at FF
     - +229.0 ps, -1.6 ps
     - +215.7 ps, +4.7 ps
   * - setup TNS after the stage's repair
     - -2,028.7 ps
     - -18.4 ps
   * - slew misses
     - 42
     - 43
   * - instances
     - 161,375
     - 154,640
   * - whole stage, peak memory
     - 1:36:17, 6.8 GB
     - 1:09:56, 6.7 GB

::

   [INFO FLW-0870] global_route: after the stage's repair, 154640 instances, slow setup -4.7 hold 14.8,
   fast setup 215.7 hold 4.7; setup TNS -18.4 ps; 43 slew and 0 capacitance misses

Trial 16 had ended the same stage at -255.5 ps and -500.7 ns with the stock layer choice and trial 17's kind of tree. Trial 18's routing used 39.9%, 38.5%, 39.6%, 26.1%, 39.7% and 13.8% of M2 to M7, with no overflow after 12 extra rounds.

.. image:: trial-18-grt.png
   :alt: trial 18 after the global route stage: standard cells grey, macros blue, pin channels red

Detailed route
--------------

Trial 18's detailed route ran on 8 threads beside a CI run for part of its first round. It started with glibc's allocator capped at two arenas, as trials 13 and 16 had been set up, and its pin access was stopped after 27 minutes, at 40,000 of 91,537 instance rows with 130 minutes of CPU time. The global route stage's own pin access, with the default allocator, had done the whole of the same work in 8:23 (1:03:42 of CPU time). The threads were queueing on the allocator's two arenas, which also explains trial 13's 48 minutes. The route was started again with jemalloc:

.. list-table::
   :header-rows: 1

   * - Detailed route, 8 threads
     - Trial 13 (glibc, two arenas)
     - Trial 18 (jemalloc)
   * - pin access
     - 47:59, 3:51:58 of CPU time
     - 5:55, 46:28 of CPU time
   * - first round
     - 60% after 70 minutes, 89,311 violations at its end
     - 32:55, 4:10:30 of CPU time, 85,052 violations
   * - peak memory in the first round
     - 36.8 GB, with swap
     - 45.0 GB by the router's count, 46.1 GB resident by the kernel's
   * - second round
     - running when the machine was replaced
     - 38:41, 4:54:03 of CPU time, 24,399 violations, no new peak

The route was stopped at the start of its third round so that the machine was free for the CI checks, so trial 18 has no routed database, no extraction and no sign-off figures.

With jemalloc the memory rises by about 5 GB a minute through each tenth of a round and falls back to 8 to 12 GB between them. The first round's peaks were 32.5, 36.6, 42.3 and 46.1 GB, and at the last one the machine had 4 GB left, with no swap. Eight threads therefore fit the 48 GiB machine only just; whether the peak follows the thread count or the router's batches of work was not measured.
