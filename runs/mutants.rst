Mutants
=======

``signoff run --only mutants`` on commit 182382d caught 25 of 30 mutants over all modules (83.3%, against 85%) and 16 of 20 in control logic. One survivor, a replay walk whose same-QP test was held true, showed that no duplicate met a slot reused by another QP at the same PSN. The atomics run now reuses the oldest slot that way, and the run with that case caught 26 of 30 and 16 of 20, which passes.

The cases added for coverage (commit 56edde5) caught three more of the old survivors: the ACK-kind test in ``replaceable`` (ordering), the claim's PSN comparison (ordering) and the interrupt hold-off's reset (a second context check error after the first was cleared). On the RTL of commit 311ffd7, whose timing changes moved part of the draw, the bench caught 28 of 30 and 16 of 20 (run mut3, 746 s at 4 jobs).

Survivors of that run, which remain weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Likely reason, reasoned from the code and not checked by a run
   * - ``rrp_ctx_wbq.sv:115``
     - bank 0's match of place 3 stuck at 0 in the merge test
     - it needs an update to a queued row while four places are in use, and no short run fills a queue that deep
   * - ``rrp_row_alloc.sv:56``
     - one node of bank 0's free-row tree stuck empty
     - a few rows are never used, which shows only when a bank fills
   * - ``rrp_ctx_pipe.sv:622``
     - the queue-hit term of a bank read stuck at 1
     - the bank is read although the word comes from the queue, which costs a drain cycle and changes no output
   * - ``rrp_beat_list.sv:52``
     - ``append_valid`` stuck at 1 in the head update
     - an append to an empty entry takes the head path anyway in every case the bench reaches
   * - ``rrp_config_core.sv:67``
     - ``armed`` set during reset
     - the fabric side drops the request before the core leaves reset in every reset case of the bench
   * - ``rrp_order_table.sv:718``
     - one entry's complete-packet count not decremented on a take
     - it needs a multi-packet read in that entry whose later packets arrive while earlier ones are sent

On commit c72cac1, after the transmit fix and the reset copies, the check caught 28 of 30 and 15 of 20 (run lead_src7, 829 s at 4 jobs), with one mutant over all modules and three in control logic proved equivalent. Two survivors are new against the table above:

- ``rrp_buffer_manager.sv:426``, bank 0 lane 2's write enable stuck at 1. The kit memory returns the old word on a write, so a read still gets its data, and the write lands only in the row being read, which that read frees. This is reasoned from the memory model and the free map and was not checked by a run.
- ``rrp_config_core.sv:96``, a state bit inverted in the arm where ``cmd_ready`` is low. Coverage also finds that arm never taken (its else branch is the one uncovered branch there); a command is taken only after core ready, and the previous command's done clears busy first, so the arm may be unreachable. No proof was run.

The order-table survivor at line 718 was not drawn in this run.

On commit 726c5cd, with read-response padding and the AHB hold, the CI run of a clean clone caught 27 of 30 and 15 of 20 (90% and 75%), with one mutant over all modules and three in control logic proved equivalent. Its survivors are those of the table above at ``rrp_ctx_wbq.sv:115``, ``rrp_row_alloc.sv:51`` (the same free-row tree), ``rrp_ctx_pipe.sv:653`` (the same queue-hit term), ``rrp_beat_list.sv:52`` and ``rrp_config_core.sv:67``, the two of lead_src7 at ``rrp_buffer_manager.sv:426`` and ``rrp_config_core.sv:96``, and one new one:

- ``rrp_reset_sync.sv:21`` in the west synchronizer, ``test_mode`` inverted, so that in functional mode the west readies and ``tx_tvalid`` follow the reset pin itself. The pin and the synchronizer assert together, and after release each port still waits for its unit's ``port_open`` or ``tx_valid``, which the sweep keeps low for 256 cycles, so no port shows the difference. Reasoned from the RTL and not checked by a run; the bench runs no test mode, in which the mutant would keep the synchronizer.
