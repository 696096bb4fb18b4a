Trial 26: the flow of record rebuilt from its checkout, to the tree stage
=======================================================================

The build machine was replaced between two sessions, and its build folders, trial 25's global route database among them, were gone. Trial 26 builds main at commit ce17992 from a clean start (``make .../build/t26/results/4_cts.odb BUILD=build/t26``), on the pinned 8 threads, with nothing copied in: synthesis, floorplan, placement and the tree stage all ran. A CI run of the same commit on a clean clone ran beside synthesis and placement (next section but one). Its RTL, flow and settings are trial 25's (runs/trial-25.rst): trial 25 took synthesis, floorplan and placement from trial 22 and ran the tree stage with the hold repair's setup margin, which main carries.

Stages
------

Times and peaks from each step's own log (Elapsed time, Peak memory):

.. list-table::
   :header-rows: 1

   * - Stage
     - Trial 26
     - Trials 22 and 25 (runs/trial-22.rst, runs/trial-25.rst)
   * - synthesis
     - 12:28, 2.5 GB; 133,538 cells
     - 11:38, 2.6 GB; 133,538 cells
   * - floorplan
     - 6:41 in its four steps, 1.5 GB
     - 7:13, 1.5 GB
   * - placement
     - global placement 18:51, 3.1 GB; resizing, detailed placement and repair 2:26, 3:54 and 3:45
     - global placement 18:57, 3.1 GB; 2:11, 3:35 and 3:19
   * - tree stage
     - 2:08:41, 4.5 GB; setup repair 1:29:15, hold repair 20:01
     - trial 25: 2:07:10, 4.5 GB; hold repair 21:29

The tree stage's log (post_cts, FLW-0859), line for line the figures of trial 25's::

   [INFO FLW-0859] post_cts: after design repair, 149108 instances, setup WNS -270.8 ps TNS -150671.1 ps, hold WNS -104.8 ps TNS -44965.7 ps
   [INFO FLW-0859] post_cts: after setup repair, 149143 instances, setup WNS -50.4 ps TNS -2002.0 ps, hold WNS -104.8 ps TNS -44971.1 ps
   [INFO FLW-0859] post_cts: after repair, 152243 instances, setup WNS -65.0 ps TNS -3081.8 ps, hold WNS 8.8 ps TNS 0.0 ps
   [INFO FLW-0859] post_cts: after port clock balance, 152263 instances, setup WNS -64.6 ps TNS -3072.7 ps, hold WNS -16.9 ps TNS -68.3 ps

The hold repair found 3,696 endpoints and reported 1,156 hold buffers (RSZ-0046, RSZ-0032), the clock reached its 36,013 registers from 327.9 to 522.7 ps at SS and from 174.1 to 304.9 ps at FF, and the port-register balance found 24 early registers on 10 leaf nets, all as in trials 22 and 25. So the build repeats from the committed files on another machine of the same kind at the same thread count, as far as the tree stage; the databases themselves were not compared with trial 25's, which were gone.

CI beside it
------------

A clean clone of commit ce17992 ran ``.ci/run`` with an empty HOME (niced) beside synthesis, floorplan and placement, on the new machine with nothing installed by hand beforehand but the swap file: it passed in 2,869.8 s (47.8 minutes). Its ``signoff run --only lock,design,bench,coverage,mutants`` passed design, bench, coverage and mutants (lock not applicable in the clone), with the bench figures of the README (13 cycles, 512 Gb/s, spread 51 cycles) and mutants caught 27 of 30 and 15 of 20 with the 8 survivors that runs/mutants.rst lists for commit 726c5cd, and its ``signoff run --early`` on the global placement passed its 4 checks.

Not run
-------

- The global route stage: at trial 25's 4:13 it would have ended after the session's working time, and a stage that a session's end stops leaves no database. It runs at the start of the next session, beside trial 27's (runs/trial-27.rst).
