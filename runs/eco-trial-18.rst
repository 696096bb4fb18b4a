ECO on trial 18: the arbiter after the new synthesis
====================================================

The ECO revision of the write arbiter (eco/rtl.patch) was taken into trial 18's routed database before the repair stage, whose netlist comes from the synthesis that keeps the RTL's register names (runs/rtl-names.rst). That database is routed but not filled, and the supply pins of its repair buffers are joined. The stage ran with trial 18's global-route SDC and the scan chain file of its tree stage, on 4 threads, in build/lomami_rrp_eco:

::

    make eco ECO_BASE=<trial 18 before repair> NUM_CORES=4
    make eco-compare eco-scan-shift ECO_BASE=<trial 18 before repair> NUM_CORES=4

The ECO netlist was proved against ``make eco-synth`` with sign-off's equiv check, and the layout compared with its start by the frozen check, each in its own folder under build/signoff.

Cause
-----

The stage as written for trial 8 stopped after 30 s on trial 18 (FLW-0923). It found the slot, payload_request, the ACK grant and both offers, but only two of the gates where ack_valid meets the slot or the request, where it expected four. The new synthesis builds the arbiter differently in three ways:

- ~slot_free has a gate of its own, a NOR2 on the same inputs as the slot's OR2 (_088041_ beside _087961_). Three gates that take ack_valid see the slot only through that NOR2, so they were not counted as the arbiter's.
- payload_grant is not built from the payload_request net. Its complement is an OR3 of ~slot_free and the two terms whose NOR2 is payload_request (_128452_). Holding payload_request at its root, as on trial 8, leaves that grant unchanged, and with it side_grant, the decide and arrive stages and the ready register. The name u_buffer.payload_grant survives synthesis, but no net of that name is left in the routed database.
- The clock gates now sit at the leaves, and 1,184 of the 1,321 ungated leaves of core_clk clock no chain flop. The leaf nearest the age registers (clknet_leaf_1027_core_clk_root79275) clocks no chain flop, and the splice stopped there (FLW-0912).

Fix
---

flow/scripts/eco.tcl now finds the arbiter as follows:

- A slot's complement built by a gate of its own from the same inputs (AND or OR against NAND or NOR) joins the slot's family with the opposite polarity.
- Every gate where ack_valid meets the slot or the request takes the arbiter's ack_valid, however many there are. Gates that keep ack_valid are listed in the log. On trial 18 there are five and none is kept.
- Gates that read every term of payload_request's driver together with the slot are evaluated from their Liberty functions over all input values. A gate equal to slot & payload_request, or to its complement, is held like the request, with an OR2 of its output and "a header is old" where it carries the complement.
- The header term of u_buffer.any_grant and the atomic grant's OA21 are accepted with their A1 and A2 pins swapped, which the repair stage may do.
- A new flop takes the nearest ungated leaf of its clock that also clocks a chain flop with a link ahead of it. The chain file is read first for this.

eco_route.tcl, eco_reach.tcl and compare_eco.tcl are unchanged.

.. list-table::
   :header-rows: 1

   * - Net or gate
     - Trial 8
     - Trial 18
   * - slot
     - _086656_
     - _087961_, complement _088041_
   * - payload_request
     - _086666_
     - _088081_
   * - ACK grant
     - _112068_
     - _112566_
   * - ACK offer and atomic offer
     - _087487_, _087501_
     - _088069_, _088085_
   * - gates that take the arbiter's ack_valid
     - 4
     - 5 (_128484_, _155169_, _155171_, _202758_, _222025_)
   * - payload grant held at its own root
     - none
     - ~payload_grant _088052_, from _128452_ (OR3)
   * - reset tap
     - QN of buffer_rst_n, 92.7 um reach
     - net78234, 46.3 um reach
   * - cells added
     - 39
     - 41

The two new cells are the NAND2 that gives "a header is old" and the OR2 at the payload grant. The age registers hang on clknet_leaf_123_core_clk_root79275_regs, 1.5 to 5.6 um away, and join chain 7 among its flops on that leaf, at positions 1,310 to 1,324 of the new chain. Chain 7 grows from 2,400 to 2,408 flops.

