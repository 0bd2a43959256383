top-route-8: the top rebuilt to GDS with the new tree and grid, on the partition's first-round views
==================================================================================================

``make top-groute`` and ``make top-final`` with ``PARTITION_LEF``, ``PARTITION_SLOW_LIB``, ``PARTITION_FAST_LIB`` and ``PARTITION_GDS`` set to the views and GDS of the partition's first ECO round of run rebuild-1 (written by the view script in a session a corner), so that the top could start while the partition's second round ran. Flow of commit 4d7de28 (the M8/M9 grid) with commits ac9ed94 (clock gate balance by clock) and the tree settings of run top-cts-6 (commit 89c8a65); five threads to the tree, then eight. 19:09 to 22:55, with two restarts of the tree step (run top-cts-6). Then one whole ``signoff run signoff/jodhpur_rtu.toml -D top_variant=base -D partition_views=build/flow/results/asap7/rtu_partition/eco -j 12 --record`` and the own checks on the routed database. The top's ECO stage was not run: it is not the hand-off set.

Figures
-------

.. code-block:: text

   floorplan      power_sources.toml written again, identical to the committed one (1,197 points)
   tree           clock_tree_synthesis -sink_clustering_enable -repair_clock_nets -distance_between_buffers 30
                    -branching_point_buffers_distance 30                                   14 s
                  macro clocks: 8 pins moved ahead of their delay chains, 17 delay buffers removed
                  clock balance: 38 buffers in front of clock gates, the earliest gate 19.6 ps ahead
                  hold fix: round 1, 7799 buffers ... round 4, 46 buffers                 10,540 hold cells
   global route   Total  6296669  1276738  20.28%  0 / 0 / 0                                no overflow
                  hold fix: round 1, 3697 buffers; round 2, 348; round 3, 1
                  grt repair, slow: setup 1.2 ps, hold 5.1 ps
                  grt repair, fast: setup 279.8 ps, hold -21.4 ps (26 endpoints)            42 min
   detailed route violations by iteration: 21634, 4562, 3974, 325, 39, 4, 4, 0              83.6 min, peak 18.3 GB
   final report   worst slack max 2.48, tns max 0.00

The first route of the top ends clean for the first time (run top-route-7 stopped at an iteration limit with 14 violations in the crossbar gap).

Sign-off
--------

Result lines are in ``runs/excerpts/signoff_jodhpur_rtu_top_route_8.txt``.

.. code-block:: text

   fail hold/func/SS: -0.011724 ns, scan_in[17] to u_node_cache.g_queue[3].g_entry[0].entry_index[29]$_DFF_P_/SI; 3 of 23251 endpoints miss
   fail hold/func/TT: -0.019548 ns, u_partition_0/node_req_valid to u_node_cache.g_queue[0].g_entry[4].u_entry_gate.u_icg/ENA; 6 endpoints
   fail hold/func/FF: -0.025787 ns, the same path; 230 of 23251 endpoints miss, by 0.8429 ns in all
   fail slew/func/SS: 78 pins over; worst _32039_/B 1.018 ns (at most 0.32), _48210_/A 1.018 ns
   fail slew/func/TT (clocks): 220.63 ps (at most 60), u_result_return.east_data[47]$_DFF_P_/CLK; 77 of 9891 pins over
   fail drop/VDD: 2.2727 % (at most 2), 15.9 mV at u_node_cache.g_bank[0].u_tag_ram.u_macro (79.229, 184.32)
   fail drop/VSS: 2.4646 % (at most 2), 17.3 mV at u_node_cache.g_bank[1].u_tag_ram.u_macro (79.229, 191.952)

Setup is met at every corner, and the port register skew passes at every corner (96.9 ps against 55.6 at SS in run top-eco-3), as do routing, LVS and gate-level simulation.

