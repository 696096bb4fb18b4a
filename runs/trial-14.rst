Trial 14: the read register held at the centre of the buffer banks
===================================================================

Trial 14 tried to move the buffer's read register and its bank multiplexer into the band, where the specification's floorplan puts them. It was stopped after its placement repair step and nothing of it was kept.

Cause
-----

On trial 12's tree the congestion probes of runs/trial-13.rst showed most of the horizontal overflow over the two replay macros at the south edge. The nets there are bank 0's read data. A query of trial 12's database found the 512 read register bits at x = 280 to 360 um, beside the framer in the east column, and the first cells of bank 0's lanes 3 to 7 east of the replay pair at x = 280 to 340 um, y = 20 to 40 um. Each of those nets leaves its macro's pin edge and runs east at the height of the south row, over the abutted buffer and replay macros, where M6 is the only horizontal layer.

.. list-table::
   :header-rows: 1

   * - Group (trial 12, after the tree)
     - Where
   * - read register ``beat_data``, 512 bits
     - 169 at x = 280 to 320 um, 297 at x = 320 to 360 um, y = 40 to 80 um
   * - first cells of bank 0's read data, lanes 0 to 2
     - x = 100 to 220 um, y = 40 to 80 um, in the band
   * - first cells of bank 0's read data, lanes 3 to 7
     - mostly x = 280 to 340 um, y = 20 to 40 um, beside the replay pair

Attempts
--------

The cells were found by a walk from each read register's data input back through combinational cells to the macros' outputs, at most four levels and never through a net of more than 16 loads: 1,899 cells, 512 of them registers. Their square was placed at the mean of the sixteen macros' pin channels, (203.7, 101.8) um, between the two banks.

1. A placement fence (``odb::dbRegion_create`` of type EXCLUSIVE, 24.8 um square at half density). The global placer took the region's area as 877.6 um2 against 10,141.9 um2 of fixed instances, reported its utilization as -3.509% and stopped with GPL-0305 (the step length became Inf or NaN).
2. The cells placed by rows in a 29.6 um square at 35% density and held (LOCKED) through global placement, then released. Global placement reverted to its iteration 1,451 at an overflow of 0.194 (trial 12: 0.172 at iteration 1,580), and detailed placement ended at 1,666,531 um of wirelength against trial 12's 1,492,311 um (+11.7%). The placement repair step started from -528.66 ps and 9,092 violating endpoints, against trial 12's -128.57 ps and 543. The worst path runs from the ordering table's selection register to its atomic queue's write index through eleven wire buffers, so the ordering table, which shares the band with the read path, had been pulled apart.

Result
------

The run was stopped in its placement repair step, and the change was taken out of the flow (commit 7a30f5a). The reserve on M6 and M7 of runs/trial-13.rst cleared the same overflow without moving any cell, so the read register stays where the placer puts it. A third attempt, holding only the 512 registers and leaving the multiplexer free, has not been tried.