To check that the payload grant's hold is needed, eco.tcl was also run without it as far as its global-route database, and that database went to the equiv check (run eco18_equiv_nogrant). The unchanged base went to the same check (run eco18_equiv_base). Both fail, and the stage's own database passes:

.. list-table::
   :header-rows: 1

   * - Database against ``make eco-synth``
     - Run
     - Registers that differ
     - Verdict
   * - trial 18 before repair, no ECO
     - eco18_equiv_base
     - 2,118 of 36,319, the 8 age registers unpaired
     - FAIL
   * - ECO without the payload grant's hold, global route
     - eco18_equiv_nogrant
     - 2,121 of 36,327
     - FAIL
   * - ECO, 6_final.odb
     - eco18_equiv_2
     - none of 36,327
     - PASS

Routing
-------

The incremental global route rerouted 62 touched nets. The window route needed all three passes that ECO_PASSES allows. The ICG enable _039742_, driven by one of the five arbiter gates, and net72574 reach beyond the window and were ripped up in passes 2 and 3. _043194_ was released in the window in every pass.

.. list-table::
   :header-rows: 1

   * - Pass, round
     - Window
     - Result
     - Time (s)
   * - 1, 1
     - 6,653 nets held, 142,421 shapes
     - 3 violations; _043194_ released, _039742_ and net72574 beyond
     - 508
   * - 1, 2
     - same
     - 2 violations; _061486_ released, _039742_ beyond
     - 457
   * - 1, 3
     - same
     - 1 violation, against _039742_
     - 310
   * - 2, 1
     - _039742_ ripped up; 7,493 nets held, 163,111 shapes
     - 2 violations; _043194_ released, net76164 beyond
     - 443
   * - 2, 2
     - same
     - 1 violation, against net72574
     - 307
   * - 3, 1
     - _039742_ and net72574 ripped up; 12,564 nets held, 323,838 shapes
     - 1 violation; _043194_ released
     - 450
   * - 3, 2
     - same
     - no violation; 63 nets copied back
     - 141

Sessions
--------

Times of eco.tcl and eco_route.tcl are their own log figures. Peaks are the resident size of the largest process. They were sampled every 2 s for the OpenROAD sessions of make eco and the frozen check, and taken from the flow's own figures for the final report and GDS merge and from /usr/bin/time for the rest.

.. list-table::
   :header-rows: 1

   * - Session
     - Time
     - Peak
   * - eco.tcl, passes 1 to 3
     - 2:18, 2:04, 2:00
     - not sampled, 3.84 GB, 3.91 GB
   * - eco_route.tcl, 7 rounds
     - 2:21 to 8:28, 43:36 in all
     - 4.80 to 5.31 GB
   * - final report, GDS merge
     - 9:47, 0:23
     - 6.65 GB, 1.36 GB
   * - make eco, in all
     - 63 minutes
     - 6.65 GB, in the final report
   * - make eco-synth
     - 10:06
     - 2.69 GB
   * - make eco-scan-shift
     - 2:18
     - 2.35 GB
   * - equiv, run eco18_equiv_2
     - 1:12
     - 1.96 GB
   * - frozen, run eco18_frozen
     - 222 s
     - 1.30 GB

Results
-------

::

    eco compare: 41 cells added, 0 removed, 0 moved, 0 resized
    eco compare: 6577 clock tree cells in the base; fill, decap and tap cells 6090 in the base and 205097 in the ECO
    ECO COMPARE PASS
    PASS  equiv        6 of 6 items passed, 67 s
    PASS  frozen       11 of 11 items passed, 222 s
    SCAN SHIFT PASS: 16 chains, 36303 flops, 4832 cycles

