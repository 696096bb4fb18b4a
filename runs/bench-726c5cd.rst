Benches of both revisions on the current RTL
============================================

Both benches were built and run on the RTL of commit 726c5cd, the base's with ``make -f tb/bench.mk bench BUILD_JOBS=4`` (run bench-726c5cd, 45:37 with the build) and the ECO revision's with ``make eco-bench`` (run eco-bench-726c5cd, 47:45), on the current machine beside t27c's global route stage. Each passed 12 of 12 runs, the ``padding`` and ``fabric_reset`` tests among them.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - ECO
   * - idle ACK latency (``latency``)
     - 13 cycles
     - 13 cycles
   * - transmit throughput in the window (``workload``)
     - 512.00 Gb/s
     - 512.00 Gb/s
   * - read-response packets in the window, delay least, most and mean
     - 827; 27, 78, 55.80 cycles
     - 842; 29, 77, 54.39 cycles
   * - delay spread and deviation
     - 51 and 8.15 cycles
     - 48 and 8.60 cycles
   * - cycles with ``rresp_tready`` low in the window
     - 0
     - 72
   * - atomic ACK after its completion, alone and under payload (``buffer``)
     - 10 and 308 cycles
     - 10 and 18 cycles

The base figures equal those that sign-off's bench check recorded on this RTL (run bench-rec, runs/signoff.csv).
