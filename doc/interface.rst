Lomami-RRP interface
====================

Lomami-RRP is the responder side of one RoCEv2 port. It judges each parsed request against its queue pair's context, returns a verdict to the receive transport, and sends acknowledgments, NAKs, atomic responses and read responses on the transmit stream in PSN order per QP. This note gives what is seen at every port and register. All core-side ports are on ``core_clk`` and sample on its rising edge. Configuration is on ``fabric_clk``, which is asynchronous to ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1
     -
     - core clock, 1.0 GHz; reset, active low, asynchronous assertion
   * - ``fabric_clk``, ``fabric_rst_n``
     - in
     - 1
     -
     - configuration clock, any frequency from 150 to 500 MHz; reset, active low
   * - ``req_valid``, ``req_data``, ``req_ready``
     - in, in, out
     - 1, 128, 1
     - core
     - request descriptors, valid/ready
   * - ``req_verdict_valid``, ``req_verdict_tag``, ``req_verdict_class``
     - out
     - 1, 8, 2
     - core
     - one verdict per request, in request order, no back-pressure
   * - ``atomic_valid``, ``atomic_data``, ``atomic_tag``, ``atomic_ready``
     - in, in, in, out
     - 1, 64, 8, 1
     - core
     - original values from the host-memory atomic engine
   * - ``rresp_tvalid``, ``rresp_tdata``, ``rresp_tkeep``, ``rresp_tlast``, ``rresp_tuser``, ``rresp_tready``
     - in (ready out)
     - 1, 512, 64, 1, 34, 1
     - core
     - read-response payload, AXI4-Stream
   * - ``tx_tvalid``, ``tx_tdata``, ``tx_tkeep``, ``tx_tlast``, ``tx_tuser``, ``tx_tready``
     - out (ready in)
     - 1, 512, 64, 1, 10, 1
     - core
     - transmit stream, AXI4-Stream
   * - ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - in
     - 1, 8, 2, 1, 3, 32, 1
     - fabric
     - AHB-Lite slave inputs
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``
     - out
     - 1, 32, 1
     - fabric
     - AHB-Lite slave outputs
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, active-high level
   * - ``scan_en``, ``scan_in``, ``scan_out``, ``test_mode``
     - in, in, out, in
     - 1, 16, 16, 1
     -
     - scan; ``test_mode`` is 0 in functional use and ``scan_out`` is 0 until the chains are stitched

Every stream follows the AXI4-Stream rules: a transfer happens on a rising edge where valid and ready are both 1, and a source never withdraws valid or changes its data before that transfer. ``req_ready``, ``atomic_ready`` and ``rresp_tready`` do not depend combinationally on any input except ``core_rst_n``.

Request descriptor
------------------

Bits of ``req_data`` that are not listed are reserved and ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 9:0
     - ``qpn``
     - local queue pair, 0 to 1,023
   * - 39:16
     - ``psn``
     - packet sequence number from the BTH
   * - 47:40
     - ``opcode``
     - BTH opcode of the reliable-connection service
   * - 48
     - ``ackreq``
     - the BTH AckReq bit
   * - 50:49
     - ``status``
     - the transport's own checks: 0 passed, 2 remote access error, 1 or 3 invalid request
   * - 95:64
     - ``length``
     - RETH DMA length in bytes, read requests only
   * - 103:96
     - ``tag``
     - returned with the verdict and, for an executed atomic, with its completion

The accepted opcodes are SEND First, Middle, Last, Last with Immediate, Only, Only with Immediate, Last with Invalidate and Only with Invalidate (0x00 to 0x05, 0x16, 0x17), RDMA WRITE First, Middle, Last, Last with Immediate, Only and Only with Immediate (0x06 to 0x0B), RDMA READ Request (0x0C), Compare and Swap (0x13) and Fetch and Add (0x14). A request ends its message when it is a Last or Only packet, a read or an atomic.

