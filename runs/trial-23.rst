Trials 23 and 24: a clock trim for each SRAM, and a setup margin for the tree stage's hold repair
===============================================================================================

Trials 23 and 24 rerun the tree stage of trial 22 from its placement (the same RTL, 726c5cd, and the same synthesis, floorplan and placement; the keys of those stages matched, so they were copied and not run again), each with one more change to the tree stage, from the two causes that the probes on trial 22's tree-stage database found (runs/trial-22.rst). They ran beside trial 22's global route stage, in worktrees of their own on the pinned 8 threads, with build folders t23 and t24.

Both changes are kept outside the flow of record as patches on commit 7f81040, runs/trial-23.patch and runs/trial-24.patch (``git apply`` in a checkout of that commit), since trial 22, built by that commit's flow, was then the layout to be routed next (trial 25 took its place, runs/trial-25.rst). Each patch holds the whole change of its trial; trial 24's holds trial 23's too.

Trial 23: the SRAM clock trim
-----------------------------

The tree stage aims every SRAM clock pin at one arrival, MACRO_CLOCK_LEAD_PS ahead of the mean of all registers at FF (design review R12). On trial 22 every SRAM was clocked 16 to 122 ps before the mean of the registers that write it, and the north packet-buffer lanes 0 to 2 missed setup at their inputs with 69 to 80 ps of input hold and more than 390 ps of read-side setup to spare.

The trim runs after the tree stage's design repair, once the slews are set, and before its setup repair. For each SRAM whose worst input setup slack is under SRAM_TRIM_SETUP_PS (50 ps, the global route stage's margin, since the placement estimate reads setup short of the global routes), it moves the SRAM's own clock buffer to a tap of the tree within the schedule's 60 um reach whose arrival is later, by as close to the missing setup as it can, as long as the input hold keeps HOLD_SLACK_MARGIN (10 ps) at FF and the read side keeps the same 50 ps of setup at SS. Each move is followed by a new estimate, since the buffer loads its new tap's net and so moves the other sinks on it.

The trim moved 10 of the 22 SRAMs (post_cts, FLW-0866). Three more were inside the margin but found no later tap that their input hold allowed (FLW-0865)::

   u_buffer.bank_g[1].lane_g[0]   103.6 ps later at SS,  72.2 ps at FF: inputs -78.4 ps setup,  87.7 ps hold
   u_buffer.bank_g[1].lane_g[1]   118.5 ps later at SS,  85.0 ps at FF: inputs -81.5 ps setup, 104.0 ps hold
   u_buffer.bank_g[1].lane_g[2]   103.5 ps later at SS,  69.4 ps at FF: inputs -53.8 ps setup,  84.2 ps hold
   u_buffer.bank_g[0].lane_g[0]    18.6 ps later at SS,   8.3 ps at FF: inputs -90.3 ps setup,  21.4 ps hold
   u_buffer.bank_g[0].lane_g[1]    23.7 ps later at SS,  12.3 ps at FF: inputs -92.0 ps setup,  28.7 ps hold
   u_buffer.bank_g[0].lane_g[2]    27.0 ps later at SS,  14.9 ps at FF: inputs -51.7 ps setup,  26.6 ps hold
   u_buffer.bank_g[0].lane_g[4]    15.3 ps later at SS,   9.1 ps at FF: inputs  40.0 ps setup,  53.5 ps hold
   u_ctx_pipe.bank_g[1]             7.0 ps later at SS,   6.0 ps at FF: inputs  28.4 ps setup,  18.6 ps hold
   u_ctx_pipe.bank_g[2]            28.1 ps later at SS,  16.1 ps at FF: inputs   8.8 ps setup,  30.5 ps hold
   u_ctx_pipe.bank_g[3]            28.7 ps later at SS,  16.2 ps at FF: inputs -14.9 ps setup,  32.8 ps hold
   u_atomic.bank_g[0], u_atomic.bank_g[1]: keep their taps (inputs 48.6 and 42.8 ps setup, 11.4 and 18.7 ps hold)
   u_buffer.bank_g[0].lane_g[3]: keeps its tap (inputs -32.7 ps setup, 6.4 ps hold)

