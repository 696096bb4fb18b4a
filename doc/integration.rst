Lomami-RRP integration notes
============================

Lomami-RRP (``lomami_rrp``) is the responder side of one RoCEv2 port. It sits between the receive transport, the host-memory atomic engine, the DMA read path and the transmit path of the NIC, and it is one flat ASAP7 block at 1.0 GHz with 22 SRAM macros. The NIC places two copies, one per port. Every figure in these notes is for one copy. The behavior at the ports and registers is in the interface note (doc/interface.rst), and the design behind it is in the specification (doc/specification.rst).

Two revisions are delivered. The base revision (``lomami_rrp``) and the ECO revision (``lomami_rrp_eco``) have the same pins, macros, clock tree and power grid. They differ only in how the buffer's write slots are divided between read payload and headers, which changes response timing under load and nothing else at the ports.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
     - Serves
   * - ``core_clk``
     - 1.0 GHz
     - 10 ns
     - every core-side port, the request pipeline, the buffer and the 22 macros
   * - ``fabric_clk``
     - any frequency from 150 to 500 MHz, asynchronous to ``core_clk``
     - 10 ns
     - the AHB-Lite slave, its registers and ``irq``

The two clocks may come from unrelated sources. Every crossing between them is inside the block, through synchronizers. The lower limit of ``fabric_clk`` holds because each interrupt event crosses as a toggle that keeps its level for 8 ``core_clk`` cycles.

Resets
------

Both resets are active low and asynchronous. Each one asserts at once and is released inside the block on its own clock after two edges, so no timing relation to either clock is needed at the pin. Both clocks must run while a reset is held.

.. list-table::
   :header-rows: 1

   * - Reset
     - Shortest pulse
     - Clears
     - Keeps
   * - ``core_rst_n``
     - 4 ``core_clk`` cycles
     - every core-domain register, the configuration set by command and the counters
     - the fabric side
   * - ``fabric_rst_n``
     - 4 ``fabric_clk`` cycles
     - the AHB slave, IRQ_STATUS, IRQ_ENABLE and RESULT
     - CMD_DATA and the whole core side

When ``core_rst_n`` is asserted, ``req_ready``, ``atomic_ready``, ``rresp_tready`` and ``tx_tvalid`` fall in the same cycle, and a ``tx_`` packet in flight is cut. The DMA read-response side and the transmit sink must therefore take the same ``core_rst_n``, so that both ends of ``rresp_`` and ``tx_`` start again at a packet boundary. After release the block sweeps its context and replay memories for 256 cycles, leaving every QP in state reset, and only then raises the readies and STATUS core ready. Firmware must poll core ready and then write the contexts and the configuration again, because a CMD write ends with ERROR until the sweep has finished.

An AHB master on the same ``fabric_rst_n`` may start its first transfer on the first ``fabric_clk`` edge after release. While the slave is still held in reset, that transfer is taken and stretched with wait states (interface note, Resets).

A core reset also loses the requests that had no verdict yet and the atomics that had no completion yet. The atomic engine must not return, after a core reset, a completion for an atomic whose verdict came before it.

A fabric reset alone does not disturb the core side. A command that the core had already taken runs as written, and the next one waits until the handshake has closed. IRQ_ENABLE is 0 afterwards, so firmware must enable the interrupts again. Both resets together behave as each alone.

Neighbors
---------

Each neighbor must keep the rules below. Every valid/ready port follows the AXI4-Stream rules, so a source never withdraws valid or changes its data before the transfer.

Receive transport (``req_``, ``req_verdict_``):

- It sends one descriptor per parsed request and receives exactly one verdict for each, in request order, within the bound of the interface note (Verdicts). The verdict port has no back-pressure, so every verdict must be taken in the cycle it is valid.
- It takes the same ``core_rst_n`` and ignores verdicts while it is low.
- It acts on the verdict before touching host memory. Only atomics whose verdict is new go to the atomic engine, and a duplicate atomic is never executed.
- It starts the DMA read for every read whose verdict is new or duplicate, because a duplicate read is answered again from fresh DMA data.
- It drops the payload of duplicate sends and writes, and drops out-of-sequence and rejected requests.

DMA read-response side (``rresp_``):