Own checks on the routed database (``make check-top-floorplan check-vt-share clock-report flat-timing FLAT_PARASITICS=spef``, the partition's hand-off set of run partition-eco-9 for the partition copies):

.. code-block:: text

   PASS core_clk/slow/registers: 7741 pins, insertion min 737.1 mean 780.6 max 852.0 ps, skew 115.0 ps
   PASS core_clk/slow/blocks: 4 pins, insertion min 310.0 mean 334.9 max 355.1 ps, skew 45.0 ps
   PASS core_clk/slow/memories: 8 pins, insertion min 576.3 mean 675.4 max 754.3 ps, skew 178.0 ps
   PASS fabric_clk/slow/registers: 2150 pins, insertion min 233.5 mean 244.2 max 260.9 ps, skew 27.4 ps
   PASS slvt_share: 6.9% of cells are SLVT (at most 35%)
   top floorplan check: PASS
   FAIL setup/slow: WNS -28.2 ps, TNS -2155.3 ps        (inside u_partition_1: the ray store write mask, as the partition's sign-off finds)
   FAIL hold/slow: WNS -44.4 ps                         (u_partition_0/u_control/node_req_valid to a g_queue entry gate enable)
   PASS setup/fast: WNS 297.5 ps;  FAIL hold/fast: WNS -41.4 ps
   PASS setup/typical: WNS 192.0 ps;  FAIL hold/typical: WNS -42.0 ps
   FAIL drop/VDD: 1.25 x (1.166% + 2.273%) = 4.299% of 0.7 V (at most 3%)      (make ir-sum, with run partition-eco-9)
   FAIL drop/VSS: 1.25 x (1.061% + 2.465%) = 4.407% of 0.7 V (at most 3%)

Sign-off (28 minutes at ``-j 12``, DRC most of it): SIGNOFF OPEN, 24 groups passing; open on ir, slack, clocks, electrical and levels.

Diagnosis
---------

- Clock skew: the routed register skew is 115.0 ps at SS against 199.5 ps in run top-eco-3, and the port registers now lie within the limit.
- IR drop: with M8 and M9 at the rules' width and density the worst drop moved from the partitions' supply pins (3.73% / 4.04%) to the tag RAMs west of the strip, 2.27% / 2.46% against 2.0%. Correction (run partition-ir-1): the partition's own sign-off had judged the second-round GDS, not the first-round GDS that this top was built on, so the levels check found no run of the partition's own, and the IR check gave the four partition copies no power (0.0 W each in its power list, against 93.6 mW for the partition's own run). These figures therefore leave out the partitions' current, and the move of the worst point to the tag RAMs does not show that the new straps cured the drop at the partitions' pins.
- Clock slew: the clock gate ``u_result_return.east_clk`` (95 registers) ends in leaf nets that span the strip: ``clkbuf_3_1_1_u_result_return.east_clk`` (BUFx24 at 200.9, 194.5 um) drives 14 registers from x 91.9 to 204.8 um, and ``clkbuf_3_2_1_u_result_return.east_clk`` stands away from its 8 registers (179.7 ps at their pins at SS on placement estimates, with 13.8 ps at its input). The tree builder's sink clustering does not bound the leaves of this gated branch; the ECO stage's move of such buffers to their registers' centre took run top-eco-3 from 155.9 to 116.4 ps and left the span.

Fix
---

``flow/common/clock_leaves.tcl``, called by the top's tree step after the macro clock move: a leaf net of a standard cell buffer whose registers span more than 30 um is cut along its longer side into groups within 30 um, the leaf buffer moves to the first group's centre and a copy of it on the same input net drives each other group, so that every register keeps its number of buffers from the root; a narrower leaf whose buffer stands more than 30 um from its registers' centre is moved there; leaves with a memory or partition clock pin are left to the macro tree. From this run's tree database with placement estimates at SS (a script outside the flow, then a whole tree step in a flow variant of its own):

.. code-block:: text

   before    east_data 95 clock pins, worst slew 183.4 ps, 89 over 45 ps; all register clock pins 104 over 45 ps
   clock leaves: 28 of 839 leaf nets split, 31 leaf buffer copies, 4 leaf buffers moved to their registers
   after     east_data 95 clock pins, worst slew 21.4 ps, 0 over 45 ps; the 11 pins left over 45 ps are memory and partition clock pins
   tree step clock leaves: 29 of 844 leaf nets split, 32 leaf buffer copies, 4 leaf buffers moved; clock balance: 36 buffers
   make clock-report-top-slow on that tree step: core_clk registers 796.9 / 851.7 / 928.7 ps, skew 131.8 ps (125.2 ps without the cut)
- Slew: ``_48210_`` and ``_32039_`` carry ``scan_mode``, held at 0 by case analysis in the flow's repair, as in run top-route-7; the ECO stage frees it for the design repair.
- Hold: the paths from the partitions' outputs are short by up to 25.8 ps at FF on the views and 44.4 ps at SS in flat timing; the ECO stage repairs them to its 20 ps target.
