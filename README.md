# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

![trial 19 after the repair stage, final database of t19r5 drawn by make picture: standard cells grey, macros blue, pin channels red](runs/trial-19-final-small.png)

The block is not signed off. Two revisions are built from one RTL, frozen at commit c72cac1 and changed since only where a sign-off miss called for it: the base revision `lomami_rrp`, in which read payload wins every write slot of the packet buffer, and the ECO revision `lomami_rrp_eco`, in which an ACK or atomic header that has waited 8 cycles takes the next slot (doc/integration.rst, Revisions).

The layout of record is trial 19 after the repair stage after routing (t19r5, at commit 8e494dd). Its whole sign-off run (t19r5w, 6 jobs, 5:10) ended SIGNOFF FAIL with 21 checks passed: the static IR drop now meets the 3% limit on both rails (VDD 2.74%, VSS 2.57%), and the ir check failed only because its pending rows were still in place; the record check fails because runs/signoff.csv still holds trial 18's power and setup figures; routing finds no open net and 134 rule markers with 24 shorts, 106 of the markers in the router's patch; port-register skew misses by 4.6 ps at SS on 2 of 2,108 registers; setup at SS -72.3 ps on 419 endpoints, -4.53 ns in all, met at TT and FF; hold at FF -2.8 ps on 5 endpoints behind the unbuffered scan_in[4]; 1,336 slew misses at SS and no capacitance miss; the port-buffer rule failing on scan_in[4]; LVS 3 shorts between signal nets and no wire missing from the GDS; 10 judged DRC markers, 6 of them in the patch that the detailed route left and 4 corner-spacing markers in the repair windows' regions; and passing size, structure, equiv, bench, coverage, gatesim, placement, grid, crossings, mutants, macros, rtl, power, parasitics, corners, exceptions, constrained and sdc checks. The project's own checks pass on it: final-database check (SLVT 12.52%), scan shift through all 16 chains and the four-state simulation. Both revisions' hand-off views and the ECO revision's database are now built from it (runs/eco-trial-19.rst); the ECO added 41 cells and moved none, and its sign-off run had passed frozen and equiv before it was stopped for memory. The previous layout of record, trial 18 without the repair stage (t18nr), keeps its whole run signoff-t18nr (SIGNOFF FAIL): setup -132.4 ps on 2,628 endpoints, hold -2.5 ps at FF, port-register skew 63.5 ps, 535 slew misses and one capacitance miss, static drop 5.37% and 5.78%, and 70 router markers with 2 supply shorts. Each miss stands in signoff/pending with its cause.