- It delivers each read response packet as one ``rresp_`` packet, with ``{psn, qpn}`` in ``rresp_tuser`` on the first beat.
- The packets of one QP come in the order of that QP's read requests, duplicates included. Packets of different QPs may come in any order.
- ``rresp_tkeep`` is all ones on every beat except the last beat of a read's final packet, where it is a run from byte 0.
- ``rresp_tready`` falls while the buffer is full, or while the bank that the read sequencer is not reading has no free row (interface note, Read-response stream). In the ECO revision it also falls for single cycles under load (see Revisions). A packet whose QP has no read awaiting packets, or whose PSN is not the next one that read awaits, is accepted and dropped, and it is counted as a read-response drop (IRQ_STATUS bit 2).

Atomic engine (``atomic_``):

- It returns one completion for every atomic whose verdict was new, in verdict order, with that request's tag and the 64-bit original value. A completion may come at any time after the verdict.
- A completion whose tag does not match is counted (IRQ_STATUS bit 3), and its value is still used, so the order must hold.

Transmit sink (``tx_``):

- It receives an AXI4-Stream in which every packet is one IB transport packet, from the BTH to the end of the payload, with the local QPN in ``tx_tuser``. It adds the Ethernet, IP and UDP headers and the ICRC.
- ``tx_tvalid`` may fall between packets and inside one. The block reaches one beat per cycle (512 Gb/s) only while ``tx_tready`` is held at 1.

Pins
----

Inside the block, signals use M1 to M7 and the power grid uses M8 and M9. The outline was fixed at RTL freeze (commit c72cac1): a die of 405.432 x 204.12 um around a core of 403.272 x 201.96 um. The supply bumps that sign-off's IR check assumes are listed in signoff/lomami_rrp.sources.toml: one 16 um pad for each rail every 50 um, on the rail's M9 straps, the two lattices interleaved.

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
   * - west
     - M4, M6
     - from north to south, ``req_``, ``req_verdict_``, ``atomic_`` and ``rresp_``
   * - east
     - M4, M6
     - ``tx_``
   * - north
     - M5, M7
     - ``ahb_``, ``irq``, ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``, with ``core_clk``, ``fabric_clk``, ``core_rst_n`` and ``fabric_rst_n`` in the middle
   * - south
     -
     - none

Both 512-bit streams keep bit order along their edge, and each ``tkeep`` bit is placed beside its byte lane, so ``rresp_tkeep[i]`` sits next to ``rresp_tdata[8i+7:8i]`` and ``tx_tkeep[i]`` next to ``tx_tdata[8i+7:8i]``. The neighbors should place their stream pins in the same order to avoid crossing the buses between blocks.

Port timing
-----------

A budget is the external delay of a port, counted from the mean clock arrival at the block's port registers. The neighbor's launch or capture and the wire between the blocks must fit in it, and the block keeps the rest of the cycle. Each ready signal takes its own stream's budget. Every port is timed with a ``BUFx2_ASAP7_75t_R`` driver and a 4 fF load.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input budget
     - Output budget
   * - ``req_valid``, ``req_data``, ``req_ready``, ``req_verdict_*``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``rresp_t*`` with ``rresp_tready``
     - ``core_clk``
     - 450 ps
     - 450 ps
   * - ``atomic_*`` with ``atomic_ready``
     - ``core_clk``
     - 500 ps
     - 500 ps
   * - ``tx_t*`` with ``tx_tready``
     - ``core_clk``
     - 400 ps
     - 400 ps
   * - ``ahb_*``, ``irq``
     - ``fabric_clk``
     - 1.0 ns
     - 1.0 ns
   * - ``scan_*``, ``test_mode`` (functional mode)
     -
     - 500 ps
     - 500 ps

In shift mode both clocks run at 10 ns, ``scan_en`` and ``test_mode`` are 1, and every port has a budget of 2.0 ns. The resets have no budget, since both are synchronized inside.

Power
-----

The block is fed at flip-chip bumps on its M9 straps, placed 50 um apart for each rail (VDD and VSS). The static IR drop is limited to 3% per rail at the SS corner (0.63 V, so 18.9 mV), measured from those bumps. The drop in the package and bump network of the chip comes on top of it and must be budgeted at chip level.

The drop is computed with the macros at full load.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Power each
     - Total
   * - ``fakeram_256x64``
     - 16
     - 4 mW
     - 64 mW
   * - ``fakeram_256x128``
     - 6
     - 6 mW
     - 36 mW

The cell power will come from the activity of the workload run, once that run and the layout exist.

Scan
----

