ECO on trial 8: header ages in the write arbiter
================================================

The ECO revision of the write arbiter (eco/rtl.patch) lets an ACK or atomic header that has waited 8 cycles take the next write slot. We took it into trial 8's routed database with the scripted stage of commit 886a98f, on 4 threads, in build/lomami_rrp_eco:

::

    make eco ECO_BASE=<trial 8 results> NUM_CORES=4
    make eco-compare eco-scan-shift ECO_BASE=<trial 8 results> NUM_CORES=4

The stage starts from 6_final.odb of the base rather than 5_route.odb. Both hold the same routed and filled layout, but 6_final.odb is the database that sign-off judged, so the comparison and sign-off's frozen check start from the database of record. The fill comes out first and goes back in after the edit.

Netlist change
--------------

Synthesis dissolved the arbiter, so no net keeps the names u_buffer.u_arbiter.* or u_buffer.payload_grant. The stage finds the arbiter from u_buffer.any_grant, the slot and'ed with payload_request or an atomic header without an ACK, and from the header registers, whose names survived. On trial 8 these are the slot net _086656_, payload_request _086666_, the ACK grant _112068_ and the two offer gates (_087487_ and _087501_).

The new grant equations need no gate of the arbiter to change function, only its inputs:

- payload_request is and'ed at its root with neither header being old, so every copy of it changes.
- ack_valid, where it meets the slot or the payload request (four gates), becomes the arbiter's view of it, which an old atomic header clears unless the ACK is old too.
- The order table's free offer, ~ack_valid | (slot & ~side_grant), takes the new ACK grant in place of its slot term.
- Each age counts while its offer waits, which is the inverse of that offer, and stops at 8.
- payload_wins_next joins the input ready register at the root of its repair buffers. Its old input is rst_n & (~arrive_next | ~decide_next | assured), and the arrive and decide registers take rst_n & arrive_next and rst_n & decide_next, so the new input is the old one and'ed with ~(header_next_old & arrive input & decide input).

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
   * - age registers (SDFHx1), named as synthesis names the revised RTL
     - 8
   * - age logic, two counters
     - 22
   * - old headers, arbiter's ack_valid, payload_request gate
     - 6
   * - input ready
     - 3
   * - total
     - 39

The ages clear with the buffer manager's reset register. The counts tap its QN net, 92.7 um from the arbiter, because every other net of its reset tree reaches further.

Placement, clock and scan
-------------------------

All 155,034 cells of the base were locked while the detailed placer legalized the new ones, with two sites of padding a side, and set back to PLACED. The new registers hang on clknet_leaf_144_core_clk_root77173_regs, the nearest ungated leaf of core_clk (6.6 to 9.8 um away), and go into chain 7 ahead of claim_entry[1], whose next flop is on the same leaf. Chain 7 grows from 2,403 to 2,411 flops.

Routing
-------

The incremental global route rerouted the 55 touched nets. A detailed route of the whole block, started with 31 GB available, did not keep the old wiring: it assigned tracks for all 843,246 vertical wires, and its first round grew from 5 to 25.8 GB in six minutes, when the memory watch stopped it with 5.4 GB left on the machine. That route had also printed DRT-1231 on resp[84]/SE, a net that had not been touched.

The stage therefore routes the touched nets in a window: a copy of the block cut down to 5 um around their guides and pins, where the other nets within reach become special wiring and everything beyond is removed. Held nets that the router ran into were released in the window, or ripped up in a second pass when they reached beyond it. Each round had a session of its own, because a second detailed route in one session stopped with DRT-0218 on the released nets.

.. list-table::
   :header-rows: 1

   * - Pass, round
     - Window
     - Result
     - Time
   * - 1, 1
     - 10,365 nets held, 257,029 shapes
     - 34 violations; 7 held nets released in the window
     - 13:33
   * - 1, 2
     - same
     - 5 violations, against nets that reach beyond the window
     - 8:59
   * - 2, 1
     - those 5 nets ripped up; 18,033 nets held, 472,742 shapes
     - 38 violations; 5 held nets released in the window
     - 14:23
   * - 2, 2
     - same
     - no violation; 65 nets copied back, each checked shape by shape
     - 7:47

