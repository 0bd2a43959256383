partition-ir-1: the partition's static drop at its register files, by grid
=========================================================================

A study on the routed partition of run partition-eco-9 (variant ``eco2``), outside the flow: in one OpenROAD session for each grid, the supply wires and pins of the routed database were removed, the grid was built again by pdngen from a copy of ``flow/rtu_partition/pdn.tcl`` with one change, and ``analyze_power_grid`` solved VDD (and VSS for some) with each instance's power from that run's sign-off power table (the virus run), the memories' ``macro_mw`` added as sign-off adds it, the M6 straps as sources and the platform's layer resistances, which are sign-off's. Then a global route of the base flow's tree database with each grid (the stage's settings, 30 iterations). Two or three threads a session, under 2 GB and 2 minutes each. The scripts lived in a scratch folder and are not part of the project; the figures are the study's own, not sign-off's.

Rebuilt unchanged, the grid reads 8.17 mV (1.167%) on VDD and 7.43 mV on VSS at the ray store files, as sign-off did (8.16 and 7.43 mV), with the same via counts as the routed database.

Cause
-----

Each register file draws 5.0 mW by the kit's Liberty (4.84 mW internal power on its clock at the virus run), to which sign-off adds the specification's 0.6 mW (32x46) or 1.2 mW (128x64). With the specification's figure alone, the grid of the hand-off set reads 0.87 mV at the ray store files. The drop lies below the M6 pins: with one layer's resistance set to zero at a time, it fell by about 2.7 mV each for V4, M5 and M4, and by 1.0 mV for V5. The files' M5 straps are 0.12 um wide, and each meets an M4 rail of the file with two single cuts; at 0.216 um the kit's wide power via applies, with two bar cuts of eight cuts each.

Grids
-----

.. code-block:: text

   grid                                                     ray files   stack files   worst elsewhere   global route
                                                            VDD mV      VDD mV        VDD mV            overflow / raw / M5 capacity
   hand-off grid                                            8.17        1.79          4.06              0 / 1149 / -
   M6 at half pitch below the lane grid too                 5.68        1.14          3.58              0 / 1409 / 0 (M6 -4.31%)
   file M5 straps 0.12 um at 1.2 um                         4.67        1.23          4.06              0 / 1172 / -0.66%
   both                                                     3.10        0.82          3.58              0 / 1518 / -0.66% (M6 -4.31%)
   cut pitch on the M5-M6 connections                       8.17        1.79          4.06              0 / 1149 / 0
   file M5 straps 0.216 um at 2.4 um                        4.56        0.77          4.06              0 / 1121 / -0.29%
   file M5 straps 0.216 um at 1.2 um                        1.77        0.59          4.06              0 / 1176 / -1.16%
   three 0.216 um pairs a file (1.2 um ray, 2.4 um stack)   1.77        0.77          4.06              0 / 1162 / -0.45%
     on VSS                                                 1.87                      3.96
   grid of runs partition-route-4 and -5                    3.10        0.82          2.30              0 / 1643 / -4.35% (M3 -2.79%, M6 -4.97%)

"Raw" is the overflow before rip-up. The three pairs a file take nothing from M3, M4 or M6 and leave the global route as it was; the grid of runs partition-route-4 and -5, whose repaired route stopped on congestion, took 2.8% of M3 and 5% of M5 and M6.

After the change every point over the partition's 2.8 mV (0.4%) is a BUFx24 clock buffer: ``clkbuf_leaf_18_core_clk`` at 162.9, 37.0 um reads 4.06 mV (0.58%) on VDD and 3.96 mV on VSS, with the specification's memory power as well. Setting the M1 and M2 rails or the V1 to V4 vias to zero removes about 90% of it: it is the distance from the buffer to the nearest M2-M5 via stack. No register file change touches it.

Proposed change
---------------

For the next build of the partition (not yet applied, since it rebuilds the partition from its floorplan and the top after it): in ``flow/rtu_partition/pdn.tcl``, the register file grid becomes one grid a cell, with three pairs of M5 straps 0.216 um wide and 0.072 um apart, centred on the file, at 1.2 um over the 32x46 files and 2.4 um over the 128x64 files, joined to M4 and M6.

Not run: the repair at global route and its incremental route (where GRT-0232 stopped runs partition-route-4 and -5), pin access, detailed route, DRC on the bar vias, timing and sign-off. The power table and placement are those of run partition-eco-9.