.. list-table::
   :header-rows: 1

   * - Check
     - Stage of trial 8, on trial 18
     - Stage now, on trial 18
   * - eco.tcl
     - FLW-0923 after 30 s, no database
     - 41 cells added, 8 of them registers
   * - make eco-compare
     - not reached
     - 41 added, 0 removed, 0 moved, 0 resized; macros, 1,540 pins, 6,577 clock-tree cells and both grids unchanged: PASS
   * - sign-off equiv, eco18_equiv_2
     - not reached
     - 637 of 637 outputs, 36,327 of 36,327 registers and 2,034 of 2,034 macro inputs proved: PASS
   * - sign-off frozen, eco18_frozen
     - not reached
     - 11 of 11 items; cells_added 41, cells_moved 0, cells_resized 0, nets_rerouted 65: PASS
   * - make eco-scan-shift
     - not reached
     - 16 chains, 36,303 flops, 4,832 cycles, no mismatch
   * - make test-eco-compare
     - not run
     - rejects the moved SRAM, the moved leaf buffer and 151 added cells

The first equiv run (eco18_equiv) proved the same 6 items but failed on signoff/pending, whose row for this check still held trial 8's failure. The row was removed, and eco18_equiv_2 is the run of record.

With estimated global-route parasitics at SS, the paths to the age registers met setup by 314.2 ps and hold by 43.6 ps, the paths from them by 239.8 ps and 20.2 ps, and rresp_in_ready by 179.1 ps and 76.0 ps.

On trial 18's final database
----------------------------

The stage then ran unchanged on trial 18's final database of record (t18nr: routed, filled, without the repair stage after routing), as ``make eco eco-synth ECO_BASE=<t18nr results> NUM_CORES=4`` in the main build folder, 57 minutes with the ECO's synthesis. The fill came out first and went back in after the edit.

::

   [INFO FLW-0900] eco: reach of 1329 boxes: 343435 cells removed, 6653 nets held with 142421 shapes
   [INFO FLW-0930] eco route: pass 3 round 2: window routed without violations, 1 held nets rerouted (122 s)
   [INFO FLW-0930] eco route: 63 nets copied, written to .../6_1_fill.odb (125 s)

.. list-table::
   :header-rows: 1

   * - Check, ECO on trial 18's final database
     - Result
   * - make eco-compare
     - 41 cells added, 0 removed, 0 moved, 0 resized: ECO COMPARE PASS
   * - make test-eco-compare
     - the breached database fails with 3 breaches
   * - make eco-scan-shift
     - 16 chains, 36,303 flops, 4,832 cycles, no mismatch
   * - window route
     - 3 passes, 7 rounds, violations 3, 2, 1, 2, 1, 1, 0
   * - make handoff handoff-check (BUILD=build/lomami_rrp_eco)
     - all views written; 41 ports (1,538 bits) agree in the LEF, the three Liberty models and the netlist, and every pin is on its edge

The new registers went to clknet_leaf_123_core_clk_root79275_regs, 1.5 to 3.2 um away, and into chain 7, as on the development base.

Sign-off of the ECO database
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO's whole sign-off run (signoff-t18nr-eco, 6 cores) was stopped after 45 minutes, once its timing, electrical and LVS checks had reported, to leave memory for the CI run; its clocks, IR, DRC, routing, rtl and mutants checks did not report. What it gave:

.. list-table::
   :header-rows: 1

   * - Check
     - ECO of trial 18's final database (signoff-t18nr-eco)
   * - frozen
     - 11 of 11 items pass
   * - equiv
     - 6 of 6 items pass
   * - slack
     - setup -154.6 ps at SS (base -132.4 ps), 2,683 endpoints, -101.5 ns; the worst path ends at rresp_in_ready through the ECO's eco_ready_next_gate; hold -2.5 ps at FF on the base's 3 endpoints
   * - electrical
     - 536 slew pins (base 535), the base's one capacitance pin
   * - lvs
     - 10 shorts: the base's 2 supply shorts and 8 on the ECO's own nets, such as eco_ack_age_next_1 with _001242_ and net69664 and with the inside of u_buffer.u_arbiter.ack_age[1]
   * - gatesim
     - 22 of 24: the buffer run fails on both netlists (payload lost 1 write slots while offered in every cycle), see below
   * - bench, coverage, crossings, grid, power, parasitics, corners, structure, size, design
     - pass

