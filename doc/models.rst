Lomami-RRP protocol models
==========================

The ordering and replay rules of the block are checked with two Murphi models. The message model (``model/rrp_messages.m``) follows every request, verdict, read-response packet, atomic completion and transmitted response between the requester, the block, the DMA side and the atomic engine, one message at a time. The pipeline model (``model/rrp_pipeline.m``) follows the context pipeline and the ordering table cycle by cycle, with the bank accesses, write-back queues, bypasses, insert, rewrite and retire of the specification. Both run under Rumur, which turns a model into a C program that searches every reachable state.

In both models an idle field is set to undefined, so two states that differ only in a field nobody reads are one state. A message that arrives where the receiving state does not expect it fails an assertion. Each model also carries cover properties for the collisions it was built to reach, and a cover that is never hit fails the run, so a model that silently stopped reaching its cases cannot pass.

Message model
-------------

The requester sends a fixed script on each of two QPs and may go back and resend from any earlier request, which stands for a lost response or an early time-out followed by go-back-N. The block judges each request against its QP's ePSN, returns the verdict and builds the response record. The transport acts on the verdict at once. A read, new or duplicate, is queued at the DMA side, and a new atomic is queued at the atomic engine. The DMA side sends read-response packets in request order per QP, one packet on the stream at a time, and stops while the payload budget is full. The engine executes atomics in verdict order. Each execution returns a different original value, so a duplicate that was executed again would show.

