Trial 5: scan chains stitched, and a first clock tree
=====================================================

The RTL of commit 1f5bc1c (selection fields read in the next cycle, lookup-room comparison registered) with the scan stitch at the global-placement hook as of commit dd26e5f. It was meant as the first pass to GDS. It was run on 8 threads beside the other jobs of the machine.

Placement
---------

The first attempt stopped in the stitch hook, because the global placement step does not see the platform's buffer setting:

::

    Error: global_place.tcl, 78 can't read "::env(MIN_BUF_CELL_AND_PORTS)": no such variable

The hook now has its own setting (``SCAN_OUT_BUFFER``). The second attempt stitched 15 core chains of 2,412 or 2,413 flops and a fabric chain of 302, with 20 synchronizer flops left out, in 7.5 s. The floorplan check, extended to trace the chains, passed on this database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 4
     - Trial 5
   * - synthesized cells, macros included
     - 140,548
     - 136,430
   * - scan flops
     - 36,634
     - 36,502
   * - core (um)
     - 406.3 x 204.1
     - 402.2 x 204.1
   * - WNS after detailed placement
     - -188.67 ps
     - -315.65 ps
   * - TNS after detailed placement
     - -59.2 ns
     - -11.5 ns

The select loop is met (the worst selection endpoint has -4 ps). The violators left are few and new:

::

    -315.65  inject_bit[2]                      ->  u_ctx_pipe.bank_g[2].u_sram.u_ram/wd_in[126]
    -279.70  u_ctx_pipe.bank_g[0].u_wbq.free[1]  ->  u_ctx_pipe.bank_g[2].u_sram.u_ram/wd_in[121]
    -240.23  ctx_sweep_done                     ->  u_ctx_pipe.bank_g[2].u_sram.u_ram/addr_in[6]
    -186.10  u_ctx_pipe.bank_g[3].u_wbq.search_hit ->  u_ctx_pipe.bank_g[3].u_sram.u_ram/wd_in[125]
     -86.12  u_config.command_addr[8]           ->  scan_out[15]
     -84.74  u_ctx_pipe.bank_g[0].u_wbq.choice[6] ->  scan_out[1]

The check-bit injection and the sweep flag reached every context bank's write data and address from one place each. Commit bd8c30b gives each bank its own registered copies. The fabric chain's end was timed on the core clock, and commit c14b2e5 moves chain 15's ports to the fabric clock. The other scan-out paths remain: chains run in vertical stripes across the whole core, while the scan pins sit at the north-east corner, so the last flop of a western chain is up to 300 um from its pin.

Clock tree
----------

The clock-tree stage ran on this placement with the hooks of commit b90c294 (SRAM clock pins hung on tree buffers about 30 ps ahead of the registers, clock gates copied where their registers spread beyond 40 um, a root buffer inward from each clock pin). The SDC was sourced again after the tree from the committed file of that time.

::

    pre_cts: 472 clock gate copies added to 1164 gates
    CTS-0037 Total number of delay buffers: 674
    post_cts: core_clk, 36188 registers, arrival 240.9 to 328.0 ps at FF early, 486.0 to 617.6 ps at SS late
    post_cts: before repair, 156576 instances, setup WNS -709.7 ps TNS -286052.5 ps, hold WNS -106.2 ps TNS -185909.4 ps

Setup repair stopped at -288 ps on a copied clock gate's enable. Clock gates sit high in the tree, so their enables get a cycle less the difference of insertion delay, which reached 130 ps at SS. Hold repair then worked on the shift paths, whose scan-input pins sit a hop of about 1.4 um from the previous flop while the two clocks can differ by up to 87 ps at FF. It stopped the stage after 2 hours and 40 minutes:

::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 31370 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

No clock-tree database was written, so routing and GDS were not reached.

What the run showed, for the next pass:

- The scan enable was one unbuffered net to 38,134 pins, because the flow held it constant and the resizer leaves such a net alone. The flow SDC now times its setup and excludes only its hold (commit 164a6b3).
- The clock-gate enables need either gates placed at the leaves with a small subtree, or enables computed a cycle earlier.
- Hold on the shift paths needs a decision before the next tree: chains ordered by clock leaf, so that neighbors in a chain share a leaf, or a stitch after the tree, rather than 31,000 hold buffers.
