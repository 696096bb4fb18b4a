Lomami-RRP specification
========================

Lomami-RRP is the responder side of one RoCEv2 port of a 400GbE RDMA NIC. It takes parsed request descriptors from the receive transport, keeps each queue pair's sequence state in SRAM, classes every request, and returns ACKs, NAKs, atomic acknowledgments and read responses on a 512-bit transmit stream in PSN order per QP. It is one flat ASAP7 block, ``lomami_rrp``, clocked at 1.0 GHz, with 22 SRAM macros. The NIC places two copies. What is seen at the ports and registers is in the interface note (doc/interface.rst). This note gives the design that produces it.

Names
-----

.. list-table::
   :header-rows: 1

   * - What
     - Name
   * - level, top module, sign-off configuration
     - ``lomami_rrp``
   * - ECO revision configuration
     - ``lomami_rrp_eco``
   * - modes
     - ``func``, ``shift``
   * - core clock and reset
     - ``core_clk``, ``core_rst_n``
   * - fabric clock and reset
     - ``fabric_clk``, ``fabric_rst_n``
   * - sizing parameter
     - ``ORDER_ENTRIES``, default 32, allowed 32 to 52

Data flow
---------

A request enters at the west edge, passes the context pipeline, and leaves as a verdict and a response record. The record becomes an ordering table entry. ACK and NAK entries are ready as soon as their record has passed the ACK header queue, atomic entries get a header beat written into the packet buffer when the original value is known, and read entries collect payload packets from the read-response stream. The merge picks the oldest entry that is ready and free of predecessors, the read sequencer reads its beats from the buffer or, for an ACK or NAK, takes the beat from the selection header, and the framer puts the headers in front of the payload and drives the transmit stream at the east edge.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Memories
   * - ingress
     - ``rrp_ingress``
     - input skid buffers for ``req_`` and ``rresp_``, an input register and a four-place queue for ``atomic_``, ready gating
     -
   * - context pipeline
     - ``rrp_ctx_pipe``
     - bank access, write-back queues, bypass, classification and update, sweep, commands
     - 4 x fakeram_256x128
   * - ACK coalescer
     - ``rrp_ack_coalescer``
     - folding, AETH syndrome, verdicts, response records
     -
   * - atomic unit
     - ``rrp_atomic_unit``
     - slot allocation, completion queue, replay log writes, duplicate lookup
     - 2 x fakeram_256x128
   * - ordering table
     - ``rrp_order_table``
     - ``ORDER_ENTRIES`` entries, predecessor vectors, age matrix, merge, header queues
     -
   * - buffer manager
     - ``rrp_buffer_manager``, ``rrp_write_arbiter``
     - beat allocation, beat lists, payload and header writes, read sequencer
     - 16 x fakeram_256x64
   * - egress framer
     - ``rrp_egress_framer``
     - header alignment, output queue, ``tx_`` outputs
     -
   * - configuration
     - ``rrp_config``
     - AHB-Lite slave, registers, interrupt, command handshake, core-side settings and counters
     -
   * - wrappers
     - ``rrp_sram_256x128``, ``rrp_sram_256x64``, ``rrp_sync``, ``rrp_reset_sync``
     - memories, synchronizer, reset synchronizer
     -

Clock gates are inserted by enable in synthesis, one ICG cell for each register enable, with the test enable on ``scan_en``, so the RTL carries no clock-gate instance.

Request pipeline
----------------

The request path is a fixed pipeline of one stage per cycle. A stall holds stages 1 and 2 only.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - request input register (after the ingress skid buffer), command insertion
   * - 2
     - bank select, bypass and write-back queue search, SRAM read or write-back drain
   * - 3
     - SRAM read data registered
   * - 4
     - check bits, selection of the newest word among queue, older updates and memory
   * - 5
     - bypass from the previous cycle's update, classification, context update, coalescer decision, verdict
   * - 6
     - response record to the ordering table and atomic unit, verdict output register
   * - 7
     - header queue head read, write arbitration
   * - 8
     - ACK record marked done, entry ready
   * - 9
     - merge selects the oldest eligible entry
   * - 10
     - sequencer issues the beat (no buffer read for an ACK)
   * - 11
     - read data registered, bank multiplexer
   * - 12
     - framer alignment, output queue
   * - 13
     - ``tx_`` output register

Stage 13 meets the 14-cycle ACK bound with one cycle to spare. The bench measures the figure, and a cycle added for wire delay must keep it at 14 or less.

