# Lomami-RRP

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It classes every parsed request against its queue pair's context, returns a verdict to the receive transport, and sends ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. The block is `lomami_rrp`, one flat ASAP7 design at 1.0 GHz with 22 SRAM macros: four context banks and two replay-log banks of `fakeram_256x128`, and a 32 KB packet buffer of sixteen `fakeram_256x64`. The NIC carries two copies.

![placed trial 3, cells and macros on M1 and M4 with the channel blockages](runs/trial-3-placement-small.png)

The block is not signed off. It has been taken through placement; clock tree, routing and GDS are still to come.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| core clock at SS, setup | 1.0 GHz, WNS at least 0 (placement goal -50 ps) | WNS -177.99 ps, TNS -27.9 ns after placement | trial-3 |
| fabric clock at SS, setup | 500 MHz | met after placement (worst +212.8 ps) | trial-2 |
| hold at FF | slack at least 0 | not run (needs the clock tree) | |
| idle ACK latency | at most 14 cycles | 13 cycles | sign-off bench, commit 182382d |
| mutants caught | 85% of 30, 70% of 20 in control | 26 of 30, 16 of 20 | sign-off mutants, runs/mutants.rst |
| transmit throughput | 512 Gb/s | 512 Gb/s | sign-off bench, commit 99e9c90 |
| cells | about 50,000 | 161,974 at `ORDER_ENTRIES` 48, 138,822 at 32 | trial-2, trial-3 |
| macro area | 19,662 um2 | 19,663 um2 | trial-3 |
| starting utilization | 52% | 52.00% (82,349 um2 of core) | trial-3 |
| SLVT share | at most 35% | 5.9% | trial-3 |
| static IR drop | 3% per rail | not run | |
| routing layers | signals M1 to M7, power M8 and M9 | set in the flow, not routed yet | |

The cell count is 2.8 times the plan's, because the state the plan asks for is held in flip-flops (runs/trial-1.rst). `ORDER_ENTRIES` is therefore 32, the allowed size nearest the planned count. Trial 3, with 32 entries and the rebuilt selection loop, has 23,152 fewer cells than trial 2 at 48 (runs/trial-3.rst).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs `signoff run signoff/lomami_rrp.toml --only lock,design,bench,mutants`, synthesis, floorplan and placement, the constraint and floorplan checks on the placed database, `signoff run --early` on it, and the floorplan check against a planted bad floorplan. Other targets: `make synth`, `make floorplan`, `make place`, `make model` (the Murphi models, outside CI) and `make -f tb/bench.mk bench` (the bench without sign-off).

Tools the project needs, all installed on the build machine: the `signoff` command, which is the project's sign-off; OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform; Yosys with `read_slang`; Verilator 5; rumur for `make model` (Debian package `rumur`); Python 3 with PyYAML for the flow's scripts.

## Documents

- doc/specification.rst: the design, floorplan and clocking
- doc/interface.rst: ports, formats, registers and the rules at every port
- doc/integration.rst: notes for chip integration
- doc/design_review.rst: review findings, their fixes and the runs that cover them
- doc/models.rst: the Murphi models and what they decided
- runs/: the table of runs, a record of each run that decided something, and the mutant survivors

## Open

- Timing after placement is 178 ps short (trial-3). The worst path is now in the context write-back queue's free count, which is the next RTL change.
- Scan flops are mapped in synthesis rather than swapped by a database script after the floorplan (doc/specification.rst, Test), and the chains are not stitched. The clock tree, routing, GDS, the whole sign-off run and the ECO revision are still to come.
- CI takes about 40 minutes through placement and the checks on 8 threads, against an aim of 20. Global placement and the flow's metric reports take most of it.
- No congestion summary has been committed yet: global routing has not been run in the flow.
