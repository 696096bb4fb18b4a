Trial 8: scan pins over the macro row, repair after placement, first pass through the layout
======================================================================================

The RTL of commit c72cac1, the same as trial 7, so synthesis was taken over from trial 7's build (its stage key matched). Floorplan and placement on 8 threads in their own build folder, with the flow SDC of commit 5c55b50 (scan enable has the whole cycle) and the pin order of commit 2d65daa, which puts each core chain's scan pins over the macro row above its stripe.

Placement
---------

Floorplan 2:35, global placement 15:18, resizing 4:37, detailed placement 4:45, and the flow's repair step after placement 5:47 (run on 6 threads in a separate folder, then made part of the placement stage in commit 2d65daa).

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 7
     - Trial 8
   * - synthesized cells, macros included
     - 133,921
     - 133,921 (the same netlist)
   * - cells after the repair step, macros included
     - not recorded
     - 143,917
   * - core (um), at 52.0% from 22,683 um2 of synthesized cells
     - 403.3 x 202.0
     - 403.3 x 202.0
   * - scan port hops, all chains
     - 7,500 um
     - 3,490 um
   * - flow-mode WNS after detailed placement
     - (scan enable at 500 ps)
     - -118.95 ps
   * - functional WNS after detailed placement
     - -85.97 ps
     - -118.95 ps
   * - functional WNS / TNS after the repair step
     - not run
     - -3.31 ps / -4.6 ps
   * - hold WNS after the repair step, ideal clocks
     - -4.0 ps
     - +1.90 ps

About 10,000 cells come from placement: repair_design buffers long nets, the scan enable to its 38,000 pins among them, and the stitch adds one buffer at each scan output.

Before the repair step, the worst functional paths were:

::

    -118.95  u_buffer.bank_access                      ->  u_buffer.bank_g[0].lane_g[2].u_sram.u_ram/addr_in[5]
    -114.20  u_ctx_pipe.bank_g[3].u_wbq.search_hit     ->  u_ctx_pipe.bank_g[3].u_sram.u_ram/wd_in[121]
    -110.32  u_ctx_pipe.bank_g[3].u_wbq.search_hit     ->  u_ctx_pipe.bank_g[3].u_sram.u_ram/addr_in[1]
     -86.96  u_ctx_pipe.bank_g[3].u_wbq.search_hit     ->  u_ctx_pipe.flip_bank[3]
     -76.34  u_buffer.bank_access                      ->  u_buffer.bank_g[1].lane_g[1].u_sram.u_ram/wd_in[36]

No scan port is among them. The worst of them ends in a BUFx3 driving 43 fF over a long wire, with a slew of 367 ps at the next buffer: repair_design sizes for slew and capacitance only, and the flow's placement stage had no timing repair. The flow's own step after placement (repair_timing with ideal clocks, then detailed placement) resized 103 cells, removed 20 buffers and added 3, and left:

::

    -3.31  u_ctx_pipe.bank_g[3].u_wbq.search_hit       ->  u_ctx_pipe.bank_g[3].u_sram.u_ram/addr_in[3]
    -1.03  _224117_ (core reset copy)                  ->  u_buffer.take_ready
    -0.25  u_buffer.read_ptr[0]                        ->  u_buffer.bank_g[1].lane_g[1].u_sram.u_ram/wd_in[39]
    +0.06  u_order_table.sel_onehot_q[12]              ->  u_order_table.remaining_q[3][22]

Timing repair on the global placement, ahead of legalization, was also tried on the same database: it reached +0.16 ps before legalization and -87.58 ps after it, because legalization moved the repaired cells up to 60 um. The step after detailed placement was kept.

These figures come from a report of the placed database in the functional mode with the committed SDC (scan enable held at 0), at SS with 5% OCV and 30 ps of setup uncertainty, with ideal clocks.

Clock tree
----------

The clock-tree stage ran on the repaired placement, on 8 threads, with the flow's metrics report skipped (SKIP_REPORT_METRICS=1 on the command line; that report took over 8 minutes at this size). It took 23:16 in its final form. Two earlier tries on the same placement were stopped in setup repair, as recorded below.