A read asks for ``N`` response packets, where ``N`` is ``length`` divided by the path MTU and rounded up, and 1 for a zero length. The path MTU is 256 bytes shifted left by the configured MTU select. A read with ``N`` above 4,095 is an invalid request.

Verdicts
--------

Each accepted request gets exactly one verdict, in request order, at most 8 cycles after it was accepted. The block takes a request only when every queue behind the pipeline has room for it, so a full ordering table or header queue lowers ``req_ready`` and never delays a verdict. Only the context banks' own conflicts (see Order) hold a request inside the pipeline. Configuration commands get none.

.. list-table::
   :header-rows: 1

   * - ``req_verdict_class``
     - Name
     - The transport
   * - 0
     - new
     - writes the payload, issues the DMA read or executes the atomic
   * - 1
     - duplicate
     - drops send and write payload, issues the DMA read again, and never executes a duplicate atomic
   * - 2
     - out of sequence
     - drops the request
   * - 3
     - rejected
     - drops the request; a NAK may have been sent

The atomic engine returns one completion on ``atomic_`` for every atomic whose verdict was new, in verdict order, with that request's tag. A completion may come at any time after the verdict.

Classification and responses
----------------------------

Each QP context holds the expected PSN (ePSN), the MSN, the requester's QP number, the credits (posted receive WQEs), the coalescing count, the QP state and the newest replay slot. The distance ``d = (psn - ePSN) mod 2^24`` classes a request as in sequence (``d`` is 0), ahead (``d`` from 1 to 2^23 - 1) or behind (duplicate). The first rule that applies decides.

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - Response
     - Context change
   * - check-bit error in the context word read for the request
     - rejected
     - NAK remote operational error at the request's PSN
     - state becomes error
   * - QP state reset or error
     - rejected
     - none
     - none
   * - ahead, state ready
     - out of sequence
     - NAK PSN sequence error at ePSN
     - state becomes NAK sent
   * - ahead, state NAK sent
     - out of sequence
     - none
     - none
   * - opcode not accepted, ``status`` 1 or 3, or a read over 4,095 packets
     - rejected
     - NAK invalid request at the request's PSN
     - none
   * - ``status`` 2
     - rejected
     - NAK remote access error at the request's PSN
     - none
   * - in sequence, SEND First or Only (any), or WRITE with immediate (Last or Only), with zero credits
     - rejected
     - RNR NAK at the request's PSN, timer field from configuration
     - none
   * - in sequence
     - new
     - see below
     - ePSN advances by 1, or by ``N`` for a read; MSN advances by 1 at a message end; credits fall by 1 for the opcodes above; state becomes ready
   * - behind
     - duplicate
     - see below
     - none

Responses to new requests: a send or write gets an ACK at its PSN, unless it is folded as described below. A read gets ``N`` read response packets with PSNs from its PSN upward. An atomic gets an atomic acknowledgment with the original value that the engine returns. Responses to duplicates: a send or write gets an ACK at ePSN - 1. A read gets its ``N`` packets again, from the DMA data delivered for it. An atomic gets the value logged for its QP and PSN, or a NAK invalid request at its PSN when the replay log no longer holds it. The log is searched when the lookup reaches each slot, so an original that is overwritten while the lookup walks is no longer held.

Every ACK, NAK and read response carries an AETH whose MSN is the context's MSN after the request. Read responses with an AETH and atomic acknowledgments carry the ACK syndrome and MSN that an ACK of their request would carry. An ACK's syndrome holds the credit code of the credits after the request, as the largest code of the AETH credit table whose count is not above them.

Folding and replacement
-----------------------

Two rules let the block send fewer ACKs than requests. Both depend on timing, so a checker treats them as allowed omissions.