After the trim the north lanes 0 to 2 read +22.4, +26.9 and +66.0 ps at their inputs, the south lanes 0 and 1 -77.5 and -74.9 ps, and the worst input hold of any SRAM was -44.5 ps (north lane 2), which the stage's hold repair then takes up. The stage's total negative slack went from -150.67 to -145.17 ns, and its worst slack, elsewhere, stayed at -270.8 ps (FLW-0859). Up to this point trials 22 and 23 gave the same figures, line for line.

The gain did not last through the stage's repairs. Its setup repair, one pass over the worst 5% of the violating endpoints as on trial 22, ended further from met, and so did the stage (post_cts, FLW-0859):

.. list-table::
   :header-rows: 1

   * - Tree stage, SS setup and FF hold
     - Trial 22
     - Trial 23
   * - after design repair
     - -270.8 ps, -150.67 ns
     - -270.8 ps, -150.67 ns
   * - after the trim
     -
     - -270.8 ps, -145.17 ns
   * - after setup repair
     - -50.4 ps, -2.00 ns
     - -64.2 ps, -6.54 ns
   * - after hold repair
     - -65.0 ps, -8.62 ns; hold +8.8 ps
     - -72.2 ps, -9.09 ns; hold +5.9 ps
   * - after the port-register balance
     - -64.6 ps, -8.61 ns; hold -16.9 ps
     - -72.2 ps, -9.09 ns; hold -16.9 ps

Why the setup repair ended 4.5 ns further from met was not traced. Two causes are possible and neither was checked: a moved buffer loads its new tap's net and so delays that leaf's registers, and the repair, which works through its endpoints one by one, starts from another state. On the tree stage's estimate the trim is therefore no gain. Its effect at the global route stage, where the SRAMs' long write buses read worse than on the placement estimate, is the figure that decides it.

A first start of trial 23 converted slacks that were already in picoseconds a second time, and so picked the latest taps within reach, 155 to 235 ps late at SS. A dry run of the trim on trial 22's tree-stage database showed it, and that start was stopped.

Trial 24: a setup margin for the tree stage's hold repair
--------------------------------------------------------

On trial 22 the tree stage's hold repair took setup from -2.00 to -8.62 ns, and hold cells stood on 275 of the 500 worst setup paths after the stage. Trial 24 adds to trial 23's trim a setup margin of CTS_HOLD_SETUP_MARGIN (50 ps, again the global route stage's) for that hold repair alone; the stage's setup repair keeps its margin of 0. Hold misses that the margin leaves go to the global route stage, whose repair keeps 50 ps of setup on the global routes.

Trial 24's tree stage ran to its end (post_cts, FLW-0859; RSZ-0032 and the instance counts from the same log):

.. list-table::
   :header-rows: 1

   * - Tree stage, SS setup and FF hold
     - Trial 22
     - Trial 23 (trim)
     - Trial 24 (trim and hold-repair margin)
   * - after setup repair
     - -50.4 ps, -2.00 ns
     - -64.2 ps, -6.54 ns
     - -64.2 ps, -6.54 ns
   * - after hold repair
     - -65.0 ps, -8.62 ns; hold +8.8 ps; 426 hold buffers reported, 152,239 instances; 17:37
     - -72.2 ps, -9.09 ns; hold +5.9 ps; 201 hold buffers reported, 152,488 instances
     - -66.4 ps, -7.17 ns; hold +5.9 ps; 1,941 hold buffers reported, 152,448 instances; 19:48
   * - after the port-register balance
     - -64.6 ps, -8.61 ns; hold -16.9 ps
     - -72.2 ps, -9.09 ns; hold -16.9 ps
     - -66.4 ps, -7.18 ns; hold -16.9 ps

With the margin the hold repair still met hold before the port-register balance, and it cost 0.63 ns of total setup slack where trial 23's, from the same start, cost 2.55 ns. The margin alone, without the trim, was not run.

Not run
-------

- The global route stages of trials 23 and 24. Trial 23's was running at this record, with the bound of 150 iterations that trial 22's second start ended on (runs/trial-22.rst), and trial 24 had just ended its tree stage; the session's end stops both.
- The tree-stage margin for hold repair on trial 22's flow without the trim; it ran later as trial 25 (runs/trial-25.rst), and the flow now carries it.
