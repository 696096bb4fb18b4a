# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

![trial 8 after the clock tree: standard cells grey, macros blue, pin channels red](runs/trial-8-cts-small.png)

The block is not signed off. Trial 8 has been placed with its scan chains stitched, taken through the clock tree with hold repaired, and globally routed with no overflow; detailed routing, GDS and a whole sign-off run have not been reached. The RTL is frozen (below).

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 (placement goal -50 ps) | after placement and the flow's repair step: WNS -3.31 ps, TNS -4.6 ps (functional mode, ideal clocks); after the clock tree, before setup repair: WNS -293.2 ps, TNS -320.8 ns | trial-8 |
| fabric clock at SS, setup | 500 MHz | met after placement | trial-8 |
| hold at FF | slack at least 0 | +9.9 ps after the tree and 6,201 hold buffers (placement parasitics) | trial-8 |
| idle ACK latency | at most 14 cycles | 13 cycles | sign-off bench lead_t7, commit c72cac1 |
| transmit throughput | 512 Gb/s | 512 Gb/s | sign-off bench lead_t7, commit c72cac1 |
| coverage | 90% of lines and branches | 100% of lines, 99.58% of branches | sign-off lead_src7, commit c72cac1 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | sign-off lead_src7, commit c72cac1 |
| cells | about 50,000 (ceiling 150,000 synthesized) | 133,921 synthesized; 143,917 placed, 161,466 after the tree | trial-8 |
| macro area | 19,662 um2 | 19,663 um2 | trial-8 |
| starting utilization | 52% | 52.0% (81,445 um2 of core, 403.3 x 202.0 um) | trial-8 |
| SLVT share | at most 35% | 6.2% after placement | trial-8 |
| global-route overflow | none | 0 (38.95% usage, 2,760,470 um of wire) | trial-8 |
| static IR drop | 3% per rail | not run | |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow; only global routing has run (M2 to M7) | trial-8 |

The cell count is 2.7 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count.

## RTL freeze

The RTL is frozen at commit c72cac1. Its synthesized netlist (trial 8) has 133,921 cells and 22,683.17 um2 of cell area, which with the 22 macros' 19,662.72 um2 fills 52.0% of a core of 403.272 x 201.96 um (81,445 um2), in a die of 405.432 x 204.12 um. The flow now takes that frozen cell area (`FROZEN_CELL_AREA_UM2` in flow/config.mk) in place of the measured one, so the outline stays put through the ECO revision; it gives the same outline as the measured area did. At freeze the bench passed with 100% of lines and 99.58% of branches covered (sign-off run lead_src7; CI runs the coverage check at every stop), and the functional setup slack after placement was -3.31 ps with ideal clocks (trial 8). The setup misses after the clock tree are traced in runs/trial-8.rst to the tree's clock gates, skew and SRAM clock lead; no RTL change was made for them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and placement with the scan chains, then the constraint checks in all three modes, the floorplan and scan-chain check, `signoff run --early` on the placed database, the four-state simulation of the synthesized netlist, and each of the project's checks against its planted bad input.

`make signoff` builds the flow to GDS, writes the IR sources, runs the whole `signoff run signoff/lomami_rrp.toml` and the project's own checks (scan shift simulation, four-state simulation, final-database check); it has not yet been run to its end. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make picture`, `make model` (the Murphi models, outside CI) and `make -f tb/bench.mk bench` (the bench without sign-off).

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

- The placement goal is met in trial 8 (-3.31 ps, runs/trial-8.rst) once the flow's repair step follows detailed placement. Before that step, weak buffers on long nets to the SRAM pins and the write-back queue's search hit were up to 119 ps short.
- The clock tree (trial 8) leaves setup at -293 ps: clock gates sit high in the tree, registers arrive over 130 ps at SS, and the SRAM clock lead chosen at FF grows to as much as 189 ps at SS (design review R12). Setup repair after the tree is off, because it did not converge against those. The tree needs gates near their leaves and less skew before repair can close it.
- Hold after the tree is met with placement parasitics, after 6,201 hold buffers; the chains are reordered by clock leaf after the tree, and 1,662 scan hops between leaves still needed buffers.
- Trial 8's global route ran without the stage's timing repair (to save time), so its slack with routed parasitics is not known. Detailed routing, fill, GDS, IR drop and the whole sign-off run in both modes have not been reached, so no sign-off check beyond the source checks and `--early` has a result, and signoff/pending has no rows yet.
- RTL freeze, the ECO revision and the hand-off views are still to come.
- CI takes about 55 minutes, against an aim of 20. Placement and its repair step take most of it.
