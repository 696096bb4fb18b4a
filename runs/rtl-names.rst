Register names after synthesis
==============================

Sign-off's rtl check pairs each register of the netlist with a register of the RTL by name and then proves their next states equal. It reads the RTL with ``read_slang``, ``proc``, ``flatten``, ``memory_collect`` and ``memory_map``, so an RTL array register is named by word and bit (``u_order_table.psn_q[15][22]``). On trial 8 the check failed (run signoff-t8), and it failed in the same way on trial 8's synthesized netlist alone (run rtlcheck_base). Of the 5,096 netlist registers left without a partner in that run, only 45 carry generated names (``_224106_`` to ``_224150_``). 4,959 of the others are flops of arrays whose indices no longer meant word and bit.

Cause
-----

We ran the flow's synthesis script on the canonical RTLIL of commit c72cac1 and stopped after each step of synth's coarse and fine scripts. At each stop a copy of the design was mapped and its flops named as the flow's ``rename -wire`` names them, and the names were compared with the RTL's registers as the check reads them:

.. list-table::
   :header-rows: 1

   * - After
     - Flops
     - RTL names
     - Other names
     - Generated names
   * - ``flatten``
     - 37,349
     - 37,255
     - 94
     - 0
   * - ``fsm``
     - 37,332
     - 37,228
     - 104
     - 0
   * - ``memory_dff``
     - 37,071
     - 36,966
     - 48
     - 57
   * - ``memory_share``
     - 38,547
     - 36,966
     - 1,524
     - 57
   * - ``opt_mem_widen``
     - 38,547
     - 25,635
     - 12,855
     - 57
   * - ``opt -purge``
     - 36,360
     - 24,652
     - 11,663
     - 45
   * - trial 8's 1_2_yosys.v
     - 36,356
     - 24,648
     - 11,663
     - 45

Three of the memory passes inside synth's ``memory -nomap`` account for the names:

- ``memory_share`` merges the constant-address ports of an array into wide ports, and ``opt_mem_widen`` then folds its words into long ones. ``memory_map`` names each flop by the long word, so word 15, bit 22 of ``psn_q`` became ``psn_q[0][382]`` and word 16, bit 0 became ``psn_q[1][0]``. 11,331 flops of 21 arrays changed names this way, the write-back queues' ``words`` and ``rows`` and the order table's entry fields among them. Most pair with nothing. A name that is also an RTL name pairs with the wrong register (``psn_q[1][0]`` is word 1, bit 0 in the RTL), which the check reports as a differing next state.
- ``memory_dff`` merges the address registers of 14 read ports into the ports, and ``memory_map`` puts 45 address registers without a public name back beside the RTL's own. They load the next read index of the queues and FIFOs, the next ``u_buffer.read_ptr``, ``stream_entry`` and ``packet_entry``, and the next ``cmd_addr`` for the counters.
- The coarse passes drop unused bits from some words before they are mapped, and the bits above them move down. ``u_atomic.result_store`` keeps 72 of its 76 bits, and its bits 69 to 74 came out as 66 to 71.

Everything fed by these registers differs as well, such as the context banks' SRAM address, enable and write data, which come from the write-back queues. The clock gates, ``dfflegalize``, ``dfflibmap`` and the scan swap change no names. The check's logs give names and verdicts only (``abc.cases`` holds no counterexample), so a real difference cannot be told apart from a wrong pairing in the failing runs.

Fix
---

flow/scripts/synth.tcl now maps the arrays to word registers (``proc``, ``memory_collect``, ``memory_map``) before it calls synth, as the check does when it reads the RTL. synth's memory passes then find no array. Every flop of the netlist keeps an RTL name except 332, which the check pairs: 320 write-data flops named after the SRAM port that they drive (``u_buffer.bank_g[0].lane_g[3].u_sram.wdata[0]``, ``u_buffer.write_data[192]`` in the RTL) and 12 state bits of the four state machines that ``fsm`` recodes to one-hot.

We also tried keeping synth's memory passes and running ``memory_share`` with ``-nowiden`` in a written-out coarse script. Written out without ``-nowiden``, that script gives a netlist byte for byte equal to trial 8's. With ``-nowiden`` the check still failed on 417 of 36,934 registers and 4 SRAM inputs (run rtlcheck_nowiden). The failing registers lie in arrays whose unused bits are dropped (``u_atomic.result_store``, ``u_order_table.syndrome_q``) and behind the 45 address registers, which that version keeps; we did not trace them further.

