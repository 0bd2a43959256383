top-eco-2: top ECO stage with a whole detailed route
=====================================================

``make top-eco TOP_CORES=8`` (flow variant ``eco``, flow of commit 0aa4241) on the routed top of run top-route-7, with the partition's views of run partition-eco-7, then one whole ``signoff run signoff/jodhpur_rtu.toml -j 12 --record`` on the result.

Changes
-------

- The top's patch moves each clock leaf buffer whose registers' centre lies more than 30 um away to that centre: seven buffers of the east result return tree, 41.6 to 128.0 um (sign-off had read 58 register clock pins at up to 155.9 ps of slew at TT against 60).
- The design repair sees ``scan_en`` and ``scan_mode`` free (sign-off had read 1.042 ns on the ``scan_mode`` port's net).
- The hold pass places its cells on the database itself, since ``insert_buffer`` stopped the session with a floating point exception in ``Opendp::pointOffMacro`` at the first register beside a partition; a second pass gives the 4,128 endpoints that the partitions' outputs reach a 20 ps target, for the 14.6 ps by which flat timing reads those paths worse than the partition's view.
- The whole top is routed again from its guides after the change.

Figures
-------

.. code-block:: text

   eco before, slow: setup -4.0 ps (tns -4.0), hold -6.0 ps (tns -7.1)
   eco before, fast: setup 280.8 ps (tns 0.0), hold -16.7 ps (tns -384.1)
   eco patch: 7 clock leaf buffers moved
   [INFO RSZ-0038] Inserted 4 buffers in 19 nets.
   [INFO RSZ-0032] Inserted 910 hold buffers.
   block hold: eco_block_hold, 1549 cells, 2 of 4128 pins left under 20 ps
   eco repaired, changed nets estimated, slow: setup 1.7 ps (tns 0.0), hold 11.5 ps (tns 0.0)
   eco repaired, changed nets estimated, fast: setup 280.8 ps (tns 0.0), hold 5.0 ps (tns 0.0)
   eco: 2463 cells added, 3 resized, 14 moved or resized, 0 removed
   eco: 49643 signal nets unrouted for a whole detailed route
   [INFO DRT-0199]   Number of violations = 22554.   (then 5217, 4337, 369, 55, 14, 13, 13, 0)
   eco: detailed route 1 took 83.0 minutes          (peak 18.9 GB)
   eco: 0 detailed route violations, 0 antenna rounds
   eco after, slow: setup -2.2 ps (tns -2.2), hold -17.6 ps (tns -20.9)
   eco after, fast: setup 280.6 ps (tns 0.0), hold -59.4 ps (tns -375.8)

Sign-off: routing and LVS pass (14 violations and 3 shorts before), DRC passes; the ``scan_mode`` slew is gone; open on slack, electrical, clocks, ir and levels:

.. code-block:: text

   fail setup/func/SS: -0.002226 ns, u_node_cache.u_miss_unit.replay_select[5] to g_mshr[5].u_waiting_gate.u_icg/ENA; 1 endpoint
   fail hold/func/FF: -0.059435 ns, u_result_return.g_link_entry[1].stored[32] to u_result_return.east_data[39]/SI; 23 endpoints (2 at SS, 6 at TT)
   fail slew/func/SS: 17 pins over; worst _53483_/Y 0.348 ns (at most 0.32)
   fail slew/func/TT (clocks): 116.5 ps (at most 60), u_result_return.east_data[10]/CLK; 12 of 9891 pins over
   fail port_skew/func/SS/core_clk: 0.097151 ns (at most 0.05555); 278 of 698 port registers over
   fail drop/VDD: 3.7334 % (at most 2)

Diagnosis
---------

The whole route from the guides gives the top a clean route for the first time. Every hold miss is a register of ``east_data``: the repair was timed on the routed top's extraction, where the moved leaf buffers keep their old wires, so it saw none of the move. Routed, the moved buffer ``clkbuf_3_0_0_u_result_return.east_clk`` reads 121.3 ps at FF from its driver's output to its own, where it had driven 73 um of wire to its registers before, and its registers' clock came out about 60 ps late against the scan flops that feed them. The slew misses are inverters that drive node words to the partitions, whose new routes are longer. Both are for a second round timed on this database's own extraction (run top-eco-3).