Bank access
~~~~~~~~~~~

The context of QP ``q`` is in bank ``q[1:0]`` at row ``q[9:2]``. Each bank is one single-port macro, so a cycle gives it either one read or one write.

- In stage 2 a request reads its row, unless its QP is held in stages 3 to 5, in the stage-6 update register or in its bank's write-back queue. It then skips the read and takes the newest word from there. Match flags taken as the request enters stage 2 pick the single update register at each later stage, so the pipeline needs no file of recent updates.
- Every update in stage 5 is registered in stage 6 and enters its bank's write-back queue. A write to a row that is already queued replaces the queued word, so a QP holds at most one place. When that place drains in the same cycle, the update takes a new place instead, so the drain moves on past a hot row.
- A bank's queue drains its oldest place in any cycle in which stage 2 does not read that bank.
- The queue has 14 places. Stage 2 holds for a cycle when a request must read a bank whose queue cannot take the updates still in flight to it, the request's own update and one spare place, so the queue never overflows. The spare is needed because the queue picks its free place a cycle ahead. The hold is decided from a register set in the cycle before. The port takes requests only while every queue has room for all that can reach it (see Flow control), so a request taken at the port never meets the hold.

A hot QP therefore costs one write a request and no read, and distinct QPs of one bank cost a read and a write each, one request every two cycles.

Classification and update
~~~~~~~~~~~~~~~~~~~~~~~~~

Stage 5 is the loop that cannot be pipelined: a request there takes the word from the previous cycle's update when the QPs match, classes the request and computes the new word in the same cycle. Stage 4 has already checked the word's check bits and chosen among the queue, the older updates and the memory, so stage 5 has a single two-way multiplexer ahead of its logic. The rules are those of the interface note. The number of read packets is computed in stage 2 from the DMA length and the MTU select.

A check-bit error moves the QP to the error state: stage 5 writes back the word as read with state 3 and fresh check bits.

Coalescer
~~~~~~~~~

The coalescer decides in stage 5 whether a new send or write without AckReq is folded. It compares the request's QP with the valid requests in stages 1 to 4. On a match, and while the QP's coalescing count plus one is below the configured limit, the ACK is folded. Otherwise it is sent. Only a new request changes the count: a fold raises it, and any other new request clears it. The verdict is registered in stage 6.

Flow control
~~~~~~~~~~~~

``req_ready`` is the skid buffer's registered ready gated by ``req_admit``, a register of the pipeline. A request is taken only when every queue behind the pipeline has room for it, so stage 1 never waits for room. The verdict register is set by the fifth edge after acceptance, or the sixth when a command enters stage 2 first. After the sweep ``req_admit`` is 1 while each count exceeds its need.

.. list-table::
   :header-rows: 1

   * - Count
     - Need
   * - ordering table free entries, ACK header queue free places
     - 2 + requests in stages 2 to 5 + the record in stage 6
   * - free lookup jobs
     - 3 + atomics in stages 2 to 5 + the lookup job made in stage 6, one cycle earlier
   * - free places of each write-back queue
     - 4 + requests in stages 2 to 5 + the update in stage 6

Each owner gives its count as a register, which shows a record or update one cycle after stage 6, so stage 6 is counted. The 2 stands for the two places of the skid buffer. The skid buffer takes a request only while its spare place is empty, so the requests held there and the one taken in the cycle in which ``req_admit`` is computed are at most two. A write-back queue also keeps a place for the one command in flight, which does not pass the port, and the spare place of the stage 2 hold. Only a duplicate atomic makes a lookup job, so other requests past the skid buffer are left out of that need. The atomic unit sits at the far end of the band, so its comparison is registered a cycle before ``req_admit``. A free count less its need falls by at most one a cycle, so the one extra place covers that cycle.

With every stage full the port needs 8 free table entries and ACK header places, and 10 free places in each write-back queue.

Commands and sweep
~~~~~~~~~~~~~~~~~~

Context commands (read, write, add credits) enter stage 1 in place of a request and pass the same bypasses, so they stay in order with requests. They make no verdict and no response. ``cmd_done`` pulses in stage 6 with the result.

After reset the pipeline writes zeros with valid check bits into all 256 rows of the four banks, one row a cycle, and then raises ``sweep_done``. The atomic unit sweeps its two banks in the same way.

Atomic unit and replay log
--------------------------

