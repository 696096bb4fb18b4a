Trial 6: the transmit fix and the bank-local copies, at placement
==================================================================

The RTL of commit a6e7e40: trial 5's RTL with each context bank's registered sweep flag and inject pattern (commit bd8c30b), and the transmit fix of R19 (ACK and NAK beats from the selection header, atomic headers written beside payload). Placement only, on 6 threads, in its own build folder, with the SDC of commit c14b2e5. Synthesis took 5:09, the first floorplan step 2:34, global placement 12:35, resizing 5:09 and detailed placement 6:01.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 5
     - Trial 6
   * - synthesized cells, macros included
     - 136,430
     - 133,458
   * - scan flops, clock gates
     - 36,502, 1,164
     - 36,349, 1,143
   * - core (um), at 52.0%
     - 402.2 x 204.1
     - 402.6 x 202.0
   * - WNS after detailed placement
     - -315.65 ps
     - -72.45 ps
   * - TNS after detailed placement
     - -11.5 ns
     - -2.2 ns
   * - hold WNS (ideal clocks, FF)
     - -11.65 ps
     - -2.90 ps

The transmit fix removed the ACK header build, so the cell count fell by about 3,000. The context banks' write paths are met. The violators in the functional mode, read with the committed SDC:

::

    -72.45  u_core_reset.stages[1]                 ->  u_ctx_pipe.bank_g[0].u_wbq.place[12]
    -71.80  u_core_reset.stages[1]                 ->  atomic_ready
    -67.35  u_ctx_pipe.bank_g[0].u_wbq.turn[3]      ->  scan_out[0]
    -63.50  u_core_reset.stages[1]                 ->  u_ctx_pipe.bank_g[3].u_wbq.search_match[0]
    -38.57  u_ctx_pipe.bank_g[2].u_wbq.search_hit   ->  u_ctx_pipe.bank_g[2].u_wbq.free[0]
    -34.23  u_core_reset.stages[1]                 ->  req_ready
    -25.70  u_ctx_pipe.bank_g[0].u_wbq.words[1][117] ->  scan_out[2]

The core reset synchronizer drove every register with a reset and the port gating through one buffer tree of several thousand loads. Commit c72cac1 gives each large unit a registered copy and keeps the synchronizer for the port gating. The scan-out paths are the long hops from western chains to the north-east scan pins; they are not addressed yet.

.. image:: trial-6-placement.png
