# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

![trial 8 after detailed routing and fill: standard cells grey, macros blue, pin channels red](runs/trial-8-route-small.png)

The block is not signed off. Trial 8, on the frozen RTL, has been taken to a routed, filled database and its GDS, and the whole `signoff run signoff/lomami_rrp.toml` has run on it in both modes (`func` and `shift`): its verdict is SIGNOFF FAIL (run signoff-t8): 22 checks pass, and rtl, ir, drc, slack, clocks and electrical fail, each with its figures and cause in signoff/pending and in runs/trial-8.rst. Its main figures are in runs/signoff.csv. The project's own checks pass: the scan shift simulation and the final-database check on the final database, the four-state simulation on the synthesized netlist.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 | routed: WNS -1.354 ns, 13,162 of 76,338 endpoints failing (-1.095 ns at TT, -0.932 ns at FF); after placement -3.31 ps with ideal clocks | sign-off signoff-t8 on trial-8 |
| fabric clock at SS, setup | 500 MHz | met: no fabric_clk path among the misses | sign-off signoff-t8 |
| hold | slack at least 0 at every corner | routed: -0.305 ns at SS (216 endpoints), -0.170 ns at FF (905) | sign-off signoff-t8 |
| port-register skew | at most 50 ps | core_clk 149.6 ps at SS, 125.0 ps at FF | sign-off signoff-t8 |
| idle ACK latency | at most 14 cycles | 13 cycles | sign-off signoff-t8 (bench, commit c72cac1 RTL) |
| transmit throughput | 512 Gb/s | 512 Gb/s | sign-off signoff-t8 |
| coverage | 90% of lines and branches | 100% of lines, 99.58% of branches | sign-off signoff-t8 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | sign-off signoff-t8 |
| cells | about 50,000 (ceiling 150,000 synthesized) | 133,921 synthesized; 143,917 placed, 161,466 after the tree, 155,034 logic cells in the final database besides 214,141 fill, decap and tap cells | trial-8 |
| macro area | 19,662 um2 | 19,663 um2 | trial-8 |
| starting utilization | 52% | 51.99% (81,445 um2 of core, 403.272 x 201.96 um); 57% after routing | trial-8, make check-final |
| SLVT share | at most 35% | 6.46% in the final database | trial-8, make check-final |
| static IR drop | 3% per rail | VDD 7.82%, VSS 7.04%, both at buffer SRAMs | sign-off signoff-t8 |
| routing layers | signals M1 to M7, power M8 and M9 | signals on M2 to M7, power on M1, M2, M5, M8 and M9; no router marker left after 8 rounds | trial-8 |
| DRC | clean | 180 markers of M6.W.2 and 58 of V7.M7.EN.1 at the power grid's M5-to-M8 via stacks (173 of 861 windows); the router's own check is clean | sign-off signoff-t8 |
| LVS | clean | 7 of 7 items pass (metal and vias traced; the kit has no LVS deck) | sign-off signoff-t8 |
| power | none set | 208.93 mW at SS on the sign-off workload, 164.22 mW of it in the SRAMs, 17.44 mW in the clock network, 5.48 mW leakage | sign-off signoff-t8 |
| scan shift on the final netlist | every chain | 16 chains, 36,340 flops, no mismatch | trial-8, make scan-shift |
| control outputs after reset | none unknown | 9 of 9 known in every cycle (synthesized netlist) | trial-8, make four-state |

The cell count is 2.7 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count.

## RTL freeze