The block has full scan with 16 chains (``scan_in[15:0]`` to ``scan_out[15:0]``). Fifteen chains hold core-clock registers and one holds the fabric-clock registers, so no chain changes clock. The chains are stitched by location after global placement and again leaf by leaf after the clock tree, and the ECO revision splices its new flops in. Every scan flop is an SDFH with only a QN output, so each stage inverts the shifted bit. The final order of each chain, which the scan shift simulation of the final netlist follows, is handed over with the views (``_scan_chains.txt``) for the tester.

- ``scan_en`` selects shift and drives the test enable of every clock gate.
- ``test_mode`` bypasses both reset synchronizers, so the reset pins reach the logic directly, and holds the SRAM chip enables low.
- In functional use ``scan_en`` and ``test_mode`` must be held at 0.

Revisions
---------

The base and ECO revisions differ only in the arbiter of the packet buffer's write slot (specification, ECO write arbiter). In the base revision read payload wins every slot, so an atomic acknowledgment waits for as long as payload arrives in every cycle and the read sequencer is busy. In the ECO revision an ACK or atomic header that has waited 8 cycles takes the next slot. Each such slot costs the read-response stream one input beat, so ``rresp_tready`` falls for one cycle. The DMA side must accept this, as it accepts any low ``rresp_tready``.

We measured both revisions with the same bench runs. The base figures come from ``make -f tb/bench.mk bench`` (build/bench_base) and the ECO figures from ``make eco-bench`` (build/eco/bench), on the RTL of commit 726c5cd and on the same RTL with eco/rtl.patch (runs bench-726c5cd and eco-bench-726c5cd, runs/bench-726c5cd.rst).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Base
     - ECO
   * - idle ACK latency
     - ``latency``
     - 13 cycles
     - 13 cycles
   * - transmit throughput in the window
     - ``workload``
     - 512.00 Gb/s
     - 512.00 Gb/s
   * - read-response delay, least and most
     - ``workload``
     - 27 and 78 cycles
     - 29 and 77 cycles
   * - read-response delay, spread (``rresp_delay_spread_cycles``)
     - ``workload``
     - 51 cycles
     - 48 cycles
   * - read-response delay, standard deviation (``rresp_delay_stddev_cycles``)
     - ``workload``
     - 8.15 cycles
     - 8.60 cycles
   * - read-response delay, mean
     - ``workload``
     - 55.80 cycles
     - 54.39 cycles
   * - cycles with ``rresp_tready`` low in the window
     - ``workload``
     - 0
     - 72
   * - atomic acknowledgment after its completion, alone and behind about 300 cycles of payload
     - ``buffer``
     - 10 and 308 cycles
     - 10 and 18 cycles

The read-response delay is counted for each read-response packet from the cycle its last ``rresp_`` beat is taken to the first cycle of its first ``tx_`` beat. The workload run counts the packets whose last beat falls in its fixed window of 4,000 cycles (827 packets in the base revision, 842 in the ECO revision). In this run the ECO revision narrows the spread by 3 cycles and widens the deviation by 0.45 cycles, while the mean falls by 1.41 cycles.

The change is smaller than the spread between seeds. Over the workload run with seeds 1 to 30 on each revision of the frozen RTL of commit c72cac1, which has not been repeated on the current RTL, the spread averaged 48.90 cycles in the base revision and 46.93 in the ECO revision, and the deviation 8.73 and 8.39 cycles. Those runs used bench builds compiled without C++ optimization from the same sources, and every one passed with 512.00 Gb/s.

The ECO revision has its own sign-off configuration, signoff/lomami_rrp_eco.toml. It includes the base's limits and settings, reads the patched RTL and bench that ``make eco-src`` writes and the patched netlist of ``make eco-synth``, and freezes the ports, pins, pin order, outline, clock tree and the M8 and M9 grid against the routed base database that the ECO stage started from. The eight age registers are the only new clock-tree sinks it allows. ``make signoff`` runs it after the base revision, with the comparison of the two databases and the scan shift simulation of the ECO netlist. The ECO stage finds the gates that it changes by their Boolean function, not by their cell types. The last ECO layout is that of trial 19's final database after the repair stage (t19r5, of the RTL before the PadCnt and AHB reset mends): it added 41 cells, moved none, routed without a marker, and passed its frozen and equiv checks and its scan shift simulation (run eco-t19, runs/eco-trial-19.rst). On the current RTL only the netlist edit has run so far. On t27c's tree-stage database it added 40 cells and passed the equiv check (runs/eco-trial-27.rst).

Hand-off views
--------------

