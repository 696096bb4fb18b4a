ECO on the current RTL: the arbiter found by function
====================================================

The ECO stage (flow/scripts/eco.tcl) could not be built on the synthesis of the current RTL. On t27b's final database it stopped with FLW-0923 after 48 s (run t27b-eco, runs/trial-27.rst), because it looked for the ACK grant as an AND3 that takes ack_valid and for the free ACK offer as an AO21 with ~ack_valid on pin B. This synthesis gives the ACK grant's complement as an OR3 of ~ack_valid, the slot's complement and side_grant. The script's other points were found the same way (the AO21 of the header term at u_buffer.any_grant, an inverter at u_buffer.side_grant, the OA21 and NAND2 of the atomic offer), and each could break on the next synthesis.

The script now finds every point by its Boolean function, from the Liberty functions of the gates between it and a few leaf signals:

- The slot and the payload request are the two nets of u_buffer.any_grant's cone, three gates deep, over which any_grant is slot & (payload_request | (atomic_valid & ~ack_valid)), with ack_valid and atomic_valid taken from the header registers' QN. Either may be found as its complement.
- Each of them carries its twins, nets that another gate builds from the same inputs with the same function or its complement. The payload request is changed at the head of its chain, and its twins are held as well.
- side_grant is taken from the head of its chain of buffers and inverters, in either polarity.
- The ACK grant (slot & ack_valid & ~side_grant), the free ACK offer (~ack_valid | ack_hdr_grant) and the free atomic offer (~atomic_valid | atomic_hdr_grant) are the gates, up to two gates below the header registers, whose output has that function or its complement over ack_valid, the slot, side_grant, the payload request and atomic_valid. The cases where side_grant is high without the payload request and atomic_valid are left free, since the RTL never raises it then.
- A gate that takes ack_valid belongs to the arbiter, and takes the arbiter's view of it, where another of its inputs is the slot or the payload request or its output depends on them.
- The free ACK offer keeps its pins of ack_valid, and its other pins take the new ACK grant or its complement, whichever gives the offer's function. An inverter is added where the grant is only found in the other polarity, and where an offer is found as its complement it goes through an inverter into its age count. A gate left with no load is removed.

A netlist run (``make eco-netlist``) takes the edit, its placement and its chain splice on the tree stage's database, writes it unrouted, compares it with that database (flow/scripts/compare_eco.tcl) and runs sign-off's equiv check on it against the patched synthesis of ``make eco-synth``. ``make test-eco-forms`` does the same on a copy of the tree stage's database in which tests/cases/eco_forms.tcl has built the free ACK offer's other term in a gate of its own, added a twin of the payload request, and replaced each gate at the ECO's points by its complement gate and an inverter.

Runs
----

On t27c's tree-stage database (main's flow at commit 5825f0d, run t27c, runs/trial-27.rst) unless the table names another, with the scripts of commit 8b2b245 unless the table says otherwise, at 4 threads, beside t27c's global route stage.

.. list-table::
   :header-rows: 1

   * - Run
     - Script
     - Points found
     - Cells
     - Result
   * - t27c-eco-old
     - eco.tcl of commit 5825f0d, on the database itself
     - slot _088297_, payload request _088401_; no ACK grant in an AND3
     - none
     - FLW-0923 after 13 s, as on t27b (t27b-eco)
   * - t27c-eco-netlist
     - ``make eco-netlist``
     - slot _088297_ with its complement _088431_ (NOR2), payload request _088401_, side grant ~_088416_; ACK grant ~_111883_ (OR3), free ACK offer _088417_ (AO21), free atomic offer _088434_ (NAND2); four arbiter gates take the arbiter's ack_valid, and _209454_ (AO21) keeps ack_valid
     - 40 added, 8 of them registers; none removed, moved or resized (ECO COMPARE PASS)
     - equiv PASS, 6 of 6 items, 159 s; the whole target 4:36, exit 0
   * - t27c-eco-forms
     - ``make test-eco-forms``: the free ACK offer split into an AND2 into an OR2, a twin of the payload request (an AO211 beside its AOI211, with an inverter) feeding the NAND2 _128972_, then 11 gates rebuilt as their complement gate and an inverter (AO21 as AOI21, OR3 as NOR3, NAND2 as AND2, the offer's OR2 as a NOR2, the slot's OR2 as a NOR2 and its NOR2 twin as an OR2)
     - the same nets, the payload request's twin, the ACK grant now positive at the NOR3, both offers as their complements
     - 43 added: one inverter into each offer's age count instead of one for the grant, and the twin's hold; the offer's AND2, left without load, removed (ECO COMPARE PASS)
     - equiv PASS, 6 of 6 items, 122 s; the whole target 3:39, exit 0
   * - t27c-eco-netlist-grt
     - ``make eco-netlist ECO_NETLIST_BASE=build/lomami_rrp/results/5_1_grt.odb ECO_NETLIST_DIR=build/lomami_rrp_eco_netlist_grt``, on t27c's global route database after that stage's repair
     - the same nets and gates as t27c-eco-netlist
     - 40 added; none removed, moved or resized (ECO COMPARE PASS)
     - equiv PASS, 6 of 6 items, 121 s; the whole target 3:27, exit 0
   * - t27d-eco-netlist
     - ``make eco-netlist`` on t27d's tree-stage database, the rebuild on the next machine (runs/trial-27.rst), with the scripts of commit 1f239f9
     - the same nets and gates as t27c-eco-netlist
     - 40 added, 8 of them registers; none removed, moved or resized (ECO COMPARE PASS)
     - equiv PASS, 6 of 6 items, 124 s; the whole target 3:42, exit 0
   * - t27c-eco-negative
     - an ECO netlist of the same edit, checked against the base's synthesis instead of the patched one
     - 
     - 
     - equiv FAIL, 2,118 of 36,334 registers' next states differ and the 8 age registers have no partner, so ``make eco-netlist``'s verdict line check fails

The scan shift simulation of the netlist of t27c-eco-netlist against the chain file that the edit wrote (``make scan-shift SCAN_ODB=build/lomami_rrp_eco_netlist/results/6_final.odb SCAN_CHAINS=build/lomami_rrp_eco_netlist/results/scan_chains_cts.txt SCAN_RUN=eco-netlist``, run t27c-eco-netlist-scan, 3:48) passed: 16 chains, 36,318 flops, no mismatch, with chain 6 grown from 2,400 to 2,408 flops.

On the database itself the ACK grant is found as a complement, so the free ACK offer takes the grant through one new inverter on its A1 and A2 pins, as the AND3 of trial 19 did without one. The age registers hang on the leaf clknet_leaf_93_core_clk_root76087_regs, 6.8 to 9.9 um away, and join chain 6 at positions 1,483 to 1,490. The equiv check notes that it compares only with scan_en at 0 and leaves the 16 scan outputs out.

Not done
--------

- Neither run is routed, timed or signed off. The ECO revision's layout of the current RTL starts from the base's final database, which t27c had not reached.
- The netlist runs print STA-0349 for each age register: set_placement_padding names them by their escaped names, which get_cells does not find, so the two sites of padding a side are not given to the 8 registers (the other new cells get them). This is so in the script before this change as well, and was left alone.
- Holding a payload grant built from the payload request's terms, which trial 18's synthesis had, ran on none of these databases.
- A point whose function no single net carries (a free offer merged into the gate that uses it, say) still stops the stage, with FLW-0921, FLW-0923, FLW-0924 or FLW-0926.