Inside the block the model has the ordering table with predecessor vectors and ages, ACK replacement with generations and the ready bit, the ACK header queue, the atomic result queue, the completion and lookup jobs, the replay log, the payload budget and the header beats. The merge offers the oldest eligible entry and the transmit step sends it later, so other steps can fall between selection and sending.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - QPs
     - 2
   * - script on QP 0
     - write, read of 2 packets, write with AckReq, atomic
   * - script on QP 1
     - atomic, read of 2 packets, write, write failing the transport's check (``status`` 2)
   * - PSN
     - modulo 16, QP 0 starting at 14 so that its read crosses the wrap
   * - resends
     - 2 in all, each from any earlier request of one QP
   * - ordering table
     - 3 entries
   * - ACK header queue, generations
     - 2 places, 3 values
   * - atomic result queue, lookup jobs, completion jobs
     - 1, 2, 2
   * - requests accepted and not yet judged
     - 2
   * - payload budget
     - 2 beats (a read's first packet is 2 beats, its second 1 beat)
   * - header beats
     - 3, one for each entry
   * - coalescing limit
     - 2

The block accepts a request only when the free entries, free ACK header places and free lookup jobs each exceed the requests already accepted and not yet judged. Folding is a choice of the model whenever a later request of the QP has been accepted and the count allows it.

A checker keeps the responses each QP is owed, in request order, and marks an ACK as omitted when it is folded or replaced. The model checks:

- Every transmitted response is the next one owed on its QP, with its kind and PSN. A response is skipped only when it was folded or replaced.
- No response is sent twice, and a folded or replaced ACK is never sent.
- An atomic acknowledgment, for the original or any duplicate, carries the value of the original's single execution. This includes a duplicate that arrives while the original is pending.
- The header beats in use equal the entries holding one, a header write always finds a free beat, and no beat is held at rest.
- At rest every owed response has left, and from the requester's side every request is acknowledged or NAKed.
- From every state an entry can still be selected or everything is at rest. This is a liveness property, and because the responses are finite it means that every request is answered.

The model leaves out the MSN, credits and RNR NAKs, the AETH syndrome, check bits, requests lost on the way in (so no request is ahead and no NAK sequence error is sent), more than one atomic per QP (so the replay chain walk, log wrap and lookup miss are not exercised), ``tx_`` back-pressure, the framer, commands and resets. Timing inside the block is the pipeline model's job.

Pipeline model
--------------

Each step of the model is one clock cycle of stages 1 to 6 and of the table. Every request is a new request whose update increments its QP's ePSN, which is enough to check that the right word reaches stage 5. A request is either an ACK, whose header goes through the ACK header queue, or a data entry (a read or an atomic) that the environment makes ready at any later cycle. In every cycle the environment also chooses whether the pending header write is granted (payload may win the slot) and whether the read sequencer takes the offered selection.

The model has stage 2 with the read skip on a hit in stages 3 to 5, in the recent-update registers or in the bank's write-back queue, and the hold when the bank's queue has fewer free places than the updates in stages 3 to 5 of that bank. It has stage 4 choosing the newest word, stage 5 with the bypass of the newest update, the write-back queues with row merge and drain in cycles without a read of the bank, and the table with insert, rewrite, header write, selection and retire in one cycle. Requests are accepted under the ``req_in_ready`` rule for free entries and free ACK header places.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - banks, QPs per bank
     - 2, 2 (both symmetric, so one bank or QP stands for all)
   * - write-back queue
     - 1 place per bank
   * - recent-update registers
     - 4
   * - ordering table
     - 3 entries
   * - ACK header queue, generations
     - 3 places, 4 values
   * - requests
     - 5 in all, any QP, ACK or data

The model checks:

- The ePSN that stage 5 uses equals the number of earlier requests on the QP.
- For every QP, its queued word, or else its memory word, is the newest.
- No write-back queue, ACK header queue or table overflows, and no bank is read and written in one cycle.
- Entries of one QP retire in insert order, and an ACK leaves with the header beat of its newest rewrite.
- From every state an entry can still be selected or everything has left. This liveness property means that the table never fills with entries that wait on each other.

The model leaves out check bits, classification beyond an in-sequence request, folding, NAKs, read entries with several packets, commands and the sweep. It does not model the ``req_in_ready`` condition of 8 free write-back places, nor the one-cycle lag of the counts behind ``req_in_ready``. The hold alone kept every queue from overflowing. With two QPs per bank and four recent-update registers, the write-back queue search never supplies the word, because the registers always hold a newer copy. A queued place outlives four later updates only while distinct QPs read its bank in every cycle, and two QPs per bank cannot do that. Merge and drain are checked, but the queue as a source of the word is not.

Running
-------

``make model`` generates the C of each model with Rumur (Debian package ``rumur``) into ``build/model/``, compiles it with ``cc -O2 -mcx16``, and runs it with two threads under ``timeout 300``. A violation, an unhit cover or a time-out fails the target. ``make model-faults`` builds each fault variant by setting the ``FAULT`` constant, runs it the same way, and fails unless the variant fails with its own message.

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time (s)
     - Result
   * - ``rrp_messages``
     - 3,436,942
     - 62
     - no error
   * - ``rrp_pipeline``
     - 2,666,427
     - 99
     - no error
   * - ``rrp_messages`` fault 1
     - 2,067
     - 0
     - a folded or replaced ACK was sent
   * - ``rrp_pipeline`` fault 1
     - 3,229,320
     - 128
     - liveness violated
   * - ``rrp_pipeline`` fault 2
     - 488
     - 0
     - stage 5 has no word for its QP
   * - ``rrp_pipeline`` fault 3
     - 5,435
     - 0
     - bank read and written in one cycle
   * - ``rrp_pipeline`` fault 4
     - 108
     - 0
     - memory and queue hold the newest word
   * - ``rrp_pipeline`` fault 5
     - 146,321
     - 3
     - ACK left with the header of an older generation
   * - ``rrp_pipeline`` fault 6
     - 146,067
     - 2
     - ACK left with the header of an older generation
   * - ``rrp_pipeline`` fault 7
     - 2,374,504
     - 60
     - ACK left with the header of an older generation

The times are for two threads on a development machine shared with other jobs. Over several runs the message model took between 58 and 63 s and the pipeline model between 72 and 108 s, about three quarters of it in the search and the rest in the liveness proof. With two threads the first error found, and so the state count of a fault run, can change from run to run, and fault 2 accepts either of its two data messages.

Counterexamples
---------------

Both models pass as they stand. Each counterexample below comes from a fault variant that is kept in the model. Faults 1 to 3 of the pipeline and fault 1 of the messages are faults of earlier versions of the design. Faults 4 to 7 of the pipeline are readings of the specification that the design does not follow; the reading it follows is listed under Decisions.

Retire not cleared in the vector being written (pipeline fault 1)
   Five data requests on one QP. Entry 1 retires in the cycle the third request's record is inserted into entry 0, and the new vector keeps bit 1. The fourth request, already in the pipeline, then takes entry 1 with a bit for entry 0. Entries 0 and 1 wait on each other and no entry is ever selected again. Fix: the insert compares only with entries not retiring in the cycle, and the retire clears its column in the vector being written. Bench case: AckReq writes W1 and W2 and then an atomic A on one QP into an otherwise idle block, with W2 accepted 4 cycles after W1 (its stage 6 meets W1's retire in stage 10) and the gap swept from 1 to 8 cycles. Both ACKs and the atomic acknowledgment must leave, and ``req_ready`` must not stay low.

No stage 5 bypass (pipeline fault 2)
   Two requests on one QP in consecutive cycles. The second skips the bank read because the first is in stage 3, and at stage 4 the first's update is not yet registered, so stage 5 has no current word. Fix: stage 5 takes the newest update when its QP matches. Bench case: pairs of writes on one QP accepted 1, 2 and 3 cycles apart. Every write must be judged new, and a read-context command after each pair must show the ePSN advanced by 2.

Drain in a read cycle (pipeline fault 3)
   Two requests on one QP back to back, then a request on another QP of the same bank reaches stage 2 while the first QP's word is still queued. The read and the drain fall on the single-port bank in one cycle. Fix: drain only in cycles without a stage 2 read of that bank. Bench case: QP 3 at edges 0 and 1, then QP 7 at edge 5 (same bank), with the last gap swept from 3 to 6. All verdicts must be new, and both contexts must read back with the right ePSN.

Merge into the place that drains (pipeline fault 4)
   Two requests on one QP back to back. The first update is queued, and in the next cycle, which has no read of the bank, that place drains while the second update merges into it. Memory gets the first word and the second is lost. Fix: the merge compares only with places that stay in the queue, so the update takes a new place. Bench case: two writes on one QP at edges 0 and 1 and a third 20 cycles later. The third must be new, not out of sequence, and the context must show the ePSN advanced by 3.

