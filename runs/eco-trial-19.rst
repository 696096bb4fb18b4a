ECO on trial 19: the arbiter on the layout of record
===================================================

The ECO revision of the write arbiter (eco/rtl.patch) was taken into trial 19's final database after the repair stage after routing (t19r5, commit 8e494dd), the layout of record. The stage and its scripts are those of trial 18's record (runs/eco-trial-18.rst); nothing in eco.tcl, eco_route.tcl, eco_reach.tcl or compare_eco.tcl changed. It ran at commit 632a31b, on 4 threads, in a build folder of its own (run eco-t19)::

    make eco eco-synth ECO_BASE=<t19r5 results> ECO_BUILD=build/eco_t19 NUM_CORES=4
    make eco-compare eco-scan-shift ECO_BASE=<t19r5 results> ECO_BUILD=build/eco_t19 NUM_CORES=2

The edit
--------

eco.tcl found the arbiter as on trial 18, whose synthesis trial 19 shares: the slot _087961_ with its complement _088041_, payload_request _088081_, the ACK grant _112566_, the two offers _088069_ and _088085_, the five gates that take ack_valid (_128484_, _155169_, _155171_, _202758_, _222025_), and ~payload_grant _088052_ from the OR3 _128452_. The reset comes from net78268, whose pins all lie within 93.4 um of the arbiter. It added 41 cells, 8 of them registers, and placed them with the 147,867 base cells held.

The age registers hang on the ungated leaf clknet_leaf_120_core_clk_root79322_regs, 1.7 to 4.3 um away, and join chain 7 at positions 1,124 to 1,139, among the flops of that leaf. Chain 7 grows from 2,400 to 2,408 flops.

Routing
-------

The incremental global route rerouted 82 nets: the ECO's own, the nets whose pins changed, and 24 nets whose wires ran over the new cells, the leaf clock net among them. The window reached 2,465 boxes around them and held 29,072 nets with 758,652 shapes, over four times trial 18's window, since the nets over the new cells reach further. One pass sufficed:

.. list-table::
   :header-rows: 1

   * - Pass, round
     - Result
     - Time (s)
     - Router peak
   * - 1, 1
     - 3 violations; _043198_ released, _087105_ beyond the window
     - 1,652
     - 12.1 GB
   * - 1, 2
     - 2 violations; _117648_ released, _087105_ beyond
     - 1,098
     - 10.3 GB
   * - 1, 3
     - no violation; 2 held nets rerouted, 83 nets copied back
     - 849
     - 10.2 GB

The stage took about 64 minutes to its database (eco.tcl 265 s, then the three rounds), the final report 15:16 at 6.5 GB and the GDS merge 0:42, beside a sign-off run and a global route.

Checks
------

::

    eco compare: 41 cells added, 0 removed, 0 moved, 0 resized
    ECO COMPARE PASS

    SCAN SHIFT PASS: 16 chains, 36303 flops, 4832 cycles

Hand-off views
--------------

``make handoff handoff-check test-handoff-check BUILD=build/eco_t19 HANDOFF_NAME=lomami_rrp_eco``, with the final database and GDS taken as they were, wrote the ECO revision's views in about 17 minutes: LEF 36 s; Liberty at SS, TT and FF, one session each, 206, 187 and 204 s at 2.7 GB; the SDC of the functional mode 230 s at 4.3 GB and of the shift mode 173 s. The port check passed and failed on both planted bad inputs::

    HANDOFF PASS: 41 ports (1538 bits) agree in the LEF, 3 Liberty views and the netlist, and every pin is on its edge

The median clock-to-output of the models, over the 653 output arcs at the tables' smallest load, is 412, 314 and 260 ps at SS, TT and FF, the base's to 0.01 ps; the median does not show the one output whose path the ECO changes (rresp_in_ready on trial 18, runs/eco-trial-18.rst), which was not read here.

Sign-off
--------

``signoff run signoff/lomami_rrp_eco.toml -D results=<its folder>`` was started twice beside the base revision's whole run (t19r5w) and two global routes, and each time the project's memory guard stopped it when the machine had 2 GB left. Before that, its checks that ended passed: size, structure, equiv (the final netlist against ``make eco-synth`` of the patched RTL), bench, coverage and frozen (11 of 11 items; the clock tree's 8 changes are the age registers that frozen.except allows). Its slack, electrical, LVS, DRC, IR, clocks and routing checks have not run on this database.

Not run
-------

- The ECO's whole sign-off run, and so its slack against the base's -72.3 ps, and whether the window route left corner-spacing markers as on trial 18 (runs/eco-trial-18.rst).