The window route ended without a router violation in its last round, and its wires were copied back shape by shape, yet LVS finds eight shorts on the new nets. The cause is traced in the next section.

The gate-level failure came from the configuration, not the netlist. The ECO's sign-off reads the design file that eco/copy_design.py writes into the patched copy, and sign-off takes the paths in a design file from the checkout's root, not from the file's folder. The copy's relative paths therefore named the base revision's RTL and bench: the bench, coverage and gate-level checks of signoff-t18nr-eco ran the base bench, which the ECO netlist fails as it should (the base bench's buffer run demands that payload win every slot). copy_design.py now also writes signoff_design.json, whose paths lead from the root into the copy, and signoff/lomami_rrp_eco.toml reads it. The checks that read the design were run again with it (signoff-t18nr-eco-src, --only design, bench, gatesim, rtl, coverage, mutants and equiv): design, equiv, bench (16 of 16 runs of the patched bench, the buffer run among them), coverage (7 of 7), gatesim (24 of 24, on the ECO's synthesized and final netlists), mutants (2 of 2) and rtl (7 of 7, the patched RTL against the ECO's final netlist) pass::

   SIGNOFF PARTIAL lomami_rrp_eco (not signed off): 7 passed; not run: lock, size, structure, crossings, ...

Shorts under the new registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The new cells are legalized into the gaps that the fill left, and the base's wires pass over those gaps. The scan flops (SDFHx1) have M2 and V1 shapes inside. A script read the ECO's global-route database (5_1_grt.odb, where the touched nets have no wires yet) and listed the base nets whose wires meet a shape of a new cell's pins or obstructions. It found 11, among them the five base nets that LVS names: net69664 over ack_age[1] and atomic_age[2], net76089 over ack_age[0], _009014_ over atomic_age[1], _061486_ over atomic_age[0] and atomic_age[2], and _113406_ over atomic_age[0]. On the final database the vias of _001242_ and eco_ack_age_next_1 onto ack_age[1] land on net69664's M2 wire, and a via of eco_atomic_age_2 on _061486_'s, which gives the shorts between base and ECO nets.

In the window every held net is special wiring, and the new cells are fixed. The router checks only what it routes, so a held wire over a new cell was never reported.

The stage now adds to the touched nets every net whose wire comes within the M2 spacing of a new cell's pin or obstruction shape (nets_over_cells in eco_reach.tcl), and the repair stage after routing does the same for the cells that it places or resizes. A first version took each cell's whole outline on its layers: it listed 91 nets with a margin of 0.1 um and 39 with the M2 spacing, and the latter's window held 638,850 shapes, whose first two rounds took 23 and 35 minutes and ended with 6 and 19 violations. That run was stopped. With the cells' own shapes, 16 nets are listed, five of them the ECO's own:

::

   [INFO FLW-0900] eco: 16 nets with wires over the new cells: _009014_, _009220_, _029790_, _039742_, net72573, _061486_, net69664, _088069_, net76090, net76089, net78626, net78627, _113406_, _113491_, _223386__clone2066_gclk, clknet_leaf_123_core_clk_root79275_regs (98 s)
   [INFO FLW-0900] eco: reach of 1757 boxes: 321062 cells removed, 18357 nets held with 447157 shapes
   [INFO FLW-0930] window eco: pass 1 round 1: 1 violations, 1 held nets released (_043194_), 0 reach beyond the window () (911 s)
   [INFO FLW-0930] window eco: pass 1 round 2: window routed without violations, 1 held nets rerouted (222 s)
   [INFO FLW-0930] window eco: 73 nets copied, written to .../6_1_fill.odb (225 s)

The window now holds three times the shapes of the first run (447,157 against 142,421), since the rerouted base nets reach farther, but it closed in one pass of two rounds instead of three passes of seven. One of the rerouted nets, _223386__clone2066_gclk, is a gated clock net of the base tree: its cells and pins stay, and only its wire is new.

