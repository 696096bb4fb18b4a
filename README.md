# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

![trial 18 after detailed routing: standard cells grey, macros blue, pin channels red](runs/trial-18-route-small.png)

The block is not signed off. Two revisions are built from one RTL, frozen at commit c72cac1 and changed since only where a sign-off miss called for it: the base revision `lomami_rrp`, in which read payload wins every write slot of the packet buffer, and the ECO revision `lomami_rrp_eco`, in which an ACK or atomic header that has waited 8 cycles takes the next slot (doc/integration.rst, Revisions). The last whole sign-off run, on trial 8 of the base revision, gave SIGNOFF FAIL (run signoff-t8): 22 checks pass, and rtl, ir, drc, slack, clocks and electrical fail, each with its figure and cause in signoff/pending. Trials 9 to 18 rebuild the base layout with a new power grid, clock tree and repair stages. Global routing converges since the router's reserve on M6 and M7 was cut to 10% (trial 13). Trial 17 found that the stock layer choice left long nets on the resistive lower layers, which made setup at global route up to 480 ps worse than at placement; routed by resistance, trial 18, whose clock gates now drive their registers directly, ends the global route stage at -4.7 ps of setup at SS (runs/trial-17.rst, runs/trial-18.rst). Trial 18 is the first layout of the new grid to finish detailed routing (70 router markers left after 20 rounds). Sign-off's timing, electrical, equivalence and power checks ran on it before the repair stage after routing (run signoff-t18-route, with --only): setup at SS is -132.4 ps against trial 8's -1.354 ns, hold misses by 2.5 ps at FF on 3 endpoints, and the port budgets and the reset removal checks pass. The repair stage after routing stopped at its first repair and has been mended, but has not run to its end, so no filled, final database of the new grid exists. Sign-off's IR check on a copy of the routed database gave 5.37% on VDD and 5.78% on VSS against 3% (run signoff-t18-route-ir, trial 8: 7.82% and 7.04%), The rtl check passes on the routed netlist, so the register names that synthesis now keeps have reached a layout (signoff-t18-route). DRC and port skew are still trial 8's figures. Since the freeze, two RTL changes were made for trial 8's misses: synthesis keeps the RTL's register names (runs/rtl-names.rst), and the ports close through reset synchronizers of their own (runs/port-resets.rst). The ECO revision has passed its bench and has a sign-off configuration. Its layout stage has run on trial 8's routed database and on trial 18's before the repair stage, and on trial 18's the comparison with the base, sign-off's frozen check and sign-off's equiv check against the patched RTL passed (runs/eco-trial-18.rst).

## Targets and results

Figures name the run that made them. "signoff-t8" is the whole sign-off run on trial 8's routed database; figures of trials 9 to 18 come from the flow's own stage reports, or from probes on a stage's database outside the flow, before detailed routing; they use placement parasitics unless the row says global-route parasitics.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 | routed: WNS -132.4 ps, 2,628 endpoints failing, before the repair stage after routing (trial 18, signoff-t18-route); -1.354 ns, 13,162 endpoints (signoff-t8); after the tree: -72.0 ps before hold repair (trial 10), -112.9 ps (trial 12); after the global route stage's repair, with global-route parasitics: -595.9 ps (trial 13), -255.5 ps (trial 16), -4.7 ps and -18.4 ps TNS (trial 18) | not built |
| fabric clock at SS, setup | 500 MHz | met (signoff-t8) | not built |
| hold | slack at least 0 at every corner | routed: +9.3 ps at SS, -2.5 ps at FF on 3 endpoints (trial 18, signoff-t18-route); -0.305 ns at SS, -0.170 ns at FF (signoff-t8); after the tree +7.1 ps (trial 12); after the global route stage's repair -79.0 ps at SS, -125.5 ps at FF (trial 13), -62.6 ps at SS, -104.0 ps at FF (trial 16), +14.8 ps at SS, +4.7 ps at FF (trial 18) | not built |
| port-register skew | at most 50 ps | 149.6 ps at SS (signoff-t8); on trial 15's tree with the port buffer level, 491.4 to 571.2 ps at SS, 46.6 ps from the mean at most (placement parasitics, probe) | not built |
| idle ACK latency | at most 14 cycles | 13 cycles (signoff-t8 bench) | 13 cycles (make eco-bench) |
| transmit throughput | 512 Gb/s | 512 Gb/s (signoff-t8 bench) | 512.00 Gb/s (make eco-bench) |
| read-response delay spread under load | none set, stated for the customer | 45 cycles, deviation 8.11 (bench workload run) | 51 cycles, deviation 8.72 (make eco-bench) |
| coverage | 90% of lines and branches | 100% of lines, 99.58% of branches (signoff-t8) | not run |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 (signoff-t8) | not run |
| cells | about 50,000 (ceiling 150,000 synthesized) | 133,921 synthesized; 160,513 after the tree (trial 9); 153,946 after the tree and 154,640 after global route (trial 18) | not built |
| die outline | 82,756 to 82,758 um2 | 82,756.8 um2, 405.432 x 204.12 um (signoff-t8) | the same outline |
| starting utilization | 52% | 51.99% (trial 8, make check-final) | not built |
| SLVT share | at most 35% | 6.46% (trial 8, make check-final) | not built |
| static IR drop | 3% per rail | VDD 5.37% at a buffer SRAM, VSS 5.78% at two clock buffers beside a short row's end (trial 18 routed, before the repair stage, signoff-t18-route-ir); VDD 7.82%, VSS 7.04% on the old grid (signoff-t8) | not built |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (trial 8; trial 18, 2,037,699 um with 29% on M6 and M7) | not built |
| DRC | no class beyond a stock block's | 180 M6.W.2 and 58 V7.M7.EN.1 markers at the old grid's via stacks (signoff-t8) | not built |
| LVS | clean | 7 of 7 items (signoff-t8; the kit has no LVS deck) | not built |
| power | none set | 208.93 mW at SS on the sign-off workload (signoff-t8) | not built |
| scan shift on the final netlist | every chain | 16 chains, 36,340 flops, no mismatch (trial 8, make scan-shift) | not built |
| control outputs after reset | none unknown | 9 of 9 known (trial 8, make four-state) | not run |

