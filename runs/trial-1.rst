Trial 1: first synthesis and placement
======================================

The first synthesis of the whole RTL, with ``ORDER_ENTRIES`` at 48, taken through global and detailed placement at the SS corner. The RTL was the working tree just before commit 53261f1, with the first versions of every unit.

Cell count
----------

Yosys mapped the design to 156,317 cells, 45,351 um2 including the 19,663 um2 of macros. Flip-flops dominate:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Area (um2)
   * - scan flip-flops (SDFH)
     - 41,444
     - 15,100
   * - inverters
     - 17,820
     - 781
   * - buffers
     - 12,407
     - 912
   * - clock gates (ICG)
     - 1,360
     - 357
   * - other logic
     - 83,286
     - 8,539

The plan counted about 50,000 cells and 10,000 um2 of cells. The flip-flops alone are 41,444, and most of them hold state that the plan asks for: four write-back queues of 14 context words (7,616 bits), the beat list of 512 beats (5,120 bits), the ordering table's 48 entries with their predecessor vectors and age matrix (about 12,000 bits), the output queue of 8 framed beats (about 4,600 bits) and the skid buffers and registers of the 512-bit streams. Every flop output also needs an inverter, since ASAP7's scan flop has only QN.

Placement
---------

The outline came out at 89,546 um2 of die for 52% starting utilization. Placement closed legally. The early sign-off run on ``3_place.odb`` passed lock, placement (taps), exceptions, constrained and sdc.

::

    wns max -590.17
    tns max -4365184.50
    Startpoint: u_buffer.credits[2]$_SDFF_PN0_
    Endpoint: sel_header[115]$_SDFF_PP0_

The worst path runs from the read sequencer's credit count through ``sel_take`` into the ordering table's update and reselection, 1.54 ns at SS. Of the violating endpoints, 1,728 were inside the ordering table and 495 ran from the buffer manager into it. A further group ran from ``scan_en`` to every scan enable pin at 1 GHz, because the flow mode left ``scan_en`` free.

What followed
-------------

- ``scan_en`` is held at 0 in the flow mode as in ``func``, and its setup is left to shift mode.
- The selection loop was rebuilt (trial 3).
- ``ORDER_ENTRIES`` was set to 32, the allowed size nearest the planned cell count.
