Grid for trial 19
=================

Sign-off's IR check on trial 18's routed layout (run signoff-t18-route-ir) failed on both rails against the limit of 3% (18.9 mV)::

   fail drop/VDD: 5.3711 % (at most 3), 33.8 mV at u_buffer.bank_g[0].lane_g[5].u_sram.u_ram (169.04, 21.912)
   fail drop/VSS: 5.7808 % (at most 3), 36.4 mV at clkbuf_7_73_0_core_clk_root79275 (242.19, 85.86)

On VDD 13 of the 22 SRAMs were over 3% and no standard cell was. On VSS 15 SRAMs and 34 cells were over, and all 34 cells lie in the 50 um tile from (200, 50) um. Trial 19 is built with the grid chosen below (flow/scripts/pdn.tcl).

Probe
-----

The probe takes the database that sign-off analysed, removes its supply wiring and signal routes, builds the grid again with a candidate pdn.tcl and channel_straps.tcl, and runs analyze_power_grid with sign-off's own setup: the layer resistances, the instance powers and the 288 bump points per rail of signoff/lomami_rrp.sources.toml, each rail in a session of its own. Every figure below comes from this probe unless it names sign-off.

With trial 18's grid the probe gives sign-off's result exactly: 33.838 mV on VDD and 36.419 mV on VSS, and every instance pin has the voltage of sign-off's voltage file to its last digit (1 uV). Trial 17's placed database (3_place.odb, the placement that trial 18 started from) reproduces the SRAMs (5.29% and 5.18%), but it has no clock tree, and 10,575 of the 148,550 instances in sign-off's power list are missing from it. Its worst VSS cell is 2.45%, as the clock buffers of the hot spot do not exist there. The candidates are therefore judged on the routed placement.

The split by level follows the path of largest current from the worst pin up to a bump. The voltage of every grid node is rebuilt from the solver's current in each resistor (``-em_outfile``) and the resistors of ``write_pg_spice``, and the rebuilt voltage at each worst pin matches the solver's.

Where the drop falls
--------------------

.. list-table::
   :header-rows: 1

   * - Level, trial 18's grid (mV)
     - VDD, SRAM lane 5 of bank 0
     - VSS, clkbuf_7_73_0
     - VSS, SRAM lane 2 of bank 1
   * - M9 and bump
     - 19.47
     - 0.00
     - 20.70
   * - M8
     - 7.67
     - 0.00
     - 3.44
   * - M7
     - 4.07
     - 4.25
     - 3.19
   * - M6
     - 1.33
     - 1.37
     - 1.92
   * - M5
     - 0.16
     - 2.95
     - 0.47
   * - vias, M2 to M9
     - 0.87
     - 1.77
     - 0.83
   * - M4 SRAM pin, or M1 and M2 follow-pins
     - 0.25
     - 26.06
     - 2.53
   * - total
     - 33.84
     - 36.42
     - 33.08

The SRAMs lose most of their drop in M8 and M9. The bumps of each rail sit on every other M9 strap of that rail, in 16 um pads every 50 um, and the lowest VDD pads span y = 30.8 to 48.4 um. The south macro row reaches down to y = 1.1 um, so the current of its lower 30 um (4 mW per buffer SRAM) runs down 1.6 um M9 straps and along 1.6 um M8 straps every 20 um. Each rail had 6.4% of M9 and 8% of M8, although neither layer carries signals. The north row on VSS is the mirror case, since the highest VSS pads end at y = 173.4 um and the row at 203.0 um.

The VSS hot spot is a row end. The seven rows at the mouth of the replay channel (x = 241.596 to 261.522 um, y = 85.32 to 87.21 um) are 19.9 um long, and with ground straps every 10.8 um only the one at x = 252.18 um lands on them. The strap at x = 241.38 um ends at 241.584 um, 12 nm short of the rows. Two BUFx12f clock buffers sit beside the left end cap, 10 um from that strap, and 26 mV fell in their 18 nm follow-pins. The next ground M6 strap is 7 um up at y = 92.88 um, because the M6 straps stop at the channel. On VDD the worst cell (2.99%, clkbuf_5_19_0 at 282.9, 71.0 um) sits the same way at a row end beside the replay macro, 7 um from its strap.

Candidates
----------

