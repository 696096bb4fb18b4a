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

Detailed route, fill and GDS
----------------------------

Detailed routing started from the global-route database through the flow's own steps (``do-5_2_route`` and on), with the flow's metrics report skipped. Its first two starts, on 12 threads, were stopped by the kernel's out-of-memory killer in the first round: at 39 GB beside a 10 GB sign-off probe, and at 49 GB alone, on a machine of 48 GiB. The third start, on 14 threads with a 40 GB swap file added and ``DETAILED_ROUTE_END_ITERATION = 20`` (commit 9dcf581), peaked at 47.8 GB with about 10 GB swapped out, and converged in eight rounds:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - markers after it
     - 90,123
     - 17,583
     - 14,835
     - 437
     - 49
     - 28
     - 28
     - 0
   * - minutes
     - 29.8
     - 33.9
     - 21.7
     - 9.8
     - 1.9
     - 0.8
     - 0.6
     - 2.0

After round 0 most markers were on M2 (22,458 end-of-line keep-out, 11,506 recheck, 10,655 shorts, 4,617 end-of-line). The router took 1:40:37, the stage 1:48:11. It left 2,344,185 um of signal wire (M2 368,609, M3 640,350, M4 537,280, M5 381,529, M6 306,180, M7 110,235; none on M1, M8 or M9) and 2,323,441 vias. check_antennas found nothing, since the kit has no antenna rules. Filler placement added 214,141 fill and decap cells; the stage reported 46,330 um2 of cells and macros, 57% of the core (26,667 um2 of standard cells, 17.6% more than synthesized). The final step (extraction and the flow's report, metrics skipped) took 8:29, and the GDS was merged in 24 s with the two SRAMs left as empty cells (``GDS_ALLOW_EMPTY = fakeram.*``, the kit ships no layout for them).

The flow's own static IR analysis in the final step, fed over every M9 strap with its own activity estimate (196 mW at SS, macros not counted), gave a worst drop of 99.5 mV on VDD (15.8% of 0.63 V; average 7.9 mV) and 49.8 mV on VSS. The worst spots were not located in this run; sign-off's IR check, fed at the bumps, is recorded below.

Sign-off run
------------

The whole ``signoff run signoff/lomami_rrp.toml -j 12 --record`` (run signoff-t8, 23:49 to 01:36, 1:47 in all) ran on the routed, filled database and its GDS (build/lomami_rrp linked to trial 8's folder), with the sources of commit 9dcf581 and the bump sources generated from the final database. Its verdict was SIGNOFF FAIL: 22 checks passed, and rtl, ir, drc, slack, clocks and electrical failed. Its checks:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures and cause
   * - lock, design, size, bench, structure, coverage, placement, equiv, crossings, gatesim, power, mutants, grid, lvs, macros, parasitics, corners, routing, goals
     - pass
     - gatesim 24 of 24 runs on the synthesized and the final netlist; power 208.93 mW on the workload at SS with the SRAMs' stated power; LVS 7 of 7 (the kit has no LVS deck, so sign-off traced the GDS's metal and vias to the cells' pins); routing 6 of 6 (the router's checker afresh, in two tilings); goals 3 of 3 (ACK latency 13 cycles, 512 Gb/s, macro area)
   * - antenna, frozen, rebuilt, levels, faults, record
     - not applicable
     - the kit has no antenna rules; nothing is frozen or rebuilt yet; no hardened block and no project fault; the run wrote runs/signoff.csv (15 figures), with nothing yet to compare it to
   * - drc
     - fail
     - the kit's deck on 173 of the die's 861 windows: 180 markers of M6.W.2 (M6 wider than 640 nm) and 58 of V7.M7.EN.1 (V7 enclosure), all at the power grid's via stacks from M5 to M8; 93,201 more markers lie in 17 rules that stock blocks break too, which sign-off does not judge
   * - ir
     - fail
     - VDD 7.82% (49.3 mV) and VSS 7.04% (44.4 mV) at buffer SRAMs, against 3%
   * - electrical
     - fail
     - slew over 320 ps at 3,939 pins (SS), worst 2.19 ns; capacitance over at 28 drivers, worst 60.3 fF of 23.04 fF
   * - slack
     - fail
     - setup -1.354 ns at SS (13,162 endpoints), hold -0.305 ns at SS and -0.170 ns at FF, and the port and reset misses listed in signoff/pending
   * - rtl
     - fail
     - 10,606 of 31,622 registers and 717 of 2,034 SRAM inputs reported as differing; 5,098 registers of the final netlist carry generated names
   * - exceptions, constrained, sdc
     - pass
     - 3, 19 and 23 items
   * - clocks
     - fail
     - port-register skew of core_clk 149.6 ps at SS (277 of 2,113 port registers over 50 ps), 134.5 ps at TT, 125.0 ps at FF; clock slew at TT 119.2 ps at the worst register clock pin, against 60 ps (505 of 36,360 pins), in both modes

What the sign-off run showed, from its reports (timing/func/SS/setup.rpt and hold.rpt, max_slew.rpt, ir/VDD.voltage.csv, drc/violations.txt) and from a look at the final database:

- Setup. The worst path (-1.354 ns at SS) runs from ``u_ctx_pipe.bank_g[3].u_wbq.search_hit`` to the queue's free list. It spends 0.95 ns on one net, net76939: a BUFx16f at (46.7, 35.4) um drives three cells at about (11.5, 37.5) um, 35 um away, yet the extracted net carries 106 fF, 70 fF of it coupling, with 17.2 kOhm of segment resistance in 305 segments. Global routing needed 30 extra rounds to clear its overflow (above), which reroutes nets round crowded gcells; the route of this net was not traced. The repair after global routing was skipped, so no buffer was added for it. The same path also loses 113 ps to clock skew (launch clock at 668 ps, capture at 555 ps).
  The data part of that path, from timing/func/SS/setup.rpt (cap in fF, slew, delay and time in ns):

  ::

       4    5.0347    0.0739    0.0944    0.7629 ^ u_ctx_pipe.bank_g[3].u_wbq.search_hit$_SDFF_PN0_/QN (SDFHx1_ASAP7_75t_L)
       1   43.4549    0.0187    0.0448    0.8998 v wire77122/Y (BUFx16f_ASAP7_75t_R)
       1   50.4327    0.0324    0.1991    1.0989 v wire77121/Y (BUFx16f_ASAP7_75t_R)
       1    1.4104    0.0365    0.2326    1.3315 v _180566_/Y (OR5x1_ASAP7_75t_SL)
       3   14.0243    0.0610    0.2799    1.6496 v _187128_/Y (AND3x4_ASAP7_75t_SL)
       3  107.3528    0.0223    0.0624    1.8751 v wire76940/Y (BUFx16f_ASAP7_75t_SL)
       3    2.4811    0.0849    0.9516    2.8266 v place66417/Y (BUFx2_ASAP7_75t_L)
                      0.0170    0.0000    2.9164 ^ u_ctx_pipe.bank_g[3].u_wbq.free[0]$_SDFFE_PN0P_/D (SDFHx1_ASAP7_75t_L)

- Hold. The worst hold path (-0.305 ns at SS) is a scan hop in the order table. Its capture clock passes an ICGx1 clock gate whose gated-clock net carries 36 fF at 578 ps of slew, so the capture clock arrives at 963 ps against a launch at 548 ps. The tree stage repaired hold with placement parasitics, before any net was routed.
- Slew and capacitance. 3,939 input pins exceed Liberty's 320 ps at SS (median of the misses 451 ps, worst 2.19 ns): 1,179 A pins, 795 D pins, 699 B pins, 183 scan-enable pins, 123 clock-gate enables, and 7 clock buffers fed by ICGx1 gates. 28 drivers exceed their capacitance limit. No design repair ran after global routing.
- IR drop. Sign-off's check put 209 mW on VDD at SS with the macros' stated power. Half of the standard cells drop less than 8.1 mV (1.3%), 99% less than 21.1 mV; the worst cell drops 33.2 mV (5.27%), and the worst SRAM pin 49.3 mV. The SRAMs are fed only through the M5 straps (0.12 um, 10.8 um pitch) of the macro grid, and nothing runs between M5 and M8.
- The port registers' clock arrival, from the project's own final check: core_clk reaches its 2,086 port registers between 524.9 and 668.7 ps at SS (skew 143.9 ps) and between 292.4 and 413.5 ps at FF; fabric_clk reaches its 295 between 386.0 and 408.2 ps at SS. Over all registers, core_clk arrives as late as 965 ps at SS.
- DRC markers that sign-off does not judge (in the 173 windows): V5.M6.AUX.2 31,191, M1.S.2 12,916, LIG.S.4-5 12,271, M4.S.5 11,333, V4.M5.AUX.2 11,276, V2.M3.AUX.2 5,575, V7.M8.AUX.2 3,115, M5.S.5 2,398, V1.S.4 2,336 and fewer of others. Every V2.M3, V4.M5 and V7.M8 marker lies on an M5 strap column, so those come from the power grid's via stacks. Of the V5.M6.AUX.2 markers 19% lie within 0.3 um of a strap column, against 11% by chance; the other rules lie there at about chance.
- Endpoints by kind, from the functional mode's slack table (timing/func/CORNER/sta.tsv):

  .. list-table::
     :header-rows: 1

     * - Endpoints
       - count
       - setup at SS: failing, worst (ns)
       - hold at FF: failing, worst (ns)
     * - clock-gate enables
       - 1,626
       - 1,290, -1.163
       - 0, +0.038
     * - scan inputs
       - 36,340
       - 1, -0.166
       - 228, -0.170
     * - SRAM inputs
       - 2,012
       - 1,067, -1.081
       - 173, -0.065
     * - other register inputs
       - 36,492 (setup), 36,216 (hold)
       - 10,804, -1.354
       - 504, -0.074

What the next layout run takes from this, each tied to a finding above:

- The grid: straps on M7 between M5 and M8 (about 0.5 um wide, each connection given a cut pitch that keeps the via spacing rules), and M5 or M6 straps over the SRAMs at a closer pitch, judged by sign-off's IR check on the routed database.
- The tree: the gated clocks driven by ICGx1 gates are the worst slews and the worst hold path. Larger gates after the tree (ICGx2 and up), or the gate placed beside its sub-tree's root, then hold repair with routed parasitics.
- Repair after global routing (the stage's own, skipped here) and a scripted repair on the routed database, for the detoured nets' slew, capacitance and setup.
- The rtl check: the synthesized netlist gives 5,098 registers generated names; naming them in synthesis so that the check can pair them is the first thing to try.
- Detailed routing needs about 48 GB at this size on 14 threads; the machine needs swap for it.
