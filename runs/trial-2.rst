Trial 2: admit register, placed again
=====================================

The RTL of commit 53261f1 (``ORDER_ENTRIES`` still 48), with the request admit register, the narrowed ACK replacement and the five-bit generation, synthesized and placed with the same flow.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 1
     - Trial 2
   * - synthesized cells
     - 156,317
     - 161,974
   * - of which buffers
     - 12,407
     - 13,065
   * - scan flip-flops
     - 41,444
     - 41,625
   * - starting utilization
     - 52%
     - 52.00% (26,791 um2 of cells, 19,663 um2 of macros, 89,339 um2 of core)
   * - SLVT share
     - 6.5%
     - 5.6%
   * - WNS after detailed placement
     - -590.17 ps
     - -450.82 ps
   * - TNS after detailed placement
     - -4,365 ns
     - -3,907 ns
   * - hold WNS (ideal clocks)
     -
     - -14.1 ps

With ``scan_en`` held at 0, a fresh timing of ``3_place.odb`` with placement parasitics read a WNS of -446.26 ps and a TNS of -591 ns. The violating endpoints sat almost entirely in the ordering table (1,529 table to table, 1,429 buffer to table):

::

    Endpoint                                        Required  Actual    Slack
    sel_header[46]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     942.80  1389.06  -446.26 (VIOLATED)
    sel_header[55]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)     948.46  1390.35  -441.90 (VIOLATED)
    sel_header[4]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_L)   939.88  1379.05  -439.17 (VIOLATED)
    sel_final$_DFF_P_/D (SDFHx1_ASAP7_75t_L)          942.42  1374.27  -431.85 (VIOLATED)

The logic cells (all but buffers) were 148,909, just under the 150,000 that the size check allows. The floorplan check passed: macros legal, pairs facing, channels blocked, the band at least 86.76 um, pins on their edges and layers, every flop a scan flop.

.. image:: trial-2-placement.png

The picture shows the cells and macros of ``3_place.odb`` (M1, M4 and blockages). The north row is flush with the east column, and buffer bank 0 starts 40 um from the west edge.
