Trial 4: the write-back queue off the critical path
===================================================

The RTL of commit 9d1576b, with the floorplan scripts of commit a61d947. Trial 3 had missed the period by 178 ps inside a context write-back queue, by 153 ps in the ordering table's select loop, by 100 ps on ``atomic_valid`` and by 60 ps on the readies. Commit 9d1576b forms each queue's next state for both pop outcomes and lets the late pop select at the end, decides a bank read from that bank's own registered search flag, registers atomic completions beside the pins, and gates the readies with a registered copy of the accept signal.

The first floorplan attempt stopped in the power grid:

::

    [WARNING PSM-0039] Unconnected instance PHY_EDGE_ROW_594_6_Left_50/VDD at location (206.442um, 161.730um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The synthesized area had grown from 23,157 to 23,458 um2, which widened the core from 403.4 to 406.3 um and moved the macros. Three rows at the mouth of a buffer-bank channel were left 8 um wide, between two M5 straps of the same net. The tap step now removes every row piece narrower than the strap pitch (56 pieces in this floorplan), and the second attempt passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 3
     - Trial 4
   * - synthesized cells, macros included
     - 138,822
     - 140,548
   * - scan flip-flops
     - 36,400
     - 36,634
   * - core (um)
     - 403.4 x 204.1
     - 406.3 x 204.1
   * - WNS after detailed placement
     - -177.99 ps
     - -188.67 ps
   * - TNS after detailed placement
     - -27.9 ns
     - -59.2 ns

Global placement took 18 minutes, against 12 in trial 3, because other jobs shared the machine.

The write-back queue paths are gone from the violating set. The worst paths now all run through the select loop, from the buffer's header-written event or from the selection register, through the eligibility terms and the age matrix into the multiplexer that copies the winner's fields into the selection registers:

::

    Startpoint: u_buffer.read_ptr[0]$_DFFE_PP_
    Endpoint: u_order_table.sel_remaining_q[8]$_DFF_P_
       312.6   header-written event after the bank choice and its buffers
       577.1   eligibility
       849.6   age matrix grant
      1134.3   winner's fields multiplexed into the selection register
                                   -183.8   slack (VIOLATED)

The field multiplexer takes about 285 ps of the loop and is not needed in it. Commit 1f5bc1c registers only the one-hot selection and reads the selected entry's fields from the entry in the next cycle. The second violating group, ``req_admit`` at -130 ps, crossed the block from the atomic unit's lookup-job count; that comparison is now registered a cycle earlier with one place more. Trial 5 measures both.
