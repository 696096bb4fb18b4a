Trial 27: buffer bank 1 under the north edge's west end, the context pairs east of it
=====================================================================================

Trial 27 tries a change of the macro rows against trial 26 (runs/trial-26.rst), which is main at commit ce17992 built from a clean start. Its one change is runs/trial-27.patch, which applies to ce17992 (checked with ``git apply --check``): flow/scripts/macros.tcl lays the north row west to east as buffer bank 1 (lanes 0 to 7), then the two context pairs, and the south row as the replay pair, then buffer bank 0. Everything else, the row starts (north row ending at the east column, south row 40 um from the core's west edge), channels, band and pins, is the flow's. It ran in a worktree of ce17992 with the patch, in the build folder t27, on the pinned 8 threads, from trial 26's synthesis (the synthesis and constraint keys matched, so its results were copied), beside trial 26's tree stage. The project's floorplan check (flow/scripts/check_floorplan.tcl) still expects the plan's row order and would fail this floorplan; it was not run.

Why
---

Lane k of both packet-buffer banks takes its write data from the same drivers (runs/trial-19.rst, The router's patch). In the plan's rows, bank 0 lies under the context pairs and bank 1 east of them, so bank 1's write data crosses the die from drivers by the west edge: on trial 19 the north bank's buses carried 1,282 buffers and left the detailed router's patch of 61 markers at the mouth of a context channel. With bank 1 at the north row's west end, its lane k stands 28.8 um west of bank 0's lane k, across the band. The replay pair moves to the south row's west end, where no 84 um macro faces it, since the context pairs now stand over bank 0's east end and the east of the band. The context pairs move away from the request pins at the north-west, 180 um further east, and nearer the east column's framer.

Placement
---------

A probe read each placement (3_place.odb) in OpenROAD outside the flow and, for each packet-buffer SRAM, followed each write-data bit back through buffers to its first other driver. Timing from the placement's repair step (3_6_place_repair_timing, ideal clocks, SS):

.. list-table::
   :header-rows: 1

   * - Placement
     - Trial 26 (plan's rows)
     - Trial 27 (patch)
   * - global placement
     - 18:51; routability inflation 0%
     - 24:01; 6.62% routability inflation, and the placer reverted once on divergence (GPL-0998) and ended at its minimum routing congestion without reaching its target (GPL-0089)
   * - before the placement's repair
     - -188.3 ps, 562 endpoints, -22.86 ns
     - -145.5 ps, 411 endpoints, -10.35 ns
   * - after it
     - met (+0.1 ps)
     - met (+0.2 ps)
   * - instances, buffers
     - 142,942, 13,888
     - 142,921, 13,782
   * - buffers on the write data, south bank (lanes 0 to 7)
     - 54, 60, 64, 64, 64, 72, 77, 85: 540
     - 51, 64, 64, 61, 94, 96, 147, 188: 765
   * - buffers on the write data, north bank
     - 184, 188, 192, 143, 166, 174, 83, 64: 1,194
     - 85, 76, 66, 74, 98, 86, 128, 128: 741
   * - write-data bits more than 100 um from their first driver, south and north
     - 266 and 512
     - 249 and 490
   * - densest 10 um square of cells
     - 65%
     - 62%

A buffer that drives both banks' lane k counts in both rows, so the sums are comparable between the trials but are not buffer counts. The write bus carries 228 fewer buffers in all. The drivers of lanes 0 to 5 moved east with bank 0, by 41 to 73 um, and those of lanes 6 and 7, which stood by (193, 118) and (202, 124) um in trial 26, moved to (25, 113) and (35, 159) um, by the west pins, into the space that the context pairs left; so bank 0's lanes 6 and 7, at the south row's east end, are now the far ones. The bits more than 100 um away barely changed. Which trial's layout routes better is judged at the global route stage.

Tree stage
----------

Trial 27's tree stage ran alone on the machine after trial 26's, on the pinned 8 threads. Figures from each stage's log (post_cts, FLW-0858, FLW-0859, RSZ-0032):

.. list-table::
   :header-rows: 1

   * - Tree stage, SS setup and FF hold
     - Trial 26 (plan's rows)
     - Trial 27 (patch)
   * - core clock at its 36,013 registers
     - 327.9 to 522.7 ps at SS, 174.1 to 304.9 ps at FF
     - 316.0 to 470.1 ps at SS, 168.0 to 269.6 ps at FF
   * - after design repair
     - -270.8 ps, -150.67 ns
     - -309.9 ps, -226.08 ns
   * - after setup repair (one pass over 5% of the violating endpoints)
     - -50.4 ps, -2.00 ns, 198 endpoints left; 1:29:15
     - -106.4 ps, -1.48 ns, 127 endpoints left; 51:09
   * - hold repair
     - 3,696 endpoints, 1,156 hold buffers
     - 4,078 endpoints, 3,453 hold buffers
   * - after the port-register balance
     - -64.6 ps, -3.07 ns; hold -16.9 ps; 152,263 instances
     - -106.4 ps, -1.39 ns; hold -16.9 ps; 152,827 instances
   * - whole stage
     - 2:08:41, 4.5 GB
     - 1:24:18, 4.2 GB

A probe read each tree-stage database (4_cts.odb with its SDC, placement parasitics, the SS libraries, outside the flow) and reported the worst paths; its slacks are not the flow's, since it does not take the flow's fitted layer capacitances. Trial 27's worst path, -116.3 ps in the probe, runs from u_order_table.unclaimed_q[19][1] to claim_hit through the flop and 19 cells (934 ps from its clock pin); its launch clock passes ten tree buffers and a clock-gate copy and arrives at 477.0 ps, while the capture register, on the ungated registers' tree, gets its clock at 328.7 ps. The 148 ps between them costs the path its slack. Trial 26's worst paths in the same probe end at the context pipeline's search_hit registers (-58.9 ps) and the ordering table's sel_onehot_q[20] (-55.9 ps).

With the changed rows the tree stage ended 41.8 ps further from met on its worst path and 1.68 ns nearer on the total, with three times the hold buffers. Why the hold repair needed 3,453 buffers against 1,156 was not traced. Neither figure decides: both trials go through the global route stage, whose repair and routes the choice rests on.

Second build and the global route stage
---------------------------------------

The build machine was replaced again and its build folders were lost, so trials 26 and 27 were built again from a clean start, as runs t26b and t27b: t26b is main at 812c8a3 (``make .../build/t26/results/5_1_grt.odb BUILD=build/t26``), t27b the same commit with runs/trial-27.patch in a worktree (build folder t27), from t26b's synthesis (its synthesis and constraint keys matched, so the results were copied). Both ran side by side on the pinned 8 threads on a machine of the same kind (AMD EPYC, 15 cores, 48 GiB), which ran each stage in about half the time of the machine of the first builds: t26b's tree stage took 1:05:11 and t27b's 43:19, against 2:08:41 and 1:24:18. Every figure of the placement's repair and of the tree stage that the sections above give came out the same in both, line for line (3_6_place_repair_timing; FLW-0859, RSZ-0046, RSZ-0032).

The project's floorplan check, with the row order that trial 27 lays, passed on t27b's placement (FLOORPLAN PASS, band at least 75.96 um).

The global route stage's log gives, before its setup repair (GRT-0096, GRT-0018, RSZ-0034, RSZ-0038, FLW-0882, RSZ-0094, and the repair's first line):

.. list-table::
   :header-rows: 1

   * - Global route stage
     - t26b (plan's rows)
     - t27b (trial 27's rows)
   * - pin access, global routing
     - 8:13, 26:23
     - 7:35, 10:21
   * - extra rounds to clear overflow
     - 12, none left
     - 5, none left
   * - wire length, usage of M2 to M7
     - 2,463,165 um; 42.9%, 39.5%, 41.2%, 25.6%, 41.3%, 12.2%; 33.7% in all
     - 2,192,209 um; 39.2%, 37.2%, 38.4%, 23.0%, 34.8%, 7.3%; 29.9% in all
   * - design repair
     - 694 slew and 7 capacitance misses, 731 buffers on 694 nets; 235 cells over macros legalized
     - 117 slew misses, 164 buffers on 114 nets; 15 cells over macros legalized
   * - setup at the start of the repair (SS)
     - -143.7 ps, 7,037 violating endpoints, -84.0 ns of endpoint slack in all
     - -174.2 ps, 5,522 violating endpoints, -47.0 ns of endpoint slack in all

t26b's figures are trial 25's (runs/trial-25.rst), as far as that record gives them. With bank 1 across the band, the global routes are 11% shorter, M6, the one horizontal layer over the macros, carries 16% less, the router cleared overflow in 5 rounds instead of 12 and in 40% of the time, and design repair met six times fewer slew misses. The worst setup endpoint is claim_hit, as after the tree stage, where the worst path's launch clock passes a clock-gate copy and arrives 148 ps after the capture clock; the repair's first iteration took it to -138.0 ps and by its 160th it stood at -107.9 ps, where it stayed.

After the stage's repair (t27b's FLW-0870 and the repair's own table; t25's from runs/trial-25.rst, since t26b's stage was stopped in its setup repair at its 510th iteration, at -80.0 ps, to give the router t27b's memory):

.. list-table::
   :header-rows: 1

   * - Global route stage
     - Trial 25 (plan's rows, old machine)
     - t27b (trial 27's rows)
   * - setup repair, end (the repair's estimate)
     - -80.0 ps at its 1,200th iteration (RSZ-0062)
     - -93.1 ps, 3,053 violating endpoints, -1.88 ns of endpoint slack, after 1,915 resized and 45 inserted cells (RSZ-0062)
   * - hold repair
     - 320 endpoints, 287 hold buffers
     - 162 endpoints, 163 hold buffers (RSZ-0064: not every hold check within the 10 ps margin)
   * - setup and hold repair together
     - 2:48:47
     - 1:15:59
   * - after the stage's repair
     - SS -75.0 ps, -5.70 ns; FF hold +4.1 ps; 129 slew and 1 capacitance misses; 153,366 instances
     - SS -92.4 ps, -1.81 ns; FF hold +0.7 ps, SS hold +22.3 ps, FF setup +182.6 ps; 7 slew and no capacitance misses; 153,199 instances
   * - whole stage
     - 4:13:22, 7.3 GB
     - 1:39:01, 6.8 GB

The stage's repair took the worst setup path only as far as -93.1 ps, and it ends at claim_hit as before. At the end of the stage t27b stands 17.4 ps further from met on the worst path than trial 25 and 3.89 ns nearer on the total, with 122 fewer slew misses. The picture runs/trial-27-grt.png (and -small) is t27b's global route database, drawn by ``make picture``: standard cells grey, macros blue, pin channels red.

The flow now lays trial 27's rows (flow/scripts/macros.tcl, flow/scripts/check_floorplan.tcl, the specification's Floorplan section), since the route was what kept the layout from sign-off (runs/trial-19.rst, runs/trial-25.rst), at the cost of the worst setup path, which the stage's repair does not reach.

A clean clone of commit 564546e ran ``.ci/run`` with an empty HOME, niced, beside the two global route stages, and passed in 32:06: its source run passed design, bench, coverage and mutants, its early run placement, exceptions, constrained and sdc, and each planted bad input of the floorplan and chain checks failed as it should.

Detailed route and the repair stage
-----------------------------------

t27b's route stage (``make route BUILD=build/t27``) ran from main at commit 564546e, whose stage keys equal the worktree's, alone on the machine after a CI run of the same commit had ended: detailed routing on the pinned 14 threads with jemalloc, then the repair after routing, its window route, the last windows and fill. The whole stage took 1:45:52 (GNU time), peak 47,970,796 KB in the router.

The router's log (DRT-0199 and DRT-0267 at each round's end):

.. list-table::
   :header-rows: 1

   * - Detailed route
     - t27b (14 threads)
     - t25-dr14 (plan's rows, old machine, runs/trial-25.rst)
   * - pin access
     - 3:31
     - 5:02
   * - round 0
     - 22:47, 70,685 violations
     - 43:13, 82,442
   * - round 1
     - 25:59, 13,097
     - 52:27, 22,093
   * - round 2
     - 19:31, 9,822
     - 38:10, 20,481
   * - round 3
     - 7:42, 353
     - 25:54, 4,658
   * - round 4
     - 1:24, 26
     - 10:39, 2,905
   * - later rounds
     - 0:42 and 0:31 (9 left after each), then 0:58 to none
     - 1,190 left after round 9, then stopped
   * - whole route
     - 1:19:43 (router), 1:25:33 with reading and writing; peak 46,846 MB in round 0
     - stopped after 3:45

With bank 1 across the band the router met no patch: it ended with no violation after 8 rounds, where trial 19's left 62 after 20 and trial 25's had 1,190 left after 10.

The repair stage after routing (5_2_repair, FLW-0870 on extracted parasitics):

- routed, before repair: SS setup -108.6 ps, -3.13 ns; FF hold -1.5 ps; FF setup +145.2 ps, SS hold +12.0 ps; 128 slew and no capacitance misses; 153,199 instances.
- after its setup repair: SS setup -83.9 ps, -0.27 ns; after its hold repair FF hold +0.6 ps; 153,201 instances; 4 nets touched.
- its one window (4 nets, 2.9% of the die) routed without violations in 79 s; the last windows found 0 markers in the router's reports; after fill (5_3_fillcell) the figures were those after repair.

The 128 slew misses are the timer's count against the Liberty limits at SS on the routed parasitics; the stage runs no design repair (ROUTE_REPAIR_DESIGN = 0).

Final step, own checks and the ECO revision
-------------------------------------------

Run t27b-final: ``make final power-sources`` on t27b's routed database (build folder t27, reached as build/lomami_rrp through a link, so that the default targets and sign-off read it; every stage key matched), 11:31 in all (GNU time), the final report 9:46 at 6.6 GB. The IR check's bump file signoff/lomami_rrp.sources.toml was written again from the final database.

Run t27b-own: ``make -k own-checks`` on the final database, beside the sign-off run, ended with status 0:

- scan shift simulation of the final netlist (6_final.v) with the tree stage's chain file (scan_chains_cts.txt): SCAN SHIFT PASS, 16 chains, 36,310 flops, 4,818 cycles, no mismatch; its planted broken chain failed as it should;
- four-state simulation of the synthesized netlist: FOUR-STATE PASS, 9 control outputs known in every cycle after release; its planted fault failed as it should;
- final check: FINAL PASS; 13.82% of the standard cells SLVT (20,323 of 147,009); cells and macros 51.97% of the core; port-register skew 46.4 ps at SS and 35.4 ps at FF on the core clock's 2,036 port registers, 13.1 ps and 8.9 ps on the fabric clock's 298; its planted SLVT swap failed as it should.

Run t27b-eco: ``make eco eco-src eco-synth`` stopped after 48 s with FLW-0923 (flow/scripts/eco.tcl: no ACK grant gate or free offer on ack_valid), so the ECO revision has no layout of the current RTL. The script finds the arbiter's gates in the base netlist by their form, and this synthesis maps them otherwise. A probe read the final database and listed the loads of ack_hdr_valid's output family: the ACK grant is now _154542_, an OR3 of ~ack_valid, the slot's complement and side_grant, which gives the complement of the grant where the script looks for an AND3 that gives the grant; and the one AO21 that takes ~ack_valid on pin B, _128988_, or's it with the slot and'ed with the output of an OR5 (_088416_) rather than with ~side_grant, so the script does not class it as the free offer. The script was not changed.

Sign-off run and hand-off views
-------------------------------

Run t27b-w: ``signoff run signoff/lomami_rrp.toml -j 6 --out build/signoff/lomami_rrp`` on t27b's final database, started after run t27b-final. The session ended before the run did, and the build machine was replaced before the next session, so its folder and report.json went with it. What it had printed by then:

- passed: lock, design, size, structure, equiv, bench, coverage, gatesim, crossings, grid, mutants, placement, rtl, power, macros, parasitics, corners, ir (both rails), lvs and drc;
- slack: setup/func/SS -83.9 ps on 14 of 79,718 endpoints, -0.238 ns in all, from u_order_table.kind_q[6][0] to claim_hit; hold/func/FF and hold/shift/FF -3.2 ps on 1 endpoint, scan_in[13] to the scan input of u_ctx_pipe.bank_g[3].u_wbq.words[4][104]; removal/shift/FF -0.7 ps on 1 of 8 endpoints, core_rst_n to the RESETN pin of u_east_reset.stages[1]; the other slack items passed;
- electrical: slew over 320 ps on 109 pins at SS (worst _222938__clone1021/SE, 355 ps), 106 at TT (354.9 ps) and 124 at FF (_223396__clone3821/SE, 369.4 ps), the same count in both modes; no capacitance miss, and port_buffers passed;
- not reported when the session ended: clocks, routing, antenna, sdc, constrained, exceptions, levels, goals, faults, record, rebuilt and frozen. Its figures of power, drop and wire length were not copied out of the report before it was lost.

Its verdict would have been SIGNOFF FAIL in any case: the removal miss and the record (runs/signoff.csv holds trial 18's setup, power and wire-length figures) had no row in signoff/pending. Both now stand there with their figures, until a run with ``--record`` on the flow's final database renews the file.

Run t27b-handoff: ``make handoff handoff-check test-handoff-check`` on the final database wrote the LEF, the netlist, a Liberty view for each of SS, TT and FF, the SPEF, the SDC of the functional and shift modes and the final chain order (lomami_rrp_scan_chains.txt, the tree stage's chain file); the port check passed (HANDOFF PASS, 41 ports, 1,538 bits) and its planted bad views failed as they should. The views were on the replaced machine and are not kept.

Rebuild on the next machine
---------------------------

Run t27c: ``make final power-sources`` on main at commit bc59871 (the flow files of 564546e) in an empty build folder, on the machine that replaced t27b's (15 cores of an Intel Xeon at 2.0 GHz, 48 GiB with 40 GiB of swap added), 8 threads, started at 14:31 UTC on 2026-12-31. Stage times from the flow's logs, against t27b's:

.. list-table::
   :header-rows: 1

   * - Step
     - t27c
     - t27b
   * - synthesis (1_2_yosys)
     - 12:56
     - not kept
   * - floorplan, four steps
     - 6:52
     - 2:06
   * - global placement (3_3_place_gp)
     - 21:07
     - 13:50
   * - resizing, detailed placement, repair step
     - 1:59, 5:15, 2:51
     - 1:23, 2:55, 1:56
   * - clock tree and its repair
     - 1:20:49
     - 43:19
   * - global route stage with its repair
     - 3:12:48 (restarted from the tree's database at 20:55 UTC in the next session), of which setup and hold repair 2:25:31
     - 1:39:01

Its tree stage ended with t27b's figures (FLW-0859): -106.4 ps and -1.39 ns of setup at SS, hold -16.9 ps and 152,827 instances after the port-register balance, the figures that t27b's tree stage gave (Tree stage, above). Its global route stage did too (FLW-0870): 0 overflow after 5 extra rounds, 2,192,209 um of wire, and after the stage's repair 153,199 instances, -92.4 ps of setup and -1,812.1 ps of TNS at SS, hold +0.7 ps at FF and 7 slew misses. The flow therefore repeats t27b on this machine at the pinned thread count so far, and the figures of run t27b-w stand for what a clean build of main makes, until t27c's own sign-off run reads them. Its detailed route started at 00:20 UTC on 2027-01-01, on 14 threads. Its round 0 ended after about 50 minutes with 70,685 violations, and it was stopped in its round 1 at 01:30, since it could not end before the session did. The stage starts again from the global route database.

Rebuild on a third machine
--------------------------

Run t27d: ``make final power-sources`` on main at commit 1f239f9 (the flow files of 564546e) in an empty build folder, on a machine that replaced t27c's, of the same kind (15 cores of an Intel Xeon at 2.0 GHz, 48 GiB, with 40 GiB of swap added), 8 threads, started at 06:27 UTC on 2027-01-01. t27c's build folder was not on it. Stage times from the flow's logs:

.. list-table::
   :header-rows: 1

   * - Step
     - t27d
   * - synthesis (1_2_yosys)
     - 13:13
   * - floorplan, four steps
     - 7:18
   * - global placement (3_3_place_gp)
     - 23:02
   * - resizing, detailed placement, repair step
     - 2:12, 5:00, 2:42
   * - clock tree and its repair (4_1_cts)
     - 1:13:41
   * - global route stage with its repair (5_1_grt)
     - 2:56:23, of which setup and hold repair 2:12:18 (7,938 s); peak 6.8 GB

Every figure that the sections above give for t27b's placement repair, tree stage and global route stage came out the same (3_6_place_repair_timing, FLW-0858, FLW-0859, GRT-0018, RSZ-0034, RSZ-0038, FLW-0882, RSZ-0094, FLW-0870): core clock at 316.0 to 470.1 ps at SS, -309.9 ps after design repair, -106.4 ps and -1.39 ns with hold -16.9 ps and 152,827 instances after the tree stage; 2,192,209 um of global routes, 117 slew misses and 164 buffers, 5,522 violating endpoints at the start of the setup repair; after the stage's repair 153,199 instances, -92.4 ps and -1,812.1 ps at SS, hold +0.7 ps at FF, +22.3 ps at SS, 7 slew misses.

The ECO's netlist edit on t27d's tree-stage database (``make eco-netlist``, run t27d-eco-netlist, 3:42) found the points of t27c-eco-netlist, added 40 cells, 8 of them registers, and passed the comparison (ECO COMPARE PASS) and sign-off's equiv check (6 of 6 items, 124 s) against ``make eco-synth`` of the patched RTL (runs/eco-trial-27.rst).

t27d's detailed route started from its global route database at 11:34 UTC on 14 threads, and was stopped at 11:48 in its first round, after pin access, to land the records within the session. At t27c's pace on this kind of machine (round 0 in about 50 minutes, against t27b's 22:47) the route with the repair stage, fill and final step needs about four and a half hours more, which the session did not have, so the stage starts again from the global route database if the build folder is still on the machine.

Not run
-------

- The probe of the worst paths was not run on t27b's global route database, so which start point leads its worst path to claim_hit is not known.
- Whether the context pipeline's request path, which now crosses 180 um more of the die, limits timing: none of the three worst core-clock paths that the probe read is on it.