M8 and M9 hold no signal tracks, so they were widened first: M8 to its width limit of 2.0 um (MAXWIDTH in the kit's LEF), M9 to 8 um on the same centres, which keeps every bump point of signoff/lomami_rrp.sources.toml (power_sources.tcl writes the same 576 points from the new grid). Wide-wire spacing on both layers is 1.0 um, and the grid keeps 1.2 um on M8 and 4.5 um on M9. For M5 to M7 the question is which straps the drop needs, at widths from the layers' width tables.

The track share is the part of a layer's track length in the core that the grid's wires and via pads block at the layer's minimum spacing. Cell figures give VDD / VSS.

.. list-table::
   :header-rows: 1

   * - Grid
     - Worst VDD
     - Worst VSS
     - Worst cell
     - Median
     - Cells over 3%
     - M5 tracks
     - M6 tracks
     - M7 tracks
   * - A: trial 18
     - 5.37%
     - 5.78%
     - 2.99 / 5.78%
     - 1.13 / 0.98%
     - 0 / 34
     - 16.41%
     - 9.96%
     - 11.08%
   * - B: A, M8 2.0 um every 10 um, M9 4.8 um
     - 3.16%
     - 5.29%
     - 2.20 / 5.29%
     - 0.45 / 0.43%
     - 0 / 29
     - 16.41%
     - 9.96%
     - 11.36%
   * - C: A, M8 2.0 um every 8 um, M9 8.0 um
     - 2.05%
     - 5.16%
     - 2.05 / 5.16%
     - 0.32 / 0.31%
     - 0 / 27
     - 16.41%
     - 9.96%
     - 11.41%
   * - D: A, core M5 0.12 um every 5.4 um
     - 5.38%
     - 5.26%
     - 2.80 / 3.88%
     - 1.12 / 0.94%
     - 0 / 10
     - 15.05%
     - 10.00%
     - 11.08%
   * - E: C, core M5 0.12 um every 5.4 um
     - 1.87%
     - 3.21%
     - 1.67 / 3.21%
     - 0.31 / 0.29%
     - 0 / 5
     - 15.05%
     - 10.00%
     - 11.41%
   * - F: C, core M5 0.12 um every 3.6 um
     - 1.87%
     - 1.95%
     - 1.19 / 1.32%
     - 0.26 / 0.26%
     - 0 / 0
     - 17.01%
     - 10.03%
     - 11.41%
   * - G: C, core M5 0.12 um every 2.7 um
     - 1.87%
     - 1.95%
     - 0.96 / 1.08%
     - 0.25 / 0.24%
     - 0 / 0
     - 20.23%
     - 10.03%
     - 11.41%
   * - H: F, M8 every 6.4 um, M6 and M7 0.416 um
     - 1.96%
     - 1.88%
     - 1.26 / 1.31%
     - 0.26 / 0.26%
     - 0 / 0
     - 17.01%
     - 8.00%
     - 9.17%
   * - I: H, M6 and M7 0.288 um
     - 2.18%
     - 2.20%
     - 1.30 / 1.31%
     - 0.27 / 0.28%
     - 0 / 0
     - 17.00%
     - 5.96%
     - 6.88%
   * - J: H, macro M5 0.12 um
     - 2.43%
     - 2.23%
     - 1.26 / 1.31%
     - 0.26 / 0.26%
     - 0 / 0
     - 10.82%
     - 8.00%
     - 9.17%
   * - K: I, macro M5 0.12 um
     - 2.55%
     - 2.46%
     - 1.30 / 1.31%
     - 0.27 / 0.28%
     - 0 / 0
     - 10.82%
     - 5.96%
     - 6.88%
   * - L: K, M7 every 5.4 um
     - 1.82%
     - 1.61%
     - 1.19 / 1.27%
     - 0.23 / 0.23%
     - 0 / 0
     - 10.82%
     - 5.97%
     - 13.86%
   * - M: L, M7 0.16 um (chosen)
     - 2.14%
     - 1.95%
     - 1.26 / 1.29%
     - 0.25 / 0.26%
     - 0 / 0
     - 10.82%
     - 5.97%
     - 9.24%
   * - N: L, M6 0.16 um
     - 2.48%
     - 2.05%
     - 1.31 / 1.37%
     - 0.29 / 0.29%
     - 0 / 0
     - 10.82%
     - 3.93%
     - 13.86%
   * - O: M, M6 0.16 um
     - 2.99%
     - 2.52%
     - 1.38 / 1.41%
     - 0.34 / 0.34%
     - 0 / 0
     - 10.82%
     - 3.93%
     - 9.24%

The wider M8 and M9 fix the SRAMs but not the row ends (C). Denser core M5 fixes the row ends only together with them (E to G). Of the pitches tried, 3.6 um is the widest that clears the replay mouth, whose left end is still 4.5 um from a ground strap at 5.4 um. Once the top layers carry the current, the macro grid's M5 and the M6 and M7 straps can be narrowed. Of these the M7 pitch matters most, because M7 carries the SRAM current up to M8 (K against L). M6 is the only horizontal layer over the macros and the busiest of M5 to M7 in trial 18's global route (39.7%, against 26.1% and 13.8%), so M6 stays at 0.288 um and M7 gets the second strap.

Chosen grid
-----------

.. list-table::
   :header-rows: 1

   * - Straps per rail
     - Trial 18
     - Trial 19
   * - core M5
     - 0.408 um every 10.8 um
     - 0.12 um every 3.6 um
   * - macro M5
     - 0.408 um every 2.16 um
     - 0.12 um every 2.16 um
   * - M6
     - 0.544 um every 10.8 um
     - 0.288 um every 10.8 um
   * - M7
     - 0.544 um every 10.8 um
     - 0.16 um every 5.4 um
   * - M8
     - 1.6 um every 20 um
     - 2.0 um every 6.4 um
   * - M9
     - 1.6 um every 25 um
     - 8.0 um every 25 um, same centres

Grid M gives 13.46 mV (2.14%) on VDD and 12.27 mV (1.95%) on VSS, with the worst cells at 1.26% and 1.29%. On trial 17's placed database it gives 2.12% and 1.94%, at the same SRAMs. Its shares of M5, M6 and M7 add up to 26.0 points, against 37.5 for trial 18's grid. M3 stays at 0.31%, and M4 falls from 1.84% to 0.88% because the narrower macro straps have smaller via pads.

.. list-table::
   :header-rows: 1

   * - Level, grid M (mV)
     - VDD, SRAM lane 5 of bank 0
     - VSS, SRAM lane 1 of bank 1
     - VSS, clkbuf_7_73_0
   * - M9 and bump
     - 0.02
     - 0.00
     - 0.74
   * - M8
     - 4.54
     - 4.17
     - 0.53
   * - M7
     - 0.59
     - 3.20
     - 0.00
   * - M6
     - 0.87
     - 0.00
     - 0.23
   * - M5
     - 4.45
     - 2.55
     - 2.49
   * - vias, M2 to M9
     - 2.16
     - 1.46
     - 2.03
   * - M4 SRAM pin, or M1 and M2 follow-pins
     - 0.82
     - 0.90
     - 1.66
   * - total
     - 13.46
     - 12.27
     - 7.69

The grid was also built on trial 17's floorplan database (2_3_floorplan_tapcell.odb) as the flow's pdn step does, with channel_straps.tcl after it. check_power_grid -floorplanning found both nets connected, pdngen logged no warning, and the database grew from 88.3 to 94.4 MB. Trial 18's grid built the same way gives a database of exactly the size of trial 17's 2_4_floorplan_pdn.odb. M5_STRAP_PITCH_UM stays at 10.8 um, so the tapcell script removes the same short rows, and the M5 and M7 pitches are a third and a half of it.

M9 as drawn
-----------

The deck limits M9 to 2.0 um (M9.W.5). Trial 19 asked pdngen for four 2.0 um straps a rail, 1.0 um apart, under each bump column, but pdngen drew only the first and third of each group, with no message, so each rail has two 2.0 um straps 4.0 um apart, 4 um of M9 in every 25 um. pdn.tcl now asks for those two, which gives the same grid shape for shape. The probe gave 2.74% on VDD and 2.57% on VSS with that M9 and the bump points of signoff/lomami_rrp.sources.toml. power_sources.tcl, run on trial 19's floorplan, puts its points on both straps of each group (576 a rail).

A DRC run of the kit's deck on trial 19's floorplan (metal and via rules on the whole die) found no marker on M5 to M9 or V8 and none of M9.W.5 or M9.S.8. Its only markers are of the via rules V2.M3.AUX.2 to V7.M8.AUX.2, which sign-off counts among the classes that stock blocks break (runs/trial-19.rst).

Not checked
-----------

- DRC with signal routing and fill, and the front-end rules and V1 outside a 60 um window.
- Routing. The grid takes fewer tracks in total, but the core M5 straps now come every 1.8 um and the M7 straps every 2.7 um, alternating rails. Access to the north pins on M5 and M7 and the SRAM pins in the channels is judged only at trial 19's global route.
- Electromigration. The narrower M5 to M7 straps carry more current per width, and no current limit was checked.
- The drop was judged on trial 18's routed placement. Sign-off's IR check on trial 19's own routed and repaired layout (run t19r5w) later gave the same 2.74% on VDD and 2.57% on VSS, within the 3% limit (runs/trial-19.rst).