::

    pre_cts: 483 clock gate copies added to 1143 gates
    CTS-0037 Total number of delay buffers: 677
    scan restitch: 16 chains, 6462 leaf groups, leaf changes 29659 before and 6447 after, 29395 scan inputs moved
    post_cts: core_clk, 36042 registers, arrival 246.6 to 344.4 ps at FF early, 496.4 to 628.8 ps at SS late
    post_cts: fabric_clk, 318 registers, arrival 174.7 to 180.9 ps at FF early, 331.4 to 344.7 ps at SS late
    post_cts: before repair, 154905 instances, setup WNS -597.1 ps TNS -384036.0 ps, hold WNS -104.1 ps TNS -59612.9 ps
    post_cts: after design repair, 155265 instances, setup WNS -295.4 ps TNS -318273.2 ps, hold WNS -104.1 ps TNS -59644.9 ps
    RSZ-0032 Inserted 6201 hold buffers.        (15 minutes, HB delay cells allowed)
    post_cts: after repair, 161466 instances, setup WNS -293.2 ps TNS -320793.0 ps, hold WNS 9.9 ps TNS 0.0 ps

The SRAM clock pins were hung 0.3 to 10.5 ps from their target of 30 ps ahead of the register mean at FF (281.8 ps); at SS they arrive at 440 to 483 ps, 13 to 189 ps ahead of the registers.

What the tree showed, from a report of the database before repair in the functional mode (5,851 setup endpoints failing):

- 1,056 clock-gate enables, worst -599 ps. The worst began at ``tx_tready`` and ended at copies of the transmit registers' gates. The gate copies share their enable net, which ran unbuffered to every copy: one AND3 drove 58 fF at 888 ps of slew, and the gates' setup time grew to 142 ps. The post-tree hook now runs repair_design first, which took the worst slack to -295 ps. The gates also sit high in the tree: the worst copy's clock pin is reached at 350 ps at SS against the registers' 565 ps.
- 4,131 register endpoints, worst -473 ps, and 664 SRAM input pins, worst -192 ps. Registers reach from 496 to 629 ps at SS, so 130 ps of skew, and the SRAM clock lead, chosen at FF, grows at SS.
- Hold: 1,662 scan inputs (worst -104 ps, the hops between clock leaves that the reorder leaves), 1,925 other register inputs (worst -59 ps) and 73 SRAM inputs (worst -21 ps). Trial 5's chains, ordered by location alone, took 31,370 hold buffers and stopped the stage; these took 6,201.

Setup repair after the tree was tried twice and stopped by hand. Over the worst 10% of the endpoints it began at 20 moves a minute and fell to 6, and the worst slack stayed at -124 ps for 40 minutes (the first try, without design repair) and at -146 ps for 10 (the second, where -max_iterations 250 did not bound it). The misses come from the tree (gates high in the tree, skew, the SRAM lead), which repair cannot mend, so setup repair after the tree is off (LAYOUT_SETUP_REPAIR = 0) until the tree is.

Global route
------------

Global routing started from the clock-tree database on 12 threads, with SKIP_INCREMENTAL_REPAIR=1 and SKIP_REPORT_METRICS=1 on the command line to save time in this first pass, so the stage's repair after global route did not run. The non-default rule was kept on 1,382 trunk nets and taken off 3,188 others. The congestion reports that the router writes every fifth extra iteration counted these overflowing gcells:

.. list-table::
   :header-rows: 1

   * - extra iteration
     - 5
     - 10
     - 15
     - 20
     - 25
   * - gcells over capacity
     - 3,219
     - 508
     - 64
     - 103
     - 6

All six left at iteration 25 are horizontal, each one track over, in the band between the rows (x = 132 to 228 um). The extra iterations slowed from about 2 to about 5 minutes each. After the 30th the overflow was gone, and the stage wrote its database after 1:37:49, of which the router took 1:30:27:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2             1560307        779809           49.98%             0 /  0 /  0
    M3             2226603       1083489           48.66%             0 /  0 /  0
    M4             1697739        814983           48.00%             0 /  0 /  0
    M5             1879150        665115           35.39%             0 /  0 /  0
    M6             1512518        514229           34.00%             0 /  0 /  0
    M7             1523448        193351           12.69%             0 /  0 /  0
    Total         10399765       4050976           38.95%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2760470 um
    [INFO GRT-0014] Routed nets: 154845

Antenna repair found nothing (ASAP7 has no antenna rules). Timing with global-route parasitics was not reported, since the metrics report was skipped. Detailed routing was not started in this session, so the layout has no GDS and no whole sign-off run yet. The picture of the clock-tree database (runs/trial-8-cts.png) shows two dense horizontal lines of cells in the band, at about y = 85 and y = 120 um; a count of the clock-tree cells (tree and delay buffers, gate copies) by 2 um of height in that database gives 532 at y = 86 um and 586 at y = 116 um, against 125 to 365 in the other bins of the band. The probe on trial 3 had its hot spot on such a line.
