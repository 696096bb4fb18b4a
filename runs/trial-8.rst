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