The cell count is 2.7 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count.

## RTL freeze

The RTL is frozen at commit c72cac1. Its synthesized netlist (trial 8) has 133,921 cells and 22,683.17 um2 of cell area, which with the 22 macros' 19,662.72 um2 fills 52.0% of a core of 403.272 x 201.96 um (81,445 um2), in a die of 405.432 x 204.12 um. The flow now takes that frozen cell area (`FROZEN_CELL_AREA_UM2` in flow/config.mk) in place of the measured one, so the outline stays put through the ECO revision; it gives the same outline as the measured area did. At freeze the bench passed with 100% of lines and 99.58% of branches covered (sign-off run lead_src7; CI runs the coverage check at every stop), and the functional setup slack after placement was -3.31 ps with ideal clocks (trial 8). The setup misses after the clock tree are traced in runs/trial-8.rst to the tree's clock gates, skew and SRAM clock lead; no RTL change was made for them.

Since the freeze, synthesis maps the RTL's arrays to word registers before its memory passes, so that every register keeps its RTL name (runs/rtl-names.rst). The synthesized netlist then has 133,470 cells and 22,655.60 um2; the frozen cell area still sets the outline. The west readies and `tx_tvalid` now close through reset synchronizers of their own by their pins, because the core synchronizer in the middle of the die missed the output budget of `atomic_ready` by 179 ps (commit a0d3ee7, runs/port-resets.rst); the ports' behaviour is unchanged, and the bench passes 12 of 12 runs.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and global placement with the scan chains, then the constraint checks in all three modes, the floorplan and scan-chain check, `signoff run --early` on the global placement, the four-state simulation of the synthesized netlist, and each of the project's checks against its planted bad input. On the global placement the floorplan check leaves the placement's legality and the cells' supply pins to the later stages, and checks the grid in the floorplanning mode of `check_power_grid`. A clean clone of commit 89f2ce6 ran `.ci/run` with an empty HOME in 22.8 minutes on the idle build machine, against the aim of 20, and one of commit 4b2aa51 in 31.4 minutes beside a detailed route and a routing probe.

`make signoff` builds the flow to GDS, writes the IR sources, runs the whole `signoff run signoff/lomami_rrp.toml`, the project's own checks (scan shift simulation, four-state simulation, final-database check) and builds the hand-off views with their port check (`make handoff handoff-check test-handoff-check`, views in build/lomami_rrp/handoff/). It then builds the ECO revision from the base's final database and runs its sign-off, the comparison of the two databases and the ECO netlist's scan shift simulation (`make signoff-eco`). It has not yet been run from a clean checkout. The stages are `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route` (detailed routing, then the repair after routing on extracted parasitics with the changed nets routed again, then fill) and `final`. Detailed routing, and the reroute in the repair stage after it, run on a pinned 8 threads with jemalloc in place of glibc's allocator. Trial 8's route, on 14 threads with glibc, grew to 47.8 GB and needed a swap file added outside the repository; trial 13's, on 8 threads with glibc's arenas capped at two, reached 36.8 GB in its first round but spent most of its time waiting on the allocator.

The ECO revision: `make eco-src` applies eco/rtl.patch and eco/tb.patch to a copy of the RTL and bench in build/eco/src, `make eco-bench` runs its bench, and `make eco-bench-test` shows each revision's buffer-arbitration check failing on the other revision's RTL and on an arbiter whose headers go after 7 cycles. Other targets: `make picture`, `make model` (the Murphi models, outside CI) and `make -f tb/bench.mk bench` (the bench without sign-off).

