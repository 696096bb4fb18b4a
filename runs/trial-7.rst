Trial 7: registered reset copies
================================

The RTL of commit c72cac1: trial 6's RTL with the core reset synchronizer driving six registered copies, one beside each large unit, and gating the ports itself. Placement only, on 8 threads, in its own build folder, with the SDC of commit 164a6b3, which leaves scan enable free in the flow and times its setup against the 500 ps functional budget. Synthesis took 5:32, global placement 16:52, resizing 4:34 and detailed placement 6:26.

The flow's own report, in the flow mode, was dominated by scan enable:

::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: _223752_ (rising clock gating-check end-point clocked by core_clk)
                               -151.98   slack (VIOLATED)
    tns max -2360778.75

Those paths do not exist in sign-off's functional mode, which holds scan enable at 0, and timing repair spent its effort on them. The commit after this run gives scan enable the whole cycle in the flow. The figures below are read in the functional mode with the committed SDC, by report on the placed database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 6
     - Trial 7
   * - synthesized cells, macros included
     - 133,458
     - 133,921
   * - core (um), at 52.0%
     - 402.6 x 202.0
     - 403.3 x 202.0
   * - functional WNS after detailed placement
     - -72.45 ps
     - -85.97 ps
   * - functional TNS after detailed placement
     - -2.2 ns
     - -1.2 ns
   * - hold WNS (ideal clocks, FF)
     - -2.90 ps
     - -4.02 ps

The reset paths are gone. What is left:

::

    -85.97  u_ctx_pipe.bank_g[3].u_wbq.search_hit      ->  u_ctx_pipe.bank_g[3].u_wbq.free[2]
    -81.84  u_ctx_pipe.bank_g[0].u_wbq.choice[6]       ->  scan_out[0]
    -54.75  u_ctx_pipe.bank_g[3].u_wbq.search_hit      ->  u_ctx_pipe.s3_word[100]
    -38.61  u_ctx_pipe.bank_g[0].u_wbq.words[1][110]   ->  scan_out[1]
    -31.56  beat_first                                ->  tx_tdata[401]

The write-back queue's pop decision into its free count came back at -86 ps in bank 3, where it was -39 ps in trial 6: the same RTL path, placed further from its bank in this run, while repair chased scan enable. The scan-out paths are the western chains' long hops to the scan pins at the north-east corner. The placement goal of -50 ps is not met by either run.