The views of a revision are written from its final database by ``make handoff``, into ``build/lomami_rrp/handoff/`` for the base revision and, with ``BUILD=build/lomami_rrp_eco``, into ``build/lomami_rrp_eco/handoff/`` for the ECO revision. Every file is named after the revision. ``make handoff-check`` then checks that the LEF, the three Liberty models and the netlist have the same ports, directions, bus widths and supplies, and that every pin is on the edge and layer that the pin order gives it.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
     - Written by
   * - ``.odb``, ``.gds``
     - routed database and layout
     - copies of the flow's final results
   * - ``.lef``
     - abstract with pins, supply straps and obstructions
     - ``write_abstract_lef -bloat_occupied_layers``
   * - ``.v``
     - final netlist
     - copy of the flow's final netlist
   * - ``_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - timing models of the functional mode
     - ``write_timing_model``, one session per corner
   * - ``_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - parasitics
     - the flow's extraction
   * - ``_func.sdc``, ``_shift.sdc``
     - the block's constraints in each mode
     - ``write_sdc`` after the project SDC, with the slow and fast corners loaded
   * - ``_scan_chains.txt``
     - final order of each scan chain, one line per flop (chain, position, instance, inverting)
     - copy of the chain file that the clock tree stage, or the ECO, wrote last

In the LEF, every layer that the block uses (M1 to M9) is blocked over the whole block, so the top routes around it. Signal routing fills M1 to M7 across the core, and a top wire between the M8 straps would couple to the block's M7 nets, which the block's SPEF does not contain. The supply pins ``VDD`` and ``VSS`` are the M9 straps.

ASAP7 has one set of extraction rules, so the three SPEF files hold the same extraction, and only the Liberty differs between corners. In the SDC files each port budget counts from one register of the routed tree near the mean clock arrival (``-reference_pin``). Sign-off chooses that register again in each corner's own session, so it may name another register of the same tree.

Timing models
~~~~~~~~~~~~~

Each model is written in an OpenROAD session that loads only its own corner's Liberty. With several corners loaded, a fast model takes the slow corner's clock-to-output, which hides hold misses at the top. The kit's SRAMs have only a typical view, which every corner uses, so the timing through the macros is an estimate.

The models come from the ``func`` SDC with every ``set_driving_cell`` removed, because ``write_timing_model`` counts a port's driving cell into every arc, the clock port's too. The top's timer adds its own drivers. The models describe the functional mode, with ``scan_en`` and ``test_mode`` at 0, so the scan ports have no arcs. ``write_timing_model`` gives the supply ports as plain inputs, and they are rewritten as ``pg_pin`` groups with the corner's voltage.

The models carry no derate, so the top must derate the block's arcs as it derates its own cells. Each output has one clock-to-output arc per corner, and it is the late one. Hold at the block's outputs must therefore be closed in flat timing with the netlist and SPEF, because the model can be far longer than the early path. The sign-off tool's notes ('signoff help closing', ASAP7 at 20,000 cells and more) give hold inside an ASAP7 block as 4 to 6 ps worse in flat timing than in the block alone, so the top should keep at least 6 ps of hold slack on every path into or out of the block.

The figures below are from trial 19's final database after the repair stage after routing (t19r5, ``make handoff`` and ``make check-final`` with that results folder). Clock arrival is the late arrival at the port registers' clock pins (``make check-final``, which times the slow and fast corners only), and clock-to-output is the median over all 653 output arcs of each model at the smallest load of its table (1.44 fF), the later of rise and fall.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk`` port registers
     - ``fabric_clk`` port registers
     - Clock-to-output, median
   * - SS
     - 382.7 to 437.4 ps
     - 315.6 to 347.9 ps
     - 412 ps
   * - TT
     - not measured
     - not measured
     - 314 ps
   * - FF
     - 225.3 to 266.6 ps
     - 184.6 to 205.3 ps
     - 260 ps

On trial 18's final database (t18nr) the medians were 448, 335 and 271 ps, and the port registers' arrivals 401.9 to 462.7 ps (``core_clk``) and 328.6 to 359.0 ps (``fabric_clk``) at SS. On trial 8's database the medians were 603, 448 and 359 ps. The comparison with flat timing has not been repeated on trial 18's or trial 19's: against flat timing of trial 8's database at SS with the derates removed, the SS model's clock-to-output at 4 fF was 1 to 26 ps shorter than the late arrival on ``tx_tvalid``, ``req_ready`` and ``irq``, and 424 ps longer than the early arrival on ``req_ready`` (738 ps).
