# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

## Status

The block is not signed off. Two revisions are built from one RTL: the base revision `lomami_rrp`, in which read payload wins every write slot of the packet buffer, and the ECO revision `lomami_rrp_eco`, in which an ACK or atomic header that has waited 8 cycles takes the next slot (doc/integration.rst, Revisions).

No layout of the current RTL has been signed off or handed over. The last finished layout is trial 19 after the repair stage (t19r5, commit 8e494dd) with its ECO (eco-t19): both were routed to GDS, t19r5's whole sign-off run t19r5w ended SIGNOFF FAIL with 21 checks passed, and both revisions' hand-off views were built. That netlist and GDS are of the RTL before commits 3f0d385 and 726c5cd and lack both of their mends, and those views carry no final chain order.

The layout that the flow builds from the current RTL is t27b (trial 27's macro rows, commit 564546e; buffer bank 1 across the band from bank 0, doc/specification.rst, Floorplan). It routed with no router violation. Its whole sign-off run, t27b-w, had not ended when its session did, and its databases, report and hand-off views were lost with the build machine, which was then replaced. The checks it had printed are in runs/trial-27.rst, and each miss among them stands in signoff/pending with its figure and run. The rebuilds t27c and t27d, main's flow from an empty build folder on each of the two machines that followed, repeated t27b's tree and global route stages figure for figure (runs/trial-27.rst). Each one's detailed route was stopped at the end of a session, since the stages from synthesis to the final database take longer than a session on this kind of machine, and the route starts again from t27d's global route database while that build folder is still on the machine. The figures below are of t27b where a t27b run is named, and of t19r5 where t27b's were not kept. Build databases stay on the machine that made them, so a replaced machine starts again from synthesis.

The ECO stage (flow/scripts/eco.tcl) finds the gates that it changes by their Boolean function over the arbiter's signals, not by their cell types. On t27c's and t27d's tree-stage databases its edit added 40 cells, moved none and passed sign-off's equiv check against the patched synthesis (`make eco-netlist`, runs t27c-eco-netlist and t27d-eco-netlist), and so did its edit of a copy of t27c's in which the gates at its points had been rebuilt in other forms, with a twin of the payload request added (`make test-eco-forms`, run t27c-eco-forms). The ECO revision has no layout of the current RTL yet, since its stage starts from the base's final database (runs/eco-trial-27.rst).

![t27b's global route database, drawn by make picture: standard cells grey, macros blue, pin channels red](runs/trial-27-grt-small.png)

t27b's final database has no committed picture. Trial 19 after the repair stage:

![trial 19 after the repair stage, final database of t19r5 drawn by make picture: standard cells grey, macros blue, pin channels red](runs/trial-19-final-small.png)

A clock trim for each SRAM is kept outside the flow as runs/trial-23.patch and runs/trial-24.patch, which apply to commit 7f81040 (runs/trial-23.rst).

## Targets and results

Figures marked *estimate* rest on the SRAMs' timing view, which is typical only (0.7 V, 25 C) and is used at every corner, so every path through a macro is timed at typical there. The ECO revision's layout figures are those of the ECOs of trials 18 and 19, of the RTL before the PadCnt and AHB reset mends, where the column names no t27c run.

| Target | Specification | Base revision | ECO revision |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 | -83.9 ps on 14 of 79,718 endpoints, -0.238 ns in all, *estimate* (t27b-w); met at TT and FF | -154.2 ps on 2,685 endpoints, *estimate* (ECO of trial 18, t18fix-eco-layout); the ECO of t19r5 has no slack run |
| fabric clock at SS, setup | 500 MHz | met (t27b-w) | met (signoff-t18nr-eco) |
| hold | slack at least 0 at every corner | -3.2 ps at FF on 1 endpoint behind scan_in[13], *estimate*; met at TT and SS; removal -0.7 ps at FF in the shift mode, at the core reset's synchronizer (t27b-w) | -2.5 ps at FF on 3 endpoints, *estimate* (t18fix-eco-layout) |
| port-register skew | at most 50 ps | 46.4 ps at SS, 35.4 ps at FF, *estimate* (make check-final on t27b, run t27b-own); sign-off's clocks check of t27b did not report; 54.6 ps at SS on trial 19 (t19r5w) | not run |
| slew and capacitance | the Liberty limits and 320 ps of slew | 109 slew misses at SS, 106 at TT, 124 at FF; no capacitance miss (t27b-w) | 535 slew misses and 1 capacitance miss (t18fix-eco-layout) |
| idle ACK latency | at most 14 cycles | 13 cycles (bench, latency run, run bench-726c5cd) | 13 cycles (make eco-bench, latency run, run eco-bench-726c5cd) |
| transmit throughput | 512 Gb/s | 512.00 Gb/s (bench, workload run, run bench-726c5cd) | 512.00 Gb/s (make eco-bench, workload run, run eco-bench-726c5cd) |
| read-response delay spread under load | none set, stated for the customer | 51 cycles, deviation 8.15 (run bench-726c5cd) | 48 cycles, deviation 8.60 (run eco-bench-726c5cd) |
| coverage | 90% of lines and branches | 100% of lines, 99.59% of branches (CI run of a clean clone of 726c5cd) | 7 of 7 items (signoff-t18nr-eco-src) |
| mutants caught | 85% of 30, 70% of 20 in control | 27 of 30 and 15 of 20 (the same run; survivors in runs/mutants.rst) | 2 of 2 items (signoff-t18nr-eco-src) |
| cells | about 50,000 (ceiling 150,000 synthesized) | 133,538 synthesized (trial 22, the current RTL); 153,199 after global route (t27b, t27c) | 40 added to t27c's tree-stage database, none moved (make eco-netlist, run t27c-eco-netlist); 41 added to t19r5's, none removed, moved or resized (eco-t19, make eco-compare) |
| die outline | 82,756 to 82,758 um2 | 82,756.8 um2, 405.432 x 204.12 um | the same outline |
| starting utilization | 52% | 51.97% (make check-final on t27b, run t27b-own) | the same |
| SLVT share | at most 35% | 13.82% (make check-final on t27b, run t27b-own) | not counted |
| static IR drop | 3% per rail | both rails within 3% (t27b-w, figures not kept); VDD 2.74% (17.2 mV), VSS 2.57% (16.2 mV) on trial 19 (t19r5w) | VDD 5.37%, VSS 5.78% on trial 18's grid (t18fix-eco-layout) |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7 | the same |
| routing | no marker, no open, no short | no violation left by t27b's detailed router after 8 rounds (runs/trial-27.rst); sign-off's routing check of t27b did not report; 134 rule markers and 24 shorts on trial 19 (t19r5w) | not run on the ECO of t19r5 |
| DRC | no class beyond a stock block's | passed (t27b-w) | 12 corner-spacing markers on M2 and M3 by the ECO's new cells (t18fix-eco-layout) |
| LVS | clean | passed (t27b-w) | 2 supply shorts (t18fix-eco-lvs) |
| power | none set | t27b-w's figure not kept; 217.97 mW at SS on the sign-off workload on trial 19 (t19r5w) | not recorded |
| scan shift on the final netlist | every chain | 16 chains, 36,310 flops, no mismatch (make scan-shift on t27b, run t27b-own) | 16 chains, 36,318 flops, no mismatch on the ECO's netlist edit of t27c's tree-stage database (run t27c-eco-netlist-scan); 16 chains, 36,303 flops on eco-t19 |
| control outputs after reset | none unknown | 9 of 9 known (make four-state, run t27b-own) | not run |

The cell count is 2.7 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count.

## RTL

The RTL was frozen at commit c72cac1. Its synthesized netlist (trial 8) has 133,921 cells and 22,683.17 um2 of cell area, which with the 22 macros' 19,662.72 um2 fills 52.0% of a core of 403.272 x 201.96 um (81,445 um2), in a die of 405.432 x 204.12 um. The flow takes that frozen cell area (`FROZEN_CELL_AREA_UM2` in flow/config.mk) in place of the measured one, so the outline stays put through every change below and the ECO revision.

Changes since the freeze:

- a0d3ee7: the west readies and `tx_tvalid` close through reset synchronizers of their own by their pins (runs/port-resets.rst).
- Synthesis maps the RTL's arrays to word registers before its memory passes, so that every register keeps its RTL name (runs/rtl-names.rst).
- 3f0d385 and 726c5cd: read responses carry PadCnt and zero pad bytes (InfiniBand Architecture Specification, Volume 1, Base Transport Header), and the AHB slave holds an address phase that arrives on the first or second `fabric_clk` edge after `fabric_rst_n` rises and stretches its data phase until it has left reset. The bench's `padding` and `fabric_reset` tests, which run after the `sequence` and `resets` tests, fail on the RTL before these commits.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and global placement with the scan chains, then the constraint checks in all three modes, the floorplan and scan-chain check, `signoff run --early` on the global placement, the four-state simulation of the synthesized netlist, and each of the project's checks against its planted bad input. On the global placement the floorplan check leaves the placement's legality and the cells' supply pins to the later stages, and checks the grid in the floorplanning mode of `check_power_grid`. A clean clone of commit 564546e ran `.ci/run` with an empty HOME in 32.1 minutes, niced, beside two global route stages, against the aim of 20; on an idle machine of the kind before, commit 89f2ce6 took 22.8 minutes.

`make signoff` builds the flow to GDS, writes the IR sources, runs the whole `signoff run signoff/lomami_rrp.toml`, the project's own checks (scan shift simulation, four-state simulation, final-database check) and builds the hand-off views with their port check (`make handoff handoff-check test-handoff-check`, views in build/lomami_rrp/handoff/). It then builds the ECO revision from the base's final database and runs its sign-off, the comparison of the two databases and the ECO netlist's scan shift simulation, and builds its hand-off views in build/lomami_rrp_eco/handoff/ (`make signoff-eco`). It has not been run here from a clean checkout to its end, since it takes longer than a working session. The stages are `make synth`, `floorplan`, `global-place`, `place`, `cts`, `global-route`, `route` (detailed routing, then the repair after routing on extracted parasitics, with the changed nets routed again in windows as the ECO routes its own, then fill) and `final`. Each stage is redone when the content of its inputs changes. Detailed routing runs on a pinned 14 threads for 16 rounds, and the reroute in the repair stage after it on a pinned 8, both with jemalloc in place of glibc's allocator. The detailed router peaks at 46 to 48 GB in its first three rounds on either count, so it runs alone.

Stage times of t27b, on the current machine: floorplan 2 minutes, placement 20, tree 43, global route stage 1:39 with its repair (runs/runs.rst). On the machine before it, which ran the same stages in about twice the time, trial 25's detailed route on 14 threads took 3:45 to the end of its round 9 with 1,190 markers left (runs/trial-25.rst); trial 19's repair stage with its windows, fill and GDS took about 1:30 and sign-off's layout checks about 1:40.

The ECO revision: `make eco-src` applies eco/rtl.patch and eco/tb.patch to a copy of the RTL and bench in build/eco/src, `make eco-bench` runs its bench, and `make eco-bench-test` shows each revision's buffer-arbitration check failing on the other revision's RTL and on an arbiter whose headers go after 7 cycles. `make eco-netlist` runs the ECO's netlist edit on the tree stage's database, compares it with that database and proves it with sign-off's equiv check, and `make test-eco-forms` does the same on a copy whose gates at the ECO's points are rebuilt in other forms (tests/cases/eco_forms.tcl). Other targets: `make picture`, `make model` (the Murphi models, outside CI) and `make -f tb/bench.mk bench` (the bench without sign-off).

Tools the project needs, all installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog (Debian package `iverilog`) for the four-state simulation; `patch` for the ECO revision's copy; jemalloc (Debian package `libjemalloc2`) for the detailed router; KLayout for the GDS and the layout pictures; rumur for `make model` (Debian package `rumur`); Python 3 with PyYAML for the flow's scripts.

## Documents

- doc/specification.rst: the design, floorplan and clocking
- doc/interface.rst: ports, formats, registers and the rules at every port
- doc/integration.rst: notes for chip integration and the hand-off views
- doc/design_review.rst: review findings, their fixes and the runs that cover them
- doc/models.rst: the Murphi models and what they decided
- runs/: the table of runs, a record of each run that decided something, and the mutant survivors

## Open

- Sign-off of the current RTL's layout: t27b's whole run (t27b-w) ended with its session before the clocks, routing, antenna, sdc, constrained, exceptions, levels, goals, faults, record, rebuilt and frozen checks reported, and nothing of it was kept but what it printed (runs/trial-27.rst). The rebuild t27d has reached its global route database, and its detailed route is still to run. Its whole run with `--record`, its scan shift simulation and its hand-off views are still to come, and the rows of signoff/pending that rest on t19r5w (port-register skew, routing shorts) stay until that run reads them. The ECO revision of the current RTL is then built from t27d's final database, with its comparison, sign-off and views.
- Setup at SS: -83.9 ps on 14 endpoints on t27b (t27b-w, an estimate), from u_order_table.kind_q[6][0] to claim_hit, which neither the global route stage's repair nor the repair stage after routing reached; after the tree stage the worst path to it had its launch clock through a clock-gate copy, 148 ps after the capture clock (runs/trial-27.rst).
- Hold at FF: -3.2 ps on 1 endpoint behind scan_in[13] (t27b-w, an estimate).
- Removal in the shift mode at FF: -0.7 ps at the RESETN pin of u_east_reset.stages[1], behind core_rst_n (t27b-w). The flow gives the reset pins the shift mode's hold relation so that its hold repair meets removal there, and after the repair stage after routing this pin stayed 0.7 ps short.
- Slew: 109 pins over 320 ps at SS, 124 at FF, the worst on scan-enable pins (t27b-w). The repair stage after routing runs no design repair.
- The ECO stage needs each point's function on a net of its own: a free offer merged into the gate that uses it, say, stops the stage. Its padding of the new cells misses the 8 age registers, whose escaped names get_cells does not find (STA-0349, runs/eco-trial-27.rst). The rows of `lomami_rrp_eco` in signoff/pending come from the ECO of trial 18, and stay until the ECO revision of the current RTL has its own sign-off run.
- The window route does not see corner spacing against held wiring, which leaves corner-spacing markers where an ECO or a repair window routed (runs/eco-trial-18.rst).
- runs/signoff.csv holds trial 18's setup, power and wire-length figures (run signoff-t18nr), so sign-off's record check fails on setup_slack_ns, power_mw and wire_length_um, which stand in signoff/pending, until a whole run with `--record` on the flow's final database renews them. Its bench figures are those of the current RTL (`signoff run --only bench --record`, run bench-rec).
- The rtl check passes with 215 of 111,643 compare points resting on 20,000 random cycles instead of a proof. The project's final check leaves the scan ports out of the port-register set, since scan_en reaches every scan flop.
- No release has been made.