The RTL is frozen at commit c72cac1. Its synthesized netlist (trial 8) has 133,921 cells and 22,683.17 um2 of cell area, which with the 22 macros' 19,662.72 um2 fills 52.0% of a core of 403.272 x 201.96 um (81,445 um2), in a die of 405.432 x 204.12 um. The flow now takes that frozen cell area (`FROZEN_CELL_AREA_UM2` in flow/config.mk) in place of the measured one, so the outline stays put through the ECO revision; it gives the same outline as the measured area did. At freeze the bench passed with 100% of lines and 99.58% of branches covered (sign-off run lead_src7; CI runs the coverage check at every stop), and the functional setup slack after placement was -3.31 ps with ideal clocks (trial 8). The setup misses after the clock tree are traced in runs/trial-8.rst to the tree's clock gates, skew and SRAM clock lead; no RTL change was made for them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and placement with the scan chains, then the constraint checks in all three modes, the floorplan and scan-chain check, `signoff run --early` on the placed database, the four-state simulation of the synthesized netlist, and each of the project's checks against its planted bad input.

`make signoff` builds the flow to GDS, writes the IR sources, runs the whole `signoff run signoff/lomami_rrp.toml` and the project's own checks (scan shift simulation, four-state simulation, final-database check); it has not yet been run from a clean checkout: trial 8 reached GDS through the flow's own steps on a kept build, and the sign-off command and the own checks then ran on it. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make picture`, `make model` (the Murphi models, outside CI) and `make -f tb/bench.mk bench` (the bench without sign-off).

Detailed routing of trial 8 (about 160,000 instances) grew past the 48 GiB of the build machine in its first round and was stopped twice by the kernel; it was started a third time with a 40 GB swap file added (`fallocate`, `mkswap`, `swapon`, outside the repository). `make signoff` needs such a machine. CI stops after placement and needs no swap.

Tools the project needs, all installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog (Debian package `iverilog`) for the four-state simulation; KLayout for the GDS and the layout pictures; rumur for `make model` (Debian package `rumur`); Python 3 with PyYAML for the flow's scripts.

## Documents

- doc/specification.rst: the design, floorplan and clocking
- doc/interface.rst: ports, formats, registers and the rules at every port
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review findings, their fixes and the runs that cover them
- doc/models.rst: the Murphi models and what they decided
- runs/: the table of runs, a record of each run that decided something, and the mutant survivors

## Open

Every failing sign-off check has a row in signoff/pending with its figures; runs/trial-8.rst has the paths and reports behind them.

- Timing after routing (trial 8): setup -1.354 ns and hold -0.305 ns at SS, hold -0.170 ns at FF, 3,939 slew and 28 capacitance misses, port-register skew 149.6 ps. The worst setup path loses 0.95 ns on one detoured net, and the worst slew (2.19 ns) is at the end of a two-pin net; the worst hold path passes an ICGx1 clock gate whose routed gated-clock net has 578 ps of slew. Neither the repair after global routing nor any repair after routing has run yet, and setup repair after the tree is off (LAYOUT_SETUP_REPAIR = 0). The last violations are meant to be fixed by a scripted ECO stage on the routed database, which does not exist yet.
- Static IR drop is 7.82% on VDD and 7.04% on VSS against 3%, worst at the buffer SRAMs: the grid has nothing between the M5 straps and M8.
- The rtl check reports 10,606 registers and 717 SRAM inputs as differing from the RTL; 5,098 registers of the synthesized netlist carry generated names. The equivalence of the final and the synthesized netlist, and the bench on both netlists, pass. The cause is not analysed yet; in a small Yosys test (outside the repository) the flow's synthesis steps named the flops of a two-dimensional array by flattened word and bit (`links[1][4]` for word 1, bit 4), which would not pair with the RTL's names, but that has not been checked on the design.
- DRC: the power grid's via stacks from M5 to M8 break the M6 width and V7 enclosure rules (238 markers in a fifth of the die), and they also carry about 20,000 of the 93,201 markers that sign-off does not judge (runs/trial-8.rst).
- The ECO revision and the hand-off views are still to come.
- Detailed routing needs about 48 GB of memory at this size (above); CI takes about 50 minutes, against an aim of 20.
- The project's final check reports the clock arrival at the port registers, and leaves the scan ports out of that set, since scan_en reaches every scan flop. The SDC sets no clock-path slew limit, so there is no clock-slew check of the project's own; sign-off judges clock slew at TT (signoff/pending).
