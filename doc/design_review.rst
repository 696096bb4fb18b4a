Lomami-RRP design review
========================

The design plan was worked through concrete cases step by step, at normal load, at its limits, under errors and resets, and against the floorplan, timing and power budgets. Only faults that a case could show were kept. Each finding below gives its failing case, its severity, the fix or the reason for none, and the test or run that covers it. Findings R1 to R12 came from the first pass over the plan. Findings R13 to R18 came from further cases worked through the fixed design. The specification (doc/specification.rst) and the interface note (doc/interface.rst) carry every fix.

The tests are bench runs of the top-level testbench, named by their run, the Murphi models of the pipeline and of the messages (doc/models.rst), and runs of the flow and of sign-off. The status column names the commit or run that gave each result.

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 33 14 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - Requests on QP 4 arrive once a cycle, so bank 0 is read in every cycle from cycle 2 and the write-backs queued from cycle 5 never find a free cycle to drain. One hot QP of minimum-size sends at 400GbE needs 1.19 accesses per cycle of a single-port bank, and a lost update leaves a stale ePSN, which makes the next request out of sequence or runs an atomic twice (four QPs of one bank in rotation fail the same way).
     - serious
     - A request whose QP is held in stages 3 to 5 or in the write-back queue skips the read and takes the newer word. Writes to one row merge in the queue, stage 2 holds when the queue lacks room, and ``req_ready`` counts the free places. The queue has 14 places, and distinct QPs of one bank are specified at one request every two cycles.
     - bench run ``banks`` (same-QP burst and rotation over one bank, contexts read back over AHB), pipeline model
     - bench passed (commit 182382d); pipeline model passed
   * - R2
     - QP 9 has a 64 KB read waiting about 1,000 cycles for its data while writes with AckReq arrive on QP 9 every 7 cycles. Each ACK takes its own entry behind the read, so after about 330 cycles all 48 entries are in use and ``req_ready`` falls for all 1,024 QPs.
     - serious
     - An ACK or NAK whose QP's newest entry is an ACK still waiting to be sent replaces that entry and rewrites its header beat, so a QP holds at most one such ACK. R13 narrows when the replacement is allowed.
     - bench run ``ordering`` (ACK flood behind a long read), message model
     - bench passed (commit 182382d); message model passed
   * - R3
     - On QP 6, a write at PSN 10 with AckReq, a read at PSN 11 and a write at PSN 12 with AckReq arrive in cycles 1 to 3. The first write is folded into the ACK at PSN 12, which then waits behind the read's host data. Back-to-back sends without AckReq also fold without end, and no ACK leaves while the stream lasts.
     - serious
     - A request with AckReq is never folded, and a NAK, a read or an atomic ends the fold. The fold also ends when the QP's coalescing count reaches the configured limit.
     - bench run ``sequence`` (both cases, the first ACK held to the 14-cycle bound)
     - bench passed (commit 182382d)
   * - R4
     - Read responses of one 160-byte packet take 3 beats. When every page starts in bank 0, that bank needs 4 accesses in every 3 output cycles, and the transmit stream drops to 384 Gb/s.
     - serious
     - The plan started each packet in the bank after the previous packet's last write and recorded the start bank per page. That fix is superseded by R15.
     - bench runs ``workload`` (odd-beat packets, ``FIGURE tx_gbps``) and ``buffer``
     - bench passed; ``tx_gbps`` 512 since R19
   * - R5
     - The throughput figure was taken as 512 times the beats per ns over a window in which the output was saturated. It reads 512 Gb/s for any design, the 384 Gb/s buffer of R4 included, so it can never fail.
     - serious
     - Beats are counted between two fixed cycles of the workload run after warm-up, with every source valid, ``tx_tready`` held at 1 and a named mix of read responses of odd and even beat counts, ACKs and atomic acknowledgments.
     - bench run ``workload``, and the same run with a planted fault that adds one bubble per packet, which must fail the throughput goal
     - window fixed in the bench, and the run fails below 512 Gb/s; the bubble per packet is planted by tests/cases/packet_bubble.patch, and with it the run read 362.75 Gb/s and failed (``make eco-bench-test``)
   * - R6
     - A1 retires from entry 0 in the cycle in which A2 of the same QP is inserted. A2 keeps a predecessor bit for entry 0, A3 then takes entry 0 with a bit for A2, and A2 and A3 wait for each other until the table is full and the block stops.
     - serious
     - The insert compares only with entries that are not retiring in that cycle, the retire's column clear is applied to the vector being written, and an entry is eligible when it is ready and its vector is clear.
     - pipeline model, bench run ``ordering``
     - pipeline model passed, its fault variant deadlocks; bench passed (commit 182382d)
   * - R7
     - Firmware writes the context of QP 40 during the 256-cycle sweep, and the sweep erases it. A core reset in mid-handshake runs a command twice, a fabric reset in mid-handshake runs one made of zeros, and a CMD write while the core is held in reset either stalls for the whole reset or is taken and lost.
     - serious
     - A synchronized core-ready bit is added, a CMD write while it is low ends with ERROR, the core takes a new command only after it has seen the request low, the command data registers are not reset, and a minimum length is specified for each reset.
     - bench run ``resets`` (a command during the sweep, each reset alone in mid-handshake)
     - bench passed (commit 182382d)
   * - R8
     - A 1,024-beat read streams out with ``tx_tready`` at 1, so its incoming payload takes every write slot, while writes with AckReq on QPs 2 to 41 arrive once a cycle. Forty header records wait about 1,000 cycles for a slot, and a record that is dropped leaves its entry never ready.
     - serious
     - Header records wait in a queue of 16 places, and ``req_ready`` counts its free places.
     - bench run ``buffer``, message model (deadlock freedom)
     - bench passed (commit 182382d); message model passed
   * - R9
     - ``core_rst_n`` falls after edge k while the registered ``req_ready`` is 1. At edge k+1 the transport counts request Q as delivered, the block resets it away and Q never gets a verdict. A beat in the middle of an ``rresp_`` packet is lost in the same way, and at power-up the readies are unknown until the first clock edge.
     - serious
     - ``req_ready``, ``atomic_ready``, ``rresp_tready`` and ``tx_tvalid`` are gated by the reset synchronizer output, which asserts at once.
     - bench run ``resets`` (each reset asserted with valid at 1), four-state reset simulation
     - bench passed (commit 182382d); four-state simulation of the synthesized netlist of commit c72cac1 passed (9 control outputs known in every cycle after release, ``make four-state``, trial 8's build), and its planted fault fails
   * - R10
     - The north edge held six 256x128 macros (148.3 um) and buffer bank 1 (181.8 um), which with the 38 um east column needs 368 um of a 340 um core.
     - serious
     - The north edge holds bank 1 and the context pairs (296.6 um), the south edge holds the replay pair and bank 0 (239.2 um), and no two 84 um macros face each other.
     - floorplan run, CI floorplan check (legal macros, utilization, band width)
     - floorplan check passed on the placed trial runs
   * - R11
     - The 12 um and 16 um pin channels leave rows of 8 um and 12 um once the halos are taken off. That is shorter than the 14 um the PDK's tap rule needs, and it is where the pin buffers would be placed.
     - minor
     - The channels are covered by a hard placement blockage, and the pin buffers are placed at the channel mouths.
     - tap rule of the early sign-off run on the placed database
     - tap rule passed in the early sign-off run on the placed database
   * - R12
     - At FF a scan flop's clock-to-output into a macro pin is about 45 ps, against 65 ps of hold (50 ps, 10% derate and 10 ps uncertainty). With balanced clocks, all 2,012 macro input pins need hold buffers.
     - minor
     - The 22 macro clock pins are clocked about 30 ps early, and the hold cells that remain are kept in the cell budget.
     - hold at FF after the clock tree, count of hold buffers in that run
     - tried on the trial-3 netlist (runs/probe-trial-3-route.rst): SRAM clocks 17 to 34 ps ahead at FF, hold -13.5 ps after about 10,640 hold buffers. Trial 8 (runs/trial-8.rst): SRAM clocks 20 to 30 ps ahead at FF; before repair 73 SRAM inputs missed hold by at most 21 ps, and hold was met after 6,201 hold buffers in all. The lead grows to 13 to 189 ps at SS, where 664 SRAM inputs missed setup by up to 192 ps before repair; the SS side is still open. Sign-off on the routed trial 8: at FF 173 of the 2,012 SRAM inputs miss hold, by up to 65 ps, and at SS 1,067 miss setup, by up to 1.081 ns; open.
   * - R13
     - QP 3 has a read pending and behind it an ACK for PSN 11 whose header beat is written and ready. A NAK for PSN 12 replaces it and queues a rewrite, payload wins every write slot, the read retires and the ACK leaves with its old header. The NAK is lost, and the late rewrite lands in a beat that has already been freed.
     - serious
     - Replacement is allowed only while the entry still has a predecessor. It clears the ready bit, which is set again only when the header of the newest generation has been written, and a rewrite whose generation is stale is dropped.
     - pipeline and message models, bench run ``ordering``
     - both models passed, their fault variants fail; bench passed (commit 182382d)
   * - R14
     - A duplicate of an atomic whose completion had not yet arrived got a NAK invalid request, which is fatal to the connection. The slot was written only at completion, so the lookup met the slot's older contents and missed.
     - serious
     - The slot is written with QPN, PSN, link and a pending bit when it is allocated. A duplicate that finds its PSN pending waits for that completion and returns its value.
     - bench run ``atomics``
     - bench passed (commit 182382d)
   * - R15
     - Fixed bank alternation cannot give one beat a cycle once reads leave write order. With 48-byte reads, beats a, b, c and d are written to banks 0, 1, 0 and 1 and read as a, c, b, d, which leaves two write slots for four reads.
     - serious
     - Every beat is written to the bank that egress is not reading in that cycle, rows are allocated per bank, and the bank and row of each beat are recorded in its beat list. This replaces the fix of R4.
     - bench runs ``buffer`` and ``workload``
     - bench passed (commit 182382d)
   * - R16
     - A core reset during a configuration command hung the AHB port, because the fabric side waited for the acknowledge while the core side waited for the request to fall.
     - serious
     - When core ready falls with a command outstanding, the fabric side drops the request, ends the transfer with ERROR, and raises no new request until the acknowledge is low.
     - bench run ``resets``
     - bench passed (commit 182382d)
   * - R17
     - Duplicate reads set the PSN-order rule for ``rresp_`` against the ordering table and could deadlock. With 4,096-byte packets the 448 payload beats hold seven packets, and a resent read at PSN 10, queued behind a new read at PSN 20, fills them first under PSN order. Its packets cannot leave before those of PSN 20, which no longer fit.
     - serious
     - Packets on ``rresp_`` are specified in the order of their QP's read requests, duplicates included, and each packet is matched to its QP's oldest read entry that still awaits packets.
     - bench run ``buffer``, message model
     - bench passed (commit 182382d); message model passed
   * - R18
     - A limit of 16 steps on the replay walk rejected duplicates whose results were still among the 512 in the log. With 17 atomics on one QP, resending from the oldest one misses.
     - serious
     - The walk has no step limit. It also stops when a linked slot's PSN is not before the current slot's.
     - bench run ``atomics``
     - bench passed (commit 182382d)
   * - R19
     - With every source valid, read payload wins every write slot, so ACK and atomic headers are written only in gaps of the read-response stream. Each ACK beat also takes a write slot and a row for fields that the table already holds, and with one write per output beat a slot is never spare. Counters bound into the workload run showed that ACK entries waited 30.6 cycles on average for their header and atomic entries 73.1, about 5 entries waited for a header and 12 more behind them, and the sequencer found nothing eligible in 123 of the 4,000 cycles of the window. The run read 492.93 Gb/s against 512. The payload never came near its budget of 448 beats and ``rresp_tready`` never fell, which is why a smaller budget changed nothing.
     - serious
     - ACK and NAK beats are sent from the selection header with no buffer write or read. An ACK record is marked done one cycle after it is granted, and it is granted whenever the write stage can take a grant, also when payload wins the slot. An atomic header that loses the slot to payload is written beside it, in the other bank, when the sequencer reads no bank in the next cycle. The arbiter and its rule are unchanged.
     - bench runs ``workload`` (``+seed=1`` to 30), ``random`` (``+seed=1`` to 100), ``ordering``, ``sequence``, ``buffer``, ``banks``
     - bench passed, ``bench_tx_gbps`` 512 and ACK latency 13 cycles (sign-off bench run on commit 99e9c90); message model not rerun