The replay log is circular. Slot ``s`` is in bank ``s[0]`` at row ``s[8:1]``, and the allocation pointer steps by one for every new atomic, so the log holds the 512 most recent new atomics.

- A new atomic takes ``alloc_slot`` in stage 5, and the QP's newest replay slot becomes that slot. In stage 6 the atomic unit writes the slot with the QPN, PSN, the QP's previous slot and the pending bit, and queues the completion job (ordering entry, slot, tag).
- A completion on ``atomic_`` pops the oldest job, writes the value into its slot with pending clear, and gives the ordering table the atomic result. A tag that does not match the job's is counted, and the value is still used.
- A duplicate atomic queues a lookup job with its entry, QPN, PSN and the QP's newest slot. The lookup reads that slot and follows the previous-slot links, one read a step. It stops on a hit (QPN and PSN equal), or on a miss when the slot belongs to another QP, its PSN is before the wanted PSN, its link is invalid, or the linked slot's PSN is not before the current slot's. There is no step limit. A hit whose slot is pending waits until the completion for that slot arrives and takes its value. A miss gives a NAK invalid request and a check-bit error a NAK remote operational error.
- Writes to a bank take precedence over lookup reads, so a slot is always written before a later duplicate can read it.

Ordering table and merge
------------------------

Each entry holds its kind, QPN, requester QPN, PSN, MSN, syndrome, a rewrite generation, a ready bit and its predecessor vector. A read entry also holds the packets not yet claimed, the PSN of the next packet to arrive, the count of complete packets buffered and whether its first packet has been sent.

- Insert: the new QPN is compared with every valid entry that is not retiring in that cycle, and the matches form the new entry's predecessor vector. A retire clears its column in every stored vector and in the one being written. An entry is eligible when it is ready and its vector is clear.
- Replacement: an ACK or NAK record whose QP's newest entry holds an ACK (not a NAK) and still has a read or atomic entry among its predecessors replaces that entry's PSN, MSN and syndrome, raises its generation and clears its ready bit. Otherwise the record takes a new entry. The ready bit is set again only when the record of the newest generation has been marked done. The generation has five bits, because up to 16 queued records and one in the write stage can name one entry, so a stale record is never taken for the newest.
- Merge: an age matrix picks the oldest eligible entry every cycle. Selection and retire form one loop of one cycle. A read entry is selected once per buffered packet and retires with its last packet.
- Header queues: ACK and NAK records (entry, generation) wait in a queue of 16, atomic results (entry, value or NAK code) in a queue of 8. The atomic head's header beat is built from the entry's fields. An ACK or NAK beat is built at selection from the same fields, as a read packet's header is, so an ACK record carries no data. A record whose generation is stale is dropped at the head.

Packet buffer
-------------

The buffer is 512 beats of 64 bytes in two banks of 256 rows. Each bank is eight 256x64 macros side by side, one for each 8-byte lane. Beat ``b`` is in bank ``b[0]`` at row ``b[8:1]``.

- Rows are allocated per bank from a free map. Every write goes to a bank that the read sequencer is not reading in that cycle, at that bank's lowest free row, and the beat's bank and row are recorded in the beat list. A read never waits for a write, and a write waits only when the other bank has no free row.
- Each beat has a list entry with the next beat of its entry and a last-of-packet bit. An atomic entry has one header beat, and an ACK or NAK entry has none. A read entry has a list of its payload beats in arrival order, and the buffer keeps the byte count of the last beat written for it, which is the last beat of its final packet.
- Read payload may hold 448 beats. The other 64 are left for atomic header beats, and since ``ORDER_ENTRIES`` is at most 52 a header always finds a row. Each atomic header is written once, so no header row is ever replaced.
- The write arbiter (``rrp_write_arbiter``) grants one write a cycle. In this revision read payload always wins over ACK headers, and ACK headers over atomic headers. The ECO revision adds an age counter to each header source, and a header that has waited 8 cycles wins the next slot (see ECO write arbiter below).
- An ACK or NAK record needs no write. It is granted in every cycle in which the write stage can take a grant, whether the arbiter gives it the slot or payload wins, and its done pulse follows in the next cycle.
- An atomic header that loses the slot to payload is written beside the payload in the next cycle when the sequencer will then read no bank (it sends an ACK beat or nothing) and each bank has two free rows now. It goes to the three low lanes of the bank that the payload write does not take. An ACK is not granted in that cycle, so at most one done pulse is given a cycle.
- The read sequencer takes the selected entry, reads its beats one a cycle, frees each row as it is read, and starts the next entry's first beat in the next cycle. When the next packet belongs to the same read entry it continues from its own list pointer. A flush beat, where the header pushes the last payload bytes into one more beat, costs one cycle without a read.
- An ACK or NAK beat is taken from the selection header, with the opcode byte set to ACK, and reads no bank, so both banks are free for writes in its cycle. Its P_Key is the one configured when the entry is selected, as for read responses.