Trial 19 takes the fixes that trial 18's reports called for: a clock tree and clock gates all in SLVT, a buffered test_mode net, a global-route estimate fitted to the extraction with a 50 ps setup margin, and a power grid that a probe on trial 18's placement put at 2.74% and 2.57%. It ended its tree stage at -54.9 ps (trial 18: -169.9 ps) and its global route stage at -2.8 ps, with no overflow. Its detailed route took 5:16 at 47.2 GB and left 62 markers in one small patch. Before any repair, sign-off found setup at SS missing by 151.3 ps, hold at FF by 11.0 ps, 1,349 slew misses, 5 shorts and 4 judged DRC markers in the router's patch, and one clock-gate copy whose clock pin the tree builder had left open (t19nr-layout, t19nr-equiv). The repair stage after routing now swaps flavors for setup and adds hold buffers, but leaves design repair out, since its long-wire buffers could not be routed among the held wires (t19r3); it keeps the router's own form of every wire, joins the open clock pin, and lets a last window give its nets their old wires back when it ends with more markers than they had. Its fourth run (t19r4) swapped 1,206 flavors and added 27 hold buffers, and its whole sign-off run gave the best setup of any routed database so far: -72.4 ps at SS on 420 endpoints, -4.54 ns in all, met at TT and FF; hold at FF misses by 2.9 ps behind scan_in[4], 1,336 pins miss the slew limit, and the equivalence check passes. That run's GDS had lost 31 wire stubs, because the repair's extraction had ordered every wire again, and DRC found tens of thousands of markers with them. The fifth run (t19r5) keeps the router's form: its LVS check finds no lost stub and 3 shorts, 2 of them in the router's patch (runs/trial-19.rst). A study of trial 19's databases also found why its global-route estimate was 148 ps too kind: the stage had set the fitted layer capacitances without their resistance, which set M2, M4, M6 and M7 to no resistance at all; restored, the same estimate reads -140.5 ps against the routed -151.3 ps. Trial 20 started from placement with that fix, a 10% slew margin at the global route stage, the scan-input buffers and the tree stage's clock-pin join: after the tree it stood at -50.8 ps, and its global routing converges with no overflow in about 37 minutes. Its design repair stopped on a router error, GRT-0183, because the repair had put a long-wire buffer inside a context SRAM and routed its new net at once; without the resistance-aware layer choice the stage ran through but began its setup repair at -419.9 ps. The design repair now keeps the global routes' parasitics of the nets it leaves and estimates its new nets without routing them; so set up it found 637 nets over the slew limit with its margin, but the legalization after it crashed because the router had not been told of the new nets, and the seventh start, with the repair inside an incremental round of its own, was running at this landing (runs/trial-20.rst). A probe on trial 19's routed database traced the router's patch to the packet buffer's write bus: lane k of both SRAM rows takes its write data from the same drivers, by the west edge for lanes 0 to 5, so the north row's buses cross the die with 1,282 buffers, 51 of them in the patch at the mouth of a channel between context SRAMs (runs/trial-19.rst). Since the freeze, two RTL changes were made for trial 8's misses: synthesis keeps the RTL's register names (runs/rtl-names.rst), and the ports close through reset synchronizers of their own (runs/port-resets.rst).

## Targets and results