Selection that ignores the retiring column (pipeline fault 5)
   A data entry D, then ACK A1 behind it with its header written, then an ACK record A2 on the same QP. In the cycle D retires, the selection for the next cycle masks D's column and offers A1, while A2 rewrites A1 in the same cycle. A1 leaves with A1's header and A2 is lost. Fix: the selection in a retire cycle uses the stored vectors, so the successor is offered one cycle later. Bench case: a read R on QP 9, then AckReq writes W1 and W2 on QP 9, with the read data delay swept so that R's last packet is taken in the cycle W2's record reaches the table. After the read response the ACKs must be W1's and then W2's, or W2's alone, and never W1's alone.

Header done checked before the rewrite (pipeline fault 6)
   A data entry D and ACK A1 behind it. A1's header is written in the cycle A2's record rewrites A1. The write compares its generation with the one at the start of the cycle, sets ready, and A1 later leaves with its old header. Fix: header done compares with the generation after any rewrite in that cycle, and the rewrite's clear of ready wins. Bench case: a read R on QP 9 with its data held back, AckReq writes W1 and W2 on QP 9 with W2 accepted 2 cycles after W1 (W1's header write meets W2's rewrite), then R's data. One ACK with W2's PSN must follow the read response.

Generation count equal to the ACK queue depth (pipeline fault 7)
   A data entry D and ACK A1 behind it. A1's first header waits at the write arbiter while three more ACK records rewrite A1, and with three generation values the count wraps to the waiting header's value. The header write is taken as current and A1 leaves with its first fields. Fix: the generation has more values than the ACK header queue has places. Bench case: a long read on QP 9 behind which an ACK entry waits, while a read-response stream on another QP with ``tx_tready`` high keeps every write slot for payload. AckReq writes on QP 9 are sent until ``req_ready`` falls, then the stream ends. The single ACK must carry the last accepted write's PSN.

Replacement without a predecessor (message fault 1)
   An earlier version of the design replaced any unsent ACK entry and kept it ready. In the shortest trace a write at PSN 14 gets an ACK entry with no predecessor and its header is written. The resent write is judged a duplicate, and its ACK replaces that entry. The merge sends the entry with the header built for the first ACK. Both headers carry PSN 14 here. With resends disabled the shortest trace loses a NAK instead. On QP 1 an ACK at PSN 3 waits behind the read and the failing write's NAK at PSN 4 rewrites it. When the read has left, the entry goes out with the ACK header and the NAK is never sent. Fix: replace only while the entry has a read or atomic predecessor, clear ready, and raise the generation. Bench cases: a write with AckReq on QP 2 and its duplicate, with the gap swept from 1 to 8 cycles, must give two ACKs at the write's PSN. A read on QP 7 with its data held back, a write with AckReq and a write with ``status`` 2 on QP 7 must give the read response and then one NAK (remote access error) at the failing write's PSN and no ACK.

Since the models were run, ACK and NAK beats are sent from the selection header and are no longer written into the packet buffer (doc/design_review.rst, R19). Both models still write an ACK header beat and wait for its header-done event, as the earlier design did. The order, replacement and generation rules that they check are unchanged, but the models have not been run again on the new buffer rules.

Decisions
---------

The models were written with the choices below. Where the specification does not yet state a choice, it should.

- A stage 5 update that finds its row in the place draining in the same cycle takes a new place.
- The stage 2 hold compares the bank's free places with the valid requests of that bank in stages 3 to 5. The reading request's own update is counted by any later request that reads the bank, and a cycle without a read drains a place, so the hold alone keeps the queue from overflowing.
- The recent-update registers hold the last four updates, shifted on each update. Stage 5 takes the newest of them when its QP matches, which is the previous cycle's update whenever that one exists.
- In a retire cycle the selection leaves out the retiring entry and uses the stored vectors, so an entry whose last predecessor retires is offered one cycle later.
- A rewrite needs a read or atomic entry among the predecessors in the stored vector, so such a predecessor retiring in the same cycle still counts. The rewrite clears ready in that cycle.
- Header done sets ready only when its generation equals the entry's generation after any rewrite in the same cycle.
- The generation counts more values than the ACK header queue has places, because a header held at the write arbiter can fall behind by one rewrite for every queue place. The five bits of the specification meet this for 16 places.
- A header rewrite writes a new beat and frees the entry's previous header beat when the new one is written, so an entry holds at most one header beat.
- A NAK record that rewrites an ACK entry makes it a NAK entry, and a NAK entry is never rewritten.
- A read entry is eligible whenever it has a complete packet buffered and no predecessor. A packet is claimed by its first beat and counted as buffered after its last.
- A duplicate atomic whose original is pending keeps the head of the lookup jobs until the completion arrives. Completions do not depend on lookups, so this does not deadlock.
- The coalescer may fold an ACK into any later request of its QP, a duplicate included. The folded ACK is then acknowledged by the go-back-N resend that follows the duplicate, and the message model finds every request acknowledged at rest.