ECO write arbiter
~~~~~~~~~~~~~~~~~

The ECO revision changes the arbiter and the two nets that feed it, and nothing else. Each header source has a four-bit age. It rises by one in every cycle in which the source's offer is valid and not granted, holds at 8, and returns to 0 in any other cycle and in reset. A grant here is the buffer manager's own ``ack_hdr_grant`` or ``atomic_hdr_grant``, which also covers the ACK granted beside payload and the atomic header written beside it. Those grants depend on the read sequencer, which the arbiter does not see, so the two nets become arbiter inputs (``ack_taken``, ``atomic_taken``). Without them a header taken beside payload would hand its age on to the next record of its queue.

.. list-table::
   :header-rows: 1

   * - Term
     - Base revision
     - ECO revision
   * - ``ack_waits``
     -
     - ``ack_valid & ~ack_taken``
   * - ``ack_age_next[3]``
     -
     - ``ack_waits & (ack_age[3] | ack_age[2] & ack_age[1] & ack_age[0])``
   * - ``ack_age_next[2:0]``
     -
     - ``ack_waits & ~ack_age[3] ? ack_age[2:0] + 1 : 0``
   * - ``ack_old``
     -
     - ``ack_valid & ack_age[3]``
   * - ``payload_grant``
     - ``slot_free & payload_valid``
     - ``slot_free & payload_valid & ~ack_old & ~atomic_old``
   * - ``ack_grant``
     - ``slot_free & ack_valid & ~payload_valid``
     - ``slot_free & ack_valid & (ack_old | ~payload_valid & ~atomic_old)``
   * - ``atomic_grant``
     - ``slot_free & atomic_valid & ~payload_valid & ~ack_valid``
     - ``slot_free & atomic_valid & ~ack_old & (atomic_old | ~payload_valid & ~ack_valid)``
   * - ``payload_wins_next``
     - 1
     - ``~ack_age_next[3] & ~atomic_age_next[3]``

The atomic terms are the ACK terms with ``atomic`` in place of ``ack``. Each age register is loaded with its next value in every cycle, and with 0 while ``rst_n`` is low.

- An old header wins the slot from payload, and an old ACK wins over an old atomic header, which then goes first in the next free slot.
- ``payload_wins_next`` falls in the cycle before a header is old, so the registered ``rresp_in_ready`` is low in the cycle payload loses its slot. The skid buffer at the port takes the beat in flight, and ``rresp_tready`` falls for one cycle after it. Each old header therefore costs read payload one beat of input.
- The ACK granted beside payload and the side write of an atomic header both need ``payload_grant``, which an old header clears, so neither happens in the cycle an old header wins. An old header is granted alone, so at most one done pulse is still given a cycle.
- An ACK is granted beside payload, so it waits only while the write stage is held or while atomic headers go beside payload. An old ACK takes a slot that it does not write. A counter added to the arbiter for one trial saw no ACK become old in the twelve bench runs, nor in 160 more runs of the random, back-pressure, workload and reset tests with other seeds, so the ACK half of the rule is not yet exercised.

Egress framer
-------------

The framer receives beats with their header and byte counts. A header beat leaves as it is, with 16 or 24 bytes kept. A read packet's first beat leaves with the 16-byte (First, Last, Only) or 12-byte (Middle) header in front, and the rest of the payload is shifted by the header length, with the carried bytes taken from the previous beat. Payload bytes past the beat's byte count are cleared, and the last beat of a packet is kept to the next 4-byte boundary, so a read's Last or Only packet carries the zero pad bytes that the PadCnt of its header counts. The output queue of 8 beats feeds the ``tx_`` register. The read sequencer holds a credit for each free place, so ``tx_tready`` never reaches the read path in one cycle.

Configuration
-------------

The AHB-Lite slave and its registers run on ``fabric_clk``. Commands cross to ``core_clk`` by a four-phase request and acknowledge handshake, through two-stage synchronizers.

