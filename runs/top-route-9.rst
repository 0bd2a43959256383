top-route-9: the top from synthesis on the partition's hand-off views, with the leaf cut
======================================================================================

``make top-final TOP_CORES=8``, flow of commit 90e76c7, on the views, abstract and GDS of the partition's second ECO round (run partition-eco-9, the hand-off set), which are newer than the top's synthesis, so make rebuilt the top from it. 00:37 to 03:06. The tree step now cuts leaf nets wider than 30 um (commit c4f5452) and frees ``scan_mode`` for one design repair; the repair at global route gives the endpoints that the partitions' outputs reach the ECO stage's hold pass and its 20 ps target. Then ``signoff run signoff/jodhpur_rtu.toml -D top_variant=base --only slack,electrical,clocks,ir,power,routing,levels,parasitics,corners -j 6`` on the result (SIGNOFF PARTIAL, by design: DRC, LVS and the function checks were left for the hand-off set).

Figures
-------

.. code-block:: text

   tree           macro clocks: 8 pins moved ahead of their delay chains, 16 delay buffers removed
                  clock leaves: 23 of 840 leaf nets split, 27 leaf buffer copies, 4 leaf buffers moved to their registers
                  clock balance: 37 buffers in front of clock gates, the earliest gate 19.9 ps ahead
                  [INFO RSZ-0034] Found 2 slew violations.  [INFO RSZ-0038] Inserted 5 buffers in 2 nets.   (scan_mode free)
                  setup repair -63.6 to +0.2 ps; hold fix: round 1, 7413 buffers ... round 5, 16       9,965 hold cells, 11.5 min
   global route   Total  6296704  1274477  20.24%  0 / 0 / 0                                             no overflow
                  hold fix: round 1, 2956 buffers ... round 4, 1                                        3,221 cells
                  block hold: grt_block_hold, 3981 cells, 8 of 4128 pins left under 20 ps
                  grt repair, slow: setup 1.4 ps, hold 6.6 ps
                  grt repair, fast: setup 283.7 ps, hold -20.1 ps (7 endpoints)                          36 min
   detailed route violations by iteration: 21580, 5042, 4204, 423, 60, 12, 6, 6, 0                    87.0 min, peak 19.1 GB
   final report   worst slack max 3.80, tns max 0.00

Sign-off of the listed groups (``-D top_variant=base``):

.. code-block:: text

   fail slew/func/SS: 50 pins over; worst _53245_/A2 0.4143 ns (at most 0.32), place11140/A 0.3529 ns
   fail hold/func/TT: -0.003268 ns, u_partition_2/node_req_valid to u_node_cache.store_count[2][2]$_SDFF_PN0_/D; 1 endpoint
   fail hold/func/FF: -0.014194 ns, the same path; 41 of 23251 endpoints miss, by 0.08496 ns in all
   pass slew/func/TT (clocks): 36.68 ps (at most 60), u_dispatch.g_ray_entry[0].stored[13]$_DFF_P_/CLK; 0 of 9891 pins over
   fail port_skew/func/SS/core_clk: 0.07074 ns (at most 0.05555), u_dispatch.ray_count[1]$_SDFF_PN0_/CLK at 0.8297, mean 0.759; 19 of 698 port registers over
   fail drop/VDD: 2.5366 % (at most 2), 17.8 mV at u_partition_0 (97.575, 76.587)
   fail drop/VSS: 2.9563 % (at most 2), 20.7 mV at u_partition_3 (300.513, 300.177)
   note: each rtu_partition counts with the 93.62 mW of its own run
   figures: power_mw=422.04 setup_slack_ns=0.003795 hold_slack_ns=-0.014194

Setup is met at every corner, hold at SS, and routing passes.

Diagnosis
---------

- Clock slew: 36.7 ps at TT against 220.6 ps in run top-route-8. The leaf cut ends the wide gated leaves.
- Slew: the ``scan_mode`` net no longer appears (1.018 ns in run top-route-8); 50 pins up to 0.414 ns remain, inverters and placement buffers that drive partition pins, as in run top-eco-3, for the ECO stage's slew fix.
- Hold: -14.2 ps at FF on 41 endpoints against -25.8 ps on 230, with 3,981 cells of the new pass at global route.
- Port register skew: the cut's copies hang on the net of their leaf's parent, so that net carries more buffers over a wider area. ``wire12110`` (BUFx16f, a long-wire buffer of the tree builder at 94.3, 202.2 um) drives net12109 to 11 leaf buffers from x 10.9 to 94.3 um and y 144.7 to 202.2 um, three of them copies (``clock_leaf_17_1``, ``clock_leaf_3_1``, ``clock_leaf_3_2``); at SS the arc from its output to ``clkbuf_leaf_6_core_clk_regs`` reads 122.7 ps, wire included, and that leaf's port registers in dispatch (``u_dispatch.ray_count[1]``, 884.7 ps at its clock pin on a hold path) stand 70.7 ps after the mean. The leaf cut had raised the register skew from 125.2 to 131.8 ps on placement estimates (run top-route-8). No fix is in this build: the cut should bound the parent nets it loads, or split them as it splits the leaves.
- IR drop: the partition's own run judged the same GDS this time, so each copy draws its 93.62 mW (0 W in run top-route-8), and the worst points are the partitions' supply pins again: 2.54% / 2.96% against 2.0%.
