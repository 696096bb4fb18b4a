# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

![placed trial 6: standard cells grey, macros blue, pin channels red](runs/trial-6-placement-small.png)

The block is not signed off. It has been placed with its scan chains stitched, and the clock tree and global route have been tried; detailed routing, GDS and a whole sign-off run have not been reached. The RTL is not frozen.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 (placement goal -50 ps) | WNS -72.45 ps, TNS -2.2 ns after placement (trial-7, with the reset copies: -85.97 ps, -1.2 ns) | trial-6, trial-7 |
| fabric clock at SS, setup | 500 MHz | met after placement | trial-6 |
| hold at FF | slack at least 0 | -13.5 ps after the tree and repair (trial-3 netlist) | probe on trial-3 |
| idle ACK latency | at most 14 cycles | 13 cycles | sign-off bench lead_t7, commit c72cac1 |
| transmit throughput | 512 Gb/s | 512 Gb/s | sign-off bench lead_t7, commit c72cac1 |
| coverage | 90% of lines and branches | 100% of lines, 99.58% of branches | sign-off lead_src7, commit c72cac1 |
| mutants caught | 85% of 30, 70% of 20 in control | 28 of 30, 15 of 20 | sign-off lead_src7, commit c72cac1 |
| cells | about 50,000 (ceiling 150,000 synthesized) | 133,458 synthesized | trial-6 |
| macro area | 19,662 um2 | 19,663 um2 | trial-6 |
| starting utilization | 52% | 52.0% (81,314 um2 of core, 402.6 x 202.0 um) | trial-6 |
| SLVT share | at most 35% | 9.0% | trial-5 |
| global-route overflow | none | 9 (trial-3 netlist) | probe on trial-3 |
| static IR drop | 3% per rail | not run | |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow; only global routing has run | probe on trial-3 |

The cell count is 2.7 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,coverage,mutants` beside synthesis, floorplan and placement with the scan chains, then the constraint checks in all three modes, the floorplan and scan-chain check, `signoff run --early` on the placed database, the four-state simulation of the synthesized netlist, and each of the project's checks against its planted bad input.

`make signoff` builds the flow to GDS, writes the IR sources, runs the whole `signoff run signoff/lomami_rrp.toml` and the project's own checks (scan shift simulation, four-state simulation, final-database check); it has not yet been run to its end. Other targets: `make synth`, `make floorplan`, `make place`, `make cts`, `make route`, `make final`, `make picture`, `make model` (the Murphi models, outside CI) and `make -f tb/bench.mk bench` (the bench without sign-off).

Tools the project needs, all installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; Icarus Verilog (Debian package `iverilog`) for the four-state simulation; KLayout for the GDS and the layout pictures; rumur for `make model` (Debian package `rumur`); Python 3 with PyYAML for the flow's scripts.

## Documents

- doc/specification.rst: the design, floorplan and clocking
- doc/interface.rst: ports, formats, registers and the rules at every port
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review findings, their fixes and the runs that cover them
- doc/models.rst: the Murphi models and what they decided
- runs/: the table of runs, a record of each run that decided something, and the mutant survivors

## Open

- Placed timing is 72 ps short (trial-6) and 86 ps short (trial-7). The core reset's fanout is split into registered copies (commit c72cac1) and no longer appears. Left are the write-back queue's pop decision into its free count (-86 ps in bank 3) and the scan-out paths of the western chains (-82 ps): the chains run in stripes across the core while the scan pins sit at the north-east corner.
- The clock tree (trial-5) leaves clock-gate enables up to 288 ps short after repair, and hold repair on the shift paths stopped at the resizer's buffer limit after 31,370 hold buffers (RSZ-0060), so the stage wrote no database. The chains' order must follow the clock leaves, or be stitched after the tree.
- Global routing of the trial-3 netlist ended with 9 overflows; detailed routing, fill, GDS, IR drop and the whole sign-off run in both modes have not been reached, so no sign-off check beyond the source checks and `--early` has a result.
- RTL freeze, the ECO revision and the hand-off views are still to come.
- CI takes about 45 minutes, against an aim of 20. Placement takes most of it.