Tools the project needs, all installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog (Debian package `iverilog`) for the four-state simulation; `patch` for the ECO revision's copy; jemalloc (Debian package `libjemalloc2`) for the detailed router; KLayout for the GDS and the layout pictures; rumur for `make model` (Debian package `rumur`); Python 3 with PyYAML for the flow's scripts.

## Documents

- doc/specification.rst: the design, floorplan and clocking
- doc/interface.rst: ports, formats, registers and the rules at every port
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review findings, their fixes and the runs that cover them
- doc/models.rst: the Murphi models and what they decided
- runs/: the table of runs, a record of each run that decided something, and the mutant survivors

## Open

Every failing sign-off check has a row in signoff/pending with its figure and what has been done since; runs/trial-8.rst has the paths and reports behind trial 8's figures.

- Timing after detailed routing, trial 18 before the repair stage (signoff-t18-route): setup -132.4 ps at SS on 2,628 endpoints, 860 of them clock-gate enables, hold -2.5 ps at FF on 3 endpoints, 535 slew misses at SS (worst 3.78 ns, not traced) and one capacitance miss. The global route stage had ended at -4.7 ps on its own estimate. The repair stage after routing (flow/scripts/route_repair.tcl) stopped with EST-0104 at its first repair, because this OpenROAD reaches the timer with an extraction only through a SPEF; it now reads one for each corner, and a probe of its first steps matched sign-off's setup slack to 0.1 ps. It has not yet run to its end, and the reroute that closes it may cost a detailed route of the whole block (runs/trial-18.rst).
- Global routing converges since the reserve on M6 and M7 was cut to 10% (trial 13: 0 overflow after 20 rounds, against 2,070 at round 10 for trial 12). Holding the buffer's read register at the centre of its banks instead (trial 14) pulled the ordering table apart and was taken out.
- Static IR drop on the new grid is 5.37% on VDD and 5.78% on VSS (trial 18, signoff-t18-route-ir). VDD misses only at SRAM supply pins, and VSS worst at a short row whose ground rail is fed from far off. DRC is still trial 8's figure, since no GDS of the new grid exists. The rtl check passes on trial 18's routed netlist (signoff-t18-route), with 215 of 111,643 compare points resting on 20,000 random cycles instead of a proof.
- Port-register skew: 149.6 ps at sign-off on trial 8. The port registers more than 35 ps early now get a buffer level at the end of the tree stage and in the repair stage after routing; on trial 15's tree a probe of that step left them within 46.6 ps of their mean at SS with placement parasitics. The clock-gate enables are among the worst setup endpoints after the tree, because each gate is clocked two buffer levels before its registers.
- The port reset synchronizers (runs/port-resets.rst) have passed the bench only; no layout of that RTL has been routed in detail. Trial 16, built from it, passed global routing with no overflow and -255.5 ps of setup at SS on global-route parasitics (runs/trial-16.rst).
- The ECO revision's layout stage routes the touched nets in a cut-down copy of the block, since a detailed route of the whole block grew past 25 GB. On trial 8's routed database it added 39 cells and moved none, and `make eco-compare`, the ECO netlist's scan shift simulation and sign-off's frozen check with signoff/lomami_rrp_eco.toml passed (runs/eco-trial-8.rst). On trial 18's routed database before the repair stage it added 41 cells and moved none, and the same checks passed, as did sign-off's equiv check against the patched RTL (runs/eco-trial-18.rst). On trial 8 the ECO's new paths miss setup after routing behind the base's slow nets, on trial 18 timing after routing was not checked, and the rest of its sign-off has not been run. The hand-off views have been built only from trial 8's database, and `make signoff` does not yet build the ECO revision's views.
- The flow from a clean checkout to sign-off takes longer than a session. On the new build machine trial 17 took 7 minutes to synthesize, 22 to place and 49 for the tree, and trial 18's global route stage took 1:10 (8 minutes of pin access, 28 of routing, 10 of design repair, 18 of setup and hold repair). Trial 18's detailed route, with jemalloc on 8 threads, took 4:28:40 over 20 rounds and peaked at 46.1 GB with no swap, close to the machine's 48 GiB. On a band of the die its first round used 20.6 GB on 4 threads and 22.3 GB on 12, in 31 and 15 minutes, so the peak follows the router's batches and not the thread count, and more threads would shorten the route without lowering the risk much (runs/trial-18.rst). The repair stage after routing ends with another detailed route, so `make signoff` without swap is unproven.
- The project's final check reports the clock arrival at the port registers, and leaves the scan ports out of that set, since scan_en reaches every scan flop. The SDC sets no clock-path slew limit, so there is no clock-slew check of the project's own; sign-off judges clock slew at TT (signoff/pending).