.. list-table::
   :header-rows: 1

   * - ECO on trial 18's final database, with the wires over new cells rerouted (run eco-t18fix)
     - Result
   * - make eco, eco-compare
     - 41 cells added, 0 removed, 0 moved, 0 resized: ECO COMPARE PASS; the stage, its final report, GDS and comparison took 36 minutes, beside trial 19's detailed route
   * - signoff run --only lvs,frozen (t18fix-eco-lvs)
     - frozen 11 of 11 items pass; lvs finds only the base's 2 supply shorts (VDD and VSS), against 10 shorts before

The ECO database of this run is in its own build folder. Its whole sign-off run (t18fix-eco, ``signoff run signoff/lomami_rrp_eco.toml -D results=<its folder> -j 3``, with the configuration of commit 3baea42) was started beside the repair stage of trial 19 and stopped after 47 minutes, when the machine had 4 GB left, before its routing, DRC, IR, slack, clocks and electrical checks had ended. The checks that had ended:

::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 58 s
   PASS  structure    7 of 7 items passed, 68 s
   PASS  placement    4 of 4 items passed, 376 s
   PASS  bench        16 of 16 items passed, 496 s
   PASS  grid         7 of 7 items passed, 630 s
   PASS  crossings    8 of 8 items passed, 711 s
   PASS  frozen       11 of 11 items passed, 752 s
   PASS  equiv        6 of 6 items passed, 811 s
   PASS  coverage     7 of 7 items passed, 1712 s
   OPEN  lvs          6 of 7 items passed, 1960 s
           fail shorts: 2 shorts: VDD to _001608_ to _001881_ to _012577_, VSS to _010698_ to _012084_ to _038252_
   PASS  power        4 of 4 items passed, 2286 s
   PASS  macros       11 of 11 items passed, 2796 s

The scan shift simulation of its final netlist passed (``make scan-shift`` with SCAN_ODB and SCAN_CHAINS on its folder, 2:46)::

   SCAN SHIFT PASS: 16 chains, 36303 flops, 4832 cycles

Its hand-off views were built with ``make handoff handoff-check BUILD=<its folder> HANDOFF_NAME=lomami_rrp_eco``, the final database and GDS taken as they were, in 14:11 (LEF 28 s; the SDCs 184 s and 139 s at up to 4.1 GB; the Liberty views at SS, TT and FF, one session each, 159, 173 and 165 s at 2.5 GB)::

   HANDOFF PASS: 41 ports (1538 bits) agree in the LEF, 3 Liberty views and the netlist, and every pin is on its edge

The slack, electrical and clock figures of signoff-t18nr-eco above belong to the first ECO database; sign-off's layout checks on this one (t18fix-eco-layout, ``--only slack,electrical,clocks,ir,drc`` with 3 jobs) gave the following before this record, with its clocks and DRC checks still running:

::

   OPEN  electrical   1 of 13 items passed, 1962 s
   OPEN  slack        42 of 45 items passed, 1967 s
           fail setup/func/SS: -0.15422 ns (at least 0), u_order_table.sel_onehot_q[4]$_DFF_P_/QN to rresp_in_ready$_SDFF_PN0_/D; 2685 of 79391 endpoints miss, by 101.7 ns in all
           fail hold/func/FF: -0.002464 ns (at least 0), u_buffer.bank_g[0].u_alloc.free_rows[224]$_SDFF_PN1_/QN to u_framer.u_queue.places[2][219]$_DFFE_PP_/SI; 3 of 79247 endpoints miss
   FAIL  ir           0 of 2 items passed, 2699 s
           fail drop/VDD: 5.3735 % (at most 3), 33.9 mV at u_buffer.bank_g[0].lane_g[5].u_sram.u_ram (169.04, 21.912)
           fail drop/VSS: 5.7846 % (at most 3), 36.4 mV at clkbuf_7_73_0_core_clk_root79275 (242.19, 85.86)

The electrical misses are the base's 535 slew pins and one capacitance driver, and the IR drop is the base's to within 0.1 mV, so the ECO's cells add nothing measurable to either. Its DRC check then ended with markers that the base did not have in the same 173 windows (signoff-t18nr judged none):