- The fabric side sets the command registers, raises the request, and holds the AHB transfer with wait states. The core side sees the request rise, copies the command registers, runs the command, stores the result and raises the acknowledge. The fabric side copies the result, ends the transfer with OKAY and drops the request, and the core drops the acknowledge once the request is low.
- Core ready (both sweeps done, out of reset) is synchronized to the fabric side. A CMD write that finds it low ends with ERROR at once. If it falls while the request is high, the fabric side drops the request and ends the transfer with ERROR, and raises no new request until the acknowledge is low.
- After either reset the core side takes a new command only after it has seen the request low. The command registers are not reset, so a command already seen by the core runs as written.
- Core-domain events reach IRQ_STATUS through toggle synchronizers.

The core-side half of ``rrp_config`` holds the settings of the set-configuration command, the inject requests and the event counters.

Check bits
----------

Context and replay words carry eight check bits following the embedded-memory scheme of "Concurrent error detection for finite state machines implemented with embedded memory blocks of SRAM-based FPGAs" (section 4). Bit ``g`` is the parity of data bits ``g``, ``g + 8``, ``g + 16`` and so on up to bit 119, and of row address bit ``g``. The parity groups are interleaved, so any error confined to eight adjacent bits is detected, and folding in the row address detects a read of the wrong row. The function is ``check_bits`` in ``lomami_pkg``.

Unit interfaces
---------------

Every signal named here is registered at its source unless stated otherwise, and every pulse lasts one cycle.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Contract
   * - ingress to pipeline, atomic unit, buffer
     - ``*_in_valid``, data, ``*_in_ready``
     - valid/ready; each port-side ready is a register beside the pins, gated only by the synchronized reset
   * - pipeline to ingress
     - ``req_admit``
     - registered; gates ``req_ready`` (see Flow control)
   * - pipeline to table and atomic unit
     - ``resp_valid``, ``resp``
     - one record a cycle at most; the receivers always accept; the pipeline only sends when the counts allow
   * - table to atomic unit
     - ``insert_entry``
     - combinational, the entry that a non-replacing insert takes in this cycle
   * - pipeline and atomic unit
     - ``alloc_slot``, ``alloc_take``
     - the slot is registered; a take in stage 5 steps it for the next cycle
   * - atomic unit to table
     - ``atomic_result_valid``, ``atomic_result``, ``atomic_result_ready``
     - valid/ready
   * - table to buffer
     - ``ack_hdr_*``, ``atomic_hdr_*`` with ``*_grant``
     - valid and data stay until granted; a grant takes an atomic header into a write, or marks an ACK record done
   * - buffer to table
     - ``hdr_done_valid``, ``hdr_done_entry``, ``hdr_done_gen``
     - pulse in the cycle an atomic header beat is written or in the cycle after an ACK grant, at most one a cycle; the entry may be selected in the next cycle
   * - buffer and table
     - ``claim_valid``, ``claim_qpn``, ``claim_psn``; ``claim_hit``, ``claim_entry``
     - a claim names a packet's first beat; the answer is registered and valid in the next cycle; the table counts the packet as claimed in the claim's cycle
   * - buffer to table
     - ``packet_done_valid``, ``packet_done_entry``
     - pulse when the last beat of a claimed packet is written
   * - table to buffer
     - ``sel_valid``, ``sel_*``; ``sel_take``
     - the selection is registered; a take in a cycle with ``sel_valid`` consumes it, the table updates or retires the entry in that cycle and offers a selection that allows for it in the next
   * - buffer to framer
     - ``beat_*``; ``credit_return``
     - a beat a cycle at most, no back-pressure; the framer returns a credit when a beat leaves on ``tx_``

``sel_header`` is the 16-byte header of a read packet (its first 12 bytes for a Middle packet), ``sel_hdr_bytes`` its length (12 or 16), or for a header beat the length to keep (16 or 24). For an ACK or NAK entry ``sel_header`` is the beat to send, apart from its opcode byte. ``sel_final`` marks a read entry's last packet.

Decided by the models
---------------------

The Murphi models (doc/models.rst) settled these points, which the RTL follows.

