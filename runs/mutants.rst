Mutants
=======

``signoff run --only mutants`` on commit 182382d caught 25 of 30 mutants over all modules (83.3%, against 85%) and 16 of 20 in control logic. One survivor, a replay walk whose same-QP test was held true, showed that no duplicate met a slot reused by another QP at the same PSN. The atomics run now reuses the oldest slot that way, and the run with that case caught 26 of 30 and 16 of 20, which passes.

Survivors of the passing run, which remain weaknesses of the bench:

.. list-table::
   :header-rows: 1

   * - Place
     - Mutant
     - Likely reason, reasoned from the code and not checked by a run
   * - ``rrp_order_table.sv:171``
     - one entry's ACK-kind test in ``replaceable`` stuck at 0
     - only that entry loses replacement, and the ACK floods never put the newest ACK in that entry
   * - ``rrp_row_alloc.sv:56``
     - one node of bank 0's free-row tree stuck empty
     - a few rows are never used, which shows only when a bank fills
   * - ``rrp_ingress.sv:55``
     - ``accept`` stuck at 1 in ``req_ready``
     - ``req_admit`` is also low during the sweep, so the port stays not ready; it may be equivalent
   * - ``rrp_event_counters.sv:57``
     - the interrupt hold-off's reset inverted
     - the hold-off delays a toggle by a few cycles, which no run measures
   * - ``rrp_order_table.sv:449``
     - the claim's PSN comparison stuck at 1
     - the bench sends a packet at a wrong PSN only where no read awaits at the right one either
   * - ``rrp_order_table.sv:756``
     - one entry's complete-packet increment stuck at 0
     - that entry rarely holds a read whose packets complete while another is taken
   * - ``rrp_beat_list.sv:52``
     - ``append_valid`` stuck at 1 in the head update
     - an append to an empty entry takes the head path anyway in every case the bench reaches
   * - ``rrp_config_core.sv:67``
     - ``armed`` set during reset
     - the fabric side drops the request before the core leaves reset in every reset case of the bench