Results
-------

The check ran with ``signoff run build/rtl_base.toml --only rtl -j 1 --out build/rtlcheck_base`` on trial 8's synthesized database, and with ``signoff run build/rtl_synth.toml --only rtl -j 1 --out build/rtlcheck`` on the database of ``make BUILD=build/synth synth`` with the fix. Both configurations are copies of signoff/lomami_rrp.toml whose ``synth`` and ``odb`` point at 1_2_yosys.v and 1_synth.odb of that build, without a GDS. The check needs no layout. The script as committed gives the same 1_2_yosys.v byte for byte (build/synth_commit).

.. list-table::
   :header-rows: 1

   * - Item
     - Trial 8, final (signoff-t8)
     - Trial 8, synthesized (rtlcheck_base)
     - Fix, synthesized (rtlcheck)
   * - verdict
     - FAIL
     - FAIL
     - PASS
   * - registers
     - 10,606 of 31,622 differ
     - 10,584 of 31,612 differ
     - 36,415 of 36,630 proved
   * - unmatched among them
     - 8,671
     - 8,650
     - none
   * - RTL registers without a partner
     - 5,149
     - 5,156
     - none
   * - netlist registers without a partner
     - 5,098
     - 5,096
     - none
   * - SRAM inputs
     - 717 of 2,034 differ
     - 717 of 2,034 differ
     - 2,034 of 2,034 proved
   * - outputs
     - 637 of 637 proved
     - 637 of 637 proved
     - 637 of 637 proved
   * - random runs
     - not reached
     - not reached
     - no difference in 64 runs of 20,000 cycles
   * - time
     - 2,484 s
     - 1,664 s
     - 1,950 s

The 215 registers that were not proved rest on the random runs: 180 bits of the beat list's ``tails``, 32 of the order table's ``pred_q``, and ``u_framer.flush_bytes``, ``u_buffer.stream_entry`` and ``packet_done_entry`` with one bit each. No pair differs in function, so we found nothing behind trial 8's failure but names. Trial 8's own netlist was not checked again, because renaming alone cannot give its 45 extra address registers an RTL partner.

The netlist gets smaller (cells and area of 1_synth.odb, macros not counted in the area):

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 8
     - Fix
   * - cells
     - 133,921
     - 133,470
   * - cell area (um2)
     - 22,683.17
     - 22,655.60
   * - flops
     - 36,356
     - 36,311
   * - clock gates
     - 1,143
     - 1,144

The 45 extra address registers are gone, and with them some timing margin: on trial 8 they drove the beat list's link lookup and the queues' reads, which ``u_buffer.read_ptr`` and the read indices now drive themselves. We placed the fixed netlist in build/early under the frozen outline (core 403.27 x 201.96 um, as for trial 8) with the flow's placement steps on 2 threads, and timed both placements with placement parasitics in the flow's mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Trial 8
     - Fix
   * - WNS after detailed placement (ps)
     - -118.95
     - -139.59
   * - TNS after detailed placement (ns)
     - -12.05
     - -38.90
   * - violating endpoints after detailed placement
     - 377
     - 1,010
   * - WNS after the flow's repair (ps)
     - -3.31
     - -3.61
   * - TNS after the flow's repair (ns)
     - -0.005
     - -0.036
   * - violating endpoints after the flow's repair
     - 3
     - 33
   * - hold WNS after the flow's repair, ideal clocks (ps)
     - 1.90
     - 1.24

The repair step resized 110 cells and inserted one buffer to close the fixed placement. The worst end moved from an SRAM address of context bank 3 to ``u_buffer.take_ready``.

Open
----

- The fix costs 0.30 ps of WNS and 31 ps of TNS after placement repair. The clock tree, routing and their repairs were not run on the fixed netlist, where trial 8 lost 1.35 ns.
- The final database is still trial 8's, whose netlist carries the old names, so the check keeps failing on it until a layout from the new synthesis has run.
- gatesim and equiv were not run on the new netlist.
- Yosys now reports 1,766 wires of the read multiplexers as undriven in synth's own ``check`` (the unused ends of arrays whose size is not a power of two). The final ``check -assert`` finds no problem, and sign-off's structure check on the new synthesized netlist (run structure) finds no undriven net. It fails there only on the 16 scan outputs and 16 scan inputs, which are tied off until the chains are stitched after placement.