- An update whose row sits in the place that drains in the same cycle takes a new place.
- In a retire cycle the selection uses the stored predecessor vectors, so a successor is offered one cycle later.
- Replacement tests the newest entry's stored vector for a read or atomic predecessor, and clears the ready bit in the same cycle.
- A header-done pulse is compared with the generation after any rewrite in the same cycle. The generation has more values than the ACK queue has places.
- A NAK that rewrites an ACK entry makes it a NAK entry, which is never rewritten.
- A read entry is eligible while it holds a complete packet. A packet is claimed by its first beat and counts as complete after its last.
- A duplicate atomic whose slot is pending holds the head of the lookup queue.

Floorplan
---------

The outline is a rectangle about twice as wide as tall, at 52% starting utilization. The first estimate was 340 x 170 um of core for 19,663 um2 of macros and about 10,000 um2 of cells. The outline is computed by the floorplan script from the synthesized cell area, so that cells and macros fill 52% of a core twice as wide as tall, and it is fixed at RTL freeze. The second trial measured 26,791 um2 of cells and gave 89,339 um2 of core (runs/trial-2.rst). The RTL was frozen at commit c72cac1, whose synthesized netlist (trial 8) has 22,683.17 um2 of cells: the flow now takes that figure (``FROZEN_CELL_AREA_UM2``) in place of the measured area, so the core stays at 403.272 x 201.96 um (81,445 um2, 52.0% with the 19,662.72 um2 of macros) and the die at 405.432 x 204.12 um, with four rows (1.08 um) of margin on each side.