- Folding: the ACK of a new send or write without AckReq is not sent when a later request on the same QP is already in the pipeline behind it (accepted within about 4 cycles after it) and fewer than ``coalesce_limit - 1`` ACKs in a row have been folded on that QP (a NAK or a response to a duplicate does not end the row). The later request's response then acknowledges it. A limit of 0 or 1 turns folding off.
- Replacement: when a QP's newest pending response is an ACK (not a NAK) that has not started to leave and still waits behind an earlier read response or atomic acknowledgment of that QP, a new ACK or NAK of that QP takes its place and the older ACK is never sent. An ACK that waits only behind other ACKs or NAKs is never replaced.

A write-context command that leaves the QP in state reset or error ends its responses, so an ACK folded into a request that the command then rejects is not sent. Otherwise an ACK may be missing from the transmit stream only when the next response sent on its QP is a later ACK, NAK, read response or atomic acknowledgment, and an ACK requested with AckReq may be missing only by replacement. The idle latency bound below holds for every ACK that is sent.

Order
-----

- Responses of one QP leave in the order of their requests. An ACK never passes an earlier read response or atomic acknowledgment of its QP.
- Responses of different QPs leave in any order. The block sends the oldest response that is ready, so a QP whose read data is late does not hold back other QPs. A read stays the oldest response until its last packet leaves, so while its packets arrive at full rate the responses of other QPs wait for the whole read.
- Requests of one QP see each other in order, even back to back. Requests of distinct QPs in one context bank (equal ``qpn[1:0]``) are accepted at up to one every two cycles. Requests of one QP, or of distinct banks, are accepted at one a cycle.
- Atomic results are logged in the order of their requests. The replay log holds the 512 most recent atomic requests of all QPs. A duplicate of an atomic whose original has no completion yet waits for it and is answered with its value.

Read-response stream
--------------------

The DMA side delivers each read response packet as one ``rresp_`` packet. ``rresp_tuser`` carries ``{psn, qpn}`` (PSN in bits 33:10, QPN in bits 9:0) on the first beat and is ignored on the others. Byte ``i`` of a beat is ``tdata[8i+7:8i]``, and ``tkeep`` is all ones on every beat except the last of the read's final packet, where it is a contiguous run from byte 0. Packets of one QP come in the order of that QP's read requests, duplicates included, and each packet belongs to the oldest read of its QP that still awaits packets. A packet whose QP has no read awaiting packets, or whose PSN is not the next one that read awaits, is accepted and dropped, and it counts as a read-response drop. The packet of a zero-length read is one beat with ``rresp_tkeep`` 0 and ``rresp_tlast`` 1, and its response is a 16-byte Only packet.

The buffer holds 448 payload beats, and a response that has to wait for earlier responses of its QP can wait there. ``rresp_tready`` falls while the buffer is full, or while the bank that the read sequencer is not reading has no free row. In the ECO revision it also falls for one cycle each time an ACK or atomic header that has waited 8 cycles takes a buffer write slot from the payload.

Transmit stream
---------------

Each ``tx_`` packet is one IB transport packet, from the BTH to the end of the payload. The Ethernet, IP and UDP headers and the ICRC are added downstream. Byte 0 of a beat, ``tdata[7:0]``, goes first on the wire. Every beat is full except the last of a packet, whose ``tkeep`` is a run from byte 0. ``tx_tuser`` is the local QPN on every beat of the packet. ``tx_tvalid`` may fall between packets and inside one.

.. list-table::
   :header-rows: 1

   * - Bytes
     - Field
     - Value
   * - 0
     - BTH opcode
     - 0x11 ACK and NAK, 0x12 atomic acknowledgment, 0x0D to 0x10 read response First, Middle, Last, Only
   * - 1
     - SE, M, PadCnt, version
     - PadCnt in bits 5:4, the other bits 0
   * - 2, 3
     - P_Key
     - the P_Key configured when the packet is selected to leave; for an atomic acknowledgment, or a NAK that answers a duplicate atomic, when its header is offered to the buffer for writing. High byte first.
   * - 4
     - reserved
     - 0
   * - 5 to 7
     - destination QP
     - the context's requester QP number, high byte first
   * - 8
     - AckReq, reserved
     - 0
   * - 9 to 11
     - PSN
     - high byte first
   * - 12
     - AETH syndrome
     - ACK ``000`` and credit code, RNR NAK ``001`` and timer, NAK ``011`` and code
   * - 13 to 15
     - AETH MSN
     - high byte first
   * - 16 to 23
     - AtomicAckETH
     - original value, high byte first, atomic acknowledgment only

