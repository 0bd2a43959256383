top-route-7: the top from the floorplan with the bank row spread, routed to GDS
===============================================================================

``make top-groute TOP_CORES=8``, then ``make top-final TOP_CORES=8 DETAILED_ROUTE_END_ITERATION=6``, with the views, abstract and GDS of run partition-route-3, from the floorplan (flow of commit 94b48a7: crossbar gap 36 um, bank channels 16 um, hold delay cells). 23:17 to 01:35.

.. code-block:: text

   placement      corner slow setup_wns_ps 86.1 setup_tns_ps 0.0 hold_wns_ps 12.8
                  inner banks at x 147.794 and 217.044 um (gap 36 um), outer at 98.544 and 266.294 um
   tree           hold fix: round 1, 6643 buffers (HB4xp67 2583, BUFx2 3191, HB3xp67 541, HB2xp67 328)
                  ... round 5, 6 buffers                                         8,968 hold cells
   global route   Total  6288695  1266797  20.14%  0 / 0 / 0                   no overflow
   repair         final | ... | 4.463 | ... | u_node_cache.u_miss_unit.g_mshr\[5\].u_waiting_gate.u_icg/ENA
                  hold fix: round 1, 3065 buffers; round 2, 527; round 3, 2
                  grt repair, slow: setup 4.5 ps, hold 6.7 ps
                  grt repair, fast: setup 277.3 ps, hold -19.0 ps
                  grt repair: 0 setup and 8 hold endpoints fail
                  the route of the repaired nets: no overflow
   detailed route iteration   violations   elapsed
                  0           22,041       21:25
                  1            4,959       25:48
                  2            4,410       16:24
                  3              338       10:26
                  4               46        2:19
                  5               14        1:16
                  6               14        0:33        total 1:18:16, peak 17.8 GB
   final report   worst slack max -4.02, tns max -4.02
                  Design area 121771 um^2 82% utilization.

The router's report lists 14 violations (6 end-of-line keep-out, 4 metal spacing, 3 shorts, 1 end-of-line spacing), all in the crossbar's gap (x 196 to 212 um). Run top-route-5 had 32,815 after the first iteration and 4,623 after the fifth on the old bank row with 19,891 hold cells.

Next
----

The top's ECO stage (``make top-eco``, run top-eco-1) repairs the hold left at FF and lets the router take up the 14 violations on the routed database.

Sign-off and own checks
-----------------------

One whole ``signoff run signoff/jodhpur_rtu.toml -D partition_views=build/flow/results/asap7/rtu_partition/base -j 14`` (a first run at ``-j 4`` was stopped in its DRC, which took three windows at a time; the run with ``--record`` followed). Result lines are in ``runs/excerpts/signoff_jodhpur_rtu_top_route_7.txt``.

.. code-block:: text

   fail setup/func/SS: -0.004025 ns (at least 0), ... to u_node_cache.u_miss_unit.g_mshr[5].u_waiting_gate.u_icg/ENA; 1 of 23271 endpoints miss
   fail hold/func/FF: -0.018524 ns (at least 0), u_partition_2/node_req_valid to u_node_cache.g_queue[2].g_entry[1].u_entry_gate.u_icg/ENA; 183 of 23251 endpoints miss
   fail slew/func/SS: 59 pins over; worst _48210_/A 1.042 ns (at most 0.32)
   fail port_skew/func/SS/core_clk: 0.097391 ns (at most 0.05555) ... 291 of 698 port registers over
   fail slew/func/TT: 155.92 ps (at most 60), u_result_return.east_data[61]$_DFF_P_/CLK; 58 of 9891 pins over
   fail drop/VDD: 3.732 % (at most 2), 26.1 mV at u_partition_0 (97.575, 76.587)
   fail drop/VSS: 4.0419 % (at most 2), 28.3 mV at u_partition_1 (300.513, 76.203)
   fail shorts: 3 shorts: net11301 to u_node_cache.g_bank[3].u_node_ram.read_data[195], ...
   drc: passes; the deck ran on 304 of the die's 1520 windows
   gatesim: passes

The 59 slew pins are the net of the ``scan_mode`` input and the net one buffer after it: ``scan_mode`` is held at 0 by case analysis in the flow, so neither port buffering nor the design repair drives it.

Own checks on the same database: ``make clock-report`` at SS, ``core_clk`` registers 573.0 / 653.5 / 773.0 ps (skew 200.0 ps), partition clock pins 206.2 to 244.9 ps, memories 485.8 to 626.8 ps, ``fabric_clk`` 220.1 to 263.6 ps; SLVT 7.2% of 49,937 counted cells; the top floorplan check passes; ``make ir-sum`` 6.12% on VDD and 6.38% on VSS against 3%; flat timing setup -10.7 ps at SS (inside partition 1), hold -103.4 ps at SS, -40.4 ps at FF and -57.2 ps at TT on paths from input ports, which sign-off reads at -8.4 ps at worst.