- Macros sit on the north and south edges, flush with the core, in facing pairs whose pin edges face a channel (12 um for 256x64, 24 um for 256x128; trial 9's global route overflowed mostly in the 256x128 channels at 16 um). Pairs abut back to back. The channels carry routing only, under a hard placement blockage, because their rows are too short for taps, so pin buffers sit at the channel mouths.
- North edge, west to east: buffer bank 1 (four pairs), then the two context pairs, 296.6 um in all, ending at the east column, from x = 68.6 um of the frozen core of 403.3 x 202.0 um. South edge, from x = 40 um: the replay pair, then buffer bank 0, 239.2 um in all, so that lane k of bank 0 lies about 29 um east of lane k of bank 1 across the band. Lane k of both banks takes its write data from the same drivers, and with bank 1 east of the context pairs its write buses crossed the die: with bank 1 across the band, the global route stage on the same synthesis found 117 nets over the slew limit where it had found 694, 5,522 violating setup endpoints where it had found 7,037, and needed 5 extra rounds to clear overflow where it had needed 12 (runs/trial-27.rst). The context pairs stand over bank 0's east end and the replay pair under bank 1's west end, so two 84 um macros never face each other, and a band of at least 44 um (76 um where the rows overlap) runs from the west pins to the east pins for the 512-bit datapath.
- The context pipeline and coalescer sit between the request pins and the context banks. The atomic unit sits by the replay pair. The write staging, bank multiplexers, read register and ordering table fill the band between the buffer rows. The write arbiter sits at the channel mouths, with local density held low for the ECO.
- An east column of about 38 um, full height, holds the framer and the transmit output registers next to the ``tx_`` pins.
- West and east pins use M4 and M6, north pins M5 and M7. Stream pins keep bit order, with each ``tkeep`` bit beside its byte lane.
- Over a macro M1 to M4 are blocked, so M6 is the only horizontal routing layer there, and every net from the south row's read data to the east runs over the abutted buffer and replay macros. Global routing keeps 25% of M2 to M5 in reserve for the detailed router, as the platform does, but only 10% of M6 and M7, which hold no cell pins. With 25% on every layer trials 9, 10 and 12 did not converge over the 84 um macros, and with 10% on M6 and M7 trial 13 converged in 20 rounds (runs/trial-13.rst).
- Global routing chooses layers by resistance for the critical nets. M2 is about 30% more resistive than M3 and M6 about 70% less, and the placement estimate takes roughly M3's value for every wire, so a long net left on M2 to M4 was much slower than placement predicted. On trial 17's tree the stock layer choice gave -372.6 ps of setup at SS before repair, and the resistance-aware one -95.1 ps (runs/trial-17.rst).

Power and clock
---------------

- The block is fed at flip-chip bumps on its M9 straps at a 50 um pitch per rail. IR drop is judged at those points at the SS corner, with 4 mW per 256x64 and 6 mW per 256x128 macro. The budget is 3% of 0.63 V, 18.9 mV per rail. Trial 8's sign-off run measured 208.93 mW (164.22 mW of it in the SRAMs), about 330 mA per rail, so every layer of the grid must be sized for current, not only for connection.
- Every layer from M5 to M9 is about 0.4 ohm a square in ASAP7, and the M1 and M2 follow-pins (18 nm) about 0.8 to 1.3 ohm a square. The follow-pins therefore carry current only a few microns to the nearest M5 strap, and the straps above carry it to the bumps. Signals use M1 to M7 only.
- Core grid, per rail: M1 and M2 follow-pins, M5 straps of 0.12 um every 3.6 um, M6 straps of 0.288 um every 10.8 um, M7 straps of 0.16 um every 5.4 um, M8 straps of 2.0 um every 6.4 um, and on M9 two 2.0 um straps 4 um apart every 25 um, under the bump columns. M8 and M9 carry no signals, and their straps are at the width limit of 2.0 um. M5 to M7 hold routing tracks, so their straps are narrow. Above M5 each via stack joins two adjacent layers inside their straps, because a stack from M5 straight to M8 leaves M6 and M7 pads as tall as the M8 strap, over M6's 640 nm width limit (trial 8).
- The M6 straps stop at the edges of the macro channels, which hold no cells, so that the channels keep their M6 tracks for the SRAM pins (trial 12). The grid stays joined through M5 and M7 on either side.
- Macro grid: M5 straps of 0.12 um every 2.16 um over each SRAM, across all of its M4 rails, joined to the core grid's M6. It has no halo, because a halo takes the M5 straps off the rows next to every SRAM.
- The grid was chosen on trial 18's routed layout, where the grid before it gave 5.37% on VDD and 5.78% on VSS (run signoff-t18nr). The SRAMs lost most of their drop in M8 and M9. The worst VSS cells were two clock buffers at the end of the short rows at the replay channel's mouth, 10 um along their follow-pins from the only ground M5 strap that reached those rows.
- The candidates were compared by the grid probe on that layout (Grid for trial 19, Candidates), which builds each grid in place of the old one and runs sign-off's own IR setup. For the old grid it gives the figures of signoff-t18nr. The table gives the probe's worst drop on each rail and the share of each layer's tracks that the grid blocks. Each row adds its change to the row above.

  .. list-table::
     :header-rows: 1

     * - Grid
       - Worst VDD
       - Worst VSS
       - Tracks of M5, M6, M7
     * - the old grid with M8 of 2.0 um every 8 um and M9 of 8.0 um
       - 2.05%
       - 5.16%
       - 16.41%, 9.96%, 11.41%
     * - core M5 of 0.12 um every 3.6 um
       - 1.87%
       - 1.95%
       - 17.01%, 10.03%, 11.41%
     * - M8 every 6.4 um, M6 and M7 of 0.288 um, macro M5 of 0.12 um
       - 2.55%
       - 2.46%
       - 10.82%, 5.96%, 6.88%
     * - M7 every 5.4 um
       - 1.82%
       - 1.61%
       - 10.82%, 5.97%, 13.86%
     * - M7 of 0.16 um (chosen)
       - 2.14%
       - 1.95%
       - 10.82%, 5.97%, 9.24%

- The wider M8 and M9 fix the SRAMs but not the row ends. Of the core M5 pitches tried, 3.6 um is the widest that clears the replay channel's mouth. Once M8 and M9 carry the current, the M6, M7 and macro M5 straps can be narrowed to free tracks. M7 carries the SRAM current from M6 up to M8, and its straps come twice as often as M6's. M6 is the only horizontal layer over the macros and the busiest of M5 to M7, so it keeps one strap every 10.8 um.
- The built grid has the two 2.0 um M9 straps in place of the 8.0 um one. On trial 19's own routed layout sign-off measured VDD 2.74% (17.2 mV) and VSS 2.57% (16.2 mV) (run t19r5w), the figures that the probe gave for the built grid on trial 18's layout.
- The core reset synchronizer drives six registered copies, one beside each large unit (ingress, context pipeline, ordering table, atomic unit, buffer manager, framer), and the configuration unit. The units' resets therefore assert and release one cycle after the synchronizer's. A single net to every register with a reset missed the period by 72 ps after placement (runs/trial-6.rst).
- The readies on the west edge and ``tx_tvalid`` on the east edge are gated by two more synchronizers of ``core_rst_n``, one by each edge's pins, so the ports close in the cycle ``core_rst_n`` falls. Gated by the core synchronizer in the middle of the die, ``atomic_ready`` missed its output budget by 179 ps (trial 8). A port synchronizer may release a cycle before or after the core synchronizer, which cannot open a port early, because each port also waits for a register of its unit (``port_open`` in the ingress, ``tx_valid`` in the framer) that the unit's own reset copy clears.
- ``core_clk`` enters at the middle of the north edge. One tree serves registers, clock gates and macro clock pins, and the 22 macro clock pins are scheduled about 30 ps early for hold at FF. ``fabric_clk`` serves only the configuration unit next to the AHB pins.
- The registers of each clock gate are split into groups of at most 16 within 16 um, and each group gets a copy of the gate at its centre. The tree is built down to the gates and the ungated registers only, and each gate drives its group without buffers, so a gate's clock pin runs one gate delay ahead of its registers. With a subtree under every gate (two buffer levels, even under gates of a few registers) the gates ran about 110 ps ahead, the enables missed setup by up to 141 ps after the tree's repair, and the ungated registers waited behind ten delay buffers (trial 17). Synthesis gives 1,144 gates, which become 4,751 (runs/trial-18.rst).
- Every gate starts at ICGx2, and after the tree each one is sized up until its output slew at SS is 40 ps or less (trial 8's ICGx1 gates drove routed gated clocks at up to 578 ps).
- After the tree, port registers more than 35 ps before the mean clock arrival of all port registers at SS get a buffer level of their own (BUFx4). Sign-off holds them within 50 ps of that mean, and the tree builder left the transmit data registers behind the framer's clock gate copies 50 to 58 ps early on trial 12, since each copy drives its registers without a buffer level.
- The tree is built without the tree builder's obstruction mode, which takes each macro row with its channel blockages as one rectangle and moves every buffer inside it to the rectangle's edge. On trial 8 that lined up the buffers of the gated subtrees at y = 86 and 116 um, where global routing overflowed last (runs/trial-9.rst).

Test
----

- Full scan with 16 chains: fifteen of core-clock registers and one of fabric-clock registers, so no chain changes clock. ASAP7's scan flops have no asynchronous reset, so every register uses a synchronous reset from its domain's reset synchronizer. Only the reset synchronizers' flops are asynchronous. Both stages of every synchronizer, data and reset, are left out of the chains.
- ``test_mode`` bypasses the reset synchronizers and holds the SRAM chip enables low. ``scan_en`` drives the clock gates' test enable.
- Synthesis maps every flop straight to the scan flop, with its scan enable on ``scan_en`` and its scan input tied low until the chains are stitched after placement. A swap of the flops in the database after the floorplan was tried first, but OpenSTA then dropped the recreated pins from the crossing exceptions, which turned them into clock-wide exceptions.
- The chains are stitched right after global placement. The core-clock flops are cut into fifteen vertical stripes of equal flop count, to within one flop, and each chain runs down one half of its stripe and back up the other, so that both of its ends return to the north edge. Every stage inverts, because the SDFH has only a QN output. The stitch writes the order of every chain into the run's results, and a shift simulation of the netlist written from the final database is checked against it.
- The flow leaves ``scan_en`` free and times its setup with the input budget, so that the resizer buffers its net to every scan flop and clock gate. Its hold is excluded, because it changes only between shift and capture. The scan-input hold checks stay in force, so hold is repaired on the shift paths. Sign-off's modes hold ``scan_en`` at 0 (``func``) or 1 (``shift``).
- Each core chain's ``scan_in`` and ``scan_out`` pins sit on the north edge above the macro row, west of the clock pins for chains 0 to 6 and east of them for chains 7 to 14, in chain order and never above a channel. A chain's ends therefore sit below its own pins, across the north macros at most. With all scan pins at the north-east corner, the western chains' last hops missed their 500 ps budget by up to 85 ps after placement (runs/trial-5.rst to runs/trial-7.rst); with the pins over the row, no scan port path is among the misses (runs/trial-8.rst). The fabric chain's pins, ``test_mode`` and ``scan_en`` stay over the east column.
- After the clock tree is built, each chain is visited again leaf by leaf: it keeps its flops and both ends, and takes the flops of one clock leaf one after another, leaves in the order of their flops' mean place in the first order. A hop between two flops of one leaf has almost no skew, so hold repair on the shift paths is left with the hops between leaves. The new order is written beside the first, and the shift simulation of the final netlist reads it. On trial 8 the leaf changes along the chains fell from 29,794 to 6,491 (runs/trial-8.rst).