The route sessions peaked at 7.4 GB. With eco.tcl's two sessions (about two minutes each) the stage took 49 minutes. The flow's final report took 18:26, and the GDS merge 28 s.

Two router problems needed workarounds, each noted in eco.tcl or eco_route.tcl. The router crashed (SIGSEGV in dbITerm::setAccessPoint) when it updated the base's pin access points in the window, so they are cleared first. With obstructions in place of the held wires, in a session that still held the whole block, the route stalled at 80 violations and passed 16 GB before it was stopped. The held nets therefore keep their pins and become special nets, and the route has a session of its own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - make eco-compare
     - 39 cells added, 0 removed, 0 moved, 0 resized; macros, 1,540 pins, 12,131 clock-tree cells and both supply grids unchanged: ECO COMPARE PASS
   * - sign-off frozen, own folder
     - 11 of 11 items pass, with the 8 age registers excepted from clock_tree; cells_added 39, cells_moved 0, nets_rerouted 65. The committed configuration, signoff/lomami_rrp_eco.toml, gave the same 11 of 11 on this database (run eco_t8_frozen)
   * - make eco-scan-shift
     - 16 chains, 36,348 flops, 4,838 cycles, no mismatch
   * - make test-eco-compare
     - rejects a buffer SRAM moved by 5 um, a clock leaf buffer moved by one site and 151 added cells

The equivalence of the change was judged against a fresh synthesis of the revised RTL (make eco-synth), by sign-off's equiv check in its own folder, on the global-route database of commit 0ab4e63, whose gates differ from those above only in sizes, places and where the reset and the input-ready gate are tapped. That synthesis pairs badly with trial 8's netlist: against it, the unchanged base has 13,945 of 35,816 registers differing. The ECO database has 12,682. Every register that differs for the ECO also differs for the base, and the 1,263 that the ECO fixed are the arbiter's cone (write and decide data, payload_used, write_valid, rresp_in_ready and the like). The 8 age registers pair and do not differ.

Timing with the extracted parasitics of the final report, at SS, from a hand-run STA session on both databases:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Base setup (ps)
     - ECO setup (ps)
   * - block WNS
     - -1354.3
     - -1354.2
   * - rresp_in_ready
     - -738.1
     - -958.2
   * - age registers (worst of 8)
     - none
     - -550.4
   * - ack_hdr_valid
     - -729.8
     - -624.2
   * - u_buffer.write_valid
     - -325.8
     - -365.8
   * - u_buffer.decide_valid
     - -285.3
     - -331.7

At global route, with estimated parasitics, every path to or from the new cells met setup by at least 25 ps. After routing, the worst one spends 760 ps in three base cells before it reaches the new logic: _127330_ (291 ps), _128031_ (240 ps, 368 ps of slew on 41.5 fF) and _128162_ (230 ps). Hold at the new registers is +44.5 ps, and the block's hold WNS stays at -304.8 ps.

Open
----

- The new paths miss setup after routing, behind the base's slow nets above. No repair ran.
- equiv against the fresh synthesis cannot pass while that synthesis pairs so badly with the routed netlist. The figures above are its differences to the base's, not a proof. The committed ECO configuration's own equiv check on the ECO database (run eco_t8, 1,098 s) gave the same picture: 12,682 of 35,824 registers and 164 of 2,034 macro inputs differ, with 597 and 686 registers unpaired on either side. Trial 8 predates the synthesis that keeps the RTL's register names (runs/rtl-names.rst), so the check has to be repeated on an ECO of a base built with it.
- The route stage takes two passes of two rounds on trial 8. The released nets change from round to round, so another placement or base can need the third pass that ECO_PASSES allows, or more.
