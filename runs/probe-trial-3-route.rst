Clock tree and global route on trial 3
======================================

The trial-3 placement (RTL of commit 182382d, no scan chains) was taken through the clock tree and global route to try the hooks after placement, in its own build folder on 4 to 6 threads. Its figures are for the flow, not for the current RTL.

Clock tree
----------

The first tries failed in three ways, each fixed in the hooks of commit b90c294:

- With the root at the clock pin, the tree builder put six delay buffers on the north macro row, and detailed placement stopped (DPL-0036). Each clock port now drives a root buffer placed inward from the pin, clear of the macros.
- With a root cell from the tree's own buffer list, the builder skipped both nets (CTS-0105). The root uses BUFx16f, which is not in the list.
- One clock gate whose registers spread along the whole south row set the insertion delay for every branch (974 delay buffers, registers at 686 to 878 ps at SS). Gates whose registers spread beyond 40 um are copied per 40 um square, which cut the delay buffers to 684 and the arrivals to 512 to 633 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - clock-gate copies
     - 572 (of 1,161 gates)
   * - core_clk register arrival, FF early / SS late
     - 256.0 to 338.4 ps / 511.7 to 632.7 ps
   * - SRAM clock arrival, FF early
     - 251.5 to 267.9 ps, 17 to 34 ps ahead of the register mean
   * - setup WNS / TNS before and after repair
     - -701.3 ps / -385.4 ns, then -259.5 ps / -226.8 ns
   * - hold WNS / TNS before and after repair
     - -81.6 ps / -26.1 ns, then -13.5 ps / -62.4 ps
   * - buffers added by repair
     - about 10,640 for hold, 101 for setup
   * - stage time
     - 41:24, of which timing repair 31:10

The worst setup endpoint after repair was a clock gate's enable. The 30 ps lead of the SRAM clocks at FF grows to 30 to 187 ps at SS, which costs setup on the write paths into the SRAMs; design review R12 only said the read side has setup to spare.

Global route
------------

The first global route did not converge (52,148 overflow at iteration 10). Its hot spot was a line at y = 84 to 86 um, x = 80 to 210 um, of about 1,200 clock-gate subtree root nets, all carrying the tree builder's double-spacing rule. The global-route hook now keeps that rule only on the trunk from each clock port to the clock gates (1,430 nets) and takes it off 3,400 others. The second run ended after 30 extra iterations with 9 overflows left, so the step stopped with GRT-0116 and detailed routing was not started:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1583139        702429           44.37%             0 /  0 /  0
    M3             2252435       1036033           46.00%             0 /  0 /  0
    M4             1721234        801709           46.58%             1 /  0 /  3
    M5             1898178        622353           32.79%             0 /  0 /  0
    M6             1529558        484736           31.69%             1 /  0 /  6
    M7             1536612        203463           13.24%             0 /  0 /  0
    Total         10521156       3850723           36.60%             2 /  0 /  9
    [INFO GRT-0018] Total wirelength: 2638565 um
    [ERROR GRT-0116] Global routing finished with congestion.

Mid-run, the remaining hot spots were over and beside the replay pair (x = 240 to 280 um, y = 0 to 40 um), at context bank 0 on the north edge and over context bank 3. Over the macros only M6 carries horizontal wires, because the SRAM obstructions cover M1 to M4. The scan enable, an unbuffered net to every scan flop in this database, also crossed the whole block.
