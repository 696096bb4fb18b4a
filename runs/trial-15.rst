Trial 15: a buffer level for early port registers
=================================================

Trial 15 is trial 12's placement with the tree stage of commit 7a30f5a, which adds one step after the clock gates are sized: every port register more than 35 ps before the mean clock arrival of all port registers at SS gets a buffer (BUFx4) between its leaf net and its clock pin. It was stopped when its tree stage ended, since trial 13 was already routing the same placement.

Cause
-----

Sign-off holds every register on a port path within 50 ps of the mean clock arrival of those registers (5% of the period). A probe of trial 12's tree found 2,083 core-clock port registers between 463.2 and 571.2 ps at SS (mean 521.4 ps, placement parasitics). The 66 registers more than 50 ps early were all transmit data registers behind copies of the framer's clock gate, each copy driving about ten of them with no buffer below it. None was more than 50 ps late.

Result
------

On trial 12's tree a probe of the step, with a 40 ps limit, took the port registers to 494.6 to 571.2 ps with 22 buffers in one pass. In the flow, the step ran ahead of the stage's repairs. It found 46 registers on 7 leaf nets early, and after its two passes none was early against a mean of 500.8 ps.

::

   [INFO FLW-0864] port clocks: core_clk pass 0, 2083 port registers, mean 500.1 ps at SS, 46 early on 7 leaf nets
   [INFO FLW-0864] port clocks: core_clk pass 1, 2083 port registers, mean 500.8 ps at SS, 4 early on 1 leaf nets

The same probe on the stage's final database, after its design, setup and hold repair and legalization, measured 470.0 to 571.2 ps (mean 522.1 ps), so the early tail had come back by 52 ps. The step now runs at the end of the tree stage (commit 8643f92), and again on extracted parasitics in the repair stage after routing. Run on trial 15's final database, the later step added 15 buffers and left the port registers at 491.4 to 571.2 ps (mean 524.6 ps), 46.6 ps from the mean at most. The late end, 571.2 ps, is one leaf net of the framer's ``tx_valid`` and its neighbours, which a buffer level cannot pull in.

The stage took 1:14:18 on 6 threads (4.7 GB), and its timing matches trial 12's: -112.9 ps and -17.3 ns of setup, +7.1 ps of hold, 161,315 instances.