Figures name the run that made them. "signoff-t8" is the whole sign-off run on trial 8's routed database; figures of trials 9 to 18 come from the flow's own stage reports, or from probes on a stage's database outside the flow, before detailed routing; they use placement parasitics unless the row says global-route parasitics.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 | routed: WNS -132.4 ps, 2,628 endpoints failing, -96.45 ns (trial 18, signoff-t18nr); -45.4 ps, -4.76 ns after flavor swaps on the flow's extraction (trial 18, probe vt18); -151.3 ps, 1,783 endpoints, -46.94 ns (trial 19 before repair, t19nr-layout); -72.3 ps, 419 endpoints, -4.53 ns after the repair stage (trial 19, t19r5, best so far; t19r4 -72.4 ps); -1.354 ns, 13,162 endpoints (signoff-t8); after the tree: -169.9 ps (trial 18), -54.9 ps (trial 19); after the global route stage's repair: -4.7 ps on the platform's estimate (trial 18), -2.8 ps on the fitted estimate (trial 19) | -154.6 ps, 2,683 endpoints (signoff-t18nr-eco); -154.2 ps, 2,685 endpoints with the wires over its new cells rerouted (eco-t18fix, t18fix-eco-layout) |
| fabric clock at SS, setup | 500 MHz | met (signoff-t18nr) | met (signoff-t18nr-eco) |
| hold | slack at least 0 at every corner | routed: +9.3 ps at SS, -2.5 ps at FF on 3 endpoints (trial 18, signoff-t18nr); -11.0 ps at FF on 31 endpoints (trial 19 before repair, t19nr-layout); -2.8 ps at FF on 5 endpoints behind scan_in[4] after the repair stage (t19r5; t19r4 also -0.6 ps at TT); -0.305 ns at SS, -0.170 ns at FF (signoff-t8); after the global route stage's repair +30.3 ps at SS, +2.7 ps at FF (trial 19) | -2.5 ps at FF on the base's 3 endpoints (signoff-t18nr-eco) |
| port-register skew | at most 50 ps | 54.6 ps at SS, 52.6 ps at TT, 52.8 ps at FF, 2 of 2,108 registers over (t19r5w; the same before repair, t19nr-layout); 63.5 ps at SS (trial 18, signoff-t18nr); 149.6 ps (signoff-t8) | not reported (signoff-t18nr-eco stopped) |
| slew and capacitance | the Liberty limits and 320 ps of slew | 535 slew misses at SS and 1 capacitance miss (trial 18, signoff-t18nr); 1,349 slew misses at SS before repair (trial 19, t19nr-layout); 1,336 slew misses at SS and no capacitance miss after the repair stage, which no longer runs design repair (t19r4) | 535 slew misses and the base's capacitance miss (eco-t18fix, t18fix-eco-layout) |
| idle ACK latency | at most 14 cycles | 13 cycles (signoff-t18nr bench) | 13 cycles (make eco-bench) |
| transmit throughput | 512 Gb/s | 512 Gb/s (signoff-t18nr bench) | 512.00 Gb/s (make eco-bench) |
| read-response delay spread under load | none set, stated for the customer | 45 cycles, deviation 8.11 (bench workload run) | 51 cycles, deviation 8.72 (make eco-bench) |
| coverage | 90% of lines and branches | 7 of 7 items (signoff-t18nr); 100% of lines, 99.58% of branches at freeze | 7 of 7 items (signoff-t18nr-eco-src) |
| mutants caught | 85% of 30, 70% of 20 in control | 2 of 2 items (signoff-t18nr); 28 of 30, 15 of 20 (signoff-t8) | 2 of 2 items (signoff-t18nr-eco-src) |
| cells | about 50,000 (ceiling 150,000 synthesized) | 133,470 synthesized; 154,640 after global route and detailed route (trial 18); 153,952 after global route (trial 19) | 41 added to t19r5's, none removed, moved or resized (eco-t19, make eco-compare); the same on trial 18's |
| die outline | 82,756 to 82,758 um2 | 82,756.8 um2, 405.432 x 204.12 um (signoff-t18nr) | the same outline |
| starting utilization | 52% | 51.94% (t19r5 and trial 18, make check-final) | the same |
| SLVT share | at most 35% | 12.52% after the repair stage (t19r5, make check-final); 7.08% (trial 18) | not counted |
| static IR drop | 3% per rail | met: VDD 2.74% (17.2 mV), VSS 2.57% (16.2 mV) (trial 19 after the repair stage, t19r5w); VDD 5.37%, VSS 5.78% on trial 18's grid (signoff-t18nr) | VDD 5.37%, VSS 5.78%, the base's (eco-t18fix, t18fix-eco-layout) |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 (trial 18, 2,037,699 um with 29% on M6 and M7) | the same |
| DRC | no class beyond a stock block's | no marker judged in 173 windows; 233,149 markers of 17 rules that stock blocks break too (trial 18, signoff-t18nr); 4 M4.S.2 markers judged, all in the router's patch (trial 19 before repair, t19nr-layout); over 47,000 judged markers where the GDS had lost wire stubs (t19r4); 10 judged markers, 6 in the router's patch and 4 corner-spacing markers in the repair windows' regions (t19r5) | 12 corner-spacing markers on M2 and M3 where the ECO was routed, which the base does not have (eco-t18fix, t18fix-eco-layout) |
| LVS | clean | 2 shorts to VDD and VSS, left by the detailed route (trial 18, signoff-t18nr; the kit has no LVS deck); 5 shorts between signal nets in the router's patch (trial 19 before repair, t19nr-layout); 9 shorts and 31 wire stubs missing from the GDS (t19r4); 3 shorts, 2 of them in the router's patch, and no stub missing (t19r5) | 2 shorts, the base's (ECO built again with the wires over its new cells rerouted, run eco-t18fix, checked by t18fix-eco-lvs); 10 before that change (signoff-t18nr-eco) |
| power | none set | 210.38 mW at SS on the sign-off workload (signoff-t18nr) | not recorded |
| scan shift on the final netlist | every chain | 16 chains, 36,295 flops, no mismatch (t19r5 and trial 18, make scan-shift) | 16 chains, 36,303 flops, no mismatch (eco-t19, make eco-scan-shift; also on trial 18's ECO) |
| control outputs after reset | none unknown | 9 of 9 known (trial 18, make four-state) | not run |

The cell count is 2.7 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count.

## RTL freeze

The RTL is frozen at commit c72cac1. Its synthesized netlist (trial 8) has 133,921 cells and 22,683.17 um2 of cell area, which with the 22 macros' 19,662.72 um2 fills 52.0% of a core of 403.272 x 201.96 um (81,445 um2), in a die of 405.432 x 204.12 um. The flow now takes that frozen cell area (`FROZEN_CELL_AREA_UM2` in flow/config.mk) in place of the measured one, so the outline stays put through the ECO revision; it gives the same outline as the measured area did. At freeze the bench passed with 100% of lines and 99.58% of branches covered (sign-off run lead_src7; CI runs the coverage check at every stop), and the functional setup slack after placement was -3.31 ps with ideal clocks (trial 8). The setup misses after the clock tree are traced in runs/trial-8.rst to the tree's clock gates, skew and SRAM clock lead; no RTL change was made for them.

Since the freeze, synthesis maps the RTL's arrays to word registers before its memory passes, so that every register keeps its RTL name (runs/rtl-names.rst). The synthesized netlist then has 133,470 cells and 22,655.60 um2; the frozen cell area still sets the outline. The west readies and `tx_tvalid` now close through reset synchronizers of their own by their pins, because the core synchronizer in the middle of the die missed the output budget of `atomic_ready` by 179 ps (commit a0d3ee7, runs/port-resets.rst); the ports' behaviour is unchanged, and the bench passes 12 of 12 runs.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and global placement with the scan chains, then the constraint checks in all three modes, the floorplan and scan-chain check, `signoff run --early` on the global placement, the four-state simulation of the synthesized netlist, and each of the project's checks against its planted bad input. On the global placement the floorplan check leaves the placement's legality and the cells' supply pins to the later stages, and checks the grid in the floorplanning mode of `check_power_grid`. A clean clone of commit 89f2ce6 ran `.ci/run` with an empty HOME in 22.8 minutes on the idle build machine, against the aim of 20, one of commit 4b2aa51 in 31.4 minutes beside a detailed route and a routing probe, one of commit b33ed8c in 29.3 minutes beside a sign-off run, one of commit ee72355 in 34.3 minutes beside a detailed route, one of commit ee70ba2 in 33.2 minutes beside the repair stage of trial 19 and runs on the ECO database, one of commit 6735782 in 38.8 minutes beside the same, one of commit 8e494dd in 38.8 minutes beside two repair-stage runs, a sign-off run and a global route, and one of commit dd1a882 in 36.8 minutes beside a sign-off run and a global route.

`make signoff` builds the flow to GDS, writes the IR sources, runs the whole `signoff run signoff/lomami_rrp.toml`, the project's own checks (scan shift simulation, four-state simulation, final-database check) and builds the hand-off views with their port check (`make handoff handoff-check test-handoff-check`, views in build/lomami_rrp/handoff/). It then builds the ECO revision from the base's final database and runs its sign-off, the comparison of the two databases and the ECO netlist's scan shift simulation, and builds its hand-off views in build/lomami_rrp_eco/handoff/ (`make signoff-eco`). It has not yet been run from a clean checkout. The stages are `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route` (detailed routing, then the repair after routing on extracted parasitics, with the changed nets routed again in windows as the ECO routes its own, then fill) and `final`. Detailed routing, and the reroute in the repair stage after it, run on a pinned 8 threads with jemalloc in place of glibc's allocator. Trial 8's route, on 14 threads with glibc, grew to 47.8 GB and needed a swap file added outside the repository; trial 13's, on 8 threads with glibc's arenas capped at two, reached 36.8 GB in its first round but spent most of its time waiting on the allocator.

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

Every failing sign-off check has a row in signoff/pending with its figure, its cause and what has been done since.

- Setup: the best signed-off figure is -72.3 ps at SS on 419 endpoints (trial 19 after the repair stage, t19r5; -72.4 ps on 420 in t19r4's whole run), against -132.4 ps on trial 18 (signoff-t18nr). The worst paths are clock-gate enables behind chains of placement and long-wire buffers, at up to 237 ps of slew. Three different attempts have missed it (trials 18 and 19 and the repair stage). The global route stage's estimate had no wire resistance on four layers (runs/trial-19.rst), so its repair never saw the misses that routing then showed; trial 20 is the first build with that fixed, and its global route stage has not yet ended: its design repair stopped on GRT-0183 at a long-wire buffer inside a context SRAM, and now routes none of its new nets (runs/trial-20.rst).
- Hold at FF: -2.8 ps on 5 endpoints behind scan_in[4] (t19r5), which has no buffer of its own: buffer_ports runs before the chains are stitched. The chains now get a buffer by each scan input, from trial 20's placement on; sign-off's port-buffer rule fails on the same port.
- Slew: 1,336 pins over 320 ps at SS (t19r5w), half of them on the scan enable's tree; the repair stage no longer runs design repair, and trial 20's global route stage repairs slew on the corrected estimate with a 10% margin.
- Routing: the detailed route leaves a patch of about 60 markers (trial 19 at (140 to 150, 110 to 120) um), whose window in the repair stage ended worse (294 and 327 markers) and now keeps the old wires; on t19r5 sign-off's routing check finds 134 rule markers, 106 of them in the patch, and LVS 3 shorts (t19r5w). The patch lies at the mouth of the channel between two context SRAMs, where 51 long-wire buffers of the north packet-buffer SRAMs' write bus stand among 78% cell density and 21 pins a square micron (runs/trial-19.rst); moving that bus or those SRAMs is a floorplan change that has not been tried. The detailed route takes 5:16 and peaks at 46 to 47 GB in its first three rounds at 8 threads, which leaves no memory to spare; its later rounds run at about 5.5 GB, most of them on one thread.
- Port-register skew: 54.6 ps at SS on t19r5 (t19r5w), as before repair, with 2 of 2,108 registers over 50 ps, both late; 63.5 ps on trial 18 (signoff-t18nr).
- The window route does not see corner spacing against held wiring: the ECO database eco-t18fix has 12 such markers (runs/eco-trial-18.rst). A check with the router's own checker finds them, but rerunning passes to clear them did not converge within the machine's memory; it is not in the flow.
- Run time: the flow from a clean checkout to sign-off does not fit a session. Trial 19 took about 2 minutes to floorplan, 16 to place, 32 for the tree, 1:13 for the global route stage, 5:16 for the detailed route at 47.2 GB, about 1:30 for the repair stage with its windows, fill and GDS (t19r5), and about 1:40 for sign-off's layout checks. `make signoff` from a clean checkout has not been run.
- runs/signoff.csv still holds trial 18's power and setup figures, so sign-off's record check fails on t19r5 until a run with `--record` renews them.
- The ECO revision was built from trial 19's final database (eco-t19): 41 cells added, none moved, its window routed without a marker in one pass of three rounds, and `make eco-compare`, `make eco-scan-shift`, its hand-off views and sign-off's frozen and equiv checks pass (runs/eco-trial-19.rst). Its whole sign-off run was stopped twice for memory and has not been made; on trial 18's final database the ECO's setup was -154.2 ps (eco-t18fix). No release has been made.
- The rtl check passes with 215 of 111,643 compare points resting on 20,000 random cycles instead of a proof. The project's final check leaves the scan ports out of the port-register set, since scan_en reaches every scan flop.