::

   FAIL  drc          3 of 5 items passed, 5500 s
           fail rule/M2.S.6: 3 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (214.84, 74.89) in lomami_rrp, (214.23, 72.96) in lomami_rrp, (215.24, 70.61) in lomami_rrp; stock blocks have none
           fail rule/M3.S.6: 9 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (210.77, 75.40) in lomami_rrp, (214.66, 73.92) in lomami_rrp, (214.59, 74.01) in lomami_rrp and 6 more; stock blocks have none

They lie between x = 210 and 216 um and y = 70 and 76 um, at the south-west corner of the area that the ECO's new cells take (x = 212 to 227 um, y = 70 to 98 um, read from the two databases). The ECO's window route had ended without a violation, so the router does not check this corner rule as the deck does. Which nets they touch was not traced.

Corner spacing against held wiring
----------------------------------

The 12 markers were traced in eco-t18fix's databases (6_final.odb, eco_window.odb and base.odb, read with the database's own interface, and the GDS read with KLayout), without running the flow or the deck again:

- Ten lie at x = 210 to 216 um, y = 70 to 76 um; two (one of them the only VIA34 case) lie at about (284, 90) um, on net76089, outside the new cells' area.
- Every marker is a corner between a net that the ECO's window routed and a held net on the next M2 or M3 track, 18.0 to 18.25 nm apart against 20 nm. On the routed side, 11 are a 5 nm patch that the router put on its own line end past a via, and one a VIA34 enclosure; on the held side it is always a VIA23 or VIA34 enclosure. The routed nets are new eco_* nets or base nets that eco.tcl rerouted (_029790_, _061486_, _088069_, net76089). The held shapes near the markers are the same in base.odb and 6_final.odb, and no cell pin, supply, fill or tap shape lies within 40 nm.
- The window's cut turns every held net into special wiring. The router's own checker (``drt::check_drc``) on eco_window.odb reports nothing as the window stood; with only those 12 held nets made regular again, same shapes, it reports exactly the 12 pairs that sign-off found. In a small test of the same geometry, the checker reports this corner rule against a regular neighbour at every gap from 0 to 14 nm along the track, but against special wiring not at gaps of 0 to 3 nm. All 12 pairs fall in that range.
- The cut also reads held wires with ``dbWirePathItr``, which leaves out RECT patches, so held nets lose their patches in the window. That did not cause these 12.

A check that turns the held nets near the routed wiring back into regular wires and runs the router's checker in 20 um tiles after each round, and a cut that keeps the patches, were written and tried outside main; they are not in the flow:

- On eco-t18fix's window the check finds 21 routed-against-held pairs in 186 s at 4.4 GB, the 12 of sign-off among them; the other 9 are corner pairs that sign-off's list does not hold, which was not followed further. With the 16 offending routed nets' wires taken off, it finds none.
- A whole ECO run with it on trial 18's base took three rounds of its first pass, about 23 minutes each, with 17, 23 and 22 markers from the check, 14 of them in every round: the router cannot see them, so only a new pass, which rips up the held nets, can clear them. The second pass ripped up 19 nets, one of them a clock net, and its route reached 19.5 GB; it was stopped after 1:48 in all, with no ECO database written.
- A check in the same session as a first one did not see nets turned regular in between, so the route and the check each take a session; the checker's memory grows with its box (16 GB for 100 by 50 um), hence the tiles.

What would remove the cause is a window in which the held nets near the routed ones stay regular wires that the router sees but does not move; that was not tried.

Open
----

- The stage has run on trial 18's final database without the repair stage after routing. A repair that clones or restructures an arbiter gate has not been tried.
- Timing after routing comes only from the stopped run signoff-t18nr-eco (-154.6 ps at SS), and no repair ran on the ECO. On trial 8 the new paths met setup at global route and missed it once extracted, behind the base's slow nets.
- The first ECO database's window route used all three passes, with _043194_ released in each; run eco-t18fix closed in one pass. Another base can need more than ECO_PASSES allows.
- The first eco.tcl session's peak memory was not sampled.