An ACK or NAK is 16 bytes, an atomic acknowledgment 24. A read response First, Last or Only packet has the 16-byte BTH and AETH and a Middle packet the 12-byte BTH, followed by its payload bytes in order and then PadCnt zero bytes, which ``tx_tkeep`` covers. In the Last or Only packet of a read whose length is not a multiple of 4, PadCnt is the number of pad bytes (1 to 3) that make the packet end on a 4-byte boundary. It is 0 in every other packet. The NAK codes are 0 PSN sequence error, 1 invalid request, 2 remote access error and 3 remote operational error.

Latency and throughput
----------------------

- An ACK whose QP has no earlier response pending leaves the east edge at most 14 cycles after its request is accepted, with no other traffic: the first ``tx_tvalid`` of the ACK is at most 14 rising edges after the edge that accepted the request.
- With every source valid and ``tx_tready`` held at 1, the transmit stream carries one beat every cycle, 512 Gb/s, for a mix of read responses of odd and even beat counts, ACKs and atomic acknowledgments.

Registers
---------

The AHB-Lite slave takes 32-bit accesses (``ahb_hsize`` 2). Any other size ends with an ERROR response and has no effect. Unlisted addresses read as 0 and ignore writes. CMD reads as 0, unlisted CMD bits are ignored and unlisted IRQ_ENABLE bits read as 0.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x00
     - ID
     - RO
     - 0x4C52_5250
     -
   * - 0x04
     - STATUS
     - RO
     - 0
     - [0] core ready (out of reset and sweep finished), [1] command busy (a CMD write is held, or its handshake is still closing)
   * - 0x08
     - IRQ_STATUS
     - W1C
     - 0
     - [0] context check error, [1] replay check error, [2] read-response drop, [3] atomic tag error
   * - 0x0C
     - IRQ_ENABLE
     - RW
     - 0
     - as IRQ_STATUS
   * - 0x10
     - CMD
     - WO
     -
     - [3:0] command, [25:16] QPN or counter index; the write runs the command
   * - 0x20 to 0x2C
     - CMD_DATA0 to 3
     - RW
     - not reset
     - command data bits 31:0 to 127:96
   * - 0x30 to 0x3C
     - RESULT0 to 3
     - RO
     - 0
     - result bits 31:0 to 127:96 of the last command

``irq`` is high while any bit is set in both IRQ_STATUS and IRQ_ENABLE. A write to CMD is held with wait states until the core has run the command, and then ends with OKAY. It ends with ERROR and has no effect when core ready is 0 as it starts, and with ERROR when core ready falls before the core has answered. The command may then have run or not. A CMD write that starts while the previous handshake is still closing waits for it.

.. list-table::
   :header-rows: 1

   * - Code
     - Command
     - Data
     - Result
   * - 1
     - read context
     -
     - the QP's context word, with the check bits stored in memory
   * - 2
     - write context
     - bits 119:0 of the word; check bits are computed
     - 0
   * - 3
     - add credits
     - [7:0] count, added with saturation at 255
     - 0
   * - 4
     - set configuration
     - [3:0] coalescing limit (reset 4), [6:4] MTU select (reset 4, 4,096 bytes; 5 to 7 mean 4), [12:8] RNR timer (reset 1), [31:16] P_Key (reset 0xFFFF)
     - 0
   * - 5
     - read counter
     -
     - [31:0] the counter named by the index
   * - 6
     - inject
     - [0] context, [1] replay log, [10:8] check bit
     - 0

Commands pass through the context pipeline in order with requests, so a request accepted after a command's CMD write has ended sees its effect. An inject flips the named check bit in the next write to each chosen memory after the command, so the next read of that row finds an error. A later inject command replaces the check-bit number of an inject still waiting for its write. Commands do not judge check bits. Command codes 0 and 7 to 15 do nothing, end with OKAY and leave RESULT 0.

Context word
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 23:0
     - expected PSN
   * - 47:24
     - MSN
   * - 71:48
     - requester's QP number
   * - 95:72
     - last read PSN (the PSN of the newest new read's last response packet)
   * - 103:96
     - credits
   * - 107:104
     - coalescing count
   * - 109:108
     - state: 0 reset, 1 ready, 2 NAK sent, 3 error
   * - 118:110
     - newest replay slot
   * - 119
     - replay slot valid
   * - 127:120
     - check bits

Counters
~~~~~~~~

Each counter is 32 bits, wraps, and is cleared by ``core_rst_n``. Indexes 11 and above read 0.

.. list-table::
   :header-rows: 1

   * - Index
     - Counts
   * - 0
     - accepted requests
   * - 1
     - responses entered for sending: one for each ACK, NAK or atomic record and one for each read, whatever its packet count; a replaced ACK counts, a folded one does not
   * - 2
     - NAKs and RNR NAKs among them; a NAK that answers a duplicate atomic counts only under 5 or 10
   * - 3
     - duplicate verdicts
   * - 4
     - context check errors
   * - 5
     - replay check errors
   * - 6
     - read-response packets dropped
   * - 7
     - transmitted packets
   * - 8
     - atomic completions whose tag did not match
   * - 9
     - duplicate atomics answered from the log
   * - 10
     - duplicate atomics not found in the log

Resets
------

Each domain's reset asserts at once and is released on the domain's own clock after two edges. Both clocks run during reset.

- ``core_rst_n`` low for at least 4 ``core_clk`` cycles is a full core reset. It clears every core-domain register, including the configuration set by command and the counters. ``req_ready``, ``atomic_ready``, ``rresp_tready`` and ``tx_tvalid`` fall in the same cycle as ``core_rst_n``, so no core-side port accepts a transfer in reset, and a ``tx_`` packet in flight is cut. Requests that have no verdict when ``core_rst_n`` falls are lost. ``req_verdict_valid`` may still pulse on the first two ``core_clk`` edges after ``core_rst_n`` falls; those requests are lost like the others. The neighbors on ``tx_``, ``rresp_`` and ``atomic_`` take the same reset, so no payload or completion of a request from before the reset arrives after it. After release the block writes every context and replay row with zeros and valid check bits (a sweep of 256 cycles), which leaves every QP in state reset, and only then raises the readies and STATUS core ready.
- ``fabric_rst_n`` low for at least 4 ``fabric_clk`` cycles clears the AHB slave, IRQ_STATUS, IRQ_ENABLE and RESULT. CMD_DATA keeps its contents. A command that the core has already taken runs as written, and one that it has not yet taken is dropped, so a CMD write cut by a fabric reset may have run or not. The next command waits until the handshake has closed. The core side is not disturbed. ``ahb_hreadyout`` is high from the second ``fabric_clk`` edge after ``fabric_rst_n`` falls until the reset ends. An address phase on the first or second ``fabric_clk`` edge after ``fabric_rst_n`` rises, while the slave is still held in reset, is taken, and its data phase is stretched with wait states (``ahb_hreadyout`` low) until the slave has left reset. The core-side ports need no such rule, because their readies stay low until the sweep ends.
- Both together behave as each alone.

An interrupt event in the last 8 ``core_clk`` cycles before ``core_rst_n`` falls may be lost, and one that is crossing when ``fabric_rst_n`` falls may still set IRQ_STATUS after the fabric reset.

Until the sweep ends, every CMD write ends with ERROR, so a context written during the sweep is never lost.
